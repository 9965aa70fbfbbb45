// Context states, fragment verdict, commit of the checksum and the partition's events.
// A fragment's verdict comes one cycle after its last beat: it completes or retires the context,
// using the hole update of the same cycle for a one-beat fragment and the registered result for
// a longer one. The cycle after, the commit adder adds the fragment's sum into its context and
// loads the completion record. Within one cycle the hole update and verdict of the older
// fragment act first, then a timeout, then the key match of the newer fragment.
module rau_part_context
  import rau_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Ingress
  input  logic                              beat_valid,
  input  logic                              beat_first,
  input  logic                              beat_last,
  input  logic                              length_ok,
  input  logic [15:0]                       fragment_sum,

  // Key match
  input  logic [NUM_CTX-1:0]                allocate,
  input  logic [NUM_CTX-1:0]                retire,
  input  logic                              count_malformed,
  input  logic                              count_oversize,
  input  logic                              count_duplicate,
  input  logic                              count_no_context,

  // Hole update
  input  logic                              update_valid,
  input  logic [CTX_BITS-1:0]               update_context,
  input  logic                              update_mf,
  input  logic [DGRAM_LEN_BITS-1:0]         update_length,
  input  logic                              accepted,
  input  logic                              overlap,
  input  logic                              overflow,
  input  logic                              would_complete,
  input  logic [NUM_CTX*DGRAM_LEN_BITS-1:0] context_lengths,

  // Timeout request
  input  logic                              tmo_valid,
  input  logic [CTX_BITS-1:0]               tmo_ctx,
  input  logic                              tmo_gen,

  // Drain
  input  logic [NUM_CTX-1:0]                drain_begin,
  input  logic [NUM_CTX-1:0]                drain_end,
  output logic                              complete_push,
  output logic [CTX_BITS-1:0]               complete_context,

  // State seen by the key match and the delay line
  output logic [NUM_CTX-1:0]                context_free,
  output logic [NUM_CTX-1:0]                context_active,
  output logic [NUM_CTX-1:0]                context_done,
  output logic [NUM_CTX-1:0]                late_free,
  output logic [NUM_CTX-1:0]                late_complete,
  output logic [NUM_CTX-1:0]                freed,
  output logic                              fragment_ok,

  // Completion record and events
  output logic                              cq_valid,
  output logic [CTX_BITS-1:0]               cq_ctx,
  output logic [DGRAM_LEN_BITS-1:0]         cq_len,
  output logic [15:0]                       cq_csum,
  output logic                              ev_alloc,
  output logic [CTX_BITS-1:0]               ev_alloc_ctx,
  output logic                              ev_alloc_gen,
  output logic [NUM_CTX-1:0]                ev_free,
  output logic [NUM_EVENTS-1:0]             ev_count,

  output logic                              idle
);

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    ACTIVE   = 2'd1,
    COMPLETE = 2'd2,
    DRAINING = 2'd3
  } state_t;

  state_t             state [NUM_CTX];
  logic [NUM_CTX-1:0] generation;

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      context_free[c] = state[c] == FREE;
      context_active[c] = state[c] == ACTIVE;
      context_done[c] = (state[c] == COMPLETE) || (state[c] == DRAINING);
    end
  end

  // Timeout pin registers
  logic                tmo_valid_pin;
  logic [CTX_BITS-1:0] tmo_ctx_pin;
  logic                tmo_gen_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmo_valid_pin <= 1'b0;
      tmo_ctx_pin <= '0;
      tmo_gen_pin <= 1'b0;
    end else begin
      tmo_valid_pin <= tmo_valid;
      tmo_ctx_pin <= tmo_ctx;
      tmo_gen_pin <= tmo_gen;
    end
  end

  // Fragment result after the hole update
  logic                      fragment_complete;
  logic                      fragment_seen_last;
  logic [CTX_BITS-1:0]       fragment_context;
  logic [DGRAM_LEN_BITS-1:0] fragment_length;

  // Verdict
  logic                      verdict_pending;
  logic                      verdict_one_beat;
  logic                      verdict_length_ok;
  logic                      verdict_ok;
  logic [CTX_BITS-1:0]       verdict_context;
  logic                      verdict_retire;
  logic                      verdict_complete;
  logic                      verdict_commit;
  logic                      verdict_seen_last;
  logic [DGRAM_LEN_BITS-1:0] verdict_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_pending <= 1'b0;
      verdict_one_beat <= 1'b0;
      verdict_length_ok <= 1'b0;
    end else begin
      verdict_pending <= beat_valid && beat_last;
      verdict_one_beat <= beat_first && beat_last;
      verdict_length_ok <= length_ok;
    end
  end

  always_comb begin
    if (verdict_one_beat) begin
      verdict_ok = verdict_pending && update_valid && accepted;
      verdict_context = update_context;
      verdict_seen_last = !update_mf;
      verdict_length = update_length;
      verdict_complete = verdict_ok && verdict_length_ok && would_complete;
    end else begin
      verdict_ok = verdict_pending && fragment_ok;
      verdict_context = fragment_context;
      verdict_seen_last = fragment_seen_last;
      verdict_length = fragment_length;
      verdict_complete = verdict_ok && verdict_length_ok && fragment_complete;
    end
  end

  assign verdict_retire = verdict_ok && !verdict_length_ok;
  assign verdict_commit = verdict_ok && verdict_length_ok;

  // Frees and completions of this cycle
  logic [NUM_CTX-1:0] pipe_free;
  logic [NUM_CTX-1:0] timeout_free;
  logic               timeout_hit;

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      pipe_free[c] = (update_valid && (overlap || overflow) && (update_context == CTX_BITS'(c)))
                     || (verdict_retire && (verdict_context == CTX_BITS'(c)));
      late_complete[c] = verdict_complete && (verdict_context == CTX_BITS'(c));
    end
  end

  // Completion wins over a timeout, and a context already retired by a fragment is not
  // counted again as timed out.
  logic [NUM_CTX-1:0] timeout_candidate;

  assign timeout_candidate = (tmo_valid_pin
                              && (state[tmo_ctx_pin] == ACTIVE)
                              && (generation[tmo_ctx_pin] == tmo_gen_pin))
                             ? (NUM_CTX'(1) << tmo_ctx_pin) : '0;
  assign timeout_free = timeout_candidate & ~late_complete;
  assign timeout_hit = |(timeout_free & ~pipe_free);

  assign late_free = pipe_free | timeout_free;
  assign freed = late_free | retire | drain_end;

  // Fragment result register
  // The first beat of the next fragment clears it, and a free of the context while the
  // fragment is still arriving stops its writes and its verdict.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_ok <= 1'b0;
      fragment_complete <= 1'b0;
      fragment_seen_last <= 1'b0;
      fragment_context <= '0;
      fragment_length <= '0;
    end else begin
      if (beat_first) begin
        fragment_ok <= 1'b0;
      end else if (update_valid) begin
        fragment_ok <= accepted && !freed[update_context];
      end else begin
        fragment_ok <= fragment_ok && !freed[fragment_context];
      end
      if (update_valid) begin
        fragment_complete <= would_complete;
        fragment_seen_last <= !update_mf;
        fragment_context <= update_context;
        fragment_length <= update_length;
      end
    end
  end

  // Context state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CTX; c++) begin
        state[c] <= FREE;
      end
      generation <= '0;
    end else begin
      for (int c = 0; c < NUM_CTX; c++) begin
        if (allocate[c]) begin
          state[c] <= ACTIVE;
          generation[c] <= !generation[c];
        end else if (late_complete[c]) begin
          state[c] <= COMPLETE;
        end else if (freed[c]) begin
          state[c] <= FREE;
        end else if (drain_begin[c]) begin
          state[c] <= DRAINING;
        end
      end
    end
  end

  // Commit stage
  logic                      commit_valid;
  logic                      commit_complete;
  logic                      commit_seen_last;
  logic [CTX_BITS-1:0]       commit_context;
  logic [DGRAM_LEN_BITS-1:0] commit_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_complete <= 1'b0;
      commit_seen_last <= 1'b0;
      commit_context <= '0;
      commit_length <= '0;
    end else begin
      commit_valid <= verdict_commit;
      commit_complete <= verdict_complete;
      commit_seen_last <= verdict_seen_last;
      commit_context <= verdict_context;
      commit_length <= verdict_length;
    end
  end

  // Commit adder
  logic [15:0] context_sum [NUM_CTX];
  logic [16:0] sum_carry;
  logic [15:0] sum_total;

  assign sum_carry = {1'b0, context_sum[commit_context]} + {1'b0, fragment_sum};
  assign sum_total = sum_carry[15:0] + {15'd0, sum_carry[16]};

  // A new allocation clears the sum; a commit for a context that was retired and taken
  // again in the same cycle belongs to the old datagram.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CTX; c++) begin
        context_sum[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_CTX; c++) begin
        if (allocate[c]) begin
          context_sum[c] <= '0;
        end else if (commit_valid && (commit_context == CTX_BITS'(c))) begin
          context_sum[c] <= sum_total;
        end
      end
    end
  end

  // Completion record
  logic [DGRAM_LEN_BITS-1:0] stored_length;

  assign stored_length = context_lengths[32'(commit_context)*DGRAM_LEN_BITS +: DGRAM_LEN_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_valid <= 1'b0;
      cq_ctx <= '0;
      cq_len <= '0;
      cq_csum <= '0;
    end else begin
      cq_valid <= commit_valid && commit_complete;
      if (commit_valid && commit_complete) begin
        cq_ctx <= commit_context;
        cq_len <= commit_seen_last ? commit_length : stored_length;
        cq_csum <= sum_total;
      end
    end
  end

  assign complete_push = commit_valid && commit_complete;
  assign complete_context = commit_context;

  // Events
  // Only the malformed count has two sources in one cycle, a header check of the newer
  // fragment and the length check of the older one, so it keeps a small backlog.
  logic [1:0]          malformed_backlog;
  logic [2:0]          malformed_total;
  logic                malformed_out;
  logic                any_allocate;
  logic [CTX_BITS-1:0] allocate_index;

  assign malformed_total = {1'b0, malformed_backlog} + {2'b00, count_malformed}
                           + {2'b00, verdict_retire};
  assign malformed_out = malformed_total != '0;

  always_comb begin
    any_allocate = |allocate;
    allocate_index = '0;
    for (int c = 0; c < NUM_CTX; c++) begin
      if (allocate[c]) begin
        allocate_index = CTX_BITS'(c);
      end
    end
  end

  // Same-cycle free and allocation of one context means it was freed first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_backlog <= '0;
      ev_count <= '0;
      ev_free <= '0;
      ev_alloc <= 1'b0;
      ev_alloc_ctx <= '0;
      ev_alloc_gen <= 1'b0;
    end else begin
      malformed_backlog <= 2'(malformed_total - {2'b00, malformed_out});
      ev_count[EV_ACCEPTED] <= accepted;
      ev_count[EV_COMPLETED] <= commit_valid && commit_complete;
      ev_count[EV_OVERLAP] <= overlap;
      ev_count[EV_DESC_OVERFLOW] <= overflow;
      ev_count[EV_TIMEOUT] <= timeout_hit;
      ev_count[EV_NO_CONTEXT] <= count_no_context;
      ev_count[EV_DUPLICATE] <= count_duplicate;
      ev_count[EV_MALFORMED] <= malformed_out;
      ev_count[EV_OVERSIZE] <= count_oversize;
      ev_free <= freed;
      ev_alloc <= any_allocate;
      ev_alloc_ctx <= allocate_index;
      ev_alloc_gen <= !generation[allocate_index];
    end
  end

  assign idle = !verdict_pending && !commit_valid && !cq_valid && (malformed_backlog == '0);

endmodule
