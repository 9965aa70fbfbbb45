// Top level of the reassembly unit: four partitions, the top datapath and its control
module rau_top
  import rau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  output logic                   tdo_en,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic [4:0]             scan_clk_out,

  input  logic                   rx0_valid,
  output logic                   rx0_ready,
  input  logic [31:0]            rx0_data,
  input  logic [3:0]             rx0_keep,
  input  logic                   rx0_last,
  input  logic [KEY_BITS-1:0]    rx0_key,
  input  logic [OFFSET_BITS-1:0] rx0_offset,
  input  logic [LENGTH_BITS-1:0] rx0_length,
  input  logic                   rx0_mf,

  input  logic                   rx1_valid,
  output logic                   rx1_ready,
  input  logic [31:0]            rx1_data,
  input  logic [3:0]             rx1_keep,
  input  logic                   rx1_last,
  input  logic [KEY_BITS-1:0]    rx1_key,
  input  logic [OFFSET_BITS-1:0] rx1_offset,
  input  logic [LENGTH_BITS-1:0] rx1_length,
  input  logic                   rx1_mf,

  input  logic                   rx2_valid,
  output logic                   rx2_ready,
  input  logic [31:0]            rx2_data,
  input  logic [3:0]             rx2_keep,
  input  logic                   rx2_last,
  input  logic [KEY_BITS-1:0]    rx2_key,
  input  logic [OFFSET_BITS-1:0] rx2_offset,
  input  logic [LENGTH_BITS-1:0] rx2_length,
  input  logic                   rx2_mf,

  input  logic                   rx3_valid,
  output logic                   rx3_ready,
  input  logic [31:0]            rx3_data,
  input  logic [3:0]             rx3_keep,
  input  logic                   rx3_last,
  input  logic [KEY_BITS-1:0]    rx3_key,
  input  logic [OFFSET_BITS-1:0] rx3_offset,
  input  logic [LENGTH_BITS-1:0] rx3_length,
  input  logic                   rx3_mf,

  output logic                   eg_tvalid,
  input  logic                   eg_tready,
  output logic [127:0]           eg_tdata,
  output logic [15:0]            eg_tkeep,
  output logic                   eg_tlast,
  output logic [31:0]            eg_tuser,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata
);

  // Clock roots
  // In test mode every partition, the top's core flops and the AHB slave run on their own
  // phase of the scan clock ring.
  logic [4:0]           scan_clk;
  logic [NUM_PORTS-1:0] part_clk;
  logic                 core_clk;
  logic                 ahb_clk;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_part_clock
    rau_clkmux u_mux (
      .clk0    (clk),
      .clk1    (scan_clk[p]),
      .select  (test_mode),
      .clk_out (part_clk[p])
    );
  end

  rau_clkmux u_core_clock (
    .clk0    (clk),
    .clk1    (scan_clk[4]),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  rau_clkmux u_ahb_clock (
    .clk0    (hclk),
    .clk1    (scan_clk[4]),
    .select  (test_mode),
    .clk_out (ahb_clk)
  );

  assign scan_clk_out = scan_clk;

  // Scan ports
  // The partitions' chains pass through, the top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:NUM_PORTS*PART_CHAINS] = '0;

  // Partition nets
  logic                                core_rst_n;
  logic [NUM_PORTS-1:0]                part_dr_start;
  logic [NUM_PORTS-1:0]                part_dr_ready;
  logic [NUM_PORTS-1:0]                part_dr_valid;
  logic [NUM_PORTS*64-1:0]             part_dr_data;
  logic [NUM_PORTS*8-1:0]              part_dr_keep;
  logic [NUM_PORTS-1:0]                part_dr_last;
  logic [NUM_PORTS-1:0]                part_cq_valid;
  logic [NUM_PORTS*CTX_BITS-1:0]       part_cq_ctx;
  logic [NUM_PORTS*DGRAM_LEN_BITS-1:0] part_cq_len;
  logic [NUM_PORTS*16-1:0]             part_cq_csum;
  logic [NUM_PORTS-1:0]                part_ev_alloc;
  logic [NUM_PORTS*CTX_BITS-1:0]       part_ev_alloc_ctx;
  logic [NUM_PORTS-1:0]                part_ev_alloc_gen;
  logic [NUM_PORTS*NUM_CTX-1:0]        part_ev_free;
  logic [NUM_PORTS*NUM_EVENTS-1:0]     part_ev_count;
  logic [NUM_PORTS-1:0]                part_tmo_valid;
  logic [NUM_PORTS*CTX_BITS-1:0]       part_tmo_ctx;
  logic [NUM_PORTS-1:0]                part_tmo_gen;
  logic                                cfg_tick;
  logic                                cfg_enable;
  logic [7:0]                          cfg_timeout;
  logic [NUM_PORTS-1:0]                part_idle;
  logic [NUM_PORTS-1:0]                part_bist_mode;
  logic [NUM_PORTS-1:0]                part_bist_start;
  logic [NUM_PORTS-1:0]                part_bist_done;
  logic [NUM_PORTS*4-1:0]              part_bist_fail;

  // Partition 0
  rau_part u_part0 (
    .clk          (part_clk[0]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out     (scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .in_valid     (rx0_valid),
    .in_ready     (rx0_ready),
    .in_data      (rx0_data),
    .in_keep      (rx0_keep),
    .in_last      (rx0_last),
    .in_key       (rx0_key),
    .in_offset    (rx0_offset),
    .in_length    (rx0_length),
    .in_mf        (rx0_mf),
    .dr_start     (part_dr_start[0]),
    .dr_ready     (part_dr_ready[0]),
    .dr_valid     (part_dr_valid[0]),
    .dr_data      (part_dr_data[0*64 +: 64]),
    .dr_keep      (part_dr_keep[0*8 +: 8]),
    .dr_last      (part_dr_last[0]),
    .cq_valid     (part_cq_valid[0]),
    .cq_ctx       (part_cq_ctx[0*CTX_BITS +: CTX_BITS]),
    .cq_len       (part_cq_len[0*DGRAM_LEN_BITS +: DGRAM_LEN_BITS]),
    .cq_csum      (part_cq_csum[0*16 +: 16]),
    .ev_alloc     (part_ev_alloc[0]),
    .ev_alloc_ctx (part_ev_alloc_ctx[0*CTX_BITS +: CTX_BITS]),
    .ev_alloc_gen (part_ev_alloc_gen[0]),
    .ev_free      (part_ev_free[0*NUM_CTX +: NUM_CTX]),
    .ev_count     (part_ev_count[0*NUM_EVENTS +: NUM_EVENTS]),
    .tmo_valid    (part_tmo_valid[0]),
    .tmo_ctx      (part_tmo_ctx[0*CTX_BITS +: CTX_BITS]),
    .tmo_gen      (part_tmo_gen[0]),
    .cfg_enable   (cfg_enable),
    .cfg_tick     (cfg_tick),
    .cfg_timeout  (cfg_timeout),
    .bist_mode    (part_bist_mode[0]),
    .bist_start   (part_bist_start[0]),
    .bist_idle    (part_idle[0]),
    .bist_done    (part_bist_done[0]),
    .bist_fail    (part_bist_fail[0*4 +: 4])
  );

  // Partition 1
  rau_part u_part1 (
    .clk          (part_clk[1]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out     (scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .in_valid     (rx1_valid),
    .in_ready     (rx1_ready),
    .in_data      (rx1_data),
    .in_keep      (rx1_keep),
    .in_last      (rx1_last),
    .in_key       (rx1_key),
    .in_offset    (rx1_offset),
    .in_length    (rx1_length),
    .in_mf        (rx1_mf),
    .dr_start     (part_dr_start[1]),
    .dr_ready     (part_dr_ready[1]),
    .dr_valid     (part_dr_valid[1]),
    .dr_data      (part_dr_data[1*64 +: 64]),
    .dr_keep      (part_dr_keep[1*8 +: 8]),
    .dr_last      (part_dr_last[1]),
    .cq_valid     (part_cq_valid[1]),
    .cq_ctx       (part_cq_ctx[1*CTX_BITS +: CTX_BITS]),
    .cq_len       (part_cq_len[1*DGRAM_LEN_BITS +: DGRAM_LEN_BITS]),
    .cq_csum      (part_cq_csum[1*16 +: 16]),
    .ev_alloc     (part_ev_alloc[1]),
    .ev_alloc_ctx (part_ev_alloc_ctx[1*CTX_BITS +: CTX_BITS]),
    .ev_alloc_gen (part_ev_alloc_gen[1]),
    .ev_free      (part_ev_free[1*NUM_CTX +: NUM_CTX]),
    .ev_count     (part_ev_count[1*NUM_EVENTS +: NUM_EVENTS]),
    .tmo_valid    (part_tmo_valid[1]),
    .tmo_ctx      (part_tmo_ctx[1*CTX_BITS +: CTX_BITS]),
    .tmo_gen      (part_tmo_gen[1]),
    .cfg_enable   (cfg_enable),
    .cfg_tick     (cfg_tick),
    .cfg_timeout  (cfg_timeout),
    .bist_mode    (part_bist_mode[1]),
    .bist_start   (part_bist_start[1]),
    .bist_idle    (part_idle[1]),
    .bist_done    (part_bist_done[1]),
    .bist_fail    (part_bist_fail[1*4 +: 4])
  );

  // Partition 2
  rau_part u_part2 (
    .clk          (part_clk[2]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out     (scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .in_valid     (rx2_valid),
    .in_ready     (rx2_ready),
    .in_data      (rx2_data),
    .in_keep      (rx2_keep),
    .in_last      (rx2_last),
    .in_key       (rx2_key),
    .in_offset    (rx2_offset),
    .in_length    (rx2_length),
    .in_mf        (rx2_mf),
    .dr_start     (part_dr_start[2]),
    .dr_ready     (part_dr_ready[2]),
    .dr_valid     (part_dr_valid[2]),
    .dr_data      (part_dr_data[2*64 +: 64]),
    .dr_keep      (part_dr_keep[2*8 +: 8]),
    .dr_last      (part_dr_last[2]),
    .cq_valid     (part_cq_valid[2]),
    .cq_ctx       (part_cq_ctx[2*CTX_BITS +: CTX_BITS]),
    .cq_len       (part_cq_len[2*DGRAM_LEN_BITS +: DGRAM_LEN_BITS]),
    .cq_csum      (part_cq_csum[2*16 +: 16]),
    .ev_alloc     (part_ev_alloc[2]),
    .ev_alloc_ctx (part_ev_alloc_ctx[2*CTX_BITS +: CTX_BITS]),
    .ev_alloc_gen (part_ev_alloc_gen[2]),
    .ev_free      (part_ev_free[2*NUM_CTX +: NUM_CTX]),
    .ev_count     (part_ev_count[2*NUM_EVENTS +: NUM_EVENTS]),
    .tmo_valid    (part_tmo_valid[2]),
    .tmo_ctx      (part_tmo_ctx[2*CTX_BITS +: CTX_BITS]),
    .tmo_gen      (part_tmo_gen[2]),
    .cfg_enable   (cfg_enable),
    .cfg_tick     (cfg_tick),
    .cfg_timeout  (cfg_timeout),
    .bist_mode    (part_bist_mode[2]),
    .bist_start   (part_bist_start[2]),
    .bist_idle    (part_idle[2]),
    .bist_done    (part_bist_done[2]),
    .bist_fail    (part_bist_fail[2*4 +: 4])
  );

  // Partition 3
  rau_part u_part3 (
    .clk          (part_clk[3]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out     (scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .in_valid     (rx3_valid),
    .in_ready     (rx3_ready),
    .in_data      (rx3_data),
    .in_keep      (rx3_keep),
    .in_last      (rx3_last),
    .in_key       (rx3_key),
    .in_offset    (rx3_offset),
    .in_length    (rx3_length),
    .in_mf        (rx3_mf),
    .dr_start     (part_dr_start[3]),
    .dr_ready     (part_dr_ready[3]),
    .dr_valid     (part_dr_valid[3]),
    .dr_data      (part_dr_data[3*64 +: 64]),
    .dr_keep      (part_dr_keep[3*8 +: 8]),
    .dr_last      (part_dr_last[3]),
    .cq_valid     (part_cq_valid[3]),
    .cq_ctx       (part_cq_ctx[3*CTX_BITS +: CTX_BITS]),
    .cq_len       (part_cq_len[3*DGRAM_LEN_BITS +: DGRAM_LEN_BITS]),
    .cq_csum      (part_cq_csum[3*16 +: 16]),
    .ev_alloc     (part_ev_alloc[3]),
    .ev_alloc_ctx (part_ev_alloc_ctx[3*CTX_BITS +: CTX_BITS]),
    .ev_alloc_gen (part_ev_alloc_gen[3]),
    .ev_free      (part_ev_free[3*NUM_CTX +: NUM_CTX]),
    .ev_count     (part_ev_count[3*NUM_EVENTS +: NUM_EVENTS]),
    .tmo_valid    (part_tmo_valid[3]),
    .tmo_ctx      (part_tmo_ctx[3*CTX_BITS +: CTX_BITS]),
    .tmo_gen      (part_tmo_gen[3]),
    .cfg_enable   (cfg_enable),
    .cfg_tick     (cfg_tick),
    .cfg_timeout  (cfg_timeout),
    .bist_mode    (part_bist_mode[3]),
    .bist_start   (part_bist_start[3]),
    .bist_idle    (part_idle[3]),
    .bist_done    (part_bist_done[3]),
    .bist_fail    (part_bist_fail[3*4 +: 4])
  );

  // Top macro BIST nets
  logic        mbist_egress0_en;
  logic        mbist_egress0_men;
  logic        mbist_egress0_wen;
  logic        mbist_egress0_ren;
  logic [8:0]  mbist_egress0_addr;
  logic [63:0] mbist_egress0_din;
  logic [63:0] mbist_egress0_bm;
  logic [63:0] mbist_egress0_q;
  logic        mbist_egress1_en;
  logic        mbist_egress1_men;
  logic        mbist_egress1_wen;
  logic        mbist_egress1_ren;
  logic [8:0]  mbist_egress1_addr;
  logic [63:0] mbist_egress1_din;
  logic [63:0] mbist_egress1_bm;
  logic [63:0] mbist_egress1_q;
  logic        mbist_cq_en;
  logic        mbist_cq_men;
  logic        mbist_cq_wen;
  logic        mbist_cq_ren;
  logic [7:0]  mbist_cq_addr;
  logic [31:0] mbist_cq_din;
  logic [31:0] mbist_cq_bm;
  logic [31:0] mbist_cq_q;

  // Datapath
  logic [23:0] cfg_tick_cycles;
  logic [5:0]  cnt_select;
  logic [31:0] cnt_value;
  logic        dp_idle;
  logic        bist_hold;
  logic        bist_clear;

  rau_datapath u_datapath (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .part_dr_start      (part_dr_start),
    .part_dr_ready      (part_dr_ready),
    .part_dr_valid      (part_dr_valid),
    .part_dr_data       (part_dr_data),
    .part_dr_keep       (part_dr_keep),
    .part_dr_last       (part_dr_last),
    .part_cq_valid      (part_cq_valid),
    .part_cq_ctx        (part_cq_ctx),
    .part_cq_len        (part_cq_len),
    .part_cq_csum       (part_cq_csum),
    .part_ev_alloc      (part_ev_alloc),
    .part_ev_alloc_ctx  (part_ev_alloc_ctx),
    .part_ev_alloc_gen  (part_ev_alloc_gen),
    .part_ev_free       (part_ev_free),
    .part_ev_count      (part_ev_count),
    .part_tmo_valid     (part_tmo_valid),
    .part_tmo_ctx       (part_tmo_ctx),
    .part_tmo_gen       (part_tmo_gen),
    .part_cfg_tick      (cfg_tick),
    .eg_tvalid          (eg_tvalid),
    .eg_tready          (eg_tready),
    .eg_tdata           (eg_tdata),
    .eg_tkeep           (eg_tkeep),
    .eg_tlast           (eg_tlast),
    .eg_tuser           (eg_tuser),
    .cfg_tick_cycles    (cfg_tick_cycles),
    .cfg_timeout        (cfg_timeout),
    .cnt_select         (cnt_select),
    .cnt_value          (cnt_value),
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
    .mbist_cq_q         (mbist_cq_q)
  );

  // Control
  rau_control u_control (
    .core_clk           (core_clk),
    .ahb_clk            (ahb_clk),
    .tck                (tck),
    .rst_n              (rst_n),
    .hresetn            (hresetn),
    .trst_n             (trst_n),
    .test_mode          (test_mode),
    .core_rst_n         (core_rst_n),
    .scan_clk           (scan_clk),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .tdo_en             (tdo_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_hready         (ahb_hready),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .cfg_enable         (cfg_enable),
    .cfg_timeout        (cfg_timeout),
    .part_idle          (part_idle),
    .part_bist_mode     (part_bist_mode),
    .part_bist_start    (part_bist_start),
    .part_bist_done     (part_bist_done),
    .part_bist_fail     (part_bist_fail),
    .cfg_tick_cycles    (cfg_tick_cycles),
    .cnt_select         (cnt_select),
    .cnt_value          (cnt_value),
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
    .mbist_cq_q         (mbist_cq_q)
  );

endmodule
