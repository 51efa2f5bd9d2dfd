// the touch_ahead task sets GATE to the reference
`ifndef GATE
  `define GATE row_merge_mutant
`endif

module row_merge_miter #(
  parameter logic [1:0] PERMUTED = 2'b00,
  parameter bit INVALID_BOXES = 1'b1,
  parameter logic [1:0] FREE_POINTER = 2'b00
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_valid,
  input  logic [63:0] crossing_runs,
  input  logic [3:0]  crossing_tag,
  input  logic [5:0]  label_limit
);

  logic [1:0]  valid_history;

  logic        gold_cluster_strobe;
  logic [3:0]  gold_cluster_tag;
  logic [3:0]  gold_cluster_valid;
  logic [95:0] gold_cluster_box;
  logic [1:0]  gold_split_increment;

  logic        gate_cluster_strobe;
  logic [3:0]  gate_cluster_tag;
  logic [3:0]  gate_cluster_valid;
  logic [95:0] gate_cluster_box;
  logic [1:0]  gate_split_increment;

  // pair_capture loads at most one crossing in three core cycles while clk_bx is clk_core
  // divided by 3, which scan_mode alone changes
  always_ff @(posedge clk) begin
    valid_history <= {valid_history[0], crossing_valid};
  end

  always_comb begin
    m_crossing_spacing: assume (!(crossing_valid && valid_history != 2'd0));
  end

  // design
  row_merge gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .crossing_valid (crossing_valid),
    .crossing_runs  (crossing_runs),
    .crossing_tag   (crossing_tag),
    .label_limit    (label_limit),
    .cluster_strobe (gold_cluster_strobe),
    .cluster_tag    (gold_cluster_tag),
    .cluster_valid  (gold_cluster_valid),
    .cluster_box    (gold_cluster_box),
    .split_increment(gold_split_increment)
  );

  // mutant or reference
  `GATE gate (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .crossing_valid (crossing_valid),
    .crossing_runs  (crossing_runs),
    .crossing_tag   (crossing_tag),
    .label_limit    (label_limit),
    .cluster_strobe (gate_cluster_strobe),
    .cluster_tag    (gate_cluster_tag),
    .cluster_valid  (gate_cluster_valid),
    .cluster_box    (gate_cluster_box),
    .split_increment(gate_split_increment)
  );

  // outputs
  always_comb begin
    a_cluster_strobe: assert (gold_cluster_strobe == gate_cluster_strobe);
    a_cluster_tag: assert (gold_cluster_tag == gate_cluster_tag);
    a_cluster_valid: assert (gold_cluster_valid == gate_cluster_valid);
    a_split_increment: assert (gold_split_increment == gate_split_increment);
  end

  // With INVALID_BOXES at 0 a box is compared only for a valid cluster. The box of an invalid
  // one is read from whatever entry its run's label names, and the correlator proof with
  // invalid_box shows that nothing downstream depends on it.
  for (genvar j = 0; j < 4; j++) begin : cluster
    always_comb begin
      a_cluster_box: assert ((!INVALID_BOXES && !gold_cluster_valid[j])
                             || gold_cluster_box[24*j +: 24] == gate_cluster_box[24*j +: 24]);
    end
  end

  // The invariants below strengthen the induction and are proved with the outputs. Every
  // register that the mutant leaves alone is equal in both copies, and a lane set in
  // FREE_POINTER may address its segment SRAM differently in each copy. In a lane set in PERMUTED
  // the copies may open different labels, so the lane's clusters are compared through the
  // labels that each run holds.
  always_comb begin
    a_parity: assert (gold.parity == gate.parity);
  end

  // crossings at least three cycles apart, alternating between the lanes
  logic [7:1] stage_any;
  logic       latest_found;
  logic       latest_lane;

  always_comb begin
    stage_any    = gold.lane[0].stage | gold.lane[1].stage;
    latest_found = 1'b0;
    latest_lane  = 1'b0;
    for (int k = 1; k <= 7; k++) begin
      if (!latest_found && stage_any[k]) begin
        latest_found = 1'b1;
        latest_lane  = gold.lane[1].stage[k];
      end
    end
  end

  always_comb begin
    a_history: assert ((!stage_any[1] || valid_history[0]) && (!stage_any[2] || valid_history[1]));
    a_parity_follows: assert (!latest_found || gold.parity != latest_lane);
    a_one_lane: assert ((gold.lane[0].stage & gold.lane[1].stage) == '0);
  end

  for (genvar k = 1; k <= 7; k++) begin : stage_pair
    for (genvar m = k + 1; m <= 7 && m < k + 6; m++) begin : later
      always_comb begin
        a_lane_spacing: assert (!(gold.lane[0].stage[k] && gold.lane[0].stage[m])
                                && !(gold.lane[1].stage[k] && gold.lane[1].stage[m]));
        if (m < k + 3) begin
          a_spacing: assert (!(stage_any[k] && stage_any[m]));
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : lane
    logic gold_active;
    logic gate_active;

    assign gold_active = |gold.lane[l].stage[7:4];
    assign gate_active = |gate.lane[l].stage[7:4];

    always_comb begin
      a_stage: assert (gold.lane[l].stage == gate.lane[l].stage);
      a_pointer: assert (FREE_POINTER[l] || gold.lane[l].pointer == gate.lane[l].pointer);
      a_tag: assert (gold.lane[l].tag == gate.lane[l].tag);
`ifndef GATE_IS_REFERENCE
      a_usable_labels: assert (gold.lane[l].usable_labels == gate.lane[l].usable_labels);
`endif
      a_taken: assert (gold.lane[l].taken == gate.lane[l].taken);
      a_gold_idle: assert (|gold.lane[l].stage[7:4] || gold.lane[l].label_valid == '0);
      a_gate_idle: assert (|gate.lane[l].stage[7:4] || gate.lane[l].label_valid == '0);
      a_gold_open: assert (!gold_active || gold.lane[l].label_valid == gold.lane[l].crossing_labels);
      a_gate_open: assert (!gate_active || gate.lane[l].label_valid == gate.lane[l].crossing_labels);
    end

    // one label a taken run
    for (genvar j = 0; j < 4; j++) begin : run
      always_comb begin
        a_gold_one_label: assert (!gold_active || !gold.lane[l].taken[j] || (gold.lane[l].label[j] != '0 && (gold.lane[l].label[j] & (gold.lane[l].label[j] - 1'b1)) == '0));
      end
    end

    // later runs cleared by the first step
    for (genvar j = 1; j < 4; j++) begin : later
      always_comb begin
        a_later_free: assert (!(|gold.lane[l].stage[j+3:4]) || !gold.lane[l].taken[j]);
      end
    end

    if (PERMUTED != 2'b00) begin : free_read
      always_comb begin
        a_segment_word: assert (gold.lane[l].segment_word == gate.lane[l].segment_word);
        m_same_read: assume (gold.lane[l].sram_rdata == gate.lane[l].sram_rdata);
        a_pair_hit_copy: assert (gold.lane[l].pair_hit == gate.lane[l].pair_hit);
        a_hit_earlier: assert ((gold.lane[l].pair_hit & ~gold.lane[l].earlier) == '0);
      end
    end else begin : kit_read
      // the mutant's read data differs only between its write and its read
      always_comb begin
        a_segment_word: assert (!(|gold.lane[l].stage[6:3]) || gold.lane[l].segment_word == gate.lane[l].segment_word);
        a_sram_read: assert (!(|gold.lane[l].stage[5:2])
                             || gold.lane[l].u_segment_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r
                                == gate.lane[l].u_segment_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r);
        a_segment_hold: assert (!(|gold.lane[l].stage[6:3]) || gold.lane[l].segment_word == gold.lane[l].sram_rdata);
      end

      // hits registered a cycle ahead match the compare of the held word
      for (genvar j = 0; j < 4; j++) begin : hit
        always_comb begin
          a_pair_hit: assert (gold.lane[l].pair_hit[j]
                              == |(gold.lane[l].step & {gold.lane[l].touch_pair[3][j], gold.lane[l].touch_pair[2][j],
                                                        gold.lane[l].touch_pair[1][j], gold.lane[l].touch_pair[0][j]}));
        end
      end
    end

    if (!PERMUTED[l]) begin : same
      always_comb begin
        a_label_valid: assert (gold.lane[l].label_valid == gate.lane[l].label_valid);
        a_last_opened: assert (gold.lane[l].last_opened == gate.lane[l].last_opened);
      end

      for (genvar j = 0; j < 4; j++) begin : segment
        always_comb begin
          a_label: assert (gold.lane[l].label[j] == gate.lane[l].label[j]);
        end
      end

      for (genvar e = 0; e < 12; e++) begin : entry
        always_comb begin
          a_entry: assert (gold.lane[l].entry[e].entry_box == gate.lane[l].entry[e].entry_box);
        end
      end
    end else begin : permuted
      // Each run's cluster box is kept here as the design merges it, and each copy's boxes are
      // held to it on their own. Compared with each other directly, the boxes make the solver
      // pair the two label tables entry by entry, and the induction does not finish.
      logic [3:0]  joined;
      logic [23:0] run_box [4];

      always_comb begin
        for (int j = 0; j < 4; j++) begin
          joined[j] = gold.lane[l].step[j]
                      || (gold.lane[l].earlier[j] && gold.lane[l].touched && |(gold.lane[l].label[j] & gold.lane[l].hit_mask));
        end
      end

      always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
          if (gold.lane[l].take && joined[j]) begin
            run_box[j] <= {gold.lane[l].merged_row_min, gold.lane[l].merged_row_max,
                           gold.lane[l].merged_col_min, gold.lane[l].merged_col_max};
          end
        end
      end

      for (genvar j = 0; j < 4; j++) begin : segment
        always_comb begin
          a_gate_one_label: assert (!gate_active || !gate.lane[l].taken[j] || (gate.lane[l].label[j] != '0 && (gate.lane[l].label[j] & (gate.lane[l].label[j] - 1'b1)) == '0));
          a_gold_box: assert (!gold_active || !gold.lane[l].taken[j] || gold.lane[l].segment_box[j] == run_box[j]);
          a_gate_box: assert (!gate_active || !gate.lane[l].taken[j] || gate.lane[l].segment_box[j] == run_box[j]);
        end

        for (genvar i = 0; i < j; i++) begin : earlier
          always_comb begin
            a_same_cluster: assert (!gold_active || !gold.lane[l].taken[i] || !gold.lane[l].taken[j]
                                    || (|(gold.lane[l].label[i] & gold.lane[l].label[j]))
                                       == (|(gate.lane[l].label[i] & gate.lane[l].label[j])));
          end
        end
      end
    end
  end

endmodule
