module cse_check_enable (
  input  logic scan_mode,
  input  logic rst_n,
  output logic checks_on
);

  // checks run from a reset outside scan until scan_mode rises, since the state is random
  // before a reset and a loaded pattern from the start of a scan session
  initial begin
    checks_on = 1'b0;
  end

  always @(scan_mode or rst_n) begin
    if (scan_mode !== 1'b0) begin
      checks_on = 1'b0;
    end else if (rst_n === 1'b0) begin
      checks_on = 1'b1;
    end
  end

endmodule
