// BIST controller of the core domain.
// A rising edge of the synchronized TAP start level requests a run. The run starts only when the
// unit has been disabled for 16 cycles and the partitions and the datapath report idle, otherwise
// the request is refused. A run holds the partitions' enable off and the datapath still, starts the
// four partition collars together and tests the top's three macros one at a time, then clears the
// datapath's pointers and reports done with the sticky fail bits.
module rau_ctl_bist
  import rau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Start and enable
  input  logic                   start_level,
  input  logic                   ctrl_enable,
  output logic                   cfg_enable,

  // Partitions
  input  logic [NUM_PORTS-1:0]   part_idle,
  output logic [NUM_PORTS-1:0]   part_bist_mode,
  output logic [NUM_PORTS-1:0]   part_bist_start,
  input  logic [NUM_PORTS-1:0]   part_bist_done,
  input  logic [NUM_PORTS*4-1:0] part_bist_fail,

  // Datapath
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
  input  logic [31:0]            mbist_cq_q,

  // Status
  output logic                   bist_running,
  output logic                   bist_done,
  output logic                   bist_refused,
  output logic [NUM_MACROS-1:0]  bist_fail
);

  // Start edge
  // Both the synchronizer and the edge register reset to 1, so that a start level that is
  // already high when the core leaves reset does not start a run.
  logic start_sync;
  logic start_previous;
  logic start_edge;

  rau_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_level),
    .q     (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_sync;
    end
  end

  assign start_edge = start_sync && !start_previous;

  // Enable hold and off time
  logic       enable_lock;
  logic [4:0] off_cycles;
  logic       block_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      off_cycles <= '0;
    end else begin
      cfg_enable <= ctrl_enable && !enable_lock;
      if (cfg_enable) begin
        off_cycles <= '0;
      end else if (!off_cycles[4]) begin
        off_cycles <= off_cycles + 5'd1;
      end
    end
  end

  assign block_idle = off_cycles[4] && (&part_idle) && dp_idle;

  // Run control
  typedef enum logic [1:0] {
    READY,
    RUN,
    CLEAR
  } state_t;

  state_t state;
  logic   top_start;
  logic   top_done;
  logic   run_end;

  assign top_start = (state == READY) && start_edge && block_idle;

  // A stale partition done from the previous run is gone long before the top macros finish
  assign run_end = (state == RUN) && top_done && (&part_bist_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      enable_lock <= 1'b0;
      bist_hold <= 1'b0;
      bist_clear <= 1'b0;
      part_bist_mode <= '0;
      part_bist_start <= '0;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      part_bist_start <= '0;
      bist_clear <= 1'b0;
      case (state)
        READY: begin
          if (start_edge) begin
            bist_done <= 1'b0;
            bist_refused <= !block_idle;
          end
          if (top_start) begin
            state <= RUN;
            enable_lock <= 1'b1;
            bist_hold <= 1'b1;
            part_bist_mode <= '1;
            part_bist_start <= '1;
            bist_running <= 1'b1;
          end
        end

        RUN: begin
          if (run_end) begin
            state <= CLEAR;
            bist_clear <= 1'b1;
          end
        end

        default: begin
          state <= READY;
          enable_lock <= 1'b0;
          bist_hold <= 1'b0;
          part_bist_mode <= '0;
          bist_running <= 1'b0;
          bist_done <= 1'b1;
        end
      endcase
    end
  end

  // Top macros
  localparam logic [26:0] TOP_LAST_ADDR = {9'd255, 9'd511, 9'd511};
  localparam logic [191:0] TOP_DATA_MASK = {{32'd0, 32'hffff_ffff}, {64{1'b1}}, {64{1'b1}}};

  logic [2:0]  top_en;
  logic [2:0]  top_men;
  logic        top_wen;
  logic        top_ren;
  logic [8:0]  top_addr;
  logic [63:0] top_din;
  logic [2:0]  top_fail;

  rau_mbist_engine #(
    .MACROS    (3),
    .ADDR_BITS (9),
    .DATA_BITS (64),
    .LAST_ADDR (TOP_LAST_ADDR),
    .DATA_MASK (TOP_DATA_MASK)
  ) u_engine (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (top_start),
    .done     (top_done),
    .fail     (top_fail),
    .mem_en   (top_en),
    .mem_men  (top_men),
    .mem_wen  (top_wen),
    .mem_ren  (top_ren),
    .mem_addr (top_addr),
    .mem_din  (top_din),
    .read_q   ({32'd0, mbist_cq_q, mbist_egress1_q, mbist_egress0_q})
  );

  assign mbist_egress0_en = top_en[0];
  assign mbist_egress0_men = top_men[0];
  assign mbist_egress0_wen = top_wen;
  assign mbist_egress0_ren = top_ren;
  assign mbist_egress0_addr = top_addr;
  assign mbist_egress0_din = top_din;
  assign mbist_egress0_bm = '1;

  assign mbist_egress1_en = top_en[1];
  assign mbist_egress1_men = top_men[1];
  assign mbist_egress1_wen = top_wen;
  assign mbist_egress1_ren = top_ren;
  assign mbist_egress1_addr = top_addr;
  assign mbist_egress1_din = top_din;
  assign mbist_egress1_bm = '1;

  assign mbist_cq_en = top_en[2];
  assign mbist_cq_men = top_men[2];
  assign mbist_cq_wen = top_wen;
  assign mbist_cq_ren = top_ren;
  assign mbist_cq_addr = top_addr[7:0];
  assign mbist_cq_din = top_din[31:0];
  assign mbist_cq_bm = '1;

  // Fail bits, sticky in the collars and the engine until the next start
  assign bist_fail = {top_fail, part_bist_fail};

endmodule
