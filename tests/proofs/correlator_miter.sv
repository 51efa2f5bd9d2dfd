module correlator_miter #(
  parameter bit FREE_WIDTH = 1'b0,
  parameter bit MUTANT_STROBE = 1'b0,
  parameter bit FREE_BOX = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cluster_strobe,
  input  logic [3:0]   cluster_tag,
  input  logic [3:0]   cluster_valid,
  input  logic [95:0]  cluster_box,
  input  logic [95:0]  other_box,
  input  logic [47:0]  strip_word,
  input  logic [47:0]  other_strip_word,
  input  logic [159:0] window,
  input  logic [5:0]   modpos
);

  logic [47:0]  width_mask;
  logic [47:0]  gate_strip_word;
  logic [95:0]  gate_cluster_box;
  logic [3:0]   used;

  logic         gold_candidate_strobe;
  logic [3:0]   gold_candidate_tag;
  logic [15:0]  gold_candidate_valid;
  logic [15:0]  gold_candidate_sign;
  logic [63:0]  gold_candidate_magnitude;
  logic [31:0]  gold_cluster_column;
  logic [23:0]  gold_cluster_row;

  logic         gate_candidate_strobe;
  logic [3:0]   gate_candidate_tag;
  logic [15:0]  gate_candidate_valid;
  logic [15:0]  gate_candidate_sign;
  logic [63:0]  gate_candidate_magnitude;
  logic [31:0]  gate_cluster_column;
  logic [23:0]  gate_cluster_row;

  // row_merge clears its lane tags with the same reset
  always_comb begin
    m_tag_in_reset: assume (rst_n || cluster_tag == 4'd0);
  end

  // width bits of the four strip clusters may differ between the copies
  always_comb begin
    width_mask = '0;
    for (int j = 0; j < 4; j++) begin
      width_mask[12*j +: 3] = 3'b111;
    end
  end

  // with FREE_BOX the box of an invalid cluster may differ between the copies
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      gate_cluster_box[24*i +: 24] = (FREE_BOX && !cluster_valid[i]) ? other_box[24*i +: 24] : cluster_box[24*i +: 24];
    end
  end

  assign gate_strip_word = FREE_WIDTH ? (strip_word & ~width_mask) | (other_strip_word & width_mask) : strip_word;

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

  // mutant
  bend_correlator_mutant gate_correlator (
    .clk                (clk),
    .rst_n              (rst_n),
    .cluster_strobe     (cluster_strobe),
    .cluster_tag        (cluster_tag),
    .cluster_valid      (cluster_valid),
    .cluster_box        (gate_cluster_box),
    .strip_word         (gate_strip_word),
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

  // the mutated strobe is left out of the compare, the stub strobe proof covers it. With
  // FREE_BOX the fields of invalid candidates, and the place of a cluster without a valid
  // candidate, are left out, which the builder proof shows to be enough.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      used[i] = |gold_candidate_valid[4*i +: 4];
    end
  end

  always_comb begin
    a_candidate_tag: assert (gold_candidate_tag == gate_candidate_tag);
    a_candidate_valid: assert (gold_candidate_valid == gate_candidate_valid);
    if (!MUTANT_STROBE) begin
      a_candidate_strobe: assert (gold_candidate_strobe == gate_candidate_strobe);
    end
  end

  for (genvar k = 0; k < 16; k++) begin : candidate
    always_comb begin
      a_candidate_sign: assert ((FREE_BOX && !gold_candidate_valid[k])
                                || gold_candidate_sign[k] == gate_candidate_sign[k]);
      a_candidate_magnitude: assert ((FREE_BOX && !gold_candidate_valid[k])
                                     || gold_candidate_magnitude[4*k +: 4] == gate_candidate_magnitude[4*k +: 4]);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : cluster
    always_comb begin
      a_cluster_column: assert ((FREE_BOX && !used[i])
                                || gold_cluster_column[8*i +: 8] == gate_cluster_column[8*i +: 8]);
      a_cluster_row: assert ((FREE_BOX && !used[i]) || gold_cluster_row[6*i +: 6] == gate_cluster_row[6*i +: 6]);
    end
  end

endmodule
