// Drain of complete datagrams in completion order.
// A dr_start pulse takes the oldest context from the completion-order FIFO and sends its two
// key words and then its payload words, one per cycle while the registered dr_ready is high.
// Payload reads run two cycles ahead of the output. A macro keeps its read data until the next
// read, so a stalled word stays in the capture register, and one skid register takes the word
// that the next read would overwrite; reads stop while two words wait.
module rau_part_drain
  import rau_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              dr_start,
  input  logic                              dr_ready,
  output logic                              dr_valid,
  output logic [63:0]                       dr_data,
  output logic [7:0]                        dr_keep,
  output logic                              dr_last,

  input  logic                              complete_push,
  input  logic [CTX_BITS-1:0]               complete_context,
  input  logic [NUM_CTX*KEY_BITS-1:0]       context_keys,
  input  logic [NUM_CTX*DGRAM_LEN_BITS-1:0] context_lengths,

  input  logic                              write_valid,
  input  logic [1:0]                        write_macro,
  input  logic [255:0]                      read_data,
  output logic                              read_valid,
  output logic [1:0]                        read_macro,
  output logic [8:0]                        read_address,

  output logic [NUM_CTX-1:0]                drain_begin,
  output logic [NUM_CTX-1:0]                drain_end,
  output logic                              idle
);

  // Pin registers
  logic start_pin;
  logic ready_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      start_pin <= dr_start;
      ready_pin <= dr_ready;
    end
  end

  // Completion-order FIFO
  logic [CTX_BITS-1:0] order [NUM_CTX];
  logic [2:0]          order_head;
  logic [2:0]          order_tail;
  logic [3:0]          order_count;
  logic [CTX_BITS-1:0] head_context;
  logic                take;

  assign head_context = order[order_head];
  assign take = start_pin && (order_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      for (int i = 0; i < NUM_CTX; i++) begin
        order[i] <= '0;
      end
    end else begin
      if (complete_push) begin
        order[order_tail] <= complete_context;
        order_tail <= order_tail + 3'd1;
      end
      if (take) begin
        order_head <= order_head + 3'd1;
      end
      order_count <= order_count + {3'd0, complete_push} - {3'd0, take};
    end
  end

  // Drain state
  logic                      active;
  logic [CTX_BITS-1:0]       context_index;
  logic [DGRAM_LEN_BITS-1:0] length;
  logic [1:0]                key_words;
  logic [8:0]                reads_left;
  logic [8:0]                words_left;
  logic [UNIT_BITS-1:0]      read_unit;
  logic                      read_pending;
  logic                      capture_pending;
  logic                      skid_valid;
  logic [63:0]               skid_data;

  logic [DGRAM_LEN_BITS-1:0] head_length;
  logic [8:0]                head_words;

  assign head_length = context_lengths[32'(head_context)*DGRAM_LEN_BITS +: DGRAM_LEN_BITS];
  assign head_words = 9'(({1'b0, head_length} + 13'd7) >> 3);

  // Send and read decisions
  logic        payload_phase;
  logic        send;
  logic        send_payload;
  logic        from_skid;
  logic        from_capture;
  logic        final_word;
  logic        write_conflict;
  logic        to_skid;
  logic [1:0]  waiting;
  logic        read_now;
  logic [63:0] capture_word;
  logic [KEY_BITS-1:0] drain_key;
  logic [63:0] key_word;
  logic [63:0] send_word;
  logic [7:0]  final_keep;

  assign payload_phase = key_words == 2'd2;
  assign send = active && ready_pin && (!payload_phase || skid_valid || capture_pending);
  assign send_payload = send && payload_phase;
  assign from_skid = send_payload && skid_valid;
  assign from_capture = send_payload && !skid_valid;
  assign final_word = words_left == 9'd1;

  assign write_conflict = write_valid && (write_macro == context_index[2:1]);
  assign waiting = 2'({1'b0, skid_valid} + {1'b0, capture_pending} + {1'b0, read_pending}
                     - {1'b0, send_payload});
  assign to_skid = capture_pending && !from_capture && read_pending;
  assign read_now = active && (reads_left != '0) && !write_conflict && (waiting < 2'd2);

  assign read_valid = read_now;
  assign read_macro = context_index[2:1];
  assign read_address = {context_index[0], read_unit};

  assign capture_word = read_data[64*32'(context_index[2:1]) +: 64];
  assign drain_key = context_keys[32'(context_index)*KEY_BITS +: KEY_BITS];
  assign key_word = (key_words == 2'd0)
                    ? drain_key[87:24]
                    : {8'h00, drain_key[23:16], drain_key[15:0], 16'h0000, 4'h0, length};
  assign send_word = !payload_phase ? key_word : (skid_valid ? skid_data : capture_word);

  always_comb begin
    final_keep = 8'hff;
    if (length[2:0] != 3'd0) begin
      final_keep = 8'hff >> (4'd8 - {1'b0, length[2:0]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      context_index <= '0;
      length <= '0;
      key_words <= '0;
      reads_left <= '0;
      words_left <= '0;
      read_unit <= '0;
      read_pending <= 1'b0;
      capture_pending <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
        context_index <= head_context;
        length <= head_length;
        key_words <= '0;
        reads_left <= head_words;
        words_left <= head_words;
        read_unit <= '0;
      end else begin
        if (send && !payload_phase) begin
          key_words <= key_words + 2'd1;
        end
        if (read_now) begin
          reads_left <= reads_left - 9'd1;
          read_unit <= read_unit + 8'd1;
        end
        if (send_payload) begin
          words_left <= words_left - 9'd1;
          if (final_word) begin
            active <= 1'b0;
          end
        end
      end

      // A fresh word reaches the capture register at the end of the cycle after its read.
      read_pending <= read_now;
      skid_valid <= (skid_valid && !from_skid) || to_skid;
      if (read_pending) begin
        capture_pending <= 1'b1;
      end else if (from_capture) begin
        capture_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid_data <= capture_word;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      dr_data <= '0;
      dr_keep <= '0;
      dr_last <= 1'b0;
    end else begin
      dr_valid <= send;
      dr_last <= send_payload && final_word;
      if (send) begin
        dr_data <= send_word;
        dr_keep <= (send_payload && final_word) ? final_keep : 8'hff;
      end
    end
  end

  assign drain_begin = take ? (NUM_CTX'(1) << head_context) : '0;
  assign drain_end = (send_payload && final_word) ? (NUM_CTX'(1) << context_index) : '0;
  assign idle = !active && !start_pin;

endmodule
