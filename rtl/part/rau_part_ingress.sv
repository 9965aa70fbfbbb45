// Ingress of the partition: pin registers, header checks, length check and fragment checksum.
// Every stream input lands in a pin register, and the beat is taken from there when in_ready was
// high in the cycle it was sampled. A first beat gives the bounds in 8-byte units and the
// malformed and oversize flags beside the key match. The length check follows the beats and is
// known with the last one. The checksum adds a beat's two big-endian words in the pin-register
// cycle and the beat sums into the fragment's sum in the cycle after.
module rau_part_ingress
  import rau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [31:0]               in_data,
  input  logic [3:0]                in_keep,
  input  logic                      in_last,
  input  logic [KEY_BITS-1:0]       in_key,
  input  logic [OFFSET_BITS-1:0]    in_offset,
  input  logic [LENGTH_BITS-1:0]    in_length,
  input  logic                      in_mf,
  input  logic                      cfg_enable,

  output logic                      beat_valid,
  output logic                      beat_first,
  output logic                      beat_last,
  output logic [31:0]               beat_data,
  output logic [3:0]                beat_keep,
  output logic [KEY_BITS-1:0]       key,
  output logic                      mf,
  output logic                      malformed,
  output logic                      oversize,
  output logic [UNIT_BITS-1:0]      first_unit,
  output logic [UNIT_BITS-1:0]      last_unit,
  output logic [UNIT_BITS-1:0]      before_first,
  output logic [UNIT_BITS-1:0]      after_last,
  output logic [DGRAM_LEN_BITS-1:0] datagram_length,
  output logic                      length_ok,
  output logic [15:0]               fragment_sum,
  output logic                      idle
);

  // Pin registers
  logic                   valid_pin;
  logic                   ready_seen;
  logic                   enable_pin;
  logic [OFFSET_BITS-1:0] offset_pin;
  logic [LENGTH_BITS-1:0] length_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      ready_seen <= 1'b0;
      enable_pin <= 1'b0;
      beat_keep <= '0;
      beat_last <= 1'b0;
      mf <= 1'b0;
      offset_pin <= '0;
      length_pin <= '0;
    end else begin
      valid_pin <= in_valid;
      ready_seen <= in_ready;
      enable_pin <= cfg_enable;
      beat_keep <= in_keep;
      beat_last <= in_last;
      mf <= in_mf;
      offset_pin <= in_offset;
      length_pin <= in_length;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    key <= in_key;
  end

  // Fragment framing
  logic expect_first;
  logic expect_first_next;

  assign beat_valid = valid_pin && ready_seen;
  assign beat_first = beat_valid && expect_first;
  assign expect_first_next = beat_valid ? beat_last : expect_first;

  // While disabled we offer one beat at a time and look at it before offering the next,
  // so that no first beat of a new fragment gets in after the one in progress ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      in_ready <= 1'b0;
    end else begin
      expect_first <= expect_first_next;
      in_ready <= enable_pin || (!expect_first_next && !in_ready);
    end
  end

  assign idle = !beat_valid && expect_first;

  // Header checks and bounds
  logic [13:0] quads_less_one;
  logic [13:0] last_full;

  assign quads_less_one = 14'((length_pin - 16'd1) >> 2);
  assign last_full = {1'b0, offset_pin} + {1'b0, quads_less_one[13:1]};
  assign malformed = (length_pin == '0) || (mf && (length_pin[2:0] != 3'd0));
  assign oversize = |last_full[13:8];
  assign first_unit = offset_pin[UNIT_BITS-1:0];
  assign last_unit = last_full[UNIT_BITS-1:0];
  assign before_first = first_unit - 8'd1;
  assign after_last = last_unit + 8'd1;
  assign datagram_length = DGRAM_LEN_BITS'({offset_pin, 3'b000} + length_pin);

  // Length check
  // Every beat but the last carries four bytes, so the byte count matches the length exactly
  // when the beat count is ceil(length/4) and the last keep fits length modulo 4.
  logic [13:0] beats_left;
  logic [3:0]  last_keep;
  logic        keep_error;
  logic [13:0] left_now;
  logic [3:0]  keep_now;
  logic        error_before;
  logic        beat_error;

  always_comb begin
    if (beat_first) begin
      left_now = quads_less_one;
      case (length_pin[1:0])
        2'd1:    keep_now = 4'b0001;
        2'd2:    keep_now = 4'b0011;
        2'd3:    keep_now = 4'b0111;
        default: keep_now = 4'b1111;
      endcase
      error_before = 1'b0;
    end else begin
      left_now = beats_left;
      keep_now = last_keep;
      error_before = keep_error;
    end
    if (beat_last) begin
      beat_error = (left_now != '0) || (beat_keep != keep_now);
    end else begin
      beat_error = (left_now == '0) || (beat_keep != 4'b1111);
    end
  end

  assign length_ok = !error_before && !beat_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
      last_keep <= '0;
      keep_error <= 1'b0;
    end else if (beat_valid) begin
      beats_left <= left_now - 14'd1;
      last_keep <= keep_now;
      keep_error <= error_before || beat_error;
    end
  end

  // Checksum, beat stage
  logic [7:0]  lane [4];
  logic [16:0] pair_sum;
  logic [15:0] lane_sum;
  logic [15:0] beat_sum_held;
  logic        beat_sum_pending;
  logic        beat_sum_first;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane[b] = beat_keep[b] ? beat_data[8*b +: 8] : 8'h00;
    end
  end

  assign pair_sum = {1'b0, lane[0], lane[1]} + {1'b0, lane[2], lane[3]};
  assign lane_sum = pair_sum[15:0] + {15'd0, pair_sum[16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sum_held <= '0;
      beat_sum_pending <= 1'b0;
      beat_sum_first <= 1'b0;
    end else begin
      beat_sum_held <= lane_sum;
      beat_sum_pending <= beat_valid;
      beat_sum_first <= beat_first;
    end
  end

  // Checksum, fragment stage
  logic [16:0] running_sum;

  assign running_sum = {1'b0, fragment_sum} + {1'b0, beat_sum_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_sum <= '0;
    end else if (beat_sum_pending) begin
      if (beat_sum_first) begin
        fragment_sum <= beat_sum_held;
      end else begin
        fragment_sum <= running_sum[15:0] + {15'd0, running_sum[16]};
      end
    end
  end

endmodule
