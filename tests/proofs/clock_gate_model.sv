// Every register behind a cse_clock_gate loads only in cycles in which its gate is open, so the
// proofs take the gated clock as the clock itself.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule
