// Realigner and write delay line.
// Fragments start on 8-byte units, so beat 2i of a fragment fills lanes 0 to 3 and beat 2i+1
// lanes 4 to 7 of the word at unit first+i. A word leaves with the odd beat, or alone with a
// last even beat and a byte mask. It waits one cycle in the staging register and is written
// from the write register only if its fragment passed the hole update and its context is
// still held.
module rau_part_realign
  import rau_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic                 beat_last,
  input  logic [31:0]          beat_data,
  input  logic [3:0]           beat_keep,
  input  logic [UNIT_BITS-1:0] first_unit,
  input  logic [CTX_BITS-1:0]  hole_context,

  input  logic                 update_accepted,
  input  logic                 fragment_ok,
  input  logic [NUM_CTX-1:0]   freed,

  output logic                 write_valid,
  output logic [1:0]           write_macro,
  output logic [8:0]           write_address,
  output logic [63:0]          write_data,
  output logic [7:0]           write_mask,
  output logic                 idle
);

  // Pairing
  logic                 odd_beat;
  logic [31:0]          half_data;
  logic [3:0]           half_keep;
  logic [UNIT_BITS-1:0] unit;
  logic [CTX_BITS-1:0]  context_index;
  logic                 even;
  logic                 emit;
  logic [UNIT_BITS-1:0] unit_now;
  logic [CTX_BITS-1:0]  context_now;

  assign even = beat_first || !odd_beat;
  assign emit = beat_valid && (!even || beat_last);
  assign unit_now = beat_first ? first_unit : unit;
  assign context_now = beat_first ? hole_context : context_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_beat <= 1'b0;
      unit <= '0;
      context_index <= '0;
    end else if (beat_valid) begin
      odd_beat <= even && !beat_last;
      unit <= emit ? unit_now + 8'd1 : unit_now;
      context_index <= context_now;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && even) begin
      half_data <= beat_data;
      half_keep <= beat_keep;
    end
  end

  // Staging register
  logic                 staged_valid;
  logic                 staged_one_beat;
  logic [CTX_BITS-1:0]  staged_context;
  logic [UNIT_BITS-1:0] staged_unit;
  logic [63:0]          staged_data;
  logic [7:0]           staged_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_one_beat <= 1'b0;
      staged_context <= '0;
      staged_unit <= '0;
    end else begin
      staged_valid <= emit;
      staged_one_beat <= beat_first && beat_last;
      staged_context <= context_now;
      staged_unit <= unit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      staged_data <= even ? {32'h0, beat_data} : {beat_data, half_data};
      staged_mask <= even ? {4'h0, beat_keep} : {beat_keep, half_keep};
    end
  end

  // Write register
  // A one-beat fragment's word meets its own hole update here, so it takes that result
  // directly; a longer fragment's result was registered before its first word got here.
  logic write_ok;

  assign write_ok = (staged_one_beat ? update_accepted : fragment_ok) && !freed[staged_context];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_macro <= '0;
      write_address <= '0;
    end else begin
      write_valid <= staged_valid && write_ok;
      write_macro <= staged_context[2:1];
      write_address <= {staged_context[0], staged_unit};
    end
  end

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      write_data <= staged_data;
      write_mask <= staged_mask;
    end
  end

  assign idle = !staged_valid && !write_valid;

endmodule
