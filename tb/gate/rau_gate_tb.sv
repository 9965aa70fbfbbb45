// Gate-level bench of rau_top for the scan shift and the memory BIST
`timescale 1ns / 1ps

module rau_gate_tb;

  import rau_pkg::*;

  localparam real CLK_PERIOD = 8.5333;
  localparam real HCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 10.0;
  localparam int MAX_SHIFTS = 8192;

  // Clocks
  logic clk;
  logic hclk;
  logic tck;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #1.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #2.7;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Design under test, connected by port name
  logic rst_n;
  logic hresetn;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_en;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [4:0] scan_clk_out;

  logic rx0_valid, rx1_valid, rx2_valid, rx3_valid;
  logic rx0_ready, rx1_ready, rx2_ready, rx3_ready;
  logic rx0_last, rx1_last, rx2_last, rx3_last;
  logic rx0_mf, rx1_mf, rx2_mf, rx3_mf;
  logic [31:0] rx0_data, rx1_data, rx2_data, rx3_data;
  logic [3:0] rx0_keep, rx1_keep, rx2_keep, rx3_keep;
  logic [KEY_BITS-1:0] rx0_key, rx1_key, rx2_key, rx3_key;
  logic [OFFSET_BITS-1:0] rx0_offset, rx1_offset, rx2_offset, rx3_offset;
  logic [LENGTH_BITS-1:0] rx0_length, rx1_length, rx2_length, rx3_length;

  logic eg_tvalid;
  logic eg_tready;
  logic [127:0] eg_tdata;
  logic [15:0] eg_tkeep;
  logic eg_tlast;
  logic [31:0] eg_tuser;

  logic ahb_hsel;
  logic ahb_hwrite;
  logic ahb_hready;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  rau_top dut (.*);

  int errors;

  task automatic fail(input string message);
    $display("GATE FAIL %s (%0t)", message, $time);
    errors++;
  endtask

  // Quiet ports
  task automatic ports_idle();
    {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
    {rx0_last, rx1_last, rx2_last, rx3_last} = '0;
    {rx0_mf, rx1_mf, rx2_mf, rx3_mf} = '0;
    {rx0_data, rx1_data, rx2_data, rx3_data} = '0;
    {rx0_keep, rx1_keep, rx2_keep, rx3_keep} = '0;
    {rx0_key, rx1_key, rx2_key, rx3_key} = '0;
    {rx0_offset, rx1_offset, rx2_offset, rx3_offset} = '0;
    {rx0_length, rx1_length, rx2_length, rx3_length} = '0;
    eg_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
  endtask

  // Every reset together, then the clocks settle
  task automatic power_on();
    ports_idle();
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #200;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
  endtask

  // Scan shift: the tester changes scan_en and scan_in on the falling tck edge inside the
  // scan_clk4 high phase, so all five domains see them for one whole 50 ns ring cycle.
  // Sample n of scan_out is taken after n shifts, just before shift n + 1 is set up.
  task automatic run_shift();
    string stimulus_file;
    string trace_file;
    int shifts;
    int trace;
    logic [SCAN_CHAINS-1:0] stimulus [MAX_SHIFTS];

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("shifts=%d", shifts)) begin
      fail("shift run needs +stimulus, +trace and +shifts");
      return;
    end
    if (shifts < 1 || shifts > MAX_SHIFTS) begin
      fail($sformatf("shift count %0d outside 1 to %0d", shifts, MAX_SHIFTS));
      return;
    end
    $readmemh(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      fail($sformatf("cannot write %s", trace_file));
      return;
    end

    power_on();
    @(negedge tck);
    test_mode = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (10) @(negedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;

    for (int n = 0; n <= shifts; n++) begin
      do @(negedge tck); while (scan_clk_out != 5'b10000);
      $fwrite(trace, "%0d %h\n", n, scan_out);
      if (n < shifts) begin
        scan_en = 1'b1;
        scan_in = stimulus[n];
      end
    end
    scan_en = 1'b0;
    scan_in = '0;
    $fclose(trace);
    $display("GATE shifts %0d", shifts);
  endtask

  // JTAG master: tms and tdi change on the falling edge, tdo is read on the rising edge
  task automatic jtag_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_ir(input logic [3:0] code);
    logic unused;
    logic [63:0] captured;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_shift(4, {60'd0, code}, captured);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("IR capture %b does not end in 01", captured[3:0]));
    end
  endtask

  task automatic jtag_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_shift(length, data_in, data_out);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic bist_level(input logic level);
    logic [63:0] unused;
    jtag_ir(4'b0100);
    jtag_dr(1, {63'd0, level}, unused);
  endtask

  task automatic bist_status(output logic [21:0] status);
    logic [63:0] value;
    jtag_ir(4'b0101);
    jtag_dr(22, 64'd0, value);
    status = value[21:0];
  endtask

  // AHB-Lite read, outputs sampled just before the rising edge
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic ready;
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    do begin
      #(HCLK_PERIOD / 2.0 - 0.2);
      ready = ahb_hreadyout;
      @(negedge hclk);
    end while (!ready);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    forever begin
      #(HCLK_PERIOD / 2.0 - 0.2);
      if (ahb_hreadyout) begin
        if (ahb_hresp) begin
          fail($sformatf("AHB read at 0x%03h got ERROR", address));
        end
        data = ahb_hrdata;
        @(negedge hclk);
        return;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB read at 0x%03h never ended", address));
        data = '0;
        return;
      end
      @(negedge hclk);
    end
  endtask

  // Memory BIST started through the TAP, status polled every microsecond as the tester does
  task automatic run_bist();
    logic [63:0] value;
    logic [21:0] status;
    logic [31:0] register;
    int limit_us;
    realtime started;

    if (!$value$plusargs("bist_limit_us=%d", limit_us)) begin
      limit_us = 1000;
    end
    power_on();
    tap_reset();
    jtag_ir(4'b0001);
    jtag_dr(32, 64'd0, value);
    $display("GATE idcode %08h", value[31:0]);
    ahb_read(12'h000, register);
    $display("GATE id_register %08h", register);

    repeat (40) @(negedge clk);
    bist_level(1'b1);
    started = $realtime;
    repeat (20) @(negedge clk);
    ahb_read(12'h014, register);
    $display("GATE bist_register_running %08h", register);

    for (int i = 0; i < limit_us; i++) begin
      #1000;
      bist_status(status);
      if (status[1]) begin
        $display("GATE bist_us %0d", int'(($realtime - started) / 1000.0));
        $display("GATE bist_status %06h", status);
        ahb_read(12'h014, register);
        $display("GATE bist_register %08h", register);
        return;
      end
    end
    fail($sformatf("BIST not done within %0d us", limit_us));
  endtask

  // Watchdog in simulated time
  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) begin
      limit_us = 2000;
    end
    repeat (limit_us) #1000;
    fail($sformatf("watchdog: run did not end within %0d us", limit_us));
    $display("GATE end errors=%0d", errors);
    $finish;
  end

  initial begin
    string test_name;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "shift": run_shift();
      "bist": run_bist();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("GATE end errors=%0d", errors);
    $finish;
  end

endmodule
