// Four-state check that no control output of rau_top is unknown after reset
`timescale 1ns / 1ps

module rau_xcheck_tb;

  import rau_pkg::*;

  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [4:0] scan_clk_out;
  logic [3:0] rx_ready;
  logic eg_tvalid;
  logic eg_tready = 1'b0;
  logic eg_tlast;
  logic [127:0] eg_tdata;
  logic [15:0] eg_tkeep;
  logic [31:0] eg_tuser;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  int failures = 0;

  always #4.2667 clk = ~clk;
  always #5.0 hclk = ~hclk;
  always #5.0 tck = ~tck;

  // Every input is driven to a known idle value
  rau_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .scan_clk_out  (scan_clk_out),
    .rx0_valid     (1'b0),
    .rx0_ready     (rx_ready[0]),
    .rx0_data      (32'd0),
    .rx0_keep      (4'd0),
    .rx0_last      (1'b0),
    .rx0_key       (88'd0),
    .rx0_offset    (13'd0),
    .rx0_length    (16'd0),
    .rx0_mf        (1'b0),
    .rx1_valid     (1'b0),
    .rx1_ready     (rx_ready[1]),
    .rx1_data      (32'd0),
    .rx1_keep      (4'd0),
    .rx1_last      (1'b0),
    .rx1_key       (88'd0),
    .rx1_offset    (13'd0),
    .rx1_length    (16'd0),
    .rx1_mf        (1'b0),
    .rx2_valid     (1'b0),
    .rx2_ready     (rx_ready[2]),
    .rx2_data      (32'd0),
    .rx2_keep      (4'd0),
    .rx2_last      (1'b0),
    .rx2_key       (88'd0),
    .rx2_offset    (13'd0),
    .rx2_length    (16'd0),
    .rx2_mf        (1'b0),
    .rx3_valid     (1'b0),
    .rx3_ready     (rx_ready[3]),
    .rx3_data      (32'd0),
    .rx3_keep      (4'd0),
    .rx3_last      (1'b0),
    .rx3_key       (88'd0),
    .rx3_offset    (13'd0),
    .rx3_length    (16'd0),
    .rx3_mf        (1'b0),
    .eg_tvalid     (eg_tvalid),
    .eg_tready     (eg_tready),
    .eg_tdata      (eg_tdata),
    .eg_tkeep      (eg_tkeep),
    .eg_tlast      (eg_tlast),
    .eg_tuser      (eg_tuser),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  task automatic check(input string name, input logic [31:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (failures < 20) begin
          $display("XCHECK FAIL %s bit %0d is %b at %0t", name, i, value[i], $time);
        end
        failures++;
      end
    end
  endtask

  // Resets long enough for every synchronizer, then release
  initial begin
    #200;
    trst_n = 1'b1;
    hresetn = 1'b1;
    rst_n = 1'b1;
  end

  // Outputs are checked from the first falling edge after the resets end. The egress is held
  // for the first half, so that a flop which would only settle on a taken beat shows up.
  initial begin
    #201;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      eg_tready = cycle >= CHECK_CYCLES / 2;
      check("rx_ready", {28'd0, rx_ready}, 4);
      check("eg_tvalid", {31'd0, eg_tvalid}, 1);
      check("eg_tlast", {31'd0, eg_tlast}, 1);
      check("ahb_hreadyout", {31'd0, ahb_hreadyout}, 1);
      check("ahb_hresp", {31'd0, ahb_hresp}, 1);
      check("tdo_en", {31'd0, tdo_en}, 1);
      check("scan_clk_out", {27'd0, scan_clk_out}, 5);
    end
    if (failures == 0) begin
      $display("XCHECK PASS %0d cycles", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL %0d unknown output bits", failures);
    end
    $finish;
  end

endmodule
