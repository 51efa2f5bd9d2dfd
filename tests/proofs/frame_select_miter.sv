module frame_select_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_stage,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [2:0]  in_offset,
  input  logic [4:0]  in_count,
  input  logic [14:0][24:0] in_keys
);

  logic [1:0]  stage_history;
  logic        last_valid;
  logic        last_start;
  logic [2:0]  last_offset;
  logic [4:0]  last_count;
  logic [14:0][24:0] last_keys;

  logic [14:0][24:0] gold_kept;
  logic        gold_close;
  logic [6:0]  gold_close_frame;
  logic        gold_close_short;
  logic [3:0]  gold_close_stubs;
  logic [7:0]  gold_close_excess;

  logic [14:0][24:0] gate_kept;
  logic        gate_close;
  logic [6:0]  gate_close_frame;
  logic        gate_close_short;
  logic [3:0]  gate_close_stubs;
  logic [7:0]  gate_close_excess;

  // {empty, magnitude} in order with empty slots last, which stub_merge's a_merge_sorted implies
  function automatic logic in_order(input logic [14:0][24:0] keys);
    in_order = 1'b1;
    for (int s = 0; s < 14; s++) begin
      in_order &= keys[s+1][24] || (!keys[s][24] && keys[s][23:20] <= keys[s+1][23:20]);
    end
  endfunction

  always_ff @(posedge clk) begin
    stage_history <= {stage_history[0], in_stage};
    last_valid    <= in_valid;
    last_start    <= in_start;
    last_offset   <= in_offset;
    last_count    <= in_count;
    last_keys     <= in_keys;
  end

  // inputs from stub_merge
  // The merge_hold task proves the first four on stub_merge, given fcmd_decode's one stub_stage
  // pulse a crossing of clk_bx. The order of the keys is that of stub_merge's a_merge_sorted,
  // which the bench checks in every run and no proof covers.
  always_comb begin
    m_stage_spacing: assume (!(in_stage && stage_history != 2'd0));
    m_stage_reset: assume (rst_n || (!in_stage && !in_valid && !in_start));
    m_keys_hold: assume (in_stage || !rst_n || in_keys == last_keys);
    m_record_hold: assume (in_stage || !rst_n
                           || (in_valid == last_valid && in_start == last_start
                               && in_offset == last_offset && in_count == last_count));
    m_keys_order: assume (!in_stage || !in_valid || in_order(in_keys));
  end

  // design
  frame_select_enabled gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_stage    (in_stage),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_offset   (in_offset),
    .in_count    (in_count),
    .in_keys     (in_keys),
    .kept        (gold_kept),
    .close       (gold_close),
    .close_frame (gold_close_frame),
    .close_short (gold_close_short),
    .close_stubs (gold_close_stubs),
    .close_excess(gold_close_excess)
  );

  // mutant
  frame_select_mutant gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_stage    (in_stage),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_offset   (in_offset),
    .in_count    (in_count),
    .in_keys     (in_keys),
    .kept        (gate_kept),
    .close       (gate_close),
    .close_frame (gate_close_frame),
    .close_short (gate_close_short),
    .close_stubs (gate_close_stubs),
    .close_excess(gate_close_excess)
  );

  // outputs
  always_comb begin
    a_kept: assert (gold_kept == gate_kept);
    a_close: assert (gold_close == gate_close);
    a_close_frame: assert (gold_close_frame == gate_close_frame);
    a_close_short: assert (gold_close_short == gate_close_short);
    a_close_stubs: assert (gold_close_stubs == gate_close_stubs);
    a_close_excess: assert (gold_close_excess == gate_close_excess);
  end

  // The invariants below strengthen the induction and are proved with the outputs.
  always_comb begin
    a_open: assert (gold.open == gate.open);
    a_last_offset: assert (gold.last_offset == gate.last_offset);
    a_stub_total: assert (gold.stub_total == gate.stub_total);
    a_frame: assert (gold.frame == gate.frame);
    a_first_take: assert (gold.first_take == gate.first_take);
    a_second_take: assert (gold.second_take == gate.second_take);
    a_ahead: assert (gold.ahead == gate.ahead);
    a_decided: assert (gold.decided == gate.decided);
  end

  // a take is followed by its two stages before the next one
  always_comb begin
    a_first_history: assert (!gold.first_take || stage_history[0]);
    a_second_history: assert (!gold.second_take || stage_history[1]);
  end

  // The record and the kept list hold from a take until the list is written, so the compares
  // still match them, and the exchanges are those of the compares when the list is written.
  always_comb begin
    a_record_held: assert (!gold.first_take || (in_order(last_keys) && in_start == last_start));
    a_keys_held: assert (!(gold.first_take || gold.second_take) || in_order(in_keys));
    a_ahead_now: assert (!(gold.first_take || gold.second_take) || gold.ahead == gold.kept_ahead);
    a_decided_now: assert (!gold.second_take || gold.decided == gold.swap);
    a_kept_order: assert (in_order(gold.kept));
  end

  // Both lists in order make the compares a staircase, in which a kept stub that comes before
  // a new one also comes before every later new one, and every kept stub ahead of it does too.
  // The mutant leaves the exchanges alone on every staircase.
  for (genvar x = 0; x < 15; x++) begin : kept_stub
    for (genvar y = 0; y < 15; y++) begin : new_stub
      always_comb begin
        if (x + y >= 15) begin
          a_outside: assert (!gold.ahead[x][y]);
        end else begin
          if (x + y < 14) begin
            a_later_new: assert (!gold.ahead[x][y] || gold.ahead[x][y+1]);
          end
          if (x > 0) begin
            a_earlier_kept: assert (!gold.ahead[x][y] || gold.ahead[x-1][y]);
          end
        end
      end
    end
  end

  always_comb begin
    a_swap: assert (gold.swap == gate.swap);
  end

  // a merge in which the mutated split is set and the two copies' splits differ
  always_comb begin
    c_split: cover (gold.second_take && !gold.in_start && gold.split[8][2] && !gate.split[8][2]);
  end

endmodule
