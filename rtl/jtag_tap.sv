// IEEE 1149.1 test access port with IDCODE, BYPASS, INTSCAN and RUNBIST.
module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       test_mode,
  output logic       bist_req,
  input  logic [8:0] bist_result   // core clock, stable while bit 0 is set
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_INTSCAN = 4'h2;
  localparam logic [3:0] IR_RUNBIST = 4'h3;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h1000_1001;

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_q;               // current instruction
  logic [3:0]  ir_shift;
  logic [31:0] idcode_shift;
  logic [8:0]  result_shift;
  logic        bypass_shift;
  logic        test_mode_q;
  logic        bist_req_q;
  logic        tdo_q;
  logic        done_sync;
  logic [8:0]  result_capture;
  logic        dr_out;

  // CONTROLLER
  always_comb begin
    case (state_q)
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

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction and its decodes change on the falling edge in Update-IR, as the standard requires. These
  // flops clear asynchronously, so test_mode is low from power-up even with TCK stopped.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
      test_mode_q <= 1'b0;
      bist_req_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
      test_mode_q <= 1'b0;
      bist_req_q <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift;
      test_mode_q <= (ir_shift == IR_INTSCAN);
      bist_req_q <= (ir_shift == IR_RUNBIST);
    end
  end

  assign test_mode = test_mode_q;
  assign bist_req = bist_req_q;

  // BIST RESULT
  sync_2ff #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (tck),
    .d   (bist_result[0]),
    .q   (done_sync)
  );

  // The upper bits settle before done is set, so they are captured only behind the synchronized done.
  assign result_capture = done_sync ? {bist_result[8:1], 1'b1} : 9'd0;

  // DATA REGISTERS
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      idcode_shift <= IDCODE;
      result_shift <= result_capture;
      bypass_shift <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      result_shift <= {tdi, result_shift[8:1]};
      bypass_shift <= tdi;
    end
  end

  always_comb begin
    case (ir_q)
      IR_IDCODE:  dr_out = idcode_shift[0];
      IR_RUNBIST: dr_out = result_shift[0];
      default:    dr_out = bypass_shift;
    endcase
  end

  // TEST DATA OUTPUT
  // Held low outside the shift states because the block has no output enable.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_out;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
