module builder_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        candidate_strobe,
  input  logic [3:0]  candidate_tag,
  input  logic [15:0] candidate_valid,
  input  logic [15:0] candidate_sign,
  input  logic [63:0] candidate_magnitude,
  input  logic [31:0] cluster_column,
  input  logic [23:0] cluster_row,
  input  logic [15:0] other_sign,
  input  logic [63:0] other_magnitude,
  input  logic [31:0] other_column,
  input  logic [23:0] other_row
);

  logic [15:0] gate_sign;
  logic [63:0] gate_magnitude;
  logic [31:0] gate_column;
  logic [23:0] gate_row;

  logic [3:0]  gold_drop_increment;
  logic        gold_stub_strobe;
  logic [95:0] gold_stub_word;
  logic [3:0]  gate_drop_increment;
  logic        gate_stub_strobe;
  logic [95:0] gate_stub_word;

  // the copies agree on valid candidates and on the clusters that have one
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic used;

      used = |candidate_valid[4*i +: 4];
      gate_column[8*i +: 8] = used ? cluster_column[8*i +: 8] : other_column[8*i +: 8];
      gate_row[6*i +: 6]    = used ? cluster_row[6*i +: 6] : other_row[6*i +: 6];
    end
    for (int k = 0; k < 16; k++) begin
      gate_sign[k]            = candidate_valid[k] ? candidate_sign[k] : other_sign[k];
      gate_magnitude[4*k +: 4] = candidate_valid[k] ? candidate_magnitude[4*k +: 4] : other_magnitude[4*k +: 4];
    end
  end

  stub_builder gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .candidate_strobe   (candidate_strobe),
    .candidate_tag      (candidate_tag),
    .candidate_valid    (candidate_valid),
    .candidate_sign     (candidate_sign),
    .candidate_magnitude(candidate_magnitude),
    .cluster_column     (cluster_column),
    .cluster_row        (cluster_row),
    .drop_increment     (gold_drop_increment),
    .stub_strobe        (gold_stub_strobe),
    .stub_word          (gold_stub_word)
  );

  stub_builder gate (
    .clk                (clk),
    .rst_n              (rst_n),
    .candidate_strobe   (candidate_strobe),
    .candidate_tag      (candidate_tag),
    .candidate_valid    (candidate_valid),
    .candidate_sign     (gate_sign),
    .candidate_magnitude(gate_magnitude),
    .cluster_column     (gate_column),
    .cluster_row        (gate_row),
    .drop_increment     (gate_drop_increment),
    .stub_strobe        (gate_stub_strobe),
    .stub_word          (gate_stub_word)
  );

  always_comb begin
    a_stub_word: assert (gold_stub_word == gate_stub_word);
    a_stub_strobe: assert (gold_stub_strobe == gate_stub_strobe);
    a_drop_increment: assert (gold_drop_increment == gate_drop_increment);
  end

endmodule
