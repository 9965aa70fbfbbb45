// Completion monitor at the partition's pins, bound into every rau_part
`timescale 1ns / 1ps

// The sign-off bench may not look inside the design, so this file is not in design.json.
// scripts/gatesim/bench.sh compiles it beside the bench, on the RTL and on the netlists, and it
// reports through the completion_* hooks of rau_tb.
//
// Cycle 0 is the cycle in which the closing fragment's last beat is on the partition's pins with
// in_valid and in_ready high. A record on the cq_ pins in cycle n is held by the top's first
// record register in cycle n + 1, and n + 1 is its figure. The pins are sampled a quarter period
// after the falling edge, where they hold what the next rising edge takes.
module rau_tb_completion
  import rau_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   test_mode,
  input logic                   in_valid,
  input logic                   in_ready,
  input logic                   in_last,
  input logic [KEY_BITS-1:0]    in_key,
  input logic [OFFSET_BITS-1:0] in_offset,
  input logic [LENGTH_BITS-1:0] in_length,
  input logic                   in_mf,
  input logic                   ev_alloc,
  input logic [CTX_BITS-1:0]    ev_alloc_ctx,
  input logic [NUM_CTX-1:0]     ev_free,
  input logic                   cq_valid,
  input logic [CTX_BITS-1:0]    cq_ctx,
  input logic [11:0]            cq_len,
  input logic [15:0]            cq_csum
);

  // The plan's bound on the figure, and how long a late record is still matched
  localparam int LIMIT = 8;
  localparam int GIVE_UP = 64;

  // ev_alloc follows the allocating fragment's first beat by this many cycles
  localparam int ALLOC_DELAY = 2;

  typedef struct {
    longint first_cycle;
    longint last_cycle;
    logic ended;
    logic [KEY_BITS-1:0] key;
    int first_unit;
    int last_unit;
    logic mf;
  } fragment_t;

  typedef struct {
    int ctx;
    int expected;
    longint cycle;
    logic late;
  } closing_t;

  int port;
  longint now;
  logic built;
  logic reset_seen;
  logic first_beat;

  // Datagrams that the model completes on this port, from the egress list. Only these can close,
  // so a fragment that covers the last hole but fails its length check is never taken for a
  // closing one.
  logic [KEY_BITS-1:0] expected_key [$];
  int expected_segment [$];
  logic [11:0] expected_length [$];
  logic [15:0] expected_sum [$];
  logic expected_closed [$];

  fragment_t fragments [$];
  closing_t closings [$];

  // Contexts as the pins show them
  logic live [NUM_CTX];
  logic closed [NUM_CTX];
  logic [KEY_BITS-1:0] context_key [NUM_CTX];
  logic [UNITS-1:0] covered [NUM_CTX];
  int tail [NUM_CTX];
  int context_expected [NUM_CTX];

  task automatic fail(input string message);
    rau_tb.fail($sformatf("completion port %0d: %s", port, message));
  endtask

  // Port number from the instance name (u_part0 to u_part3)
  string path;

  initial begin
    path = $sformatf("%m");
    port = -1;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        port = int'(path[i - 1]) - int'("0");
        break;
      end
    end
    now = 0;
    built = 1'b0;
    reset_seen = 1'b0;
    clear();
    if (port < 0 || port >= NUM_PORTS) begin
      $display("BENCH FAIL completion monitor in %s has no port number", path);
      port = 0;
    end
    rau_tb.completion_attach();
  end

  // Expected records: key from the key beat, length and checksum from eg_tuser on the last beat
  task automatic build_expected();
    logic [191:0] entry;
    logic [127:0] data;
    logic start;
    start = 1'b1;
    for (int i = 0; i < rau_tb.u_egress.DEPTH; i++) begin
      entry = rau_tb.u_egress.expected[port * rau_tb.u_egress.DEPTH + i];
      if (entry[1:0] != 2'd1) begin
        break;
      end
      data = entry[186:59];
      if (start) begin
        expected_key.push_back({data[63:0], data[119:112], data[111:96]});
        expected_segment.push_back(int'(entry[5:2]));
        expected_closed.push_back(1'b0);
      end
      if (entry[10]) begin
        expected_length.push_back(entry[27 + 16 +: 12]);
        expected_sum.push_back(entry[27 +: 16]);
      end
      start = entry[10];
    end
    built = 1'b1;
  endtask

  function automatic int find_expected(input logic [KEY_BITS-1:0] key);
    for (int i = 0; i < expected_key.size(); i++) begin
      if (expected_segment[i] == rau_tb.current_segment && !expected_closed[i]
          && expected_key[i] == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A partition reset drops every context and every record on its way
  function automatic void clear();
    for (int c = 0; c < NUM_CTX; c++) begin
      live[c] = 1'b0;
      closed[c] = 1'b0;
      context_key[c] = '0;
      covered[c] = '0;
      tail[c] = -1;
      context_expected[c] = -1;
    end
    rau_tb.completion_open -= closings.size();
    fragments.delete();
    closings.delete();
    first_beat = 1'b1;
  endfunction

  // Units of a fragment that ends on this cycle's pins; the datagram closes when its MF-clear
  // fragment has been seen and every unit up to it is covered
  task automatic evaluate(input fragment_t fragment);
    int ctx;
    logic [UNITS-1:0] needed;
    ctx = -1;
    for (int c = 0; c < NUM_CTX; c++) begin
      if (live[c] && !closed[c] && context_key[c] == fragment.key) begin
        ctx = c;
      end
    end
    if (ctx < 0 || fragment.last_unit < fragment.first_unit) begin
      return;
    end
    for (int unit = fragment.first_unit; unit <= fragment.last_unit && unit < UNITS; unit++) begin
      covered[ctx][unit] = 1'b1;
    end
    if (!fragment.mf && fragment.last_unit < UNITS) begin
      tail[ctx] = fragment.last_unit;
    end
    if (tail[ctx] < 0 || context_expected[ctx] < 0) begin
      return;
    end
    needed = (UNITS'(1) << (tail[ctx] + 1)) - 1;
    if ((covered[ctx] & needed) == needed) begin
      closed[ctx] = 1'b1;
      expected_closed[context_expected[ctx]] = 1'b1;
      closings.push_back('{ctx: ctx, expected: context_expected[ctx],
                           cycle: fragment.last_cycle, late: 1'b0});
      rau_tb.completion_open++;
    end
  endtask

  task automatic sample();
    fragment_t fragment;
    int found;
    int figure;
    int first;

    now++;

    // Contexts freed and allocated; a free and an allocation of one context in one cycle free
    // it first
    for (int c = 0; c < NUM_CTX; c++) begin
      if (ev_free[c]) begin
        live[c] = 1'b0;
      end
    end
    if (ev_alloc) begin
      found = -1;
      for (int i = 0; i < fragments.size(); i++) begin
        if (fragments[i].first_cycle == now - ALLOC_DELAY) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("ev_alloc for context %0d with no first beat %0d cycles earlier",
                       ev_alloc_ctx, ALLOC_DELAY));
      end else begin
        live[ev_alloc_ctx] = 1'b1;
        closed[ev_alloc_ctx] = 1'b0;
        context_key[ev_alloc_ctx] = fragments[found].key;
        covered[ev_alloc_ctx] = '0;
        tail[ev_alloc_ctx] = -1;
        context_expected[ev_alloc_ctx] = find_expected(fragments[found].key);
      end
    end

    // Beats taken at the next rising edge
    if (in_valid && in_ready) begin
      if (first_beat) begin
        first = int'(in_offset);
        fragment = '{first_cycle: now, last_cycle: 0, ended: 1'b0, key: in_key, first_unit: first,
                     last_unit: first + (int'(in_length) + 7) / 8 - 1, mf: in_mf};
        fragments.push_back(fragment);
      end
      if (in_last) begin
        fragments[fragments.size() - 1].ended = 1'b1;
        fragments[fragments.size() - 1].last_cycle = now;
      end
      first_beat = in_last;
    end

    // A fragment is judged once its allocation would show
    while (fragments.size() > 0 && fragments[0].ended
           && fragments[0].first_cycle + ALLOC_DELAY <= now) begin
      evaluate(fragments.pop_front());
    end

    // Records, matched by context to the closing beat of that context's key
    if (cq_valid) begin
      found = -1;
      for (int i = 0; i < closings.size(); i++) begin
        if (found < 0 && closings[i].ctx == int'(cq_ctx)) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("record for context %0d (length %0d, checksum %04h) with no closing beat",
                       cq_ctx, cq_len, cq_csum));
      end else begin
        figure = int'(now - closings[found].cycle) + 1;
        if (cq_len != expected_length[closings[found].expected]
            || cq_csum != expected_sum[closings[found].expected]) begin
          fail($sformatf("record for context %0d is length %0d checksum %04h, expected %0d %04h",
                         cq_ctx, cq_len, cq_csum, expected_length[closings[found].expected],
                         expected_sum[closings[found].expected]));
        end
        if (figure > LIMIT && !closings[found].late) begin
          fail($sformatf("record for context %0d came with figure %0d, over %0d", cq_ctx, figure,
                         LIMIT));
        end
        if (rau_tb.trace) begin
          $display("%0t completion port %0d context %0d: closing beat in cycle %0d, record on cq_ in cycle %0d, figure %0d",
                   $time, port, cq_ctx, closings[found].cycle, now, figure);
        end
        rau_tb.completion_record(figure);
        closings.delete(found);
        rau_tb.completion_open--;
      end
    end

    // Closing beats whose record is late; a later record is still matched to show its figure
    for (int i = closings.size() - 1; i >= 0; i--) begin
      figure = int'(now - closings[i].cycle) + 1;
      if (figure > LIMIT && !closings[i].late) begin
        closings[i].late = 1'b1;
        fail($sformatf("closing beat in cycle %0d (context %0d) has no record within %0d cycles",
                       closings[i].cycle, closings[i].ctx, LIMIT));
      end
      if (figure > GIVE_UP) begin
        closings.delete(i);
        rau_tb.completion_open--;
      end
    end
  endtask

  // Outputs count only after a reset has acted, and not in test mode
  always @(negedge clk) begin
    #(rau_tb.clk_period / 4.0);
    if (!rst_n || test_mode) begin
      reset_seen = reset_seen || !rst_n;
      clear();
    end else if (reset_seen) begin
      if (!built) begin
        build_expected();
      end
      sample();
    end
  end

endmodule

bind rau_part rau_tb_completion u_completion (
  .clk          (clk),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .in_valid     (in_valid),
  .in_ready     (in_ready),
  .in_last      (in_last),
  .in_key       (in_key),
  .in_offset    (in_offset),
  .in_length    (in_length),
  .in_mf        (in_mf),
  .ev_alloc     (ev_alloc),
  .ev_alloc_ctx (ev_alloc_ctx),
  .ev_free      (ev_free),
  .cq_valid     (cq_valid),
  .cq_ctx       (cq_ctx),
  .cq_len       (cq_len),
  .cq_csum      (cq_csum)
);
