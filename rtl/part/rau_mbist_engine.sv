// March engine for memory BIST.
// A start pulse runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on one
// macro after the other, first on a solid and then on a checkerboard background. Each read is
// checked against the data the march wrote there, taken from the macro's capture register two
// cycles after the read left our output flops, and a mismatch sets that macro's sticky fail bit.
// The BIST enable of a macro rises and falls with a cycle of no access on either side.
module rau_mbist_engine #(
  parameter int MACROS = 4,
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64,
  parameter logic [MACROS*ADDR_BITS-1:0] LAST_ADDR = '1,
  parameter logic [MACROS*DATA_BITS-1:0] DATA_MASK = '1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  output logic                        done,
  output logic [MACROS-1:0]           fail,
  output logic [MACROS-1:0]           mem_en,
  output logic [MACROS-1:0]           mem_men,
  output logic                        mem_wen,
  output logic                        mem_ren,
  output logic [ADDR_BITS-1:0]        mem_addr,
  output logic [DATA_BITS-1:0]        mem_din,
  input  logic [MACROS*DATA_BITS-1:0] read_q
);

  // At most four macros per engine
  localparam int MACRO_BITS = (MACROS > 2) ? 2 : 1;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE_IN,
    MARCH,
    SETTLE_OUT,
    LEAVE,
    SETTLE_LEAVE
  } phase_t;

  phase_t                phase;
  logic [MACRO_BITS-1:0] macro;
  logic [2:0]            element;
  logic                  second_op;
  logic                  background;
  logic [ADDR_BITS-1:0]  addr;

  // March element decode
  logic                 two_ops;
  logic                 down;
  logic                 is_write;
  logic                 invert;
  logic [ADDR_BITS-1:0] last_addr;
  logic                 at_end;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign is_write = (element == 3'd0) || second_op;
  assign invert = is_write ? element[0] : !element[0];
  assign last_addr = LAST_ADDR[macro * ADDR_BITS +: ADDR_BITS];
  assign at_end = down ? (addr == '0) : (addr == last_addr);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      macro <= '0;
      element <= 3'd0;
      second_op <= 1'b0;
      background <= 1'b0;
      addr <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            macro <= '0;
          end
        end

        ENTER: begin
          phase <= SETTLE_IN;
          element <= 3'd0;
          second_op <= 1'b0;
          background <= 1'b0;
          addr <= '0;
        end

        SETTLE_IN: begin
          phase <= MARCH;
        end

        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!at_end) begin
              addr <= down ? addr - 1'b1 : addr + 1'b1;
            end else if (element == 3'd2 || element == 3'd3) begin
              element <= element + 3'd1;
              addr <= last_addr;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              addr <= '0;
            end else if (!background) begin
              element <= 3'd0;
              background <= 1'b1;
              addr <= '0;
            end else begin
              phase <= SETTLE_OUT;
            end
          end
        end

        SETTLE_OUT: begin
          phase <= LEAVE;
        end

        LEAVE: begin
          phase <= SETTLE_LEAVE;
        end

        SETTLE_LEAVE: begin
          if (macro == MACRO_BITS'(MACROS - 1)) begin
            phase <= IDLE;
          end else begin
            phase <= ENTER;
            macro <= macro + 1'b1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Macro pins, one cycle behind the sequencer
  logic access;
  logic enable;
  logic even_bit;
  logic odd_bit;

  assign access = (phase == MARCH);
  assign enable = (phase == ENTER) || (phase == SETTLE_IN) || access || (phase == SETTLE_OUT);

  // Checkerboard: even bits follow address bit 0, odd bits its complement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= '0;
      mem_men <= '0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      even_bit <= 1'b0;
      odd_bit <= 1'b0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        mem_en[m] <= enable && (macro == MACRO_BITS'(m));
        mem_men[m] <= access && (macro == MACRO_BITS'(m));
      end
      mem_wen <= access && is_write;
      mem_ren <= access && !is_write;
      even_bit <= invert ^ (background & addr[0]);
      odd_bit <= invert ^ (background & !addr[0]);
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= addr;
  end

  assign mem_din = {(DATA_BITS / 2){odd_bit, even_bit}};

  // Read check pipeline
  logic read_wait;
  logic read_check;
  logic even_wait;
  logic odd_wait;
  logic even_check;
  logic odd_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_check <= 1'b0;
      even_wait <= 1'b0;
      odd_wait <= 1'b0;
      even_check <= 1'b0;
      odd_check <= 1'b0;
    end else begin
      read_wait <= mem_ren;
      read_check <= read_wait;
      even_wait <= even_bit;
      odd_wait <= odd_bit;
      even_check <= even_wait;
      odd_check <= odd_wait;
    end
  end

  // The macro index is still that of the read, because a macro ends with three cycles of no access
  logic [DATA_BITS-1:0] expected;
  logic [DATA_BITS-1:0] captured;
  logic                 mismatch;

  assign expected = {(DATA_BITS / 2){odd_check, even_check}};
  assign captured = read_q[macro * DATA_BITS +: DATA_BITS];
  assign mismatch = |((captured ^ expected) & DATA_MASK[macro * DATA_BITS +: DATA_BITS]);

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (phase == IDLE && start) begin
        done <= 1'b0;
        fail <= '0;
      end else begin
        if (phase == SETTLE_LEAVE && macro == MACRO_BITS'(MACROS - 1)) begin
          done <= 1'b1;
        end
        if (read_check && mismatch) begin
          fail[macro] <= 1'b1;
        end
      end
    end
  end

endmodule
