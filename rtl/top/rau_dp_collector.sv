// Completion collector and completion queue.
// Each partition's records wait in its own FIFO, and the partition number of every arrival goes
// into one order FIFO, several arrivals of a cycle in port order. The queue writer follows that
// order into the 256x32 completion queue, and the drain side follows it again, so packets leave
// in completion order. The egress reader fetches records from the queue head, sharing the
// single-port macro with the writer turn by turn.
module rau_dp_collector
  import rau_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Registered partition records
  input  logic [NUM_PORTS-1:0]                 cq_valid,
  input  logic [NUM_PORTS*DGRAM_LEN_BITS-1:0]  cq_len,
  input  logic [NUM_PORTS*16-1:0]              cq_csum,

  // Drain order
  output logic                                 order_valid,
  output logic [1:0]                           order_port,
  input  logic                                 order_pop,
  output logic                                 queue_high,

  // Record fetch for the egress reader
  input  logic                                 fetch_request,
  output logic                                 fetch_grant,
  output logic                                 record_valid,
  output logic [31:0]                          record_data,

  input  logic                                 bist_clear,
  output logic                                 idle,

  // Completion queue BIST port
  input  logic                                 mbist_cq_en,
  input  logic                                 mbist_cq_men,
  input  logic                                 mbist_cq_wen,
  input  logic                                 mbist_cq_ren,
  input  logic [7:0]                           mbist_cq_addr,
  input  logic [31:0]                          mbist_cq_din,
  input  logic [31:0]                          mbist_cq_bm,
  output logic [31:0]                          mbist_cq_q
);

  localparam int RECORD_BITS = DGRAM_LEN_BITS + 16;
  localparam int ORDER_DEPTH = 32;
  localparam logic [8:0] QUEUE_LIMIT = 9'd224;

  // Per-partition record FIFOs
  logic [RECORD_BITS-1:0] record_head [NUM_PORTS];
  logic [3:0]             record_count [NUM_PORTS];
  logic [NUM_PORTS-1:0]   record_pop;
  logic                   records_empty;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_record
    rau_dp_fifo #(
      .WIDTH    (RECORD_BITS),
      .DEPTH    (NUM_CTX),
      .PTR_BITS (3)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (bist_clear),
      .push      (cq_valid[p]),
      .push_data ({cq_len[p*DGRAM_LEN_BITS +: DGRAM_LEN_BITS], cq_csum[p*16 +: 16]}),
      .pop       (record_pop[p]),
      .head      (record_head[p]),
      .count     (record_count[p])
    );
  end

  always_comb begin
    records_empty = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (record_count[p] != '0) begin
        records_empty = 1'b0;
      end
    end
  end

  // Arrivals of this cycle in port order
  logic [2:0] arrivals;
  logic [1:0] rank_port [NUM_PORTS];

  always_comb begin
    arrivals = '0;
    for (int r = 0; r < NUM_PORTS; r++) begin
      rank_port[r] = '0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (cq_valid[p]) begin
        rank_port[arrivals[1:0]] = 2'(p);
        arrivals = arrivals + 3'd1;
      end
    end
  end

  // Order FIFO with three pointers: arrival, queue write and drain start.
  // It never holds more than the 32 complete contexts, so it needs no full check.
  logic [1:0] order_store [ORDER_DEPTH];
  logic [5:0] push_ptr;
  logic [5:0] write_ptr;
  logic [5:0] drain_ptr;
  logic [4:0] slot_offset [ORDER_DEPTH];

  always_comb begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      slot_offset[i] = 5'(i) - push_ptr[4:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (slot_offset[i] < 5'(arrivals)) begin
        order_store[i] <= rank_port[slot_offset[i][1:0]];
      end
    end
  end

  assign order_valid = drain_ptr != write_ptr;
  assign order_port = order_store[drain_ptr[4:0]];

  // Queue access, writer and reader take turns when both wait
  logic       write_wait;
  logic       read_wait;
  logic       grant_write;
  logic       read_turn;
  logic [1:0] write_port;
  logic [8:0] queue_write_ptr;
  logic [8:0] queue_read_ptr;
  logic [8:0] queue_fill;

  assign write_wait = write_ptr != push_ptr;
  assign read_wait = fetch_request && (queue_read_ptr != queue_write_ptr);
  assign grant_write = write_wait && (!read_wait || !read_turn);
  assign fetch_grant = read_wait && (!write_wait || read_turn);
  assign write_port = order_store[write_ptr[4:0]];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      record_pop[p] = grant_write && (write_port == 2'(p));
    end
  end

  assign queue_fill = queue_write_ptr - queue_read_ptr;
  assign queue_high = queue_fill >= QUEUE_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_ptr <= '0;
      write_ptr <= '0;
      drain_ptr <= '0;
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      read_turn <= 1'b0;
    end else if (bist_clear) begin
      push_ptr <= '0;
      write_ptr <= '0;
      drain_ptr <= '0;
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      read_turn <= 1'b0;
    end else begin
      push_ptr <= push_ptr + 6'(arrivals);

      if (grant_write) begin
        write_ptr <= write_ptr + 1'b1;
        queue_write_ptr <= queue_write_ptr + 1'b1;
        read_turn <= 1'b1;
      end

      if (fetch_grant) begin
        queue_read_ptr <= queue_read_ptr + 1'b1;
        read_turn <= 1'b0;
      end

      if (order_pop) begin
        drain_ptr <= drain_ptr + 1'b1;
      end
    end
  end

  // Macro input registers
  logic        queue_men;
  logic        queue_wen;
  logic        queue_ren;
  logic [7:0]  queue_addr;
  logic [31:0] queue_din;
  logic [31:0] queue_dout;
  logic        read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_men <= 1'b0;
      queue_wen <= 1'b0;
      queue_ren <= 1'b0;
      read_stage <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      queue_men <= grant_write || fetch_grant;
      queue_wen <= grant_write;
      queue_ren <= fetch_grant;
      read_stage <= queue_ren;
      record_valid <= read_stage;
    end
  end

  // The macro samples address and data only with men, so these registers load in every cycle
  always_ff @(posedge clk) begin
    queue_addr <= grant_write ? queue_write_ptr[7:0] : queue_read_ptr[7:0];
    queue_din <= {write_port, 2'b00, record_head[write_port]};
  end

  rau_sram_256x32 u_queue (
    .clk       (clk),
    .men       (queue_men),
    .wen       (queue_wen),
    .ren       (queue_ren),
    .addr      (queue_addr),
    .din       (queue_din),
    .bm        ({32{1'b1}}),
    .dout      (queue_dout),
    .bist_en   (mbist_cq_en),
    .bist_men  (mbist_cq_men),
    .bist_wen  (mbist_cq_wen),
    .bist_ren  (mbist_cq_ren),
    .bist_addr (mbist_cq_addr),
    .bist_din  (mbist_cq_din),
    .bist_bm   (mbist_cq_bm)
  );

  // Read data capture, shared with BIST
  always_ff @(posedge clk) begin
    mbist_cq_q <= queue_dout;
  end

  assign record_data = mbist_cq_q;

  assign idle = records_empty && (push_ptr == drain_ptr) && (queue_write_ptr == queue_read_ptr)
                && !queue_men && !read_stage && !record_valid && (cq_valid == '0);

endmodule
