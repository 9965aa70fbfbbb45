// Register file of the core domain.
// The AHB slave raises a request level with the address and write data held in its own flops.
// We see the request through a synchronizer, carry out the access, load the read data and raise
// the acknowledge, which falls again after the request has fallen. Counter reads select the
// counter in the first cycle and take its value two cycles later, so a read returns the value the
// counter had when the request arrived.
module rau_ctl_regs
  import rau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Request from the AHB clock domain
  input  logic                  request,
  input  logic [9:0]            request_addr,
  input  logic                  request_write,
  input  logic [23:0]           request_wdata,
  output logic                  acknowledge,
  output logic [31:0]           read_data,

  // Configuration
  output logic                  ctrl_enable,
  output logic [23:0]           cfg_tick_cycles,
  output logic [7:0]            cfg_timeout,

  // Status
  input  logic [NUM_PORTS-1:0]  part_idle,
  input  logic                  dp_idle,
  input  logic                  cfg_enable,
  input  logic                  bist_running,
  input  logic                  bist_done,
  input  logic                  bist_refused,
  input  logic [NUM_MACROS-1:0] bist_fail,

  // Counters
  output logic [5:0]            cnt_select,
  input  logic [31:0]           cnt_value
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_TICK = 10'h003;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h004;
  localparam logic [9:0] ADDR_BIST = 10'h005;

  // Request handshake
  logic       request_sync;
  logic [1:0] access;
  logic       access_start;

  rau_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access_start = request_sync && !acknowledge && (access == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 2'b00;
      acknowledge <= 1'b0;
    end else begin
      access <= {access[0], access_start};
      if (access[1]) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      cfg_tick_cycles <= 24'd117188;
      cfg_timeout <= 8'd30;
    end else if (access_start && request_write) begin
      case (request_addr)
        ADDR_CTRL: ctrl_enable <= request_wdata[0];
        ADDR_TICK: cfg_tick_cycles <= request_wdata[23:0];
        ADDR_TIMEOUT: cfg_timeout <= request_wdata[7:0];
        default: ;
      endcase
    end
  end

  // Counter select
  logic counter_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_select <= '0;
      counter_read <= 1'b0;
    end else if (access_start) begin
      cnt_select <= request_addr[5:0];
      counter_read <= (request_addr[9:6] == 4'd1) && (request_addr[3:0] < 4'(NUM_EVENTS));
    end
  end

  // Read data
  logic [31:0] register_value;

  always_comb begin
    case (request_addr)
      ADDR_ID: register_value = 32'h5241_0100;
      ADDR_CTRL: register_value = {31'd0, ctrl_enable};
      ADDR_STATUS: register_value = {25'd0, bist_running, cfg_enable, dp_idle, part_idle};
      ADDR_TICK: register_value = {8'd0, cfg_tick_cycles};
      ADDR_TIMEOUT: register_value = {24'd0, cfg_timeout};
      ADDR_BIST: register_value = {5'd0, bist_running, bist_refused, bist_done, 5'd0, bist_fail};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access[1]) begin
      read_data <= counter_read ? cnt_value : register_value;
    end
  end

endmodule
