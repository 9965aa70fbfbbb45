// Drain merge.
// The partition at the head of the drain order gets a dr_start pulse, and its words pass from
// the drain pin registers straight to the egress packer, which takes a word in every cycle. A new
// drain starts in the cycle the last word of the current one arrives. dr_ready is a stall only,
// lowered when the egress buffer runs short of room for the words still on their way.
module rau_dp_merge
  import rau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Partition drain pins
  output logic [NUM_PORTS-1:0]      part_dr_start,
  output logic [NUM_PORTS-1:0]      part_dr_ready,
  input  logic [NUM_PORTS-1:0]      part_dr_valid,
  input  logic [NUM_PORTS*64-1:0]   part_dr_data,
  input  logic [NUM_PORTS*8-1:0]    part_dr_keep,
  input  logic [NUM_PORTS-1:0]      part_dr_last,

  // Drain order from the collector
  input  logic                      order_valid,
  input  logic [1:0]                order_port,
  output logic                      order_pop,
  input  logic                      queue_high,

  // Words to the egress packer
  output logic                      word_valid,
  output logic [63:0]               word_data,
  output logic                      word_last,
  input  logic                      buffer_room,

  input  logic                      bist_hold,
  input  logic                      bist_clear,
  output logic                      idle
);

  // Drain pin registers
  logic [NUM_PORTS-1:0]    in_valid;
  logic [NUM_PORTS-1:0]    in_last;
  logic [63:0]             in_data [NUM_PORTS];
  logic [7:0]              in_keep [NUM_PORTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= part_dr_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= part_dr_last;
    for (int p = 0; p < NUM_PORTS; p++) begin
      in_data[p] <= part_dr_data[p*64 +: 64];
      in_keep[p] <= part_dr_keep[p*8 +: 8];
    end
  end

  // Word of the active partition, invalid lanes cleared
  logic [1:0] active_port;
  logic       draining;

  assign word_valid = draining && in_valid[active_port];
  assign word_last = in_last[active_port];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      word_data[b*8 +: 8] = in_keep[active_port][b] ? in_data[active_port][b*8 +: 8] : 8'h00;
    end
  end

  // Drain start
  logic drain_end;
  logic start;

  assign drain_end = word_valid && word_last;
  assign start = order_valid && (!draining || drain_end) && !queue_high && !bist_hold;
  assign order_pop = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      active_port <= '0;
      part_dr_start <= '0;
      part_dr_ready <= '1;
    end else if (bist_clear) begin
      draining <= 1'b0;
      active_port <= '0;
      part_dr_start <= '0;
      part_dr_ready <= '1;
    end else begin
      if (start) begin
        draining <= 1'b1;
        active_port <= order_port;
      end else if (drain_end) begin
        draining <= 1'b0;
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        part_dr_start[p] <= start && (order_port == 2'(p));
        part_dr_ready[p] <= buffer_room;
      end
    end
  end

  assign idle = !draining && (in_valid == '0);

endmodule
