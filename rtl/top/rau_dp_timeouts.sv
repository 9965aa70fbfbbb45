// Context timeouts.
// A tick divider gives the shared timeout tick, and each of the 32 contexts has an age counter in
// ticks. Allocation restarts a counter, the completion record or a free stops it. A running counter
// that has reached the timeout is sent to its partition with the generation of its allocation,
// the lowest such context of a partition first, and then stops.
module rau_dp_timeouts
  import rau_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [23:0]                     tick_cycles,
  input  logic [7:0]                      timeout,

  // Registered partition events
  input  logic [NUM_PORTS-1:0]            alloc,
  input  logic [NUM_PORTS*CTX_BITS-1:0]   alloc_ctx,
  input  logic [NUM_PORTS-1:0]            alloc_gen,
  input  logic [NUM_PORTS*NUM_CTX-1:0]    free,
  input  logic [NUM_PORTS-1:0]            complete,
  input  logic [NUM_PORTS*CTX_BITS-1:0]   complete_ctx,

  output logic                            tick,
  output logic [NUM_PORTS-1:0]            tmo_valid,
  output logic [NUM_PORTS*CTX_BITS-1:0]   tmo_ctx,
  output logic [NUM_PORTS-1:0]            tmo_gen
);

  localparam int CONTEXTS = NUM_PORTS * NUM_CTX;

  // Tick divider, a shortened period takes effect at once
  logic [23:0] tick_count;
  logic [24:0] tick_next;
  logic        tick_due;

  assign tick_next = 25'(tick_count) + 25'd1;
  assign tick_due = (tick_cycles != '0) && (tick_next >= 25'(tick_cycles));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else begin
      tick <= tick_due;
      if (tick_due || (tick_cycles == '0)) begin
        tick_count <= '0;
      end else begin
        tick_count <= tick_next[23:0];
      end
    end
  end

  // Expiry and selection per partition
  logic [7:0]           age [CONTEXTS];
  logic [CONTEXTS-1:0]  running;
  logic [CONTEXTS-1:0]  generation;
  logic [CONTEXTS-1:0]  expired;
  logic [CONTEXTS-1:0]  sent;
  logic [CTX_BITS-1:0]  pick [NUM_PORTS];
  logic [NUM_PORTS-1:0] any_expired;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      expired[i] = running[i] && (timeout != '0) && (age[i] >= timeout);
    end
  end

  always_comb begin
    sent = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick[p] = '0;
      any_expired[p] = 1'b0;
      for (int c = NUM_CTX - 1; c >= 0; c--) begin
        if (expired[p*NUM_CTX + c]) begin
          pick[p] = CTX_BITS'(c);
          any_expired[p] = 1'b1;
        end
      end
      if (any_expired[p]) begin
        sent[p*NUM_CTX + 32'(pick[p])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmo_valid <= '0;
      tmo_ctx <= '0;
      tmo_gen <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        tmo_valid[p] <= any_expired[p];
        tmo_ctx[p*CTX_BITS +: CTX_BITS] <= pick[p];
        tmo_gen[p] <= generation[p*NUM_CTX + 32'(pick[p])];
      end
    end
  end

  // Age counters, allocation wins over a stop in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      generation <= '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        age[i] <= '0;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < NUM_CTX; c++) begin
          if (alloc[p] && (alloc_ctx[p*CTX_BITS +: CTX_BITS] == CTX_BITS'(c))) begin
            age[p*NUM_CTX + c] <= '0;
            running[p*NUM_CTX + c] <= 1'b1;
            generation[p*NUM_CTX + c] <= alloc_gen[p];
          end else if ((complete[p] && (complete_ctx[p*CTX_BITS +: CTX_BITS] == CTX_BITS'(c)))
                       || free[p*NUM_CTX + c] || sent[p*NUM_CTX + c]) begin
            running[p*NUM_CTX + c] <= 1'b0;
          end else if (tick && running[p*NUM_CTX + c] && (age[p*NUM_CTX + c] != 8'hff)) begin
            age[p*NUM_CTX + c] <= age[p*NUM_CTX + c] + 1'b1;
          end
        end
      end
    end
  end

endmodule
