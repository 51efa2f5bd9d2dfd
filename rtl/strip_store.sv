module strip_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        crossing_valid,
  input  logic [47:0] crossing_strips,
  output logic [47:0] strip_word
);

  logic       write_valid;
  logic [5:1] wait_stage;
  logic       read_valid;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [47:0] sram_rdata;

  // write one cycle after capture, read five cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      wait_stage  <= '0;
    end else begin
      write_valid <= crossing_valid;
      wait_stage  <= {wait_stage[4:1], write_valid};
    end
  end

  assign read_valid = wait_stage[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
    end else begin
      write_pointer <= write_pointer + {7'd0, write_valid};
      read_pointer  <= read_pointer + {7'd0, read_valid};
    end
  end

  cse_sram_256x48 u_strip_sram (
    .clk   (clk),
    .enable(write_valid | read_valid),
    .write (write_valid),
    .addr  (write_valid ? write_pointer : read_pointer),
    .wdata (crossing_strips),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_word <= '0;
    end else begin
      strip_word <= sram_rdata;
    end
  end

  // crossings arrive three cycles apart, so a write never meets a read
`ifndef SYNTHESIS
  logic checks_on;

  cse_check_enable u_check_enable (
    .scan_mode(scan_mode),
    .rst_n    (rst_n),
    .checks_on(checks_on)
  );

  a_one_access: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(write_valid && read_valid));
`endif

endmodule
