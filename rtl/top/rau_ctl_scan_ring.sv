// Five-phase scan clock ring on tck
module rau_ctl_scan_ring (
  input  logic       tck,
  input  logic       trst_n,
  output logic [4:0] scan_clk
);

  logic [4:0] ring;

  // Phase 0 reloads whenever bits 0 to 3 are clear, so any state returns to one hot
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ring <= 5'b00001;
    end else begin
      ring[0] <= !(ring[0] || ring[1] || ring[2] || ring[3]);
      ring[4:1] <= ring[3:0];
    end
  end

  // Clock definition points
  for (genvar k = 0; k < 5; k++) begin : g_buffer
    rau_clkbuf u_buffer (
      .clk_in  (ring[k]),
      .clk_out (scan_clk[k])
    );
  end

endmodule
