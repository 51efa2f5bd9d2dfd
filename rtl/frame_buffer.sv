module frame_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [14:0][24:0] kept,
  input  logic        close,
  input  logic [6:0]  close_frame,
  input  logic [3:0]  writer_slots [2],
  output logic [6:0]  writer_frame [2],
  input  logic        read_enable [2],
  input  logic [8:0]  read_address [2],
  output logic        read_slot,
  output logic [63:0] read_data [2]
);

  logic [1:0]   slot_phase;
  logic         handoff;
  logic [6:0]   held_frame;
  logic [359:0] kept_stubs;
  logic         pack_clk [2];
  logic         pack_load [2];

  logic         busy [2];
  logic [6:0]   frame [2];
  logic [2:0]   word [2];
  logic         pending [2];
  logic [6:0]   pending_frame [2];

  logic         starting [2];
  logic         from_kept [2];
  logic         kept_writer [2];
  logic         active [2];
  logic [2:0]   active_word [2];
  logic [2:0]   needed [2];
  logic         write [2];
  logic         finishing [2];
  logic         queued [2];
  logic [63:0]  kept_word [2];
  logic [63:0]  pack_word [2];
  logic [63:0]  write_data [2];
  logic [8:0]   address [2];
  logic [63:0]  macro_data [2];
  logic         read_done [2];
  logic         data_clk [2];

  function automatic logic [2:0] buffer_words(input logic [3:0] slots);
    case (slots)
      4'd1:    return 3'd1;
      4'd2:    return 3'd2;
      4'd3:    return 3'd2;
      4'd4:    return 3'd3;
      4'd5:    return 3'd4;
      4'd6:    return 3'd5;
      4'd7:    return 3'd5;
      default: return 3'd6;
    endcase
  endfunction

  function automatic logic [63:0] buffer_word(input logic [359:0] stubs, input logic [2:0] index);
    logic [383:0] bits;
    bits = {stubs, 24'd0};
    return bits[383 - 64*index -: 64];
  endfunction

  // read slots
  // the formatter reads only in the cycle before a slot edge and the writer
  // never writes then, so one port serves both without arbitration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  assign read_slot = slot_phase == 2'd3;

  // the closed frame stays in the kept list for two more edges, then moves
  // to the packing register of its parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff    <= 1'b0;
      held_frame <= 7'd0;
    end else begin
      handoff <= close;
      if (close) begin
        held_frame <= close_frame;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      kept_stubs[359-24*i -: 24] = kept[i][24] ? 24'd0 :
                                   {kept[i][19:15], kept[i][14:0], kept[i][23:20]};
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_buffer

    logic [359:0] pack;
    logic [63:0]  data_word;

    // packing register
    assign pack_load[q] = handoff && held_frame[0] == q[0];

    cse_clock_gate u_pack_gate (
      .clk      (clk),
      .enable   (pack_load[q]),
      .scan_en  (scan_en),
      .gated_clk(pack_clk[q])
    );

    always_ff @(posedge pack_clk[q]) begin
      pack <= kept_stubs;
    end

    // writer
    assign starting[q]     = close && close_frame[0] == q[0] && !busy[q];
    assign active[q]       = busy[q] || starting[q];
    assign writer_frame[q] = busy[q] ? frame[q] : close_frame;
    assign active_word[q]  = busy[q] ? word[q] : 3'd0;
    assign needed[q]       = buffer_words(writer_slots[q]);
    assign write[q]        = active[q] && !read_slot && active_word[q] < needed[q];
    assign finishing[q]    = active[q] && (active_word[q] + 3'(write[q]) >= needed[q]);
    assign queued[q]       = pending[q] || (close && close_frame[0] == q[0] && busy[q]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[q]          <= 1'b0;
        kept_writer[q]   <= 1'b0;
        frame[q]         <= 7'd0;
        word[q]          <= 3'd0;
        pending[q]       <= 1'b0;
        pending_frame[q] <= 7'd0;
      end else begin
        if (close && close_frame[0] == q[0] && busy[q]) begin
          pending_frame[q] <= close_frame;
        end
        kept_writer[q] <= close && close_frame[0] == q[0] &&
                          (busy[q] ? finishing[q] && !pending[q] : !finishing[q]);
        if (active[q] && !finishing[q]) begin
          busy[q]    <= 1'b1;
          frame[q]   <= writer_frame[q];
          word[q]    <= active_word[q] + 3'(write[q]);
          pending[q] <= queued[q];
        end else if (queued[q]) begin
          busy[q]    <= 1'b1;
          frame[q]   <= pending[q] ? pending_frame[q] : close_frame;
          word[q]    <= 3'd0;
          pending[q] <= 1'b0;
        end else begin
          busy[q]    <= 1'b0;
          pending[q] <= 1'b0;
        end
      end
    end

    // write data straight from the kept list while the frame is still there
    // kept_writer marks a writer that took the closed frame in the close
    // cycle, so in the handoff cycle it still writes from the kept list
    assign from_kept[q]  = starting[q] || (handoff && kept_writer[q]);
    // the word is picked from both sources before the source is chosen, so
    // from_kept drives 64 bits and not the whole frame
    assign kept_word[q]  = buffer_word(kept_stubs, active_word[q]);
    assign pack_word[q]  = buffer_word(pack, active_word[q]);
    assign write_data[q] = from_kept[q] ? kept_word[q] : pack_word[q];
    assign address[q]    = read_enable[q] ? read_address[q] : {writer_frame[q][6:1], active_word[q]};

    cse_sram_512x64 u_sram (
      .clk   (clk),
      .enable(read_enable[q] || write[q]),
      .write (write[q]),
      .addr  (address[q]),
      .wdata (write_data[q]),
      .rdata (macro_data[q])
    );

    // read data register at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done[q] <= 1'b0;
      end else begin
        read_done[q] <= read_enable[q];
      end
    end

    cse_clock_gate u_data_gate (
      .clk      (clk),
      .enable   (read_done[q]),
      .scan_en  (scan_en),
      .gated_clk(data_clk[q])
    );

    always_ff @(posedge data_clk[q]) begin
      data_word <= macro_data[q];
    end

    assign read_data[q] = data_word;

    // schedule checks
`ifndef SYNTHESIS
    logic checks_on;

    cse_check_enable u_check_enable (
      .scan_mode(scan_mode),
      .rst_n    (rst_n),
      .checks_on(checks_on)
    );

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(read_enable[q] && write[q]))
      else $error("frame buffer %0d read and written in one cycle", q);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !read_enable[q] || read_slot)
      else $error("frame buffer %0d read outside a read slot", q);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(pack_load[q] && busy[q] && frame[q] != held_frame) || finishing[q])
      else $error("frame buffer %0d packing register reloaded before its frame was written", q);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(read_enable[q] && active[q] && read_address[q][8:3] == writer_frame[q][6:1] && read_address[q][2:0] >= active_word[q]))
      else $error("frame buffer %0d word read before it was written", q);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(read_enable[q] && queued[q] && read_address[q][8:3] == (pending[q] ? pending_frame[q][6:1] : close_frame[6:1])))
      else $error("frame buffer %0d waiting frame read before it was written", q);
`endif

  end

endmodule
