// Egress sink and packet checker
`timescale 1ns / 1ps

module rau_tb_egress (
  input  logic          clk,
  input  longint        cycle,
  input  int            current_segment,
  input  int            stall_mode,
  input  logic          core_reset,
  input  logic          eg_tvalid,
  output logic          eg_tready,
  input  logic [127:0]  eg_tdata,
  input  logic [15:0]   eg_tkeep,
  input  logic          eg_tlast,
  input  logic [31:0]   eg_tuser,
  input  int            probe_count [4],
  input  longint        probe_cycle [4],
  output int            packets [4],
  output int            packets_total,
  output int            latency_max,
  output int            errors
);

  localparam int DEPTH = 8192;
  localparam int MAX_BEATS = 160;

  logic [191:0] expected [0:4*DEPTH-1];
  string test_name;
  int position [4];
  int segment_seen;
  int probes_used [4];

  logic [127:0] beat_data [MAX_BEATS];
  logic [15:0] beat_keep [MAX_BEATS];
  logic [31:0] beat_user [MAX_BEATS];
  int beat_count;
  longint start_cycle;
  logic stalled;
  logic [176:0] held_beat;
  logic taking;
  longint offer_cycle;
  longint held_offer_cycle;

  // Expected packets of a port in a segment up to a phase
  function automatic int expected_packets(input int port, input int segment, input int phase);
    int count;
    count = 0;
    for (int i = port * DEPTH; i < (port + 1) * DEPTH; i++) begin
      if (expected[i][1:0] == 2'd0) begin
        break;
      end
      if (int'(expected[i][5:2]) == segment && int'(expected[i][9:6]) <= phase && expected[i][10]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Moves every port to the first packet of the current segment
  task automatic enter_segment();
    for (int port = 0; port < 4; port++) begin
      while (expected[port * DEPTH + position[port]][1:0] != 2'd0
             && int'(expected[port * DEPTH + position[port]][5:2]) < current_segment) begin
        position[port]++;
      end
      packets[port] = 0;
    end
    segment_seen = current_segment;
    beat_count = 0;
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL egress: %s (segment %0d, cycle %0d)", message, current_segment, cycle);
    errors++;
  endtask

  task automatic check_packet();
    int port;
    int base;
    logic [191:0] entry;
    logic [127:0] mask;

    port = int'(beat_user[beat_count - 1][31:30]);
    base = port * DEPTH + position[port];
    for (int beat = 0; beat < beat_count; beat++) begin
      entry = expected[base + beat];
      if (entry[1:0] != 2'd1 || int'(entry[5:2]) != current_segment) begin
        fail($sformatf("port %0d: packet %0d of %0d beats was not expected", port, packets[port],
                       beat_count));
        return;
      end
      mask = '0;
      for (int lane = 0; lane < 16; lane++) begin
        mask[8 * lane +: 8] = {8{entry[11 + lane]}};
      end
      if (entry[10] != (beat == beat_count - 1) || beat_keep[beat] != entry[26:11]
          || beat_user[beat] != entry[58:27] || (beat_data[beat] & mask) != (entry[186:59] & mask)) begin
        fail($sformatf("port %0d packet %0d beat %0d: got data %h keep %h user %h, expected data %h keep %h user %h last %0d",
                       port, packets[port], beat, beat_data[beat], beat_keep[beat], beat_user[beat],
                       entry[186:59], entry[26:11], entry[58:27], entry[10]));
        break;
      end
    end

    // Resynchronize on the expected packet boundary
    while (expected[port * DEPTH + position[port]][1:0] == 2'd1
           && !expected[port * DEPTH + position[port]][10]) begin
      position[port]++;
    end
    if (expected[port * DEPTH + position[port]][1:0] == 2'd1) begin
      position[port]++;
    end
    packets[port]++;
    packets_total++;

    // Latency of a probe datagram, from its closing beat to its first egress beat
    if (probes_used[port] < probe_count[port]) begin
      probes_used[port] = probe_count[port];
      if (int'(start_cycle - probe_cycle[port]) > latency_max) begin
        latency_max = int'(start_cycle - probe_cycle[port]);
      end
    end
  endtask

  initial begin
    for (int i = 0; i < 4 * DEPTH; i++) begin
      expected[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh($sformatf("tests/cases/%s_eg.hex", test_name), expected);
    for (int port = 0; port < 4; port++) begin
      position[port] = 0;
      packets[port] = 0;
      probes_used[port] = 0;
    end
    packets_total = 0;
    latency_max = 0;
    errors = 0;
    beat_count = 0;
    segment_seen = 0;
    eg_tready = 1'b0;
    taking = 1'b0;
    stalled = 1'b0;
    held_beat = '0;
    offer_cycle = 0;
    held_offer_cycle = 0;
  end

  // The beat offered at one falling edge is taken at the next rising edge when ready
  always @(negedge clk) begin
    if (segment_seen != current_segment) begin
      enter_segment();
      taking = 1'b0;
      stalled = 1'b0;
    end

    // At the falling edge on which a core reset begins, this block may see the new segment
    // before core_reset has followed rst_n, and so take the beat on offer. The reset clears
    // eg_tvalid before the next rising edge, so that beat was never transferred.
    if (taking && !core_reset) begin
      if (beat_count == 0) begin
        start_cycle = held_offer_cycle;
      end
      if (beat_count < MAX_BEATS) begin
        beat_data[beat_count] = held_beat[127:0];
        beat_keep[beat_count] = held_beat[143:128];
        beat_user[beat_count] = held_beat[175:144];
        beat_count++;
      end else begin
        fail("packet longer than any datagram");
      end
      if (held_beat[176]) begin
        check_packet();
        beat_count = 0;
      end
    end

    // A core reset drops the packet in flight
    if (core_reset) begin
      beat_count = 0;
      taking = 1'b0;
      stalled = 1'b0;
    end

    // A stalled beat stays put until it is taken
    if (stalled && (!eg_tvalid || {eg_tlast, eg_tuser, eg_tkeep, eg_tdata} != held_beat)) begin
      fail("eg_* changed while eg_tvalid waited for eg_tready");
    end

    if (eg_tvalid && !stalled) begin
      offer_cycle = cycle;
    end

    case (stall_mode)
      0: eg_tready = 1'b1;
      1: eg_tready = ($urandom % 100) >= 30;
      2: eg_tready = 1'b0;
      default: eg_tready = ($urandom % 100) >= 60;
    endcase
    taking = eg_tvalid && eg_tready && !core_reset;
    stalled = eg_tvalid && !eg_tready && !core_reset;
    held_beat = {eg_tlast, eg_tuser, eg_tkeep, eg_tdata};
    held_offer_cycle = offer_cycle;
  end

endmodule
