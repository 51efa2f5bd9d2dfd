module stub_merge_outputs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_stage,
  input  logic        in_valid,
  input  logic [3:0]  in_number,
  input  logic [3:0]  in_tag,
  input  logic [3:0]  in_strobe,
  input  logic [95:0] in_stubs [4]
);

  logic [3:0]  stage_history;
  logic [1:0]  out_history;
  logic        last_valid;
  logic        last_start;
  logic [2:0]  last_offset;
  logic [4:0]  last_count;
  logic [14:0][24:0] last_keys;

  logic        out_stage;
  logic        out_valid;
  logic        out_start;
  logic [2:0]  out_offset;
  logic [4:0]  out_count;
  logic [14:0][24:0] out_keys;
  logic        align_stage;
  logic [4:0]  align_count;

  always_ff @(posedge clk) begin
    stage_history <= {stage_history[2:0], in_stage};
    out_history   <= {out_history[0], out_stage};
    last_valid    <= out_valid;
    last_start    <= out_start;
    last_offset   <= out_offset;
    last_count    <= out_count;
    last_keys     <= out_keys;
  end

  // fcmd_decode raises stub_stage once a crossing of clk_bx
  always_comb begin
    m_stage_spacing: assume (!(in_stage && stage_history[1:0] != 2'd0));
  end

  // design
  stub_merge_enabled merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_stage   (in_stage),
    .in_valid   (in_valid),
    .in_number  (in_number),
    .in_tag     (in_tag),
    .in_strobe  (in_strobe),
    .in_stubs   (in_stubs),
    .out_stage  (out_stage),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_offset (out_offset),
    .out_count  (out_count),
    .out_keys   (out_keys),
    .align_stage(align_stage),
    .align_count(align_count)
  );

  // what frame_select_miter assumes of its inputs, apart from the order of the keys
  always_comb begin
    a_stage_spacing: assert (!(out_stage && out_history != 2'd0));
    a_stage_reset: assert (rst_n || (!out_stage && !out_valid && !out_start));
    a_keys_hold: assert (out_stage || !rst_n || out_keys == last_keys);
    a_record_hold: assert (out_stage || !rst_n
                           || (out_valid == last_valid && out_start == last_start
                               && out_offset == last_offset && out_count == last_count));
  end

  // out_stage is in_stage two cycles late
  always_comb begin
    a_history_spacing: assert (!(stage_history[0] && stage_history[1]) && !(stage_history[0] && stage_history[2])
                               && !(stage_history[1] && stage_history[2]) && !(stage_history[1] && stage_history[3])
                               && !(stage_history[2] && stage_history[3]));
    a_first_delay: assert (!merge.first_stage || stage_history[0]);
    a_out_delay: assert (!out_stage || stage_history[1]);
    a_out_history: assert ((!out_history[0] || stage_history[2]) && (!out_history[1] || stage_history[3]));
  end

endmodule
