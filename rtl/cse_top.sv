module cse_top (
  input  logic         clk_core,
  input  logic         clk_bx,
  input  logic         clk_ring,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_bx_n,
  input  logic         rst_ring_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [111:0] fe0_word,
  input  logic [111:0] fe1_word,
  input  logic [111:0] fe2_word,
  input  logic [111:0] fe3_word,
  input  logic [7:0]   fe_fcmd,
  output logic [15:0]  ser_data,
  output logic         ser_strobe,
  input  logic [8:0]   ring_in,
  output logic [8:0]   ring_out
);

  logic         core_clk;
  logic         bx_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         bx_rst_n;
  logic         ring_rst_n;

  logic [111:0] fe_word [4];
  logic [15:0]  chain [5];
  logic         bx_resync;
  logic [95:0]  stub_word [4];
  logic [3:0]   stub_strobe;
  logic [95:0]  stub_held [4];
  logic [3:0]   stub_seen;

  logic [3:0]   cfg_valid;
  logic         cfg_write [4];
  logic [7:0]   cfg_addr [4];
  logic [15:0]  cfg_wdata [4];
  logic [3:0]   cfg_ack;
  logic [15:0]  cfg_rdata [4];

  logic         slot_strobe;
  logic         slot_start;
  logic         slot_l1;
  logic         slot_resync;
  logic         slot_unknown;
  logic         stub_stage;
  logic         stub_valid;
  logic [3:0]   stub_number;
  logic [3:0]   stub_tag;

  logic         merge_stage;
  logic         merge_valid;
  logic         merge_start;
  logic [2:0]   merge_offset;
  logic [4:0]   merge_count;
  logic [14:0][24:0] merge_keys;
  logic         align_stage;
  logic [4:0]   align_count;

  logic [14:0][24:0] kept;
  logic         close;
  logic [6:0]   close_frame;
  logic         close_short;
  logic [3:0]   close_stubs;
  logic [7:0]   close_excess;

  logic [3:0]   writer_slots [2];
  logic [6:0]   writer_frame [2];
  logic         read_enable [2];
  logic [8:0]   read_address [2];
  logic         read_slot;
  logic [63:0]  read_data [2];
  logic         frame_sent;
  logic         frame_cut;

  // clocks and resets
  cse_clock_mux u_core_clock_mux (
    .func_clk (clk_core),
    .scan_clk (clk_scan),
    .scan_mode(scan_mode),
    .clk      (core_clk)
  );

  cse_clock_mux u_bx_clock_mux (
    .func_clk (clk_bx),
    .scan_clk (clk_scan),
    .scan_mode(scan_mode),
    .clk      (bx_clk)
  );

  cse_clock_mux u_ring_clock_mux (
    .func_clk (clk_ring),
    .scan_clk (clk_scan),
    .scan_mode(scan_mode),
    .clk      (ring_clk)
  );

  cse_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_sync_n(core_rst_n)
  );

  cse_reset_sync u_bx_reset_sync (
    .clk       (bx_clk),
    .rst_n     (rst_bx_n),
    .scan_mode (scan_mode),
    .rst_sync_n(bx_rst_n)
  );

  cse_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ring_rst_n)
  );

  // partitions, scan chained from the north
  assign fe_word[0] = fe0_word;
  assign fe_word[1] = fe1_word;
  assign fe_word[2] = fe2_word;
  assign fe_word[3] = fe3_word;
  assign chain[4]   = scan_in;
  assign scan_out   = chain[0];

  cse_pair u_pair0 (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[1]),
    .scan_out   (chain[0]),
    .fe_word    (fe_word[0]),
    .bx_resync  (bx_resync),
    .stub_word  (stub_word[0]),
    .stub_strobe(stub_strobe[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0])
  );

  cse_pair u_pair1 (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[2]),
    .scan_out   (chain[1]),
    .fe_word    (fe_word[1]),
    .bx_resync  (bx_resync),
    .stub_word  (stub_word[1]),
    .stub_strobe(stub_strobe[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1])
  );

  cse_pair u_pair2 (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[3]),
    .scan_out   (chain[2]),
    .fe_word    (fe_word[2]),
    .bx_resync  (bx_resync),
    .stub_word  (stub_word[2]),
    .stub_strobe(stub_strobe[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2])
  );

  cse_pair u_pair3 (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[4]),
    .scan_out   (chain[3]),
    .fe_word    (fe_word[3]),
    .bx_resync  (bx_resync),
    .stub_word  (stub_word[3]),
    .stub_strobe(stub_strobe[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3])
  );

  // fast commands and crossing records
  fcmd_decode u_fcmd (
    .bx_clk      (bx_clk),
    .bx_rst_n    (bx_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fe_fcmd     (fe_fcmd),
    .bx_resync   (bx_resync),
    .slot_strobe (slot_strobe),
    .slot_start  (slot_start),
    .slot_l1     (slot_l1),
    .slot_resync (slot_resync),
    .slot_unknown(slot_unknown),
    .stub_stage  (stub_stage),
    .stub_valid  (stub_valid),
    .stub_number (stub_number),
    .stub_tag    (stub_tag)
  );

  // stub input registers, one bank beside each partition
  // stub_word is all zeros between crossings, so the banks load every cycle
  for (genvar p = 0; p < 4; p++) begin : g_stub_input
    always_ff @(posedge core_clk) begin
      stub_held[p] <= stub_word[p];
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stub_seen[p] <= 1'b0;
      end else begin
        stub_seen[p] <= stub_strobe[p];
      end
    end
  end

  stub_merge u_merge (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .in_stage   (stub_stage),
    .in_valid   (stub_valid),
    .in_number  (stub_number),
    .in_tag     (stub_tag),
    .in_strobe  (stub_seen),
    .in_stubs   (stub_held),
    .out_stage  (merge_stage),
    .out_valid  (merge_valid),
    .out_start  (merge_start),
    .out_offset (merge_offset),
    .out_count  (merge_count),
    .out_keys   (merge_keys),
    .align_stage(align_stage),
    .align_count(align_count)
  );

  frame_select u_select (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .in_stage    (merge_stage),
    .in_valid    (merge_valid),
    .in_start    (merge_start),
    .in_offset   (merge_offset),
    .in_count    (merge_count),
    .in_keys     (merge_keys),
    .kept        (kept),
    .close       (close),
    .close_frame (close_frame),
    .close_short (close_short),
    .close_stubs (close_stubs),
    .close_excess(close_excess)
  );

  frame_buffer u_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .kept        (kept),
    .close       (close),
    .close_frame (close_frame),
    .writer_slots(writer_slots),
    .writer_frame(writer_frame),
    .read_enable (read_enable),
    .read_address(read_address),
    .read_slot   (read_slot),
    .read_data   (read_data)
  );

  output_formatter u_formatter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .slot_strobe (slot_strobe),
    .slot_start  (slot_start),
    .close       (close),
    .close_slot  (close_frame[3:0]),
    .close_short (close_short),
    .close_stubs (close_stubs),
    .read_slot   (read_slot),
    .read_data   (read_data),
    .writer_frame(writer_frame),
    .writer_slots(writer_slots),
    .read_enable (read_enable),
    .read_address(read_address),
    .ser_data    (ser_data),
    .ser_strobe  (ser_strobe),
    .frame_sent  (frame_sent),
    .frame_cut   (frame_cut)
  );

  ring_controller u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .frame_sent  (frame_sent),
    .frame_cut   (frame_cut),
    .slot_strobe (slot_strobe),
    .slot_l1     (slot_l1),
    .slot_resync (slot_resync),
    .slot_unknown(slot_unknown),
    .align_stage (align_stage),
    .align_count (align_count),
    .close       (close),
    .close_excess(close_excess)
  );

endmodule
