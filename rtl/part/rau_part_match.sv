// Key match, context allocation and the oversize reject table.
// The first beat's key is compared with the eight context keys and the two reject entries in
// one cycle. A miss takes the lowest free context at once, counting a context that the fragment
// before it or a timeout frees in this same cycle. Keys are written one cycle later from a copy
// of the pin register, through clock gates enabled by the registered allocation, and the
// following fragment compares against that copy until then.
module rau_part_match
  import rau_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        fragment_start,
  input  logic [KEY_BITS-1:0]         key,
  input  logic                        malformed,
  input  logic                        oversize,

  input  logic [NUM_CTX-1:0]          context_free,
  input  logic [NUM_CTX-1:0]          context_active,
  input  logic [NUM_CTX-1:0]          context_done,
  input  logic [NUM_CTX-1:0]          late_free,
  input  logic [NUM_CTX-1:0]          late_complete,

  input  logic                        tick,
  input  logic [7:0]                  timeout,

  output logic                        hole_valid,
  output logic [CTX_BITS-1:0]         hole_context,
  output logic                        hole_fresh,
  output logic [CTX_BITS-1:0]         load_context,
  output logic [NUM_CTX-1:0]          allocate,
  output logic [NUM_CTX-1:0]          retire,
  output logic                        count_malformed,
  output logic                        count_oversize,
  output logic                        count_duplicate,
  output logic                        count_no_context,

  output logic [NUM_CTX*KEY_BITS-1:0] context_keys
);

  // Key copy and registered write selects
  logic [KEY_BITS-1:0] key_hold;
  logic [NUM_CTX-1:0]  key_select;
  logic [1:0]          reject_select;

  always_ff @(posedge clk) begin
    key_hold <= key;
  end

  // Context keys
  logic [NUM_CTX-1:0]  key_clock;
  logic [KEY_BITS-1:0] context_key [NUM_CTX];

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_key
    rau_clkgate u_key_gate (
      .clk         (clk),
      .enable      (key_select[c]),
      .test_enable (scan_en),
      .gclk        (key_clock[c])
    );

    logic [KEY_BITS-1:0] stored;

    always_ff @(posedge key_clock[c]) begin
      stored <= key_hold;
    end

    assign context_key[c] = stored;
    assign context_keys[c*KEY_BITS +: KEY_BITS] = stored;
  end

  // Reject keys
  logic [1:0]          reject_clock;
  logic [KEY_BITS-1:0] reject_key [2];

  for (genvar e = 0; e < 2; e++) begin : g_reject
    rau_clkgate u_reject_gate (
      .clk         (clk),
      .enable      (reject_select[e]),
      .test_enable (scan_en),
      .gclk        (reject_clock[e])
    );

    logic [KEY_BITS-1:0] stored;

    always_ff @(posedge reject_clock[e]) begin
      stored <= key_hold;
    end

    assign reject_key[e] = stored;
  end

  // Compare
  logic               hold_equal;
  logic [NUM_CTX-1:0] key_equal;
  logic [1:0]         reject_equal;

  assign hold_equal = key == key_hold;

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      key_equal[c] = key_select[c] ? hold_equal : (key == context_key[c]);
    end
    for (int e = 0; e < 2; e++) begin
      reject_equal[e] = reject_select[e] ? hold_equal : (key == reject_key[e]);
    end
  end

  // Reject table state
  logic [1:0] reject_valid;
  logic [7:0] reject_age [2];
  logic       reject_newest;
  logic       reject_hit;

  assign reject_hit = |(reject_valid & reject_equal);

  // Classify
  // A context that completes in this cycle makes the fragment a duplicate, and one that is
  // retired in this cycle no longer matches, exactly as if the earlier event had come first.
  logic [NUM_CTX-1:0] hit;
  logic [NUM_CTX-1:0] hit_live;
  logic               hit_done;
  logic               header_ok;
  logic               accept_path;
  logic [NUM_CTX-1:0] free_now;
  logic [NUM_CTX-1:0] lowest_free;
  logic               any_free;
  logic               miss;
  logic [CTX_BITS-1:0] hit_index;
  logic [CTX_BITS-1:0] free_index;

  assign hit = key_equal & ~context_free;
  assign hit_done = |(hit & (context_done | late_complete));
  assign hit_live = hit & context_active & ~late_complete & ~late_free;
  assign miss = !(|hit_live);

  assign header_ok = fragment_start && !malformed && !oversize && !reject_hit;
  assign accept_path = header_ok && !hit_done;

  assign free_now = context_free | late_free;
  assign any_free = |free_now;

  always_comb begin
    lowest_free = '0;
    free_index = '0;
    for (int c = NUM_CTX - 1; c >= 0; c--) begin
      if (free_now[c]) begin
        lowest_free = NUM_CTX'(1) << c;
        free_index = CTX_BITS'(c);
      end
    end
    hit_index = '0;
    load_context = '0;
    for (int c = 0; c < NUM_CTX; c++) begin
      if (hit_live[c]) begin
        hit_index = CTX_BITS'(c);
      end
      if (hit[c]) begin
        load_context = CTX_BITS'(c);
      end
    end
  end

  assign count_malformed = fragment_start && malformed;
  assign count_oversize = fragment_start && !malformed && (oversize || reject_hit);
  assign count_duplicate = header_ok && hit_done;
  assign count_no_context = accept_path && miss && !any_free;

  assign hole_valid = accept_path && (!miss || any_free);
  assign hole_context = miss ? free_index : hit_index;
  assign hole_fresh = miss;
  assign allocate = (accept_path && miss) ? lowest_free : '0;
  assign retire = (count_malformed || count_oversize) ? hit_live : '0;

  // Reject table update
  logic       insert;
  logic [1:0] insert_entry;

  assign insert = count_oversize && oversize && !reject_hit;

  always_comb begin
    insert_entry = 2'b00;
    if (insert) begin
      if (!reject_valid[0]) begin
        insert_entry = 2'b01;
      end else if (!reject_valid[1]) begin
        insert_entry = 2'b10;
      end else if (reject_newest) begin
        insert_entry = 2'b01;
      end else begin
        insert_entry = 2'b10;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_select <= '0;
      reject_select <= '0;
      reject_valid <= '0;
      reject_newest <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        reject_age[e] <= '0;
      end
    end else begin
      key_select <= allocate;
      reject_select <= insert_entry;
      if (insert) begin
        reject_newest <= insert_entry[1];
      end
      for (int e = 0; e < 2; e++) begin
        if (insert_entry[e]) begin
          reject_valid[e] <= 1'b1;
          reject_age[e] <= '0;
        end else if (tick && reject_valid[e]) begin
          if ((timeout != '0) && ({1'b0, reject_age[e]} + 9'd1 >= {1'b0, timeout})) begin
            reject_valid[e] <= 1'b0;
          end else if (reject_age[e] != '1) begin
            reject_age[e] <= reject_age[e] + 8'd1;
          end
        end
      end
    end
  end

endmodule
