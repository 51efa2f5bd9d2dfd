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
  // the data bits carry a 3:1 multicycle hold, which is safe only while the source changes on
  // clk_bx edges and each crossing is loaded once, at the clk_core edge after the clk_bx edge
  // that launched it and never at the coincident edge
`ifndef SYNTHESIS
  // the checks of each domain look three core cycles back, so they start three core cycles
  // after they are enabled
  logic       core_checks_on;
  logic       bx_checks_on;
  logic [1:0] core_history = 2'd0;
  logic       checks_off;

  cse_check_enable u_core_check_enable (
    .scan_mode(scan_mode),
    .rst_n    (rst_core_n),
    .checks_on(core_checks_on)
  );

  cse_check_enable u_bx_check_enable (
    .scan_mode(scan_mode),
    .rst_n    (rst_bx_n),
    .checks_on(bx_checks_on)
  );

  always @(posedge clk_core or negedge core_checks_on or negedge bx_checks_on) begin
    if (!core_checks_on || !bx_checks_on) begin
      core_history <= 2'd0;
    end else if (core_history != 2'd3) begin
      core_history <= core_history + 2'd1;
    end
  end

  assign checks_off = !core_checks_on || !bx_checks_on || core_history != 2'd3;

  // each clk_bx edge closes the window of the crossing launched at the clk_bx edge before it,
  // from the core edge that coincides with that launch to the one before this edge, which must
  // load it once, at its second core edge, or load nothing when the toggle did not change
  int   core_edges = 0;
  int   loads = 0;
  int   last_load_edge = -1;
  int   launch_edge = 0;
  int   launch_loads = 0;
  logic launch_toggle = 1'b0;
  bit   window_on = 1'b0;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    if (load === 1'b1) begin
      loads          <= loads + 1;
      last_load_edge <= core_edges;
    end
  end

  always @(posedge clk_bx) begin
    if (window_on && !checks_off) begin
      if (source_toggle !== launch_toggle) begin
        a_load_once: assert (loads - launch_loads == 1 && last_load_edge == launch_edge + 1)
          else $error("crossing launched at clk_bx edge (core edge %0d) loaded %0d times, last at core edge %0d",
                      launch_edge, loads - launch_loads, last_load_edge);
      end else begin
        a_load_none: assert (loads == launch_loads)
          else $error("no crossing launched at clk_bx edge (core edge %0d), but %0d loads",
                      launch_edge, loads - launch_loads);
      end
    end
    launch_edge   <= core_edges;
    launch_loads  <= loads;
    launch_toggle <= source_toggle;
    window_on     <= !checks_off;
  end

  a_source_on_bx_edge: assert property (@(posedge clk_core) disable iff (checks_off)
    ($past(source_word, 2) === $past(source_word, 3)) || ($past(source_word) === $past(source_word, 2) && source_word === $past(source_word)));

  a_valid_toggles: assert property (@(posedge clk_bx) disable iff (checks_off)
    (source_valid !== 1'b1) || (source_toggle !== $past(source_toggle)));
`endif

endmodule
