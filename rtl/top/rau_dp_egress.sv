// Egress buffer and reader.
// Drain words are paired into 128-bit entries, the two key words first, and written into two
// 512x64 macros that share one address as a 512x128 FIFO. A write takes the macros whenever an
// entry is ready, at most every other cycle at the drain rate, and the reader uses the free cycles.
// The reader walks each packet by the length in its completion record, fetched ahead from the
// completion queue, and sends a beat only when the output registers have room for it.
module rau_dp_egress (
  input  logic         clk,
  input  logic         rst_n,

  // Words from the merge
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_last,
  output logic         buffer_room,

  // Record fetch
  output logic         fetch_request,
  input  logic         fetch_grant,
  input  logic         record_valid,
  input  logic [31:0]  record_data,

  // AXI4-Stream
  output logic         eg_tvalid,
  input  logic         eg_tready,
  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic         eg_tlast,
  output logic [31:0]  eg_tuser,

  input  logic         bist_hold,
  input  logic         bist_clear,
  output logic         idle,

  // Egress macro BIST ports
  input  logic         mbist_egress0_en,
  input  logic         mbist_egress0_men,
  input  logic         mbist_egress0_wen,
  input  logic         mbist_egress0_ren,
  input  logic [8:0]   mbist_egress0_addr,
  input  logic [63:0]  mbist_egress0_din,
  input  logic [63:0]  mbist_egress0_bm,
  output logic [63:0]  mbist_egress0_q,
  input  logic         mbist_egress1_en,
  input  logic         mbist_egress1_men,
  input  logic         mbist_egress1_wen,
  input  logic         mbist_egress1_ren,
  input  logic [8:0]   mbist_egress1_addr,
  input  logic [63:0]  mbist_egress1_din,
  input  logic [63:0]  mbist_egress1_bm,
  output logic [63:0]  mbist_egress1_q
);

  localparam logic [2:0] OUTPUT_CREDITS = 3'd3;

  // The packer never stalls, so dr_ready must fall while the buffer still has room for every word
  // on its way. After the cycle that lowers ready, up to seven words arrive: the one in the pin
  // register, two more that leave the partition before it sees ready low, and its four late words.
  // The fill may also have grown by one entry since the last decision that kept ready high.
  localparam logic [9:0] FILL_LIMIT = 10'd504;
  localparam logic [2:0] RECORD_SLOTS = 3'd4;

  // Packing
  logic        high_half;
  logic        write_now;
  logic [63:0] low_word;
  logic [9:0]  write_ptr;
  logic [9:0]  read_ptr;
  logic [9:0]  fill;

  assign write_now = word_valid && (high_half || word_last);
  assign fill = write_ptr - read_ptr;
  assign buffer_room = fill < FILL_LIMIT;

  // Fetched records, used first by the reader and then by the output registers
  logic [31:0] record_store [4];
  logic [2:0]  record_push_ptr;
  logic [2:0]  record_issue_ptr;
  logic [2:0]  record_out_ptr;
  logic [2:0]  record_total;
  logic [31:0] out_record;
  logic [11:0] issue_length;
  logic        last_loaded;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      record_store[record_push_ptr[1:0]] <= record_data;
    end
  end

  assign issue_length = record_store[record_issue_ptr[1:0]][27:16];
  assign out_record = record_store[record_out_ptr[1:0]];
  assign fetch_request = (record_total < RECORD_SLOTS) && !bist_hold;

  // Read issue
  logic       issue;
  logic       issue_last;
  logic [7:0] beat_index;
  logic [8:0] payload_beats;
  logic [2:0] beats_held;
  logic       released;

  assign payload_beats = {1'b0, issue_length[11:4]} + 9'(issue_length[3:0] != 4'd0);
  assign issue_last = 9'(beat_index) == payload_beats;
  assign issue = (write_ptr != read_ptr) && (beats_held < OUTPUT_CREDITS)
                 && (record_issue_ptr != record_push_ptr) && !bist_hold && !write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      beat_index <= '0;
      beats_held <= '0;
      record_push_ptr <= '0;
      record_issue_ptr <= '0;
      record_out_ptr <= '0;
      record_total <= '0;
    end else if (bist_clear) begin
      high_half <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      beat_index <= '0;
      beats_held <= '0;
      record_push_ptr <= '0;
      record_issue_ptr <= '0;
      record_out_ptr <= '0;
      record_total <= '0;
    end else begin
      if (word_valid) begin
        high_half <= !(high_half || word_last);
      end

      if (write_now) begin
        write_ptr <= write_ptr + 1'b1;
      end

      if (issue) begin
        read_ptr <= read_ptr + 1'b1;
        beat_index <= issue_last ? '0 : beat_index + 1'b1;
      end

      if (issue && issue_last) begin
        record_issue_ptr <= record_issue_ptr + 1'b1;
      end

      if (issue && !released) begin
        beats_held <= beats_held + 1'b1;
      end else if (released && !issue) begin
        beats_held <= beats_held - 1'b1;
      end

      if (record_valid) begin
        record_push_ptr <= record_push_ptr + 1'b1;
      end

      if (last_loaded) begin
        record_out_ptr <= record_out_ptr + 1'b1;
      end

      if (fetch_grant && !last_loaded) begin
        record_total <= record_total + 1'b1;
      end else if (last_loaded && !fetch_grant) begin
        record_total <= record_total - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && !high_half) begin
      low_word <= word_data;
    end
  end

  // Macro input registers
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [8:0]  mem_addr;
  logic [63:0] din_low;
  logic [63:0] din_high;
  logic [63:0] dout_low;
  logic [63:0] dout_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_men <= write_now || issue;
      mem_wen <= write_now;
      mem_ren <= issue;
    end
  end

  // The macros sample address and data only with men, so these registers load in every cycle
  always_ff @(posedge clk) begin
    mem_addr <= write_now ? write_ptr[8:0] : read_ptr[8:0];
    din_low <= high_half ? low_word : word_data;
    din_high <= high_half ? word_data : 64'h0;
  end

  rau_sram_512x64 u_buffer0 (
    .clk       (clk),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (din_low),
    .bm        ({64{1'b1}}),
    .dout      (dout_low),
    .bist_en   (mbist_egress0_en),
    .bist_men  (mbist_egress0_men),
    .bist_wen  (mbist_egress0_wen),
    .bist_ren  (mbist_egress0_ren),
    .bist_addr (mbist_egress0_addr),
    .bist_din  (mbist_egress0_din),
    .bist_bm   (mbist_egress0_bm)
  );

  rau_sram_512x64 u_buffer1 (
    .clk       (clk),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (din_high),
    .bm        ({64{1'b1}}),
    .dout      (dout_high),
    .bist_en   (mbist_egress1_en),
    .bist_men  (mbist_egress1_men),
    .bist_wen  (mbist_egress1_wen),
    .bist_ren  (mbist_egress1_ren),
    .bist_addr (mbist_egress1_addr),
    .bist_din  (mbist_egress1_din),
    .bist_bm   (mbist_egress1_bm)
  );

  // Read data capture, shared with BIST. The macro output holds its data until the next read,
  // so a beat stays in the capture registers until the output slice takes it. The credit limit
  // keeps the next read from landing before then.
  always_ff @(posedge clk) begin
    mbist_egress0_q <= dout_low;
    mbist_egress1_q <= dout_high;
  end

  logic read_last;
  logic stage_valid;
  logic stage_last;
  logic beat_valid;
  logic beat_last;
  logic beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else if (bist_clear) begin
      stage_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      stage_valid <= mem_ren;
      beat_valid <= stage_valid || (beat_valid && !beat_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_last <= issue_last;
    end

    stage_last <= read_last;

    if (stage_valid) begin
      beat_last <= stage_last;
    end
  end

  // Last-beat tkeep from the record length
  logic [15:0] last_keep;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      last_keep[b] = (out_record[19:16] == 4'd0) || (4'(b) < out_record[19:16]);
    end
  end

  rau_dp_axis_slice u_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_data   ({mbist_egress1_q, mbist_egress0_q}),
    .beat_last   (beat_last),
    .beat_ready  (beat_ready),
    .last_keep   (last_keep),
    .last_user   (out_record),
    .last_loaded (last_loaded),
    .released    (released),
    .hold        (bist_hold),
    .clear       (bist_clear),
    .eg_tvalid   (eg_tvalid),
    .eg_tready   (eg_tready),
    .eg_tdata    (eg_tdata),
    .eg_tkeep    (eg_tkeep),
    .eg_tlast    (eg_tlast),
    .eg_tuser    (eg_tuser)
  );

  assign idle = !high_half && (write_ptr == read_ptr) && (beats_held == '0)
                && (record_total == '0) && !mem_men;

endmodule
