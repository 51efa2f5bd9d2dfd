module sg13g2_a21o_1 (
  output logic X,
  input  logic A1,
  input  logic A2,
  input  logic B1
);

  assign X = (A1 & A2) | B1;

endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
