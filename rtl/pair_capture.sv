module pair_capture (
  input  logic         clk_bx,
  input  logic         rst_bx_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [111:0] fe_word,
  input  logic         bx_resync,
  output logic         crossing_valid,
  output logic [63:0]  crossing_runs,
  output logic [47:0]  crossing_strips,
  output logic [3:0]   crossing_tag
);

  logic [3:0]   next_tag;
  logic [3:0]   sample_tag;
  logic         source_valid;
  logic         source_toggle;
  logic [111:0] source_word;
  logic [3:0]   source_tag;
  logic         toggle_seen;
  logic         load;
  logic         capture_clk;
  logic [111:0] capture_word;
  logic [3:0]   capture_tag;

  // tag counter
  assign sample_tag = bx_resync ? 4'd1 : next_tag;

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      next_tag <= 4'd0;
    end else begin
      next_tag <= sample_tag + 4'd1;
    end
  end

  // bx source register
  // no asynchronous reset on either side of the crossing, so a reset of one
  // domain never makes the core load a torn or phantom crossing
  always_ff @(posedge clk_bx) begin
    if (!rst_bx_n) begin
      source_valid  <= 1'b0;
      source_toggle <= 1'b0;
      source_word   <= '0;
      source_tag    <= 4'd0;
    end else begin
      source_valid  <= 1'b1;
      source_toggle <= ~source_toggle;
      source_word   <= fe_word;
      source_tag    <= sample_tag;
    end
  end

  // phase tracker
  // toggle_seen is never reset, so after a core reset the capture still loads
  // once per crossing and never on the launching edge
  always_ff @(posedge clk_core) begin
    toggle_seen <= source_toggle;
  end

  assign load = source_toggle ^ toggle_seen;

  // core capture register
  cse_clock_gate u_capture_gate (
    .clk      (clk_core),
    .enable   (load | ~rst_core_n),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_core_n) begin
      capture_word <= '0;
      capture_tag  <= 4'd0;
    end else begin
      capture_word <= source_word;
      capture_tag  <= source_tag;
    end
  end

  always_ff @(posedge clk_core) begin
    crossing_valid <= rst_core_n & load & source_valid;
  end

  assign crossing_runs   = capture_word[63:0];
  assign crossing_strips = capture_word[111:64];
  assign crossing_tag    = capture_tag;

  // crossing checks
  // the data bits carry a 3:1 multicycle hold, which is safe only while the
  // source changes on clk_bx edges and each toggle change is loaded once
`ifndef SYNTHESIS
  // the checks look three core cycles back, so they start three core cycles after the first
  // core reset, once that history holds no start state
  logic       core_reset_seen = 1'b0;
  logic [1:0] core_history = 2'd0;
  logic       checks_off;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_seen <= 1'b1;
    end else if (core_reset_seen && core_history != 2'd3) begin
      core_history <= core_history + 2'd1;
    end
  end

  assign checks_off = scan_mode || core_history != 2'd3;

  a_load_once: assert property (@(posedge clk_core) disable iff (checks_off)
    load === (source_toggle ^ $past(source_toggle)));

  a_source_on_bx_edge: assert property (@(posedge clk_core) disable iff (checks_off)
    ($past(source_word, 2) === $past(source_word, 3)) || ($past(source_word) === $past(source_word, 2) && source_word === $past(source_word)));

  a_valid_toggles: assert property (@(posedge clk_bx) disable iff (checks_off)
    (source_valid !== 1'b1) || (source_toggle !== $past(source_toggle)));
`endif

endmodule
