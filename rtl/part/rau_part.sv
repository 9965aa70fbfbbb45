// Reassembly partition of one port
module rau_part
  import rau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [31:0]            in_data,
  input  logic [3:0]             in_keep,
  input  logic                   in_last,
  input  logic [KEY_BITS-1:0]    in_key,
  input  logic [OFFSET_BITS-1:0] in_offset,
  input  logic [LENGTH_BITS-1:0] in_length,
  input  logic                   in_mf,

  input  logic                   dr_start,
  input  logic                   dr_ready,
  output logic                   dr_valid,
  output logic [63:0]            dr_data,
  output logic [7:0]             dr_keep,
  output logic                   dr_last,

  output logic                   cq_valid,
  output logic [2:0]             cq_ctx,
  output logic [11:0]            cq_len,
  output logic [15:0]            cq_csum,

  output logic                   ev_alloc,
  output logic [2:0]             ev_alloc_ctx,
  output logic                   ev_alloc_gen,
  output logic [NUM_CTX-1:0]     ev_free,
  output logic [8:0]             ev_count,

  input  logic                   tmo_valid,
  input  logic [2:0]             tmo_ctx,
  input  logic                   tmo_gen,

  input  logic                   cfg_enable,
  input  logic                   cfg_tick,
  input  logic [7:0]             cfg_timeout,

  input  logic                   bist_mode,
  input  logic                   bist_start,
  output logic                   bist_idle,
  output logic                   bist_done,
  output logic [3:0]             bist_fail
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Pin registers of the static and BIST inputs
  logic       tick_pin;
  logic [7:0] timeout_pin;
  logic       bist_mode_pin;
  logic       bist_start_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pin <= 1'b0;
      timeout_pin <= '0;
      bist_mode_pin <= 1'b0;
      bist_start_pin <= 1'b0;
    end else begin
      tick_pin <= cfg_tick;
      timeout_pin <= cfg_timeout;
      bist_mode_pin <= bist_mode;
      bist_start_pin <= bist_start;
    end
  end

  // Ingress
  logic                      beat_valid;
  logic                      beat_first;
  logic                      beat_last;
  logic [31:0]               beat_data;
  logic [3:0]                beat_keep;
  logic [KEY_BITS-1:0]       key;
  logic                      mf;
  logic                      malformed;
  logic                      oversize;
  logic [UNIT_BITS-1:0]      first_unit;
  logic [UNIT_BITS-1:0]      last_unit;
  logic [UNIT_BITS-1:0]      before_first;
  logic [UNIT_BITS-1:0]      after_last;
  logic [DGRAM_LEN_BITS-1:0] datagram_length;
  logic                      length_ok;
  logic [15:0]               fragment_sum;
  logic                      ingress_idle;

  rau_part_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_last         (in_last),
    .in_key          (in_key),
    .in_offset       (in_offset),
    .in_length       (in_length),
    .in_mf           (in_mf),
    .cfg_enable      (cfg_enable),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .key             (key),
    .mf              (mf),
    .malformed       (malformed),
    .oversize        (oversize),
    .first_unit      (first_unit),
    .last_unit       (last_unit),
    .before_first    (before_first),
    .after_last      (after_last),
    .datagram_length (datagram_length),
    .length_ok       (length_ok),
    .fragment_sum    (fragment_sum),
    .idle            (ingress_idle)
  );

  // Key match
  logic [NUM_CTX-1:0]          context_free;
  logic [NUM_CTX-1:0]          context_active;
  logic [NUM_CTX-1:0]          context_done;
  logic [NUM_CTX-1:0]          late_free;
  logic [NUM_CTX-1:0]          late_complete;
  logic                        hole_valid;
  logic [CTX_BITS-1:0]         hole_context;
  logic                        hole_fresh;
  logic [CTX_BITS-1:0]         load_context;
  logic [NUM_CTX-1:0]          allocate;
  logic [NUM_CTX-1:0]          retire;
  logic                        count_malformed;
  logic                        count_oversize;
  logic                        count_duplicate;
  logic                        count_no_context;
  logic [NUM_CTX*KEY_BITS-1:0] context_keys;

  rau_part_match u_match (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fragment_start   (beat_first),
    .key              (key),
    .malformed        (malformed),
    .oversize         (oversize),
    .context_free     (context_free),
    .context_active   (context_active),
    .context_done     (context_done),
    .late_free        (late_free),
    .late_complete    (late_complete),
    .tick             (tick_pin),
    .timeout          (timeout_pin),
    .hole_valid       (hole_valid),
    .hole_context     (hole_context),
    .hole_fresh       (hole_fresh),
    .load_context     (load_context),
    .allocate         (allocate),
    .retire           (retire),
    .count_malformed  (count_malformed),
    .count_oversize   (count_oversize),
    .count_duplicate  (count_duplicate),
    .count_no_context (count_no_context),
    .context_keys     (context_keys)
  );

  // Hole table
  logic                              update_valid;
  logic [CTX_BITS-1:0]               update_context;
  logic                              update_mf;
  logic [DGRAM_LEN_BITS-1:0]         update_length;
  logic                              accepted;
  logic                              overlap;
  logic                              overflow;
  logic                              would_complete;
  logic [NUM_CTX*DGRAM_LEN_BITS-1:0] context_lengths;
  logic                              holes_idle;

  rau_part_holes u_holes (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hole_valid      (hole_valid),
    .hole_context    (hole_context),
    .hole_fresh      (hole_fresh),
    .load_context    (load_context),
    .first_unit      (first_unit),
    .last_unit       (last_unit),
    .before_first    (before_first),
    .after_last      (after_last),
    .mf              (mf),
    .datagram_length (datagram_length),
    .update_valid    (update_valid),
    .update_context  (update_context),
    .update_mf       (update_mf),
    .update_length   (update_length),
    .accepted        (accepted),
    .overlap         (overlap),
    .overflow        (overflow),
    .would_complete  (would_complete),
    .context_lengths (context_lengths),
    .idle            (holes_idle)
  );

  // Context states, verdict and events
  logic [NUM_CTX-1:0]  drain_begin;
  logic [NUM_CTX-1:0]  drain_end;
  logic                complete_push;
  logic [CTX_BITS-1:0] complete_context;
  logic [NUM_CTX-1:0]  freed;
  logic                fragment_ok;
  logic                context_idle;

  rau_part_context u_context (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .length_ok         (length_ok),
    .fragment_sum      (fragment_sum),
    .allocate          (allocate),
    .retire            (retire),
    .count_malformed   (count_malformed),
    .count_oversize    (count_oversize),
    .count_duplicate   (count_duplicate),
    .count_no_context  (count_no_context),
    .update_valid      (update_valid),
    .update_context    (update_context),
    .update_mf         (update_mf),
    .update_length     (update_length),
    .accepted          (accepted),
    .overlap           (overlap),
    .overflow          (overflow),
    .would_complete    (would_complete),
    .context_lengths   (context_lengths),
    .tmo_valid         (tmo_valid),
    .tmo_ctx           (tmo_ctx),
    .tmo_gen           (tmo_gen),
    .drain_begin       (drain_begin),
    .drain_end         (drain_end),
    .complete_push     (complete_push),
    .complete_context  (complete_context),
    .context_free      (context_free),
    .context_active    (context_active),
    .context_done      (context_done),
    .late_free         (late_free),
    .late_complete     (late_complete),
    .freed             (freed),
    .fragment_ok       (fragment_ok),
    .cq_valid          (cq_valid),
    .cq_ctx            (cq_ctx),
    .cq_len            (cq_len),
    .cq_csum           (cq_csum),
    .ev_alloc          (ev_alloc),
    .ev_alloc_ctx      (ev_alloc_ctx),
    .ev_alloc_gen      (ev_alloc_gen),
    .ev_free           (ev_free),
    .ev_count          (ev_count),
    .idle              (context_idle)
  );

  // Realigner and delay line
  logic        write_valid;
  logic [1:0]  write_macro;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [7:0]  write_mask;
  logic        realign_idle;

  rau_part_realign u_realign (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .first_unit      (first_unit),
    .hole_context    (hole_context),
    .update_accepted (accepted),
    .fragment_ok     (fragment_ok),
    .freed           (freed),
    .write_valid     (write_valid),
    .write_macro     (write_macro),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .idle            (realign_idle)
  );

  // Drain
  logic         read_valid;
  logic [1:0]   read_macro;
  logic [8:0]   read_address;
  logic [255:0] read_data;
  logic         drain_idle;

  rau_part_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .dr_start         (dr_start),
    .dr_ready         (dr_ready),
    .dr_valid         (dr_valid),
    .dr_data          (dr_data),
    .dr_keep          (dr_keep),
    .dr_last          (dr_last),
    .complete_push    (complete_push),
    .complete_context (complete_context),
    .context_keys     (context_keys),
    .context_lengths  (context_lengths),
    .write_valid      (write_valid),
    .write_macro      (write_macro),
    .read_data        (read_data),
    .read_valid       (read_valid),
    .read_macro       (read_macro),
    .read_address     (read_address),
    .drain_begin      (drain_begin),
    .drain_end        (drain_end),
    .idle             (drain_idle)
  );

  // Window buffer and BIST collar
  logic [3:0]  mem_bist_en;
  logic [3:0]  mem_bist_men;
  logic [3:0]  mem_bist_wen;
  logic [3:0]  mem_bist_ren;
  logic [8:0]  mem_bist_addr;
  logic [63:0] mem_bist_din;
  logic [63:0] mem_bist_bm;

  rau_part_window u_window (
    .clk           (clk),
    .write_valid   (write_valid),
    .write_macro   (write_macro),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_valid    (read_valid),
    .read_macro    (read_macro),
    .read_address  (read_address),
    .bist_en       (mem_bist_en),
    .bist_men      (mem_bist_men),
    .bist_wen      (mem_bist_wen),
    .bist_ren      (mem_bist_ren),
    .bist_address  (mem_bist_addr),
    .bist_data     (mem_bist_din),
    .bist_mask     (mem_bist_bm),
    .read_data     (read_data)
  );

  rau_bist_collar u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode_pin),
    .bist_start    (bist_start_pin),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .mem_bist_en   (mem_bist_en),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .mem_bist_bm   (mem_bist_bm),
    .mem_read_q    (read_data)
  );

  // Idle for BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= ingress_idle && holes_idle && context_idle && realign_idle && drain_idle
                   && (&context_free);
    end
  end

endmodule
