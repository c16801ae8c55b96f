module srr_top_tap
  import srr_top_pkg::*;
(
  input  logic                tck,
  input  logic                reset_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,

  output logic                run,
  input  logic                done,
  input  logic [2*QUEUES-1:0] fail
);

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

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE = 32'h1535_2001;

  state_t state;
  state_t state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic done_sync;
  logic [2*QUEUES-1:0] fail_qualified;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n resets the tap asynchronously and needs no tck. At its release every flop but the
  // state's lowest bit already has its reset value as its next value, so a release near a tck
  // edge ends in test-logic-reset or run-test/idle
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register, shifted on the rising edge and updated on the falling one
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      ir_shift <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir_shift <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= IR_IDCODE;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        default:          ;
      endcase
    end
  end

  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // status levels from the core clock; fail is read only while done is seen
  srr_sync u_done_sync (
    .clk      (tck),
    .reset_n  (1'b1),
    .async_in (done),
    .sync_out (done_sync)
  );

  assign fail_qualified = done_sync ? fail : '0;

  // data registers share one shift register, tdi enters at the selected length
  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    case (instruction)
      IR_IDCODE:       dr_shifted[31] = tdi;
      IR_MBIST_STATUS: dr_shifted[16] = tdi;
      default:         dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE:       dr_shift <= IDCODE;
            IR_MBIST_CTRL:   dr_shift <= {31'd0, run};
            IR_MBIST_STATUS: dr_shift <= {15'd0, fail_qualified, done_sync};
            default:         dr_shift <= '0;
          endcase
        end
        SHIFT_DR: dr_shift <= dr_shifted;
        default:  ;
      endcase
    end
  end

  // mbist run level, updated on the falling edge
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      run <= dr_shift[0];
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
