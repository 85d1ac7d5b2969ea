// IEEE 1149.1 TAP with a 4-bit instruction register, IDCODE, BYPASS, the
// boundary register and the MBIST instructions. Unlike a standard part, tdo
// and its enable are launched on the rising edge of tck, half a period early,
// and the board still samples the same bit sequence on its next rising edge.
// The instruction and the boundary update stage change on the falling edge.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // Boundary register
  input  logic [40:0] boundary_capture,
  output logic [18:0] boundary_update,
  output logic        extest,

  // MBIST, status from the core domain
  input  logic [12:0] mbist_status,
  output logic        mbist_run,
  output logic        test_logic_reset
);

  localparam logic [3:0]  IR_EXTEST       = 4'b0000;
  localparam logic [3:0]  IR_SAMPLE       = 4'b0001;
  localparam logic [3:0]  IR_IDCODE       = 4'b0010;
  localparam logic [3:0]  IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE          = 32'h1CA7_1001;

  // Output cells are boundary bits 3 to 21
  localparam int OUTPUT_FIRST = 3;

  // TAP states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  // TAP controller
  logic [3:0] state_q;
  logic [3:0] state_next;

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
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift_q;
  logic [3:0] ir_shift_next;
  logic [3:0] ir_q;
  logic       extest_q;

  always_comb begin
    ir_shift_next = ir_shift_q;
    if (state_q == CAPTURE_IR) begin
      ir_shift_next = IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else begin
      ir_shift_q <= ir_shift_next;
    end
  end

  // Instruction update, on the falling edge as in IEEE 1149.1. The EXTEST
  // select is decoded into its own flop for case analysis.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q     <= IR_IDCODE;
      extest_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q     <= IR_IDCODE;
      extest_q <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      ir_q     <= ir_shift_q;
      extest_q <= ir_shift_q == IR_EXTEST;
    end
  end

  assign extest = extest_q;

  // Data register select
  logic select_boundary;
  logic select_idcode;
  logic select_status;

  assign select_boundary = ir_q == IR_EXTEST || ir_q == IR_SAMPLE;
  assign select_idcode   = ir_q == IR_IDCODE;
  assign select_status   = ir_q == IR_MBIST_STATUS;

  // Bypass, IDCODE and MBIST status registers
  logic        bypass_q;
  logic        bypass_next;
  logic [31:0] idcode_q;
  logic [31:0] idcode_next;
  logic [12:0] status_q;
  logic [12:0] status_next;
  logic [12:0] status_sync;

  sync_2ff #(
    .WIDTH (13)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_status),
    .q     (status_sync)
  );

  always_comb begin
    bypass_next = bypass_q;
    idcode_next = idcode_q;
    status_next = status_q;
    if (state_q == CAPTURE_DR) begin
      bypass_next = 1'b0;
      idcode_next = IDCODE;
      status_next = status_sync;
    end else if (state_q == SHIFT_DR) begin
      bypass_next = tdi;
      idcode_next = {tdi, idcode_q[31:1]};
      status_next = {tdi, status_q[12:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_q <= 1'b0;
      idcode_q <= '0;
      status_q <= '0;
    end else begin
      bypass_q <= bypass_next;
      if (select_idcode) begin
        idcode_q <= idcode_next;
      end
      if (select_status) begin
        status_q <= status_next;
      end
    end
  end

  // Boundary register
  logic [40:0] boundary_q;
  logic [40:0] boundary_next;
  logic [18:0] boundary_update_q;

  always_comb begin
    boundary_next = boundary_q;
    if (state_q == CAPTURE_DR) begin
      boundary_next = boundary_capture;
    end else if (state_q == SHIFT_DR) begin
      boundary_next = {tdi, boundary_q[40:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      boundary_q <= '0;
    end else if (select_boundary) begin
      boundary_q <= boundary_next;
    end
  end

  // Update stage of the output cells, on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      boundary_update_q <= '0;
    end else if (select_boundary && state_q == UPDATE_DR) begin
      boundary_update_q <= boundary_q[OUTPUT_FIRST +: 19];
    end
  end

  assign boundary_update = boundary_update_q;

  // TDO
  // tdo_q takes the bit that the selected register will show at bit 0 after
  // this edge, which a standard part would drive from the falling edge.
  logic tdo_next;
  logic tdo_q;
  logic tdo_en_q;

  always_comb begin
    if (state_next == SHIFT_IR) begin
      tdo_next = ir_shift_next[0];
    end else if (select_boundary) begin
      tdo_next = boundary_next[0];
    end else if (select_idcode) begin
      tdo_next = idcode_next[0];
    end else if (select_status) begin
      tdo_next = status_next[0];
    end else begin
      tdo_next = bypass_next;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q    <= tdo_next;
      tdo_en_q <= state_next == SHIFT_IR || state_next == SHIFT_DR;
    end
  end

  assign tdo    = tdo_q;
  assign tdo_en = tdo_en_q;

  // MBIST levels for the core
  logic mbist_run_q;
  logic test_logic_reset_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run_q        <= 1'b0;
      test_logic_reset_q <= 1'b1;
    end else begin
      mbist_run_q        <= state_next == RUN_TEST_IDLE && ir_q == IR_MBIST_RUN;
      test_logic_reset_q <= state_next == TEST_LOGIC_RESET;
    end
  end

  assign mbist_run        = mbist_run_q;
  assign test_logic_reset = test_logic_reset_q;

endmodule
