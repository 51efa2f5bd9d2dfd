module candidate_reset_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cluster_strobe,
  input  logic [3:0]   cluster_tag,
  input  logic [3:0]   cluster_valid,
  input  logic [95:0]  cluster_box,
  input  logic [47:0]  strip_word,
  input  logic [159:0] window,
  input  logic [5:0]   modpos
);

  logic         gold_candidate_strobe;
  logic [3:0]   gold_candidate_tag;
  logic [15:0]  gold_candidate_valid;
  logic [15:0]  gold_candidate_sign;
  logic [63:0]  gold_candidate_magnitude;
  logic [31:0]  gold_cluster_column;
  logic [23:0]  gold_cluster_row;
  logic [3:0]   gold_drop_increment;
  logic         gold_stub_strobe;
  logic [95:0]  gold_stub_word;

  logic         gate_candidate_strobe;
  logic [3:0]   gate_candidate_tag;
  logic [15:0]  gate_candidate_valid;
  logic [15:0]  gate_candidate_sign;
  logic [63:0]  gate_candidate_magnitude;
  logic [31:0]  gate_cluster_column;
  logic [23:0]  gate_cluster_row;
  logic [3:0]   gate_drop_increment;
  logic         gate_stub_strobe;
  logic [95:0]  gate_stub_word;

  // every step is a clock edge, so a reset here always spans one, as cse_reset_sync gives
  // outside scan_mode by holding the core reset for two edges after rst_core_n rises

  // design
  bend_correlator gold_correlator (
    .clk                (clk),
    .rst_n              (rst_n),
    .cluster_strobe     (cluster_strobe),
    .cluster_tag        (cluster_tag),
    .cluster_valid      (cluster_valid),
    .cluster_box        (cluster_box),
    .strip_word         (strip_word),
    .window             (window),
    .modpos             (modpos),
    .candidate_strobe   (gold_candidate_strobe),
    .candidate_tag      (gold_candidate_tag),
    .candidate_valid    (gold_candidate_valid),
    .candidate_sign     (gold_candidate_sign),
    .candidate_magnitude(gold_candidate_magnitude),
    .cluster_column     (gold_cluster_column),
    .cluster_row        (gold_cluster_row)
  );

  stub_builder gold_builder (
    .clk                (clk),
    .rst_n              (rst_n),
    .candidate_strobe   (gold_candidate_strobe),
    .candidate_tag      (gold_candidate_tag),
    .candidate_valid    (gold_candidate_valid),
    .candidate_sign     (gold_candidate_sign),
    .candidate_magnitude(gold_candidate_magnitude),
    .cluster_column     (gold_cluster_column),
    .cluster_row        (gold_cluster_row),
    .drop_increment     (gold_drop_increment),
    .stub_strobe        (gold_stub_strobe),
    .stub_word          (gold_stub_word)
  );

  // mutant
  bend_correlator_mutant gate_correlator (
    .clk                (clk),
    .rst_n              (rst_n),
    .cluster_strobe     (cluster_strobe),
    .cluster_tag        (cluster_tag),
    .cluster_valid      (cluster_valid),
    .cluster_box        (cluster_box),
    .strip_word         (strip_word),
    .window             (window),
    .modpos             (modpos),
    .candidate_strobe   (gate_candidate_strobe),
    .candidate_tag      (gate_candidate_tag),
    .candidate_valid    (gate_candidate_valid),
    .candidate_sign     (gate_candidate_sign),
    .candidate_magnitude(gate_candidate_magnitude),
    .cluster_column     (gate_cluster_column),
    .cluster_row        (gate_cluster_row)
  );

  stub_builder gate_builder (
    .clk                (clk),
    .rst_n              (rst_n),
    .candidate_strobe   (gate_candidate_strobe),
    .candidate_tag      (gate_candidate_tag),
    .candidate_valid    (gate_candidate_valid),
    .candidate_sign     (gate_candidate_sign),
    .candidate_magnitude(gate_candidate_magnitude),
    .cluster_column     (gate_cluster_column),
    .cluster_row        (gate_cluster_row),
    .drop_increment     (gate_drop_increment),
    .stub_strobe        (gate_stub_strobe),
    .stub_word          (gate_stub_word)
  );

  // builder outputs, and the strobe outside reset
  always_comb begin
    a_stub_strobe: assert (gold_stub_strobe == gate_stub_strobe);
    a_stub_word: assert (gold_stub_word == gate_stub_word);
    a_drop_increment: assert (gold_drop_increment == gate_drop_increment);
    a_candidate_strobe: assert (!rst_n || gold_candidate_strobe == gate_candidate_strobe);
  end

endmodule
