// Fragment stream driver for one port
`timescale 1ns / 1ps

module rau_tb_port #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  longint       cycle,
  input  int           current_segment,
  input  int           current_phase,
  input  int           packets_seen,
  input  logic         header_junk,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [31:0]  rx_data,
  output logic [3:0]   rx_keep,
  output logic         rx_last,
  output logic [87:0]  rx_key,
  output logic [12:0]  rx_offset,
  output logic [15:0]  rx_length,
  output logic         rx_mf,
  output int           next_segment,
  output int           next_phase,
  output int           dead_cycles_max,
  output int           probe_count,
  output longint       probe_cycle,
  output longint       first_accept_cycle
);

  localparam int DEPTH = 32768;
  localparam int END_MARK = 99;

  logic [143:0] stream [0:DEPTH-1];
  string test_name;
  string file_name;
  int index;
  int stalls;
  logic offered;
  logic first_beat;
  logic probe;
  logic [143:0] entry;
  logic [87:0] key;
  logic [12:0] offset;
  logic [15:0] length;
  logic mf;

  // Header fields only count on the first beat, so other beats may carry anything
  task automatic drive_header(input logic first);
    if (first || !header_junk) begin
      rx_key = key;
      rx_offset = offset;
      rx_length = length;
      rx_mf = mf;
    end else begin
      rx_key = {24'($urandom), $urandom, $urandom};
      rx_offset = 13'($urandom);
      rx_length = 16'($urandom);
      rx_mf = 1'($urandom);
    end
  endtask

  // Skip the rest of a fragment that a core reset cut off
  task automatic skip_fragment();
    while (stream[index][1:0] == 2'd2) begin
      index++;
    end
  endtask

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    rx_keep = '0;
    rx_last = 1'b0;
    rx_key = '0;
    rx_offset = '0;
    rx_length = '0;
    rx_mf = 1'b0;
    dead_cycles_max = 0;
    probe_count = 0;
    probe_cycle = 0;
    first_accept_cycle = -1;
    next_segment = 0;
    next_phase = 0;
    index = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    file_name = $sformatf("tests/cases/%s_rx%0d.hex", test_name, PORT);
    for (int i = 0; i < DEPTH; i++) begin
      stream[i] = '0;
    end
    $readmemh(file_name, stream);

    forever begin
      entry = stream[index];

      // End of stream
      if (entry[1:0] == 2'd0) begin
        next_segment = END_MARK;
        next_phase = END_MARK;
        break;
      end

      // Fragment header: wait for its segment, phase and the packets it needs
      next_segment = int'(entry[5:2]);
      next_phase = int'(entry[9:6]);
      while (current_segment < next_segment || (current_segment == next_segment
             && (current_phase < next_phase || packets_seen < int'(entry[21:10])))) begin
        @(negedge clk);
      end
      index++;
      if (current_segment > next_segment) begin
        skip_fragment();
        continue;
      end
      probe = entry[22];
      offset = entry[36:24];
      length = entry[52:37];
      mf = entry[53];
      key = entry[141:54];
      first_beat = 1'b1;
      stalls = 0;

      // Beats
      while (stream[index][1:0] == 2'd2) begin
        entry = stream[index];
        for (int gap = 0; gap < int'(entry[10:7]); gap++) begin
          rx_valid = 1'b0;
          @(negedge clk);
        end

        // A held beat waits for the next phase, with the fragment left in progress
        while (entry[43] && current_phase <= next_phase && current_segment == next_segment) begin
          rx_valid = 1'b0;
          @(negedge clk);
        end
        if (current_segment != next_segment) begin
          break;
        end
        rx_valid = 1'b1;
        rx_data = entry[42:11];
        rx_keep = entry[5:2];
        rx_last = entry[6];
        drive_header(first_beat);

        // The ready seen now is the one sampled at the next rising edge. A dead cycle of a
        // fragment is a rising edge at which one of its beats is offered (rx_valid high) and
        // rx_ready is low, counted from its first beat being offered to its last beat being
        // taken. The bench offers every beat of a workload fragment back to back.
        do begin
          offered = rx_ready;
          @(negedge clk);
          if (!offered) begin
            stalls++;
          end
        end while (!offered && current_segment == next_segment);
        if (current_segment != next_segment) begin
          break;
        end

        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        index++;
        first_beat = 1'b0;
      end
      rx_valid = 1'b0;

      if (current_segment != next_segment) begin
        skip_fragment();
        continue;
      end
      if (stalls > dead_cycles_max) begin
        dead_cycles_max = stalls;
      end
      if (probe) begin
        probe_cycle = cycle;
        probe_count++;
      end
    end
  end

endmodule
