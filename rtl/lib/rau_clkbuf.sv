// Clock buffer that marks a generated clock's source pin
module rau_clkbuf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_4 u_cell (
    .X (clk_out),
    .A (clk_in)
  );

endmodule
