module cse_pair #(
  parameter int NUM_LABELS = 24
) (
  input  logic         clk_core,
  input  logic         clk_bx,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_bx_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [111:0] fe_word,
  input  logic         bx_resync,
  output logic [95:0]  stub_word,
  output logic         stub_strobe,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [15:0]  cfg_rdata
);

  logic         core_clk;
  logic         bx_clk;
  logic         core_rst_n;
  logic         bx_rst_n;

  logic         crossing_valid;
  logic [63:0]  crossing_runs;
  logic [47:0]  crossing_strips;
  logic [3:0]   crossing_tag;

  logic [47:0]  strip_word;

  logic         cluster_strobe;
  logic [3:0]   cluster_tag;
  logic [3:0]   cluster_valid;
  logic [95:0]  cluster_box;
  logic [1:0]   split_increment;

  logic [159:0] window;
  logic [5:0]   modpos;
  logic [5:0]   label_limit;

  logic         candidate_strobe;
  logic [3:0]   candidate_tag;
  logic [15:0]  candidate_valid;
  logic [15:0]  candidate_sign;
  logic [63:0]  candidate_magnitude;
  logic [31:0]  cluster_column;
  logic [23:0]  cluster_row;
  logic [3:0]   drop_increment;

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

  // scan chains are stitched by the flow
  assign scan_out = 16'd0;

  pair_capture u_pair_capture (
    .clk_bx         (bx_clk),
    .rst_bx_n       (bx_rst_n),
    .clk_core       (core_clk),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .fe_word        (fe_word),
    .bx_resync      (bx_resync),
    .crossing_valid (crossing_valid),
    .crossing_runs  (crossing_runs),
    .crossing_strips(crossing_strips),
    .crossing_tag   (crossing_tag)
  );

  row_merge #(
    .NUM_LABELS(NUM_LABELS)
  ) u_row_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .crossing_valid (crossing_valid),
    .crossing_runs  (crossing_runs),
    .crossing_tag   (crossing_tag),
    .label_limit    (label_limit),
    .cluster_strobe (cluster_strobe),
    .cluster_tag    (cluster_tag),
    .cluster_valid  (cluster_valid),
    .cluster_box    (cluster_box),
    .split_increment(split_increment)
  );

  strip_store u_strip_store (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .crossing_valid (crossing_valid),
    .crossing_strips(crossing_strips),
    .strip_word     (strip_word)
  );

  window_table #(
    .NUM_LABELS(NUM_LABELS)
  ) u_window_table (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .split_increment(split_increment),
    .drop_increment (drop_increment),
    .window         (window),
    .modpos         (modpos),
    .label_limit    (label_limit)
  );

  bend_correlator u_bend_correlator (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .cluster_strobe     (cluster_strobe),
    .cluster_tag        (cluster_tag),
    .cluster_valid      (cluster_valid),
    .cluster_box        (cluster_box),
    .strip_word         (strip_word),
    .window             (window),
    .modpos             (modpos),
    .candidate_strobe   (candidate_strobe),
    .candidate_tag      (candidate_tag),
    .candidate_valid    (candidate_valid),
    .candidate_sign     (candidate_sign),
    .candidate_magnitude(candidate_magnitude),
    .cluster_column     (cluster_column),
    .cluster_row        (cluster_row)
  );

  stub_builder u_stub_builder (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .candidate_strobe   (candidate_strobe),
    .candidate_tag      (candidate_tag),
    .candidate_valid    (candidate_valid),
    .candidate_sign     (candidate_sign),
    .candidate_magnitude(candidate_magnitude),
    .cluster_column     (cluster_column),
    .cluster_row        (cluster_row),
    .drop_increment     (drop_increment),
    .stub_strobe        (stub_strobe),
    .stub_word          (stub_word)
  );

endmodule
