// Window buffer of four 512x64 macros, context c in macro c/2 at base (c%2)*256
module rau_part_window (
  input  logic         clk,

  input  logic         write_valid,
  input  logic [1:0]   write_macro,
  input  logic [8:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic [7:0]   write_mask,

  input  logic         read_valid,
  input  logic [1:0]   read_macro,
  input  logic [8:0]   read_address,

  input  logic [3:0]   bist_en,
  input  logic [3:0]   bist_men,
  input  logic [3:0]   bist_wen,
  input  logic [3:0]   bist_ren,
  input  logic [8:0]   bist_address,
  input  logic [63:0]  bist_data,
  input  logic [63:0]  bist_mask,

  output logic [255:0] read_data
);

  logic [63:0] bit_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bit_mask[8*b +: 8] = {8{write_mask[b]}};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        write_here;
    logic        read_here;
    logic [63:0] macro_out;

    // Writes win over drain reads on a macro
    assign write_here = write_valid && (write_macro == 2'(m));
    assign read_here = read_valid && (read_macro == 2'(m)) && !write_here;

    rau_sram_512x64 u_sram (
      .clk       (clk),
      .men       (write_here || read_here),
      .wen       (write_here),
      .ren       (read_here),
      .addr      (write_here ? write_address : read_address),
      .din       (write_data),
      .bm        (bit_mask),
      .dout      (macro_out),
      .bist_en   (bist_en[m]),
      .bist_men  (bist_men[m]),
      .bist_wen  (bist_wen[m]),
      .bist_ren  (bist_ren[m]),
      .bist_addr (bist_address),
      .bist_din  (bist_data),
      .bist_bm   (bist_mask)
    );

    // The macro's clock-to-output leaves no room for logic, so its data goes straight into
    // this capture register, which the drain and the BIST collar both read.
    always_ff @(posedge clk) begin
      read_data[64*m +: 64] <= macro_out;
    end
  end

endmodule
