module ring_edges (
  input            clk_ring,
  input            clk_core,
  input            ring_req,
  output           ring_rise,
  output reg       powered,
  output reg       core_seen,
  output           core_seen_now,
  output     [1:0] core_since,
  output     [1:0] quiet_edges
);

  reg       ring_last;
  reg       core_last;
  reg       ring_req_last;
  reg [1:0] ring_count;
  reg [1:0] since_last;
  reg [1:0] quiet_last;

  wire core_rise;

  initial begin
    ring_last     = 1'b1;
    core_last     = 1'b1;
    ring_req_last = 1'b1;
    ring_count    = 2'd0;
    powered       = 1'b0;
    core_seen     = 1'b0;
    since_last    = 2'd0;
    quiet_last    = 2'd0;
  end

  assign ring_rise = clk_ring && !ring_last;
  assign core_rise = clk_core && !core_last;

  // A flop clocked in this step samples its input of the step before, so a clk_core edge in
  // the step of a clk_ring edge counts for neither of them.
  assign core_seen_now = !ring_rise && (core_seen || core_rise);

  // core_since counts the clk_core edges that sampled ring_req low since it was last high,
  // and quiet_edges the clk_ring edges since then at which the core had already seen it low
  // three times
  assign core_since = ring_req || ring_req_last ? 2'd0 :
                      core_rise && since_last != 2'd3 ? since_last + 2'd1 : since_last;

  assign quiet_edges = !ring_rise ? quiet_last :
                       since_last != 2'd3 ? 2'd0 :
                       quiet_last[1] ? 2'd2 : quiet_last + 2'd1;

  always @($global_clock) begin
    ring_last     <= clk_ring;
    core_last     <= clk_core;
    ring_req_last <= ring_req;
    core_seen     <= core_seen_now;
    since_last    <= core_since;
    quiet_last    <= quiet_edges;

    // powered after two clk_ring edges
    if (ring_rise && ring_count != 2'd2) begin
      ring_count <= ring_count + 2'd1;
    end

    if (ring_count == 2'd2) begin
      powered <= 1'b1;
    end
  end

endmodule
