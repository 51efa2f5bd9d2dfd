module stub_strobe_miter (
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

  logic         candidate_strobe;
  logic [3:0]   candidate_tag;
  logic [15:0]  candidate_valid;
  logic [15:0]  candidate_sign;
  logic [63:0]  candidate_magnitude;
  logic [31:0]  cluster_column;
  logic [23:0]  cluster_row;
  logic [3:0]   drop_increment;
  logic         stub_strobe;
  logic [95:0]  stub_word;

  // row_merge drives cluster_valid to 0 unless a lane is done, and cluster_strobe is high
  // whenever one is
  always_comb begin
    m_valid_with_strobe: assume (cluster_valid == 4'd0 || cluster_strobe);
  end

  bend_correlator correlator (
    .clk                (clk),
    .rst_n              (rst_n),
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

  stub_builder builder (
    .clk                (clk),
    .rst_n              (rst_n),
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

  // a stub comes only with the strobe
  for (genvar s = 0; s < 4; s++) begin : slot
    always_comb begin
      a_stub_with_strobe: assert (!stub_word[24*s+23] || stub_strobe);
    end
  end

endmodule
