// JTAG TAP with IDCODE, BYPASS and the two BIST data registers.
// The controller follows the IEEE 1149.1 state diagram. All data registers share one 32-bit
// shift register, into which tdi enters at the top bit of the selected register. The BIST status
// is read through synchronizers, and its fail bits are taken only while the synchronized done
// flag is high, because they are stable only then.
module rau_ctl_tap
  import rau_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  tdo_en,

  // BIST
  output logic                  start_level,
  input  logic                  bist_running,
  input  logic                  bist_done,
  input  logic                  bist_refused,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1524_1001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t state_next;

  // State diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: begin
        if (tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      RUN_TEST_IDLE: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_DR: begin
        if (tms) begin
          state_next = SELECT_IR;
        end else begin
          state_next = CAPTURE_DR;
        end
      end
      CAPTURE_DR: begin
        if (tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      SHIFT_DR: begin
        if (tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      EXIT1_DR: begin
        if (tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      PAUSE_DR: begin
        if (tms) begin
          state_next = EXIT2_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      EXIT2_DR: begin
        if (tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      UPDATE_DR: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_IR: begin
        if (tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = CAPTURE_IR;
        end
      end
      CAPTURE_IR: begin
        if (tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      SHIFT_IR: begin
        if (tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      EXIT1_IR: begin
        if (tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      PAUSE_IR: begin
        if (tms) begin
          state_next = EXIT2_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      EXIT2_IR: begin
        if (tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      default: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // BIST status synchronizers
  logic running_sync;
  logic done_sync;
  logic refused_sync;

  rau_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_running_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_running),
    .q     (running_sync)
  );

  rau_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  rau_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_refused_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_refused),
    .q     (refused_sync)
  );

  // Data registers
  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE: dr_shift <= IDCODE_VALUE;
            IR_BIST_CTRL: dr_shift <= {31'd0, start_level};
            IR_BIST_STATUS: begin
              dr_shift <= '0;
              dr_shift[2:0] <= {refused_sync, done_sync, running_sync};
              if (done_sync) begin
                dr_shift[21:3] <= bist_fail;
              end
            end
            default: dr_shift <= '0;
          endcase
        end

        SHIFT_DR: begin
          case (instruction)
            IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
            IR_BIST_STATUS: dr_shift[21:0] <= {tdi, dr_shift[21:1]};
            default: dr_shift[0] <= tdi;
          endcase
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_level <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start_level <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
      start_level <= dr_shift[0];
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
