// the design's rule for its assertions (cse_check_enable), followed at the ports: off from the rise
// of scan_mode until the domain's reset falls outside scan
module bench_checks_on (
  input  logic scan_mode,
  input  logic rst_n,
  output bit   checks_on,
  output real  off_at
);

  always @(scan_mode or rst_n) begin
    if (scan_mode !== 1'b0) begin
      if (checks_on) begin
        off_at = $realtime;
      end
      checks_on = 1'b0;
    end else if (rst_n === 1'b0) begin
      checks_on = 1'b1;
    end
  end

endmodule
