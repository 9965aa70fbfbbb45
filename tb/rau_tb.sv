// Self-checking top-level testbench of rau_top
`timescale 1ns / 1ps

module rau_tb;

  import rau_pkg::*;

  localparam real HCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 10.0;
  localparam int SEGMENTS = 16;
  localparam int REG_DEPTH = 1024;
  localparam int NO_PHASE = -1;

  // Cycles from the record in the top's first register to the key beat on eg_tvalid, with the
  // block idle and eg_tready high. This bench sees only the ports, so the completion latency it
  // prints is the key beat's cycle less this part. Where the completion monitor is bound, the
  // workload run fails if that figure comes out below the one measured at the partitions' pins.
  localparam int RECORD_TO_EGRESS = 12;

  // Clocks
  real clk_period;
  logic clk;
  logic hclk;
  logic tck;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.5333;
    end
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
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

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Design under test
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

  logic rx_valid [4];
  logic rx_ready [4];
  logic [31:0] rx_data [4];
  logic [3:0] rx_keep [4];
  logic rx_last [4];
  logic [87:0] rx_key [4];
  logic [12:0] rx_offset [4];
  logic [15:0] rx_length [4];
  logic rx_mf [4];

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

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_clk_out  (scan_clk_out),
    .rx0_valid     (rx_valid[0]),
    .rx0_ready     (rx_ready[0]),
    .rx0_data      (rx_data[0]),
    .rx0_keep      (rx_keep[0]),
    .rx0_last      (rx_last[0]),
    .rx0_key       (rx_key[0]),
    .rx0_offset    (rx_offset[0]),
    .rx0_length    (rx_length[0]),
    .rx0_mf        (rx_mf[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_ready     (rx_ready[1]),
    .rx1_data      (rx_data[1]),
    .rx1_keep      (rx_keep[1]),
    .rx1_last      (rx_last[1]),
    .rx1_key       (rx_key[1]),
    .rx1_offset    (rx_offset[1]),
    .rx1_length    (rx_length[1]),
    .rx1_mf        (rx_mf[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_ready     (rx_ready[2]),
    .rx2_data      (rx_data[2]),
    .rx2_keep      (rx_keep[2]),
    .rx2_last      (rx_last[2]),
    .rx2_key       (rx_key[2]),
    .rx2_offset    (rx_offset[2]),
    .rx2_length    (rx_length[2]),
    .rx2_mf        (rx_mf[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_ready     (rx_ready[3]),
    .rx3_data      (rx_data[3]),
    .rx3_keep      (rx_keep[3]),
    .rx3_last      (rx_last[3]),
    .rx3_key       (rx_key[3]),
    .rx3_offset    (rx_offset[3]),
    .rx3_length    (rx_length[3]),
    .rx3_mf        (rx_mf[3]),
    .eg_tvalid     (eg_tvalid),
    .eg_tready     (eg_tready),
    .eg_tdata      (eg_tdata),
    .eg_tkeep      (eg_tkeep),
    .eg_tlast      (eg_tlast),
    .eg_tuser      (eg_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // Port streams and egress
  int current_segment;
  int current_phase;
  int stall_mode;
  logic header_junk;

  int next_segment [4];
  int next_phase [4];
  int dead_cycles [4];
  int probe_count [4];
  longint probe_cycle [4];
  longint first_accept [4];
  int packets [4];
  int packets_total;
  int latency_max;
  int egress_errors;

  for (genvar p = 0; p < 4; p++) begin : g_port
    rau_tb_port #(.PORT(p)) u_port (
      .clk                (clk),
      .cycle              (cycle),
      .current_segment    (current_segment),
      .current_phase      (current_phase),
      .packets_seen       (packets[p]),
      .header_junk        (header_junk),
      .rx_valid           (rx_valid[p]),
      .rx_ready           (rx_ready[p]),
      .rx_data            (rx_data[p]),
      .rx_keep            (rx_keep[p]),
      .rx_last            (rx_last[p]),
      .rx_key             (rx_key[p]),
      .rx_offset          (rx_offset[p]),
      .rx_length          (rx_length[p]),
      .rx_mf              (rx_mf[p]),
      .next_segment       (next_segment[p]),
      .next_phase         (next_phase[p]),
      .dead_cycles_max    (dead_cycles[p]),
      .probe_count        (probe_count[p]),
      .probe_cycle        (probe_cycle[p]),
      .first_accept_cycle (first_accept[p])
    );
  end

  rau_tb_egress u_egress (
    .clk             (clk),
    .cycle           (cycle),
    .current_segment (current_segment),
    .stall_mode      (stall_mode),
    .core_reset      (!rst_n || test_mode),
    .eg_tvalid       (eg_tvalid),
    .eg_tready       (eg_tready),
    .eg_tdata        (eg_tdata),
    .eg_tkeep        (eg_tkeep),
    .eg_tlast        (eg_tlast),
    .eg_tuser        (eg_tuser),
    .probe_count     (probe_count),
    .probe_cycle     (probe_cycle),
    .packets         (packets),
    .packets_total   (packets_total),
    .latency_max     (latency_max),
    .errors          (egress_errors)
  );

  // Expected counters and register script
  string test_name;
  logic [31:0] counts [0:SEGMENTS*36-1];
  logic [127:0] regs [0:REG_DEPTH-1];
  int reg_position;
  int errors;
  logic trace;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (%0t)", message, $time);
    errors++;
    if (errors > 20) begin
      finish_run();
    end
  endtask

  // Hooks of the completion monitor (tb/rau_tb_completion.sv), which only the project's own runs
  // bind into the partitions
  int completion_monitors = 0;
  int completion_records = 0;
  int completion_open = 0;
  int completion_latency_min = 0;
  int completion_latency_max = 0;

  function automatic void completion_attach();
    completion_monitors++;
  endfunction

  function automatic void completion_record(input int figure);
    if (completion_records == 0 || figure < completion_latency_min) begin
      completion_latency_min = figure;
    end
    completion_records++;
    if (figure > completion_latency_max) begin
      completion_latency_max = figure;
    end
  endfunction

  task automatic completion_summary();
    if (completion_monitors == 0) begin
      return;
    end
    if (completion_monitors != 4) begin
      fail($sformatf("%0d completion monitors bound, expected 4", completion_monitors));
    end
    $display("FIGURE completion_records %0d", completion_records);
    if (completion_records > 0) begin
      $display("FIGURE completion_latency_direct_min %0d", completion_latency_min);
      $display("FIGURE completion_latency_direct_max %0d", completion_latency_max);
    end
    if (completion_open != 0) begin
      fail($sformatf("%0d closing beats still wait for their records", completion_open));
    end
    if (completion_records < packets_total) begin
      fail($sformatf("%0d records at the partitions' pins for %0d packets", completion_records,
                     packets_total));
    end
  endtask

  task automatic finish_run();
    int total;
    total = errors + egress_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  // Cycle helpers
  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // The slave leaves reset two hclk edges after hresetn rises; the first
  // address phase is allowed on the edge after that
  localparam int AHB_RESET_RECOVERY = 2;

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // Core reset while the core sees no traffic of the old segment
  task automatic core_reset(input int length, input logic new_segment);
    @(negedge clk);
    rst_n = 1'b0;
    if (new_segment) begin
      current_phase = NO_PHASE;
      current_segment++;
    end
    clk_cycles(length);
    rst_n = 1'b1;
  endtask

  // No rxP_ready and no eg_tvalid while the core is in reset
  logic rst_n_seen;
  always @(negedge clk) begin
    if (!rst_n && !rst_n_seen && cycle > 4) begin
      for (int p = 0; p < 4; p++) begin
        if (rx_ready[p]) begin
          fail($sformatf("rx%0d_ready high during core reset", p));
        end
      end
      if (eg_tvalid) begin
        fail("eg_tvalid high during core reset");
      end
    end
    rst_n_seen = rst_n;
  end

  // A disabled unit takes no beat, so the ports stay not ready while this is set
  logic ready_low;
  always @(negedge clk) begin
    if (ready_low) begin
      for (int p = 0; p < 4; p++) begin
        if (rx_ready[p]) begin
          fail($sformatf("rx%0d_ready high before the unit was enabled", p));
        end
      end
    end
  end

  // OKAY with no wait state during an AHB reset, and tdo_en low during a TAP reset
  always @(posedge hclk) begin
    if (!hresetn && !test_mode && cycle > 4 && (!ahb_hreadyout || ahb_hresp)) begin
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b during AHB reset", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(posedge tck) begin
    if (!trst_n && cycle > 4 && tdo_en) begin
      fail("tdo_en high during TAP reset");
    end
  end

  // Scan clock ring: one-hot, one step per tck, phase 0 after trst_n
  logic [4:0] ring_previous;
  int ring_still;
  always @(negedge tck) begin
    if (!trst_n) begin
      ring_still = 0;
    end else begin
      if (scan_clk_out != 5'b00001 && scan_clk_out != 5'b00010 && scan_clk_out != 5'b00100
          && scan_clk_out != 5'b01000 && scan_clk_out != 5'b10000) begin
        fail($sformatf("scan_clk_out %b is not one-hot", scan_clk_out));
      end else if (scan_clk_out == ring_previous) begin
        ring_still++;
        if (ring_still > 3) begin
          fail("scan clock ring stopped");
        end
      end else if (scan_clk_out != {ring_previous[3:0], ring_previous[4]}) begin
        fail($sformatf("scan clock ring stepped from %b to %b", ring_previous, scan_clk_out));
      end else begin
        ring_still = 0;
      end
    end
    ring_previous = trst_n ? scan_clk_out : 5'b00001;
  end

  // AHB-Lite master. Outputs are sampled just before the rising edge.
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input logic select, output logic error,
                            output logic [31:0] rdata, output logic aborted, output int waits);
    logic ready;
    logic error_first;

    error = 1'b0;
    rdata = '0;
    aborted = 1'b0;
    waits = 0;
    error_first = 1'b0;

    // Address phase
    @(negedge hclk);
    ahb_hsel = select;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    do begin
      #(HCLK_PERIOD / 2.0 - 0.2);
      ready = ahb_hreadyout;
      if (!hresetn) begin
        aborted = 1'b1;
        ahb_idle();
        return;
      end
      @(negedge hclk);
    end while (!ready);

    // Data phase
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'($urandom);
    forever begin
      #(HCLK_PERIOD / 2.0 - 0.2);
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (ahb_hreadyout) begin
        error = ahb_hresp;
        rdata = ahb_hrdata;
        if (trace) begin
          $display("%0t AHB %s 0x%03h size %0d: data 0x%08h error %0d after %0d waits", $time,
                   write ? "write" : "read", address, size, write ? wdata : rdata, error, waits);
        end
        if (error && !error_first) begin
          fail($sformatf("AHB error at 0x%03h without its first cycle", address));
        end
        @(negedge hclk);
        return;
      end
      error_first = ahb_hresp;
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB transfer at 0x%03h never ended", address));
        return;
      end
      @(negedge hclk);
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    int waits;
    ahb_access(1'b0, address, 32'd0, 3'd2, 1'b1, error, data, aborted, waits);
    if (error || aborted) begin
      fail($sformatf("AHB read at 0x%03h failed", address));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    logic aborted;
    logic [31:0] unused;
    int waits;
    ahb_access(1'b1, address, data, 3'd2, 1'b1, error, unused, aborted, waits);
    if (error || aborted) begin
      fail($sformatf("AHB write at 0x%03h failed", address));
    end
  endtask

  // Register script section from the model
  task automatic run_registers();
    logic [127:0] entry;
    logic error;
    logic aborted;
    logic [31:0] rdata;
    int waits;
    forever begin
      entry = regs[reg_position];
      reg_position++;
      if (entry[1:0] != 2'd1) begin
        break;
      end
      ahb_access(entry[2], entry[17:6], entry[49:18], entry[5:3], !entry[116], error, rdata,
                 aborted, waits);
      if (error != entry[50]) begin
        fail($sformatf("AHB %s at 0x%03h size %0d: response %0d, expected %0d",
                       entry[2] ? "write" : "read", entry[17:6], entry[5:3], error, entry[50]));
      end else if (entry[115] && ((rdata ^ entry[82:51]) & entry[114:83]) != 0) begin
        fail($sformatf("AHB read at 0x%03h: 0x%08h, expected 0x%08h mask 0x%08h", entry[17:6],
                       rdata, entry[82:51], entry[114:83]));
      end
    end
  endtask

  // Counters of one segment against the model
  task automatic check_counters(input int segment);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      for (int kind = 0; kind < NUM_EVENTS; kind++) begin
        ahb_read(12'h100 + 12'(p * 'h40 + kind * 4), value);
        if (value != counts[segment * 36 + p * 9 + kind]) begin
          fail($sformatf("counter port %0d kind %0d is %0d, expected %0d", p, kind, value,
                         counts[segment * 36 + p * 9 + kind]));
        end
      end
    end
  endtask

  task automatic enable_unit();
    logic [31:0] status;
    ahb_write(12'h004, 32'd1);
    for (int i = 0; i < 50; i++) begin
      ahb_read(12'h008, status);
      if (status[5]) begin
        return;
      end
    end
    fail("enable never took effect");
  endtask

  task automatic disable_unit();
    logic [31:0] status;
    ahb_write(12'h004, 32'd0);
    for (int i = 0; i < 50; i++) begin
      ahb_read(12'h008, status);
      if (!status[5]) begin
        return;
      end
    end
    fail("disable never took effect");
  endtask

  // Waits with a limit in core cycles
  function automatic logic all_sent(input int phase);
    for (int p = 0; p < 4; p++) begin
      if (next_segment[p] == current_segment && next_phase[p] <= phase) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic all_packets(input int phase);
    for (int p = 0; p < 4; p++) begin
      if (packets[p] < u_egress.expected_packets(p, current_segment, phase)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int segment_packets();
    return packets[0] + packets[1] + packets[2] + packets[3];
  endfunction

  task automatic wait_sent(input int phase, input int limit);
    int count;
    count = 0;
    while (!all_sent(phase)) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("phase %0d fragments not taken within %0d cycles (ports at %0d %0d %0d %0d)",
                       phase, limit, next_phase[0], next_phase[1], next_phase[2], next_phase[3]));
        finish_run();
      end
    end
  endtask

  task automatic wait_packets(input int phase, input int limit);
    int count;
    count = 0;
    while (!all_packets(phase)) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("phase %0d packets missing after %0d cycles (%0d %0d %0d %0d received)",
                       phase, limit, packets[0], packets[1], packets[2], packets[3]));
        finish_run();
      end
    end
  endtask

  // Every packet of the segment arrived and nothing follows
  task automatic settle(input int segment);
    clk_cycles(300);
    for (int p = 0; p < 4; p++) begin
      if (packets[p] != u_egress.expected_packets(p, segment, 15)) begin
        fail($sformatf("port %0d sent %0d packets, expected %0d", p, packets[p],
                       u_egress.expected_packets(p, segment, 15)));
      end
    end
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

  // Set while a sweep lets trst_n cut a scan short
  logic tap_cut;

  task automatic jtag_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (!tdo_en && !tap_cut) begin
        fail("tdo_en low in a shift state");
      end
    end
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic [63:0] data_out;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_shift(4, {60'd0, code}, data_out);
    captured = data_out[3:0];
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    if (tdo_en) begin
      fail("tdo_en high in Run-Test/Idle");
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

  task automatic jtag_instruction(input logic [3:0] code);
    logic [3:0] captured;
    jtag_ir(code, captured);
    if (captured[1:0] != 2'b01 && !tap_cut) begin
      fail($sformatf("IR capture %b does not end in 01", captured));
    end
  endtask

  task automatic check_idcode();
    logic [63:0] value;
    jtag_instruction(4'b0001);
    jtag_dr(32, 64'd0, value);
    if (value[31:0] != 32'h1524_1001) begin
      fail($sformatf("IDCODE 0x%08h", value[31:0]));
    end
  endtask

  // BIST through the TAP
  task automatic bist_level(input logic level);
    logic [63:0] unused;
    jtag_instruction(4'b0100);
    jtag_dr(1, {63'd0, level}, unused);
  endtask

  task automatic bist_status(output logic [21:0] status);
    logic [63:0] value;
    jtag_instruction(4'b0101);
    jtag_dr(22, 64'd0, value);
    status = value[21:0];
  endtask

  task automatic bist_wait_done(input int limit_us);
    logic [21:0] status;
    logic [31:0] value;
    for (int i = 0; i < limit_us; i++) begin
      #1000;
      bist_status(status);
      if (status[1]) begin
        if (status[0] || status[2] || status[21:3] != 0) begin
          fail($sformatf("BIST ended with status %b", status));
        end
        ahb_read(12'h014, value);
        if (value != 32'h0100_0000) begin
          fail($sformatf("BIST register 0x%08h after a passing run", value));
        end
        return;
      end
    end
    fail("BIST never finished");
  endtask

  // Power-on: every reset together, then the clocks settle
  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_idle();
    ahb_hwdata = '0;
    #200;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(10);
    tap_reset();
  endtask

  // Sustained 8-byte fragments on every port, after latency probes on an idle block
  task automatic test_workload();
    longint start_ns;
    int dead_max;
    power_on();
    enable_unit();
    stall_mode = 0;
    header_junk = 1'b0;
    for (int phase = 1; phase <= 8; phase++) begin
      current_phase = phase;
      wait_packets(phase, 2000);
      clk_cycles(20);
    end

    current_phase = 9;
    start_ns = longint'($time);
    wait_packets(9, 200000);
    $display("FIGURE sustained_from_ns %0d", start_ns);
    $display("FIGURE sustained_to_ns %0d", longint'($time));
    current_phase = 10;
    wait_packets(10, 100000);
    settle(0);
    check_counters(0);

    dead_max = 0;
    for (int p = 0; p < 4; p++) begin
      if (dead_cycles[p] > dead_max) begin
        dead_max = dead_cycles[p];
      end
    end
    $display("FIGURE dead_cycles_max %0d", dead_max);
    $display("FIGURE completion_to_egress_max %0d", latency_max);
    $display("FIGURE completion_latency_max %0d", latency_max - RECORD_TO_EGRESS);
    if (completion_monitors > 0 && latency_max - RECORD_TO_EGRESS < completion_latency_max) begin
      fail($sformatf("completion latency %0d from the ports is below %0d at the partitions' pins",
                     latency_max - RECORD_TO_EGRESS, completion_latency_max));
    end
  endtask

  // Scan shift with the five staggered clocks; scan_en moves only after the phase-40 edge
  task automatic test_shift();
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

    for (int shift_cycle = 0; shift_cycle < 400; shift_cycle++) begin
      do @(negedge tck); while (scan_clk_out != 5'b10000);
      scan_en = (shift_cycle % 40) != 39;
      scan_in = {$urandom, $urandom};
    end
    do @(negedge tck); while (scan_clk_out != 5'b10000);
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge tck);

    // The chains leave every flop at random, so functional mode starts from a reset, and
    // nothing may leave the egress port afterwards
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    clk_cycles(16);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(200);
    $display("FIGURE shift_cycles 400");
  endtask

  // Memory BIST: a clean run, a run with an enable write and traffic, starts refused for
  // packets in the top and for a fragment in progress, then one-sided resets that must not
  // start a run
  task automatic test_bist();
    logic [21:0] status;
    logic [63:0] value;
    logic [31:0] register;
    logic [3:0] captured;
    longint running_seen;

    power_on();
    stall_mode = 1;

    // TAP basics
    check_idcode();
    jtag_instruction(4'b1111);
    jtag_dr(8, 64'hA5, value);
    if (value[7:0] != 8'h4A) begin
      fail($sformatf("BYPASS gave %h", value[7:0]));
    end
    jtag_instruction(4'b0111);
    jtag_dr(8, 64'h3C, value);
    if (value[7:0] != 8'h78) begin
      fail($sformatf("unused instruction gave %h", value[7:0]));
    end
    bist_status(status);
    if (status != 0) begin
      fail($sformatf("BIST status %b before any run", status));
    end

    // Clean run with the unit disabled and idle
    clk_cycles(40);
    bist_level(1'b1);
    clk_cycles(20);
    ahb_read(12'h008, register);
    if (!register[6]) begin
      fail("STATUS does not show BIST running");
    end
    ahb_read(12'h014, register);
    if (!register[26]) begin
      fail("BIST register does not show running");
    end
    bist_wait_done(1000);

    // Run during which the unit is enabled and traffic waits
    bist_level(1'b0);
    clk_cycles(40);
    bist_level(1'b1);
    clk_cycles(20);
    ahb_write(12'h004, 32'd1);
    current_phase = 1;
    running_seen = 0;
    for (int i = 0; i < 1000; i++) begin
      ahb_read(12'h008, register);
      if (!register[6]) begin
        break;
      end
      running_seen = cycle;
      #500;
    end
    if (running_seen == 0) begin
      fail("second BIST run not seen running");
    end
    bist_wait_done(1000);
    for (int p = 0; p < 4; p++) begin
      if (first_accept[p] >= 0 && first_accept[p] < running_seen) begin
        fail($sformatf("port %0d took a beat at cycle %0d during BIST (running at %0d)", p,
                       first_accept[p], running_seen));
      end
    end
    wait_packets(1, 50000);

    // Start refused while packets wait in the top
    bist_level(1'b0);
    stall_mode = 2;
    current_phase = 2;
    wait_sent(2, 20000);
    clk_cycles(200);
    disable_unit();
    clk_cycles(40);
    bist_level(1'b1);
    clk_cycles(40);
    ahb_read(12'h014, register);
    if (!register[25] || register[26]) begin
      fail($sformatf("BIST register 0x%08h, expected a refused start", register));
    end
    bist_status(status);
    if (!status[2] || status[0]) begin
      fail($sformatf("BIST status %b, expected a refused start", status));
    end
    stall_mode = 1;
    wait_packets(2, 50000);
    clk_cycles(100);
    bist_level(1'b0);
    clk_cycles(40);
    bist_level(1'b1);
    bist_wait_done(1000);

    // Start refused while port 0 holds a fragment half sent, then a clean run once it ended
    enable_unit();
    current_phase = 3;
    clk_cycles(100);
    disable_unit();
    clk_cycles(40);
    bist_level(1'b0);
    clk_cycles(40);
    bist_level(1'b1);
    clk_cycles(40);
    ahb_read(12'h014, register);
    if (!register[25] || register[26]) begin
      fail($sformatf("BIST register 0x%08h with a fragment in progress", register));
    end
    current_phase = 4;
    wait_sent(3, 2000);
    clk_cycles(100);
    bist_level(1'b0);
    clk_cycles(40);
    bist_level(1'b1);
    bist_wait_done(1000);

    // Core reset alone with the start level still high
    core_reset(16, 1'b1);
    read_after_core_reset();
    enable_unit();
    current_phase = 3;
    for (int i = 0; i < 10; i++) begin
      ahb_read(12'h008, register);
      if (register[6]) begin
        fail("BIST started after a core reset");
      end
      clk_cycles(100);
    end
    wait_packets(3, 50000);

    // TAP reset alone after the run
    @(negedge tck);
    trst_n = 1'b0;
    repeat (8) @(negedge tck);
    trst_n = 1'b1;
    tap_reset();
    current_phase = 4;
    for (int i = 0; i < 10; i++) begin
      ahb_read(12'h008, register);
      if (register[6]) begin
        fail("BIST started after a TAP reset");
      end
      clk_cycles(100);
    end
    bist_status(status);
    if (status[0]) begin
      fail("BIST running after a TAP reset");
    end
    wait_packets(4, 50000);
    settle(1);
    check_counters(1);
    jtag_ir(4'b0001, captured);
  endtask

  // AHB access right after a core reset: an error while the core is still in reset, then OKAY
  task automatic read_after_core_reset();
    logic error;
    logic aborted;
    logic [31:0] value;
    int waits;
    for (int i = 0; i < 20; i++) begin
      ahb_access(1'b0, 12'h000, 32'd0, 3'd2, 1'b1, error, value, aborted, waits);
      if (!error) begin
        if (value != 32'h5241_0100) begin
          fail($sformatf("ID 0x%08h after core reset", value));
        end
        return;
      end
    end
    fail("AHB errors long after the core reset ended");
  endtask

  // A reset in each cycle of a register write between the clocks
  task automatic reset_sweep();
    logic error;
    logic aborted;
    logic [31:0] value;
    int waits;
    int length;
    localparam logic [31:0] OLD_TICK = 32'd117188;
    localparam logic [31:0] NEW_TICK = 32'h00FE_363B;

    ahb_write(12'h00C, OLD_TICK);
    ahb_access(1'b1, 12'h00C, OLD_TICK, 3'd2, 1'b1, error, value, aborted, waits);
    length = waits + 2;

    // AHB reset alone
    for (int offset = 0; offset <= length; offset++) begin
      fork
        ahb_access(1'b1, 12'h00C, NEW_TICK, 3'd2, 1'b1, error, value, aborted, waits);
        begin
          hclk_cycles(offset + 1);
          hresetn = 1'b0;
          hclk_cycles(8);
          hresetn = 1'b1;
          hclk_cycles(AHB_RESET_RECOVERY);
        end
      join
      ahb_read(12'h00C, value);
      if (value != OLD_TICK && value != NEW_TICK) begin
        fail($sformatf("first read after an AHB reset in cycle %0d of a TICK write: 0x%08h",
                       offset, value));
      end
      ahb_read(12'h00C, value);
      if (value != OLD_TICK && value != NEW_TICK) begin
        fail($sformatf("TICK 0x%08h after an AHB reset in cycle %0d of its write", value, offset));
      end
      ahb_write(12'h00C, OLD_TICK);
    end

    // Core reset alone
    for (int offset = 0; offset <= length; offset++) begin
      fork
        ahb_access(1'b1, 12'h00C, NEW_TICK, 3'd2, 1'b1, error, value, aborted, waits);
        begin
          hclk_cycles(offset + 1);
          core_reset(16, 1'b0);
        end
      join
      read_after_core_reset();
      ahb_read(12'h00C, value);
      if (value != OLD_TICK && value != NEW_TICK) begin
        fail($sformatf("TICK 0x%08h after a core reset in cycle %0d of its write", value, offset));
      end else if (error && value != OLD_TICK) begin
        fail($sformatf("write in cycle %0d of a core reset had an error but took effect", offset));
      end
      ahb_write(12'h00C, OLD_TICK);
    end
  endtask

  // Random state: enabled, traffic, egress stalls, a refused BIST start, TAP in BYPASS
  task automatic random_state(input int phase, output logic [31:0] timeout);
    enable_unit();
    timeout = 32'd31 + ($urandom % 200);
    ahb_write(12'h010, timeout);
    bist_level(1'b1);
    jtag_instruction(4'b1111);
    stall_mode = 3;
    current_phase = phase;
    clk_cycles(200 + int'($urandom % 1500));
  endtask

  // Resets alone in mid-traffic, at minimum length, together from a random state
  task automatic test_resets();
    logic error;
    logic aborted;
    logic [31:0] value;
    logic [31:0] timeout;
    logic [63:0] data;
    logic bit_out;
    int waits;

    power_on();
    header_junk = 1'b1;

    // Core reset in mid-traffic, with a read that must see an error
    enable_unit();
    stall_mode = 1;
    current_phase = 0;
    while (segment_packets() < 12) begin
      clk_cycles(1);
    end
    fork
      core_reset(40, 1'b1);
      begin
        hclk_cycles(4);
        ahb_access(1'b0, 12'h000, 32'd0, 3'd2, 1'b1, error, value, aborted, waits);
        if (!error) begin
          fail("AHB read during core reset did not get an error");
        end
      end
    join
    read_after_core_reset();
    run_registers();

    // AHB reset in mid-traffic; the first read after it must work
    enable_unit();
    current_phase = 0;
    while (segment_packets() < 10) begin
      clk_cycles(1);
    end
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_cycles(8);
    hresetn = 1'b1;
    hclk_cycles(AHB_RESET_RECOVERY);
    ahb_read(12'h000, value);
    if (value != 32'h5241_0100) begin
      fail($sformatf("ID 0x%08h right after AHB reset", value));
    end
    ahb_read(12'h004, value);
    if (value != 32'd1) begin
      fail("CTRL lost by an AHB reset alone");
    end
    wait_packets(0, 50000);

    // TAP reset in mid-traffic; IDCODE right after it
    current_phase = 1;
    clk_cycles(300);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (8) @(negedge tck);
    trst_n = 1'b1;

    // The TAP leaves reset two tck cycles later, so the access opens with Test-Logic-Reset steps
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_dr(32, 64'd0, data);
    if (data[31:0] != 32'h1524_1001) begin
      fail($sformatf("IDCODE 0x%08h right after TAP reset", data[31:0]));
    end
    wait_packets(1, 50000);
    settle(1);
    check_counters(1);

    reset_sweep();

    current_segment = 2;
    current_phase = NO_PHASE;
    random_state(0, timeout);

    // All resets together at their minimum lengths
    fork
      core_reset(16, 1'b1);
      begin
        @(negedge hclk);
        hresetn = 1'b0;
        hclk_cycles(8);
        hresetn = 1'b1;
        hclk_cycles(AHB_RESET_RECOVERY);
      end
      begin
        @(negedge tck);
        trst_n = 1'b0;
        repeat (8) @(negedge tck);
        trst_n = 1'b1;
      end
    join
    read_after_core_reset();
    tap_reset();
    check_idcode();
    run_registers();
    stall_mode = 1;
    enable_unit();
    current_phase = 0;
    wait_packets(0, 50000);
    settle(3);
    check_counters(3);
  endtask

  // TAP reset alone for eight tck cycles. The first edge after trst_n rises samples first_tms.
  task automatic tap_reset_pulse(input logic first_tms);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (8) @(negedge tck);
    trst_n = 1'b1;
    tms = first_tms;
    tdi = 1'b0;
  endtask

  // AHB reset alone for eight hclk cycles, released on a falling edge
  task automatic ahb_reset_pulse();
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_cycles(8);
    hresetn = 1'b1;
  endtask

  // A read whose address phase falls on the third rising hclk edge after hresetn rises
  task automatic ahb_read_first_edge(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    int waits;
    hclk_cycles(AHB_RESET_RECOVERY - 1);
    ahb_access(1'b0, address, 32'd0, 3'd2, 1'b1, error, data, aborted, waits);
    if (error || aborted || waits == 0) begin
      fail($sformatf("read at 0x%03h on the first allowed edge: error %0d aborted %0d, %0d waits",
                     address, error, aborted, waits));
    end
  endtask

  task automatic expect_bist_register(input logic [31:0] expected, input string when);
    logic [31:0] value;
    ahb_read(12'h014, value);
    if (value != expected) begin
      fail($sformatf("BIST register 0x%08h %s, expected 0x%08h", value, when, expected));
    end
  endtask

  task automatic expect_bist_status(input logic [21:0] expected, input string when);
    logic [21:0] status;
    bist_status(status);
    if (status != expected) begin
      fail($sformatf("BIST_STATUS %b %s, expected %b", status, when, expected));
    end
  endtask

  task automatic expect_start_level(input logic expected, input string when);
    logic [63:0] value;
    jtag_instruction(4'b0100);
    jtag_dr(1, {63'd0, expected}, value);
    if (value[0] != expected) begin
      fail($sformatf("BIST start level %0d %s", value[0], when));
    end
  endtask

  // A run that a core reset stops, a run through an AHB reset and a TAP reset, then the start
  // level and the status read swept against trst_n and rst_n
  task automatic test_resets_bist();
    logic [21:0] status;
    logic [31:0] register;
    logic [63:0] value;
    logic started;
    int count;

    power_on();
    stall_mode = 1;

    // Core reset alone during a run
    clk_cycles(40);
    bist_level(1'b1);
    clk_cycles(20);
    expect_bist_register(32'h0400_0000, "after a start");
    #20000;
    core_reset(16, 1'b1);
    read_after_core_reset();
    run_registers();
    expect_bist_status(22'd0, "after a core reset during a run");

    // The start level stays high, which must not start a run while traffic passes
    enable_unit();
    current_phase = 0;
    count = 0;
    while (!all_packets(0)) begin
      ahb_read(12'h008, register);
      if (register[6]) begin
        fail("BIST running after a core reset with the start level high");
      end
      clk_cycles(100);
      count++;
      if (count > 500) begin
        fail("traffic after a core reset during a run did not finish");
        finish_run();
      end
    end
    settle(1);
    check_counters(1);

    // AHB reset and TAP reset alone during a run, which goes on to a passing end
    disable_unit();
    clk_cycles(40);
    bist_level(1'b0);
    bist_level(1'b1);
    clk_cycles(20);
    expect_bist_register(32'h0400_0000, "after a second start");
    #30000;
    ahb_reset_pulse();
    ahb_read_first_edge(12'h008, register);
    if (!register[6]) begin
      fail("BIST run stopped by an AHB reset");
    end
    #30000;
    tap_reset_pulse(1'b1);
    tap_reset();
    expect_start_level(1'b0, "after a TAP reset during a run");
    expect_bist_status(22'b001, "after a TAP reset during a run");
    expect_bist_register(32'h0400_0000, "after a TAP reset during a run");
    bist_wait_done(1000);

    // Status read with done set, cut by trst_n in each tck cycle of its scans
    for (int offset = 0; offset <= 38; offset++) begin
      tap_cut = 1'b1;
      fork
        bist_status(status);
        begin
          repeat (offset) @(negedge tck);
          trst_n = 1'b0;
          repeat (8) @(negedge tck);
          trst_n = 1'b1;
        end
      join
      tap_cut = 1'b0;
      tap_reset();
      expect_bist_status(22'b010, $sformatf("after a TAP reset in cycle %0d of its read", offset));
    end
    expect_bist_register(32'h0100_0000, "after the TAP resets");

    // Status read with running set, cut by rst_n in each clk cycle of its scans
    for (int offset = 0; offset <= 45; offset++) begin
      bist_level(1'b0);
      bist_level(1'b1);
      expect_bist_status(22'b001, $sformatf("after start %0d", offset));
      fork
        bist_status(status);
        begin
          clk_cycles(offset);
          core_reset(16, 1'b0);
        end
      join
      if (status[21:1] != 0) begin
        fail($sformatf("BIST_STATUS %b from a read cut by a core reset in cycle %0d", status,
                       offset));
      end
      read_after_core_reset();
      expect_bist_register(32'd0, $sformatf("after a core reset in cycle %0d of a read", offset));
      expect_bist_status(22'd0, $sformatf("after a core reset in cycle %0d of a read", offset));
    end

    // Start level cut by trst_n in each tck cycle of its scan and after it. The TAP enters
    // Update-DR on the fifth edge, so a reset before the sixth leaves the level low, and one
    // after the eighth lets the core see it high for more than a clk cycle.
    for (int offset = 0; offset <= 12; offset++) begin
      bist_level(1'b0);
      jtag_instruction(4'b0100);
      tap_cut = 1'b1;
      fork
        jtag_dr(1, 64'd1, value);
        begin
          repeat (offset) @(negedge tck);
          trst_n = 1'b0;
          repeat (8) @(negedge tck);
          trst_n = 1'b1;
        end
      join
      tap_cut = 1'b0;
      tap_reset();
      expect_start_level(1'b0, $sformatf("after a TAP reset in cycle %0d of its scan", offset));
      ahb_read(12'h014, register);
      started = register[26];
      if (register != (started ? 32'h0400_0000 : 32'd0)) begin
        fail($sformatf("BIST register 0x%08h after a TAP reset in cycle %0d of a start", register,
                       offset));
      end else if (offset <= 5 && started) begin
        fail($sformatf("BIST run from a start scan cut by trst_n in cycle %0d", offset));
      end else if (offset >= 8 && !started) begin
        fail($sformatf("no BIST run although trst_n came in cycle %0d after the start", offset));
      end
      clk_cycles(200);
      expect_bist_register(started ? 32'h0400_0000 : 32'd0,
                           $sformatf("a while after a TAP reset in cycle %0d of a start", offset));
      expect_bist_status({21'd0, started},
                         $sformatf("after a TAP reset in cycle %0d of a start", offset));
      core_reset(16, 1'b0);
      read_after_core_reset();
    end

    // Start level cut by rst_n in each clk cycle of its scan and of its crossing. No run may be
    // left, and a new run needs the level to fall and rise again.
    for (int offset = 0; offset <= 20; offset++) begin
      bist_level(1'b0);
      jtag_instruction(4'b0100);
      fork
        jtag_dr(1, 64'd1, value);
        begin
          clk_cycles(offset);
          core_reset(16, 1'b0);
        end
      join
      read_after_core_reset();
      for (int check = 0; check < 4; check++) begin
        expect_bist_register(32'd0,
                             $sformatf("after a core reset in cycle %0d of a start", offset));
        clk_cycles(100);
      end
      expect_bist_status(22'd0, $sformatf("after a core reset in cycle %0d of a start", offset));
      expect_start_level(1'b1, $sformatf("after a core reset in cycle %0d of a start", offset));
      bist_level(1'b0);
      bist_level(1'b1);
      clk_cycles(20);
      expect_bist_register(32'h0400_0000,
                           $sformatf("for a new start after a core reset in cycle %0d", offset));
      core_reset(16, 1'b0);
      read_after_core_reset();
    end

    // Traffic after all of it
    core_reset(16, 1'b1);
    read_after_core_reset();
    enable_unit();
    current_phase = 0;
    wait_packets(0, 50000);
    settle(2);
    check_counters(2);
  endtask

  // Writes on the first two hclk edges after an AHB reset are not seen, and a read on the third
  // is served with wait states
  task automatic ahb_first_edges();
    logic error;
    logic aborted;
    logic [31:0] value;
    logic [31:0] tick;
    logic [31:0] timeout;
    int waits;

    ahb_read(12'h00C, tick);
    ahb_read(12'h010, timeout);
    ahb_reset_pulse();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = 12'h00C;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("wait or error for a write on the first edge after an AHB reset");
    end
    ahb_hwdata = 32'h0000_0042;
    ahb_haddr = 12'h010;
    fork
      ahb_access(1'b0, 12'h00C, 32'd0, 3'd2, 1'b1, error, value, aborted, waits);
      begin
        @(negedge hclk);
        if (!ahb_hreadyout || ahb_hresp) begin
          fail("wait or error for a write on the second edge after an AHB reset");
        end
      end
    join
    if (error || aborted || waits == 0) begin
      fail($sformatf("read on the third edge after an AHB reset: error %0d aborted %0d, %0d waits",
                     error, aborted, waits));
    end else if (value != tick) begin
      fail($sformatf("TICK 0x%08h after writes on the first two edges, expected 0x%08h", value,
                     tick));
    end
    ahb_read(12'h010, value);
    if (value != timeout) begin
      fail($sformatf("TIMEOUT 0x%08h after a write on the second edge, expected 0x%08h", value,
                     timeout));
    end
  endtask

  // Every port offers the first beat of a fragment in the first clk cycle after a core reset.
  // The unit leaves reset disabled, so the beat must wait for the CTRL write.
  task automatic beat_after_core_reset();
    logic [31:0] value;
    @(negedge clk);
    rst_n = 1'b0;
    current_phase = NO_PHASE;
    current_segment++;
    clk_cycles(1);
    current_phase = 0;
    clk_cycles(14);
    @(posedge clk);
    current_phase = 1;
    @(negedge clk);
    rst_n = 1'b1;
    ready_low = 1'b1;
    @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (!rx_valid[p]) begin
        fail($sformatf("port %0d offers no beat in the first cycle after the core reset", p));
      end
    end
    read_after_core_reset();
    ahb_read(12'h004, value);
    if (value != 32'd0) begin
      fail($sformatf("CTRL 0x%08h after a core reset", value));
    end
    clk_cycles(50);
    for (int p = 0; p < 4; p++) begin
      if (!rx_valid[p] || next_phase[p] != 0) begin
        fail($sformatf("port %0d no longer offers its first beat", p));
      end
    end
    ready_low = 1'b0;
    enable_unit();
  endtask

  // The three resets at their own delays and lengths, each in cycles of its own clock
  task automatic reset_staggered(input int core_delay, input int core_length, input int ahb_delay,
                                 input int ahb_length, input int tap_delay, input int tap_length);
    logic [63:0] data;
    fork
      begin
        clk_cycles(core_delay);
        core_reset(core_length, 1'b1);
        $display("%0t rst_n released", $time);
      end
      begin
        hclk_cycles(ahb_delay);
        hresetn = 1'b0;
        hclk_cycles(ahb_length);
        hresetn = 1'b1;
        $display("%0t hresetn released", $time);
        hclk_cycles(AHB_RESET_RECOVERY);
      end
      begin
        repeat (tap_delay) @(negedge tck);
        trst_n = 1'b0;
        repeat (tap_length) @(negedge tck);
        trst_n = 1'b1;
        $display("%0t trst_n released", $time);
        repeat (AHB_RESET_RECOVERY) @(negedge tck);
      end
    join

    // TMS stayed 0, so the TAP waits in Run-Test/Idle and the first data scan reads IDCODE
    jtag_dr(32, 64'd0, data);
    if (data[31:0] != 32'h1524_1001) begin
      fail($sformatf("IDCODE 0x%08h after the resets", data[31:0]));
    end
    read_after_core_reset();
    run_registers();
    stall_mode = 1;
    enable_unit();
    current_phase = 0;
    wait_packets(0, 50000);
    settle(current_segment);
    check_counters(current_segment);
  endtask

  // A reset in each hclk cycle of a register read, whose data returns from clk to hclk
  task automatic read_sweep();
    logic error;
    logic aborted;
    logic [31:0] value;
    int waits;
    int length;
    localparam logic [31:0] SWEEP_TICK = 32'h0012_3456;

    ahb_write(12'h00C, SWEEP_TICK);
    ahb_access(1'b0, 12'h000, 32'd0, 3'd2, 1'b1, error, value, aborted, waits);
    length = waits + 2;

    // AHB reset alone during a read of ID; the next read must return TICK, not ID
    for (int offset = 0; offset <= length; offset++) begin
      fork
        ahb_access(1'b0, 12'h000, 32'd0, 3'd2, 1'b1, error, value, aborted, waits);
        begin
          hclk_cycles(offset);
          ahb_reset_pulse();
        end
      join
      if (!aborted && (error || value != 32'h5241_0100)) begin
        fail($sformatf("ID read before an AHB reset in cycle %0d: error %0d data 0x%08h", offset,
                       error, value));
      end
      ahb_read_first_edge(12'h00C, value);
      if (value != SWEEP_TICK) begin
        fail($sformatf("TICK read 0x%08h after an AHB reset in cycle %0d of an ID read", value,
                       offset));
      end
      ahb_read(12'h000, value);
      if (value != 32'h5241_0100) begin
        fail($sformatf("ID 0x%08h after an AHB reset in cycle %0d of its read", value, offset));
      end
    end

    // Core reset alone during a read of TICK; OKAY must bring the value from before the reset
    for (int offset = 0; offset <= length; offset++) begin
      fork
        ahb_access(1'b0, 12'h00C, 32'd0, 3'd2, 1'b1, error, value, aborted, waits);
        begin
          hclk_cycles(offset + 1);
          core_reset(16, 1'b0);
        end
      join
      if (!error && value != SWEEP_TICK) begin
        fail($sformatf("TICK read 0x%08h with OKAY across a core reset in cycle %0d", value,
                       offset));
      end
      read_after_core_reset();
      ahb_read(12'h00C, value);
      if (value != 32'd117188) begin
        fail($sformatf("TICK 0x%08h after a core reset in cycle %0d of its read", value, offset));
      end
      ahb_write(12'h00C, SWEEP_TICK);
    end
  endtask

  // Each reset alone from a random state, a beat in the first cycle after a core reset, TMS on
  // the first allowed edges after a TAP reset, and the three resets in other orders
  task automatic test_resets_order();
    logic [31:0] value;
    logic [31:0] timeout;
    logic [63:0] data;
    logic [3:0] captured;
    logic bit_out;

    power_on();
    header_junk = 1'b1;

    // Core reset alone from a random state; the TAP stays in BYPASS
    random_state(0, timeout);
    core_reset(16, 1'b1);
    read_after_core_reset();
    run_registers();
    jtag_dr(8, 64'hA5, data);
    if (data[7:0] != 8'h4A) begin
      fail($sformatf("BYPASS gave %h after a core reset alone", data[7:0]));
    end
    stall_mode = 1;
    enable_unit();
    current_phase = 0;
    wait_packets(0, 50000);
    ahb_first_edges();

    // AHB reset alone from a random state
    random_state(1, timeout);
    ahb_reset_pulse();
    ahb_read_first_edge(12'h000, value);
    if (value != 32'h5241_0100) begin
      fail($sformatf("ID 0x%08h on the first allowed edge after an AHB reset", value));
    end
    ahb_read(12'h004, value);
    if (value != 32'd1) begin
      fail($sformatf("CTRL 0x%08h after an AHB reset alone", value));
    end
    ahb_read(12'h010, value);
    if (value != timeout) begin
      fail($sformatf("TIMEOUT 0x%08h after an AHB reset alone, expected 0x%08h", value, timeout));
    end
    jtag_dr(8, 64'h96, data);
    if (data[7:0] != 8'h2C) begin
      fail($sformatf("BYPASS gave %h after an AHB reset alone", data[7:0]));
    end
    wait_packets(1, 50000);

    // TAP reset alone from a random state with a refused start. TMS is 0 on the first edge that
    // counts, so a TAP that left Test-Logic-Reset one edge late would not reach Shift-DR.
    bist_level(1'b0);
    random_state(2, timeout);
    expect_bist_register(32'h0200_0000, "after a start while enabled");
    tap_reset_pulse(1'b0);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_dr(32, 64'd0, data);
    if (data[31:0] != 32'h1524_1001) begin
      fail($sformatf("IDCODE 0x%08h from TMS 0 on the third edge after a TAP reset", data[31:0]));
    end
    expect_bist_register(32'h0200_0000, "after a TAP reset alone");
    expect_start_level(1'b0, "after a TAP reset alone");
    wait_packets(2, 50000);
    stall_mode = 1;
    settle(1);
    check_counters(1);

    // TMS 0 on the second edge must not count, or the TAP would be in Capture-DR when the IR
    // scan starts
    tap_reset_pulse(1'b1);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_ir(4'b1111, captured);
    if (captured != 4'b0001) begin
      fail($sformatf("IR capture %b after TMS 0 on the second edge after a TAP reset", captured));
    end
    jtag_dr(8, 64'hA5, data);
    if (data[7:0] != 8'h4A) begin
      fail($sformatf("BYPASS gave %h after TMS 0 on the second edge after a TAP reset", data[7:0]));
    end

    // A beat in the first cycle after a core reset
    beat_after_core_reset();
    wait_packets(1, 50000);
    settle(2);
    check_counters(2);

    // rst_n released first and hresetn last, with staggered assertion
    current_segment++;
    current_phase = NO_PHASE;
    random_state(0, timeout);
    reset_staggered(0, 16, 6, 20, 3, 16);

    // trst_n first and rst_n last in, hresetn first and rst_n last out
    current_segment++;
    current_phase = NO_PHASE;
    random_state(0, timeout);
    reset_staggered(15, 24, 2, 8, 0, 30);

    // hresetn first in and out, rst_n inside a longer TAP reset
    current_segment++;
    current_phase = NO_PHASE;
    random_state(0, timeout);
    reset_staggered(10, 16, 0, 12, 5, 30);

    read_sweep();
  endtask

  // Protocol errors, descriptor limits, oversize, no free context and timeouts
  task automatic test_errors();
    power_on();
    header_junk = 1'b1;
    enable_unit();
    stall_mode = 1;
    current_phase = 0;
    wait_packets(0, 100000);
    wait_sent(0, 10000);

    // Eight open datagrams per port and egress held
    stall_mode = 2;
    current_phase = 1;
    wait_sent(1, 10000);
    clk_cycles(100);
    stall_mode = 1;
    current_phase = 2;
    wait_packets(2, 50000);
    wait_sent(2, 10000);

    // Short timeout, then no ticks at all
    ahb_write(12'h00C, 32'd64);
    ahb_write(12'h010, 32'd8);
    current_phase = 3;
    wait_sent(3, 10000);
    clk_cycles(2500);
    ahb_write(12'h00C, 32'd0);
    current_phase = 4;
    wait_packets(4, 50000);
    settle(0);
    check_counters(0);
  endtask

  // Completed datagrams behind a full egress buffer outlive the timeout, then the drain order
  // laps while the queue is backlogged
  task automatic test_dr1();
    power_on();
    enable_unit();
    stall_mode = 2;
    current_phase = 0;
    wait_sent(0, 50000);
    clk_cycles(300);
    ahb_write(12'h00C, 32'd64);
    ahb_write(12'h010, 32'd4);
    current_phase = 1;
    wait_sent(1, 10000);
    clk_cycles(2000);
    current_phase = 2;
    wait_sent(2, 10000);
    clk_cycles(100);
    ahb_write(12'h00C, 32'd0);
    stall_mode = 1;
    wait_packets(2, 100000);

    // Twice: the held buffer takes the fill, then the drain stops inside a datagram
    for (int phase = 3; phase < 11; phase += 4) begin
      current_phase = phase;
      wait_packets(phase, 50000);
      stall_mode = 2;
      current_phase = phase + 1;
      wait_sent(phase + 1, 20000);
      clk_cycles(2000);
      current_phase = phase + 2;
      wait_sent(phase + 2, 20000);
      clk_cycles(20);
      current_phase = phase + 3;
      wait_sent(phase + 3, 20000);
      clk_cycles(200);
      stall_mode = 1;
      wait_packets(phase + 3, 100000);
    end
    settle(0);
    check_counters(0);
  endtask

  // One datagram per port in each round, so that the drain order moves between partitions
  task automatic test_dr2();
    power_on();
    header_junk = 1'b1;
    enable_unit();
    stall_mode = 3;
    for (int round = 0; round < 12; round++) begin
      current_phase = round;
      wait_sent(round, 20000);
    end
    wait_packets(11, 100000);
    settle(0);
    check_counters(0);
  endtask

  // Short datagrams, then the same datagrams on every port in lockstep
  task automatic test_dr13();
    power_on();
    header_junk = 1'b1;
    enable_unit();
    stall_mode = 1;
    current_phase = 0;
    wait_packets(0, 50000);
    clk_cycles(20);
    stall_mode = 3;
    current_phase = 1;
    wait_packets(1, 50000);
    settle(0);
    check_counters(0);
  endtask

  // Plain traffic under egress stalls
  task automatic test_traffic(input int mode);
    power_on();
    header_junk = 1'b1;
    enable_unit();
    stall_mode = mode;
    current_phase = 0;
    wait_packets(0, 200000);
    settle(0);
    check_counters(0);
  endtask

  // Run selection and watchdog
  initial begin
    errors = 0;
    current_segment = 0;
    current_phase = NO_PHASE;
    stall_mode = 0;
    header_junk = 1'b0;
    reg_position = 0;
    rst_n_seen = 1'b0;
    ready_low = 1'b0;
    tap_cut = 1'b0;
    ring_previous = 5'b00001;
    ring_still = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    for (int i = 0; i < SEGMENTS * 36; i++) begin
      counts[i] = '0;
    end
    for (int i = 0; i < REG_DEPTH; i++) begin
      regs[i] = '0;
    end
    $readmemh($sformatf("tests/cases/%s_count.hex", test_name), counts);
    $readmemh($sformatf("tests/cases/%s_regs.hex", test_name), regs);

    case (test_name)
      "workload": test_workload();
      "shift": test_shift();
      "bist": test_bist();
      "resets": test_resets();
      "errors": test_errors();
      "dr1": test_dr1();
      "dr2": test_dr2();
      "dr13": test_dr13();
      "random1": test_traffic(1);
      "random2": test_traffic(3);
      // Every task call is inlined into this block when the bench is compiled, so the two
      // reset runs are forked to give each a function of its own. Inlined here, they made the
      // bench compile for minutes.
      "resets_bist": fork test_resets_bist(); join
      "resets_order": fork test_resets_order(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    completion_summary();
    finish_run();
  end

  initial begin
    #5ms;
    fail("watchdog: run did not end within 5 ms");
    finish_run();
  end

endmodule
