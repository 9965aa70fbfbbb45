// Egress output slice.
// A beat moves from the capture registers into the output register, or into a skid register when
// the output register is held. eg_tready steers only these loads, and every eg_* output is a flop.
// The last beat of a packet takes its tkeep and tuser from the completion record as it enters the
// output register.
module rau_dp_axis_slice (
  input  logic         clk,
  input  logic         rst_n,

  // Beats from the capture registers
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,
  input  logic [15:0]  last_keep,
  input  logic [31:0]  last_user,
  output logic         last_loaded,
  output logic         released,

  input  logic         hold,
  input  logic         clear,

  // AXI4-Stream
  output logic         eg_tvalid,
  input  logic         eg_tready,
  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic         eg_tlast,
  output logic [31:0]  eg_tuser
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         head_open;
  logic         head_last;
  logic         take;
  logic         load_head;
  logic         load_skid;

  assign head_open = (!eg_tvalid || eg_tready) && !hold;
  assign beat_ready = !skid_valid || head_open;
  assign take = beat_valid && beat_ready;
  assign load_head = head_open && (skid_valid || beat_valid);
  assign load_skid = take && (skid_valid || !head_open);
  assign head_last = skid_valid ? skid_last : beat_last;
  assign last_loaded = load_head && head_last;
  assign released = eg_tvalid && eg_tready;

  // Skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (clear) begin
      skid_valid <= 1'b0;
    end else if (load_skid) begin
      skid_valid <= 1'b1;
    end else if (head_open) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_tvalid <= 1'b0;
    end else if (clear) begin
      eg_tvalid <= 1'b0;
    end else if (!eg_tvalid || eg_tready) begin
      eg_tvalid <= load_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_tdata <= '0;
      eg_tlast <= 1'b0;
      eg_tkeep <= '0;
      eg_tuser <= '0;
    end else if (load_head) begin
      eg_tdata <= skid_valid ? skid_data : beat_data;
      eg_tlast <= head_last;
      eg_tkeep <= head_last ? last_keep : 16'hffff;
      eg_tuser <= head_last ? last_user : 32'h0;
    end
  end

endmodule
