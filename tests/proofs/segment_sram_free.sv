// The segment SRAM's read data is left free, and the miter ties the two copies' read data
// together. Both copies drive the same address, data and enables, so this covers every
// content that the kit's SRAM can hold.
module cse_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

endmodule
