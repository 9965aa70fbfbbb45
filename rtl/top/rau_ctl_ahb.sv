// AHB-Lite slave of the register file.
// Every word transfer is handed to the core domain with a four-phase handshake: we hold the
// address and write data, raise the request, and end the data phase when the synchronized
// acknowledge rises. A new request is raised only after the acknowledge has been seen low, which
// after our own reset also covers a request that the core took before it. Wrong sizes and
// transfers while the core is in reset get a two-cycle ERROR response.
module rau_ctl_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Core domain
  input  logic        core_rst_n,
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [23:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // Synchronizers
  // The acknowledge synchronizer resets to 1, so that after our reset we wait until the core
  // has dropped an acknowledge of a request it took before.
  logic acknowledge_sync;
  logic core_ready;

  rau_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  rau_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // Address phase
  logic       accept;
  logic [9:0] pending_addr;
  logic       pending_write;

  assign accept = ahb_hreadyout && ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (accept) begin
      pending_addr <= ahb_haddr[11:2];
      pending_write <= ahb_hwrite;
    end
  end

  // Transfer control
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR
  } state_t;

  state_t state;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            ahb_hreadyout <= 1'b0;
            if (ahb_hsize != 3'b010) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          if (!acknowledge_sync) begin
            if (!core_ready) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= REQUEST;
              request <= 1'b1;
            end
          end
        end

        REQUEST: begin
          if (acknowledge_sync) begin
            state <= IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end else if (!core_ready) begin
            state <= ERROR;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Held request, no reset so that a request taken by the core stays intact over our reset
  always_ff @(posedge hclk) begin
    if (state == WAIT && !acknowledge_sync && core_ready) begin
      request_addr <= pending_addr;
      request_write <= pending_write;
      request_wdata <= ahb_hwdata[23:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (state == REQUEST && acknowledge_sync) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
