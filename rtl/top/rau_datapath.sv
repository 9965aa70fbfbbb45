// Top datapath.
// Completion records of the four partitions are collected in completion order into the
// completion queue, the merge drains one datagram at a time in that order into the egress buffer,
// and the egress reader sends each datagram as one AXI4-Stream packet with its record on tuser.
// Context timeouts and the per-port counters run beside it on the partitions' events.
module rau_datapath
  import rau_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Partition drain
  output logic [NUM_PORTS-1:0]                 part_dr_start,
  output logic [NUM_PORTS-1:0]                 part_dr_ready,
  input  logic [NUM_PORTS-1:0]                 part_dr_valid,
  input  logic [NUM_PORTS*64-1:0]              part_dr_data,
  input  logic [NUM_PORTS*8-1:0]               part_dr_keep,
  input  logic [NUM_PORTS-1:0]                 part_dr_last,

  // Partition completion and events
  input  logic [NUM_PORTS-1:0]                 part_cq_valid,
  input  logic [NUM_PORTS*CTX_BITS-1:0]        part_cq_ctx,
  input  logic [NUM_PORTS*DGRAM_LEN_BITS-1:0]  part_cq_len,
  input  logic [NUM_PORTS*16-1:0]              part_cq_csum,
  input  logic [NUM_PORTS-1:0]                 part_ev_alloc,
  input  logic [NUM_PORTS*CTX_BITS-1:0]        part_ev_alloc_ctx,
  input  logic [NUM_PORTS-1:0]                 part_ev_alloc_gen,
  input  logic [NUM_PORTS*NUM_CTX-1:0]         part_ev_free,
  input  logic [NUM_PORTS*NUM_EVENTS-1:0]      part_ev_count,

  // Partition timeouts
  output logic [NUM_PORTS-1:0]                 part_tmo_valid,
  output logic [NUM_PORTS*CTX_BITS-1:0]        part_tmo_ctx,
  output logic [NUM_PORTS-1:0]                 part_tmo_gen,
  output logic                                 part_cfg_tick,

  // Egress stream
  output logic                                 eg_tvalid,
  input  logic                                 eg_tready,
  output logic [127:0]                         eg_tdata,
  output logic [15:0]                          eg_tkeep,
  output logic                                 eg_tlast,
  output logic [31:0]                          eg_tuser,

  // Register file
  input  logic [23:0]                          cfg_tick_cycles,
  input  logic [7:0]                           cfg_timeout,
  input  logic [5:0]                           cnt_select,
  output logic [31:0]                          cnt_value,

  // BIST control
  output logic                                 dp_idle,
  input  logic                                 bist_hold,
  input  logic                                 bist_clear,

  input  logic                                 mbist_egress0_en,
  input  logic                                 mbist_egress0_men,
  input  logic                                 mbist_egress0_wen,
  input  logic                                 mbist_egress0_ren,
  input  logic [8:0]                           mbist_egress0_addr,
  input  logic [63:0]                          mbist_egress0_din,
  input  logic [63:0]                          mbist_egress0_bm,
  output logic [63:0]                          mbist_egress0_q,

  input  logic                                 mbist_egress1_en,
  input  logic                                 mbist_egress1_men,
  input  logic                                 mbist_egress1_wen,
  input  logic                                 mbist_egress1_ren,
  input  logic [8:0]                           mbist_egress1_addr,
  input  logic [63:0]                          mbist_egress1_din,
  input  logic [63:0]                          mbist_egress1_bm,
  output logic [63:0]                          mbist_egress1_q,

  input  logic                                 mbist_cq_en,
  input  logic                                 mbist_cq_men,
  input  logic                                 mbist_cq_wen,
  input  logic                                 mbist_cq_ren,
  input  logic [7:0]                           mbist_cq_addr,
  input  logic [31:0]                          mbist_cq_din,
  input  logic [31:0]                          mbist_cq_bm,
  output logic [31:0]                          mbist_cq_q
);

  // Completion and event pin registers
  logic [NUM_PORTS-1:0]                cq_valid;
  logic [NUM_PORTS*CTX_BITS-1:0]       cq_ctx;
  logic [NUM_PORTS*DGRAM_LEN_BITS-1:0] cq_len;
  logic [NUM_PORTS*16-1:0]             cq_csum;
  logic [NUM_PORTS-1:0]                ev_alloc;
  logic [NUM_PORTS*CTX_BITS-1:0]       ev_alloc_ctx;
  logic [NUM_PORTS-1:0]                ev_alloc_gen;
  logic [NUM_PORTS*NUM_CTX-1:0]        ev_free;
  logic [NUM_PORTS*NUM_EVENTS-1:0]     ev_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_valid <= '0;
      ev_alloc <= '0;
      ev_free <= '0;
      ev_count <= '0;
    end else begin
      cq_valid <= part_cq_valid;
      ev_alloc <= part_ev_alloc;
      ev_free <= part_ev_free;
      ev_count <= part_ev_count;
    end
  end

  always_ff @(posedge clk) begin
    cq_ctx <= part_cq_ctx;
    cq_len <= part_cq_len;
    cq_csum <= part_cq_csum;
    ev_alloc_ctx <= part_ev_alloc_ctx;
    ev_alloc_gen <= part_ev_alloc_gen;
  end

  // Collector and completion queue
  logic        order_valid;
  logic [1:0]  order_port;
  logic        order_pop;
  logic        queue_high;
  logic        fetch_request;
  logic        fetch_grant;
  logic        record_valid;
  logic [31:0] record_data;
  logic        collector_idle;

  rau_dp_collector u_collector (
    .clk           (clk),
    .rst_n         (rst_n),
    .cq_valid      (cq_valid),
    .cq_len        (cq_len),
    .cq_csum       (cq_csum),
    .order_valid   (order_valid),
    .order_port    (order_port),
    .order_pop     (order_pop),
    .queue_high    (queue_high),
    .fetch_request (fetch_request),
    .fetch_grant   (fetch_grant),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .bist_clear    (bist_clear),
    .idle          (collector_idle),
    .mbist_cq_en   (mbist_cq_en),
    .mbist_cq_men  (mbist_cq_men),
    .mbist_cq_wen  (mbist_cq_wen),
    .mbist_cq_ren  (mbist_cq_ren),
    .mbist_cq_addr (mbist_cq_addr),
    .mbist_cq_din  (mbist_cq_din),
    .mbist_cq_bm   (mbist_cq_bm),
    .mbist_cq_q    (mbist_cq_q)
  );

  // Drain merge
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        buffer_room;
  logic        merge_idle;

  rau_dp_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .part_dr_start (part_dr_start),
    .part_dr_ready (part_dr_ready),
    .part_dr_valid (part_dr_valid),
    .part_dr_data  (part_dr_data),
    .part_dr_keep  (part_dr_keep),
    .part_dr_last  (part_dr_last),
    .order_valid   (order_valid),
    .order_port    (order_port),
    .order_pop     (order_pop),
    .queue_high    (queue_high),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .buffer_room   (buffer_room),
    .bist_hold     (bist_hold),
    .bist_clear    (bist_clear),
    .idle          (merge_idle)
  );

  // Egress buffer and stream
  logic egress_idle;

  rau_dp_egress u_egress (
    .clk                (clk),
    .rst_n              (rst_n),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last),
    .buffer_room        (buffer_room),
    .fetch_request      (fetch_request),
    .fetch_grant        (fetch_grant),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .eg_tvalid          (eg_tvalid),
    .eg_tready          (eg_tready),
    .eg_tdata           (eg_tdata),
    .eg_tkeep           (eg_tkeep),
    .eg_tlast           (eg_tlast),
    .eg_tuser           (eg_tuser),
    .bist_hold          (bist_hold),
    .bist_clear         (bist_clear),
    .idle               (egress_idle),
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
    .mbist_egress1_q    (mbist_egress1_q)
  );

  // Timeouts
  rau_dp_timeouts u_timeouts (
    .clk          (clk),
    .rst_n        (rst_n),
    .tick_cycles  (cfg_tick_cycles),
    .timeout      (cfg_timeout),
    .alloc        (ev_alloc),
    .alloc_ctx    (ev_alloc_ctx),
    .alloc_gen    (ev_alloc_gen),
    .free         (ev_free),
    .complete     (cq_valid),
    .complete_ctx (cq_ctx),
    .tick         (part_cfg_tick),
    .tmo_valid    (part_tmo_valid),
    .tmo_ctx      (part_tmo_ctx),
    .tmo_gen      (part_tmo_gen)
  );

  // Counters
  rau_dp_counters u_counters (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (ev_count),
    .select (cnt_select),
    .value  (cnt_value)
  );

  // Idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_idle <= 1'b0;
    end else begin
      dp_idle <= collector_idle && merge_idle && egress_idle;
    end
  end

endmodule
