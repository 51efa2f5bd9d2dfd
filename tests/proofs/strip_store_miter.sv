module strip_store_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_valid,
  input  logic [47:0] crossing_strips
);

  logic        last_rst_n = 1'b0;
  logic        second_rst_n = 1'b0;
  logic [47:0] gold_strip_word;
  logic [47:0] gate_strip_word;
  logic [3:0]  pending;

  always_ff @(posedge clk) begin
    last_rst_n   <= rst_n;
    second_rst_n <= last_rst_n;
  end

  // cse_reset_sync holds the core reset over at least two edges outside scan_mode, and
  // pair_capture clears crossing_valid at the first edge in reset
  always_comb begin
    m_reset_length: assume (!rst_n || last_rst_n || !second_rst_n);
    m_valid_after_reset: assume (!crossing_valid || last_rst_n);
  end

  // design
  strip_store gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .crossing_valid (crossing_valid),
    .crossing_strips(crossing_strips),
    .strip_word     (gold_strip_word)
  );

  // mutant
  strip_store_mutant gate (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .crossing_valid (crossing_valid),
    .crossing_strips(crossing_strips),
    .strip_word     (gate_strip_word)
  );

  always_comb begin
    a_strip_word: assert (gold_strip_word == gate_strip_word);
  end

  // invariants for the induction
  // the mutant may write address 0 at the first two edges of a reset, where both pointers stand
  // at 0, so the next crossing writes that address before it is read
  always_comb begin
    pending = 4'd0;
    for (int k = 1; k <= 5; k++) begin
      pending = pending + {3'd0, gold.wait_stage[k]};
    end
  end

  always_comb begin
    a_write_valid: assert (!rst_n || !last_rst_n || gold.write_valid == gate.write_valid);
    a_wait_stage: assert (gold.wait_stage == gate.wait_stage);
    a_write_pointer: assert (gold.write_pointer == gate.write_pointer);
    a_read_pointer: assert (gold.read_pointer == gate.read_pointer);
    a_queue: assert (gold.write_pointer - gold.read_pointer == {4'd0, pending});
    a_read_data: assert (gold.u_strip_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r
                         == gate.u_strip_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r);
  end

endmodule
