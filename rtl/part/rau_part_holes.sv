// Hole table of the eight contexts.
// The key match picks a context one cycle ahead, so we load that context's descriptors into a
// working register and run the update on it in the next cycle: descriptor flop, fresh-list
// gate, bound compare, classify, free-slot select, next-value mux. The result goes back into
// the working register when the following fragment hits the same context, and into the
// context's stored copy one cycle later through the write-back register. Stored copies and
// datagram lengths sit behind clock gates enabled straight from the write-back register.
module rau_part_holes
  import rau_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Fragment leaving the key match
  input  logic                               hole_valid,
  input  logic [CTX_BITS-1:0]                hole_context,
  input  logic                               hole_fresh,
  input  logic [CTX_BITS-1:0]                load_context,
  input  logic [UNIT_BITS-1:0]               first_unit,
  input  logic [UNIT_BITS-1:0]               last_unit,
  input  logic [UNIT_BITS-1:0]               before_first,
  input  logic [UNIT_BITS-1:0]               after_last,
  input  logic                               mf,
  input  logic [DGRAM_LEN_BITS-1:0]          datagram_length,

  // Hole update, one cycle after the key match
  output logic                               update_valid,
  output logic [CTX_BITS-1:0]                update_context,
  output logic                               update_mf,
  output logic [DGRAM_LEN_BITS-1:0]          update_length,
  output logic                               accepted,
  output logic                               overlap,
  output logic                               overflow,
  output logic                               would_complete,

  output logic [NUM_CTX*DGRAM_LEN_BITS-1:0]  context_lengths,
  output logic                               idle
);

  // Fragment registers of the update stage
  logic [UNIT_BITS-1:0] fragment_first;
  logic [UNIT_BITS-1:0] fragment_last;
  logic [UNIT_BITS-1:0] fragment_before;
  logic [UNIT_BITS-1:0] fragment_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_context <= '0;
      update_mf <= 1'b0;
      update_length <= '0;
      fragment_first <= '0;
      fragment_last <= '0;
      fragment_before <= '0;
      fragment_after <= '0;
    end else begin
      update_valid <= hole_valid;
      update_context <= hole_context;
      update_mf <= mf;
      update_length <= datagram_length;
      fragment_first <= first_unit;
      fragment_last <= last_unit;
      fragment_before <= before_first;
      fragment_after <= after_last;
    end
  end

  // Working register
  // The key match knows only late in its cycle whether the fragment takes a fresh context, so
  // we load the matching context's copy regardless and let a flag turn it into the fresh hole
  // list [0, 255] at the start of the update.
  logic [HOLES-1:0]     load_valid;
  logic [UNIT_BITS-1:0] load_first [HOLES];
  logic [UNIT_BITS-1:0] load_last [HOLES];
  logic                 load_seen_last;
  logic                 fresh;
  logic [HOLES-1:0]     work_valid;
  logic [UNIT_BITS-1:0] work_first [HOLES];
  logic [UNIT_BITS-1:0] work_last [HOLES];
  logic                 work_seen_last;

  always_comb begin
    for (int i = 0; i < HOLES; i++) begin
      work_valid[i] = fresh ? (i == 0) : load_valid[i];
      work_first[i] = fresh ? '0 : load_first[i];
      work_last[i] = fresh ? ((i == 0) ? '1 : '0) : load_last[i];
    end
    work_seen_last = !fresh && load_seen_last;
  end

  // Bound compare
  logic [HOLES-1:0] starts_before;
  logic [HOLES-1:0] ends_after;
  logic [HOLES-1:0] reaches_top;
  logic [HOLES-1:0] same_first;
  logic [HOLES-1:0] same_last;

  always_comb begin
    for (int i = 0; i < HOLES; i++) begin
      starts_before[i] = work_first[i] <= fragment_first;
      ends_after[i] = fragment_last <= work_last[i];
      reaches_top[i] = &work_last[i];
      same_first[i] = work_first[i] == fragment_first;
      same_last[i] = work_last[i] == fragment_last;
    end
  end

  // Classify
  // An MF-clear fragment cuts its hole's upper bound to its own last unit, so that hole
  // counts as ending exactly where the fragment ends.
  logic [HOLES-1:0] holder;
  logic [HOLES-1:0] close_hole;
  logic [HOLES-1:0] raise_first;
  logic [HOLES-1:0] lower_last;
  logic [HOLES-1:0] split_hole;
  logic             any_holder;
  logic             any_split;
  logic             conflict;

  always_comb begin
    for (int i = 0; i < HOLES; i++) begin
      holder[i] = work_valid[i] && starts_before[i] && (update_mf ? ends_after[i] : reaches_top[i]);
      close_hole[i] = holder[i] && same_first[i] && (same_last[i] || !update_mf);
      raise_first[i] = holder[i] && same_first[i] && update_mf && !same_last[i];
      lower_last[i] = holder[i] && !same_first[i] && (same_last[i] || !update_mf);
      split_hole[i] = holder[i] && !same_first[i] && update_mf && !same_last[i];
    end
  end

  assign any_holder = |holder;
  assign any_split = |split_hole;
  assign conflict = !any_holder || (!update_mf && work_seen_last);
  assign overlap = update_valid && conflict;

  // Free-slot select
  logic [HOLES-1:0]     free_slot;
  logic                 slot_found;
  logic [UNIT_BITS-1:0] split_top;

  always_comb begin
    free_slot = '0;
    slot_found = 1'b0;
    for (int i = 0; i < HOLES; i++) begin
      if (!work_valid[i] && !slot_found) begin
        free_slot[i] = 1'b1;
        slot_found = 1'b1;
      end
    end
  end

  always_comb begin
    split_top = '0;
    for (int i = 0; i < HOLES; i++) begin
      split_top = split_top | ({UNIT_BITS{split_hole[i]}} & work_last[i]);
    end
  end

  assign overflow = update_valid && !conflict && any_split && !slot_found;
  assign accepted = update_valid && !overlap && !overflow;

  // Next-value mux
  logic [HOLES-1:0]     next_valid;
  logic [UNIT_BITS-1:0] next_first [HOLES];
  logic [UNIT_BITS-1:0] next_last [HOLES];
  logic                 next_seen_last;
  logic [HOLES-1:0]     new_hole;

  assign new_hole = free_slot & {HOLES{any_split}};

  always_comb begin
    for (int i = 0; i < HOLES; i++) begin
      next_valid[i] = work_valid[i];
      next_first[i] = work_first[i];
      next_last[i] = work_last[i];
      if (accepted) begin
        next_valid[i] = (work_valid[i] && !close_hole[i]) || new_hole[i];
        if (raise_first[i] || new_hole[i]) begin
          next_first[i] = fragment_after;
        end
        if (lower_last[i] || split_hole[i]) begin
          next_last[i] = fragment_before;
        end else if (new_hole[i]) begin
          next_last[i] = split_top;
        end
      end
    end
    next_seen_last = work_seen_last || (accepted && !update_mf);
  end

  assign would_complete = next_seen_last && !(|next_valid);

  // Write-back register
  logic                 writeback_valid;
  logic [CTX_BITS-1:0]  writeback_context;
  logic [HOLES-1:0]     writeback_hole_valid;
  logic [UNIT_BITS-1:0] writeback_first [HOLES];
  logic [UNIT_BITS-1:0] writeback_last [HOLES];
  logic                 writeback_seen_last;
  logic [NUM_CTX-1:0]   store_select;
  logic [NUM_CTX-1:0]   length_select;
  logic [DGRAM_LEN_BITS-1:0] writeback_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_context <= '0;
      store_select <= '0;
      length_select <= '0;
    end else begin
      writeback_valid <= accepted;
      writeback_context <= update_context;
      for (int c = 0; c < NUM_CTX; c++) begin
        store_select[c] <= accepted && (update_context == CTX_BITS'(c));
        length_select[c] <= accepted && !update_mf && (update_context == CTX_BITS'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    writeback_hole_valid <= next_valid;
    writeback_first <= next_first;
    writeback_last <= next_last;
    writeback_seen_last <= next_seen_last;
    writeback_length <= update_length;
  end

  // Stored descriptors and datagram lengths
  logic [NUM_CTX-1:0]        store_clock;
  logic [NUM_CTX-1:0]        length_clock;
  logic [HOLES-1:0]          stored_valid [NUM_CTX];
  logic [UNIT_BITS-1:0]      stored_first [NUM_CTX][HOLES];
  logic [UNIT_BITS-1:0]      stored_last [NUM_CTX][HOLES];
  logic [NUM_CTX-1:0]        stored_seen_last;

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_store
    rau_clkgate u_store_gate (
      .clk         (clk),
      .enable      (store_select[c]),
      .test_enable (scan_en),
      .gclk        (store_clock[c])
    );

    rau_clkgate u_length_gate (
      .clk         (clk),
      .enable      (length_select[c]),
      .test_enable (scan_en),
      .gclk        (length_clock[c])
    );

    logic [HOLES-1:0]          copy_valid;
    logic [UNIT_BITS-1:0]      copy_first [HOLES];
    logic [UNIT_BITS-1:0]      copy_last [HOLES];
    logic                      copy_seen_last;
    logic [DGRAM_LEN_BITS-1:0] copy_length;

    always_ff @(posedge store_clock[c]) begin
      copy_valid <= writeback_hole_valid;
      copy_first <= writeback_first;
      copy_last <= writeback_last;
      copy_seen_last <= writeback_seen_last;
    end

    always_ff @(posedge length_clock[c]) begin
      copy_length <= writeback_length;
    end

    assign stored_valid[c] = copy_valid;
    assign stored_first[c] = copy_first;
    assign stored_last[c] = copy_last;
    assign stored_seen_last[c] = copy_seen_last;
    assign context_lengths[c*DGRAM_LEN_BITS +: DGRAM_LEN_BITS] = copy_length;
  end

  // Working register load
  // The newest copy wins: the update running now, then the write-back register, then the
  // stored copy.
  logic same_as_update;
  logic same_as_writeback;

  assign same_as_update = update_valid && (load_context == update_context);
  assign same_as_writeback = writeback_valid && (load_context == writeback_context);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= hole_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (same_as_update) begin
      load_valid <= next_valid;
      load_first <= next_first;
      load_last <= next_last;
      load_seen_last <= next_seen_last;
    end else if (same_as_writeback) begin
      load_valid <= writeback_hole_valid;
      load_first <= writeback_first;
      load_last <= writeback_last;
      load_seen_last <= writeback_seen_last;
    end else begin
      load_valid <= stored_valid[load_context];
      load_first <= stored_first[load_context];
      load_last <= stored_last[load_context];
      load_seen_last <= stored_seen_last[load_context];
    end
  end

  assign idle = !update_valid && !writeback_valid;

endmodule
