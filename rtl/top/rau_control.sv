// Reset synchronizers, register access, TAP, BIST control and scan clocks of the top
module rau_control
  import rau_pkg::*;
(
  // Clock roots and resets
  input  logic                   core_clk,
  input  logic                   ahb_clk,
  input  logic                   tck,
  input  logic                   rst_n,
  input  logic                   hresetn,
  input  logic                   trst_n,
  input  logic                   test_mode,
  output logic                   core_rst_n,
  output logic [4:0]             scan_clk,

  // JTAG
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  output logic                   tdo_en,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic                   ahb_hready,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  // Partitions
  output logic                   cfg_enable,
  output logic [7:0]             cfg_timeout,
  input  logic [NUM_PORTS-1:0]   part_idle,
  output logic [NUM_PORTS-1:0]   part_bist_mode,
  output logic [NUM_PORTS-1:0]   part_bist_start,
  input  logic [NUM_PORTS-1:0]   part_bist_done,
  input  logic [NUM_PORTS*4-1:0] part_bist_fail,

  // Datapath
  output logic [23:0]            cfg_tick_cycles,
  output logic [5:0]             cnt_select,
  input  logic [31:0]            cnt_value,
  input  logic                   dp_idle,
  output logic                   bist_hold,
  output logic                   bist_clear,

  output logic                   mbist_egress0_en,
  output logic                   mbist_egress0_men,
  output logic                   mbist_egress0_wen,
  output logic                   mbist_egress0_ren,
  output logic [8:0]             mbist_egress0_addr,
  output logic [63:0]            mbist_egress0_din,
  output logic [63:0]            mbist_egress0_bm,
  input  logic [63:0]            mbist_egress0_q,

  output logic                   mbist_egress1_en,
  output logic                   mbist_egress1_men,
  output logic                   mbist_egress1_wen,
  output logic                   mbist_egress1_ren,
  output logic [8:0]             mbist_egress1_addr,
  output logic [63:0]            mbist_egress1_din,
  output logic [63:0]            mbist_egress1_bm,
  input  logic [63:0]            mbist_egress1_q,

  output logic                   mbist_cq_en,
  output logic                   mbist_cq_men,
  output logic                   mbist_cq_wen,
  output logic                   mbist_cq_ren,
  output logic [7:0]             mbist_cq_addr,
  output logic [31:0]            mbist_cq_din,
  output logic [31:0]            mbist_cq_bm,
  input  logic [31:0]            mbist_cq_q
);

  // Reset synchronizers
  // The TAP reset stays synchronized in test mode, because the TAP and the scan clock ring are
  // not scanned and must keep running while the tester shifts.
  logic ahb_rst_n;
  logic tap_rst_n;

  rau_reset_sync u_core_reset (
    .clk           (core_clk),
    .rst_n_in      (rst_n),
    .test_mode     (test_mode),
    .bypass_enable (1'b1),
    .rst_n_out     (core_rst_n)
  );

  rau_reset_sync u_ahb_reset (
    .clk           (ahb_clk),
    .rst_n_in      (hresetn),
    .test_mode     (test_mode),
    .bypass_enable (1'b1),
    .rst_n_out     (ahb_rst_n)
  );

  rau_reset_sync u_tap_reset (
    .clk           (tck),
    .rst_n_in      (trst_n),
    .test_mode     (test_mode),
    .bypass_enable (1'b0),
    .rst_n_out     (tap_rst_n)
  );

  // Scan clocks
  rau_ctl_scan_ring u_scan_ring (
    .tck      (tck),
    .trst_n   (tap_rst_n),
    .scan_clk (scan_clk)
  );

  // AHB slave
  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [23:0] request_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  rau_ctl_ahb u_ahb (
    .hclk          (ahb_clk),
    .hresetn       (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_rst_n    (core_rst_n),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  // Register file
  logic                  ctrl_enable;
  logic                  bist_running;
  logic                  bist_done;
  logic                  bist_refused;
  logic [NUM_MACROS-1:0] bist_fail;

  rau_ctl_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .ctrl_enable     (ctrl_enable),
    .cfg_tick_cycles (cfg_tick_cycles),
    .cfg_timeout     (cfg_timeout),
    .part_idle       (part_idle),
    .dp_idle         (dp_idle),
    .cfg_enable      (cfg_enable),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail),
    .cnt_select      (cnt_select),
    .cnt_value       (cnt_value)
  );

  // TAP
  logic start_level;

  rau_ctl_tap u_tap (
    .tck          (tck),
    .trst_n       (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .start_level  (start_level),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_refused (bist_refused),
    .bist_fail    (bist_fail)
  );

  // BIST
  rau_ctl_bist u_bist (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .start_level        (start_level),
    .ctrl_enable        (ctrl_enable),
    .cfg_enable         (cfg_enable),
    .part_idle          (part_idle),
    .part_bist_mode     (part_bist_mode),
    .part_bist_start    (part_bist_start),
    .part_bist_done     (part_bist_done),
    .part_bist_fail     (part_bist_fail),
    .dp_idle            (dp_idle),
    .bist_hold          (bist_hold),
    .bist_clear         (bist_clear),
    .mbist_egress0_en   (mbist_egress0_en),
    .mbist_egress0_men  (mbist_egress0_men),
    .mbist_egress0_wen  (mbist_egress0_wen),
    .mbist_egress0_ren  (mbist_egress0_ren),
    .mbist_egress0_addr (mbist_egress0_addr),
    .mbist_egress0_din  (mbist_egress0_din),
    .mbist_egress0_bm   (mbist_egress0_bm),
    .mbist_egress0_q    (mbist_egress0_q),
    .mbist_egress1_en   (mbist_egress1_en),
    .mbist_egress1_men  (mbist_egress1_men),
    .mbist_egress1_wen  (mbist_egress1_wen),
    .mbist_egress1_ren  (mbist_egress1_ren),
    .mbist_egress1_addr (mbist_egress1_addr),
    .mbist_egress1_din  (mbist_egress1_din),
    .mbist_egress1_bm   (mbist_egress1_bm),
    .mbist_egress1_q    (mbist_egress1_q),
    .mbist_cq_en        (mbist_cq_en),
    .mbist_cq_men       (mbist_cq_men),
    .mbist_cq_wen       (mbist_cq_wen),
    .mbist_cq_ren       (mbist_cq_ren),
    .mbist_cq_addr      (mbist_cq_addr),
    .mbist_cq_din       (mbist_cq_din),
    .mbist_cq_bm        (mbist_cq_bm),
    .mbist_cq_q         (mbist_cq_q),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_refused       (bist_refused),
    .bist_fail          (bist_fail)
  );

endmodule
