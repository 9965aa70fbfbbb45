// Static clock select between functional and scan clock
module rau_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .X  (clk_out),
    .A0 (clk0),
    .A1 (clk1),
    .S  (select)
  );

endmodule
