// Per-port event counters, 32-bit wrapping, with a registered read port
module rau_dp_counters
  import rau_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [NUM_PORTS*NUM_EVENTS-1:0] events,
  input  logic [5:0]                      select,
  output logic [31:0]                     value
);

  logic [31:0] count [NUM_PORTS][NUM_EVENTS];

  // Counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int k = 0; k < NUM_EVENTS; k++) begin
          count[p][k] <= '0;
        end
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int k = 0; k < NUM_EVENTS; k++) begin
          if (events[p*NUM_EVENTS + k]) begin
            count[p][k] <= count[p][k] + 1'b1;
          end
        end
      end
    end
  end

  // Read port
  logic [1:0]  select_port;
  logic [3:0]  select_kind;
  logic [31:0] selected;

  assign select_port = select[5:4];
  assign select_kind = select[3:0];

  always_comb begin
    selected = '0;
    for (int k = 0; k < NUM_EVENTS; k++) begin
      if (select_kind == 4'(k)) begin
        selected = count[select_port][k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= selected;
    end
  end

endmodule
