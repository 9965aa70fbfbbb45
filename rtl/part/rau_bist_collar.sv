// BIST collar of the four window macros of a partition
module rau_bist_collar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  output logic [3:0]   mem_bist_en,
  output logic [3:0]   mem_bist_men,
  output logic [3:0]   mem_bist_wen,
  output logic [3:0]   mem_bist_ren,
  output logic [8:0]   mem_bist_addr,
  output logic [63:0]  mem_bist_din,
  output logic [63:0]  mem_bist_bm,
  input  logic [255:0] mem_read_q
);

  logic write;
  logic read;

  rau_mbist_engine #(
    .MACROS    (4),
    .ADDR_BITS (9),
    .DATA_BITS (64)
  ) u_engine (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (bist_start && bist_mode),
    .done     (bist_done),
    .fail     (bist_fail),
    .mem_en   (mem_bist_en),
    .mem_men  (mem_bist_men),
    .mem_wen  (write),
    .mem_ren  (read),
    .mem_addr (mem_bist_addr),
    .mem_din  (mem_bist_din),
    .read_q   (mem_read_q)
  );

  assign mem_bist_wen = {4{write}};
  assign mem_bist_ren = {4{read}};
  assign mem_bist_bm = '1;

endmodule
