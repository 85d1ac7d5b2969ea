// JTAG driver, TAP state follower and tdo checks

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_SAMPLE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA71001;
  localparam int BOUNDARY_LENGTH = 41;

  typedef enum int {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  tap_state_t  tap_state = TAP_RESET;
  bit          tdo_check_on = 1'b0;
  logic        tdo_after_rise = 1'b0;
  logic [40:0] capture_pads = '0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // Pads in boundary register order, bit 0 next to tdo
  function automatic logic [40:0] boundary_pads();
    logic [40:0] bits;
    bits[0] = clk_core;
    bits[1] = rst_n;
    bits[2] = scan_en;
    bits[3] = out_err;
    for (int i = 0; i < 8; i++) begin
      bits[4 + i] = out_data[i];
    end
    bits[12] = out_clk;
    bits[13] = out_valid;
    for (int i = 0; i < 8; i++) begin
      bits[14 + i] = out_data[8 + i];
    end
    for (int i = 0; i < 8; i++) begin
      bits[22 + i] = link_data[15 - i];
    end
    bits[30] = link_valid;
    bits[31] = link_clk;
    for (int i = 0; i < 8; i++) begin
      bits[32 + i] = link_data[7 - i];
    end
    bits[40] = link_rst_n;
    return bits;
  endfunction

  // tdo launch and enable
  // tdo must change only just after a rising tck edge, be driven through the
  // whole of every Shift-IR and Shift-DR cycle, and float in every other
  // state. The pull is taken low and high in the low half of each cycle.
  always @(posedge tck) begin
    #1.0;
    tdo_after_rise = tdo;
  end

  always @(negedge tck) begin
    tap_state_t state;
    logic pulled_low;
    logic pulled_high;
    state = tap_state;
    #2.0;
    tdo_pull = 1'b0;
    #2.0;
    pulled_low = tdo;
    tdo_pull = 1'b1;
    #2.0;
    pulled_high = tdo;
    if (tdo_check_on) begin
      if (state == TAP_SHIFT_DR || state == TAP_SHIFT_IR) begin
        if (pulled_low !== pulled_high) begin
          fail($sformatf("tdo floats in TAP state %s", state.name()));
        end else if (pulled_low !== tdo_after_rise) begin
          fail("tdo changed away from the rising tck edge");
        end
      end else if (pulled_low !== 1'b0 || pulled_high !== 1'b1) begin
        fail($sformatf("tdo is driven in TAP state %s", state.name()));
      end
    end
  end

  // One tck cycle: tms and tdi change on the falling edge, tdo is taken just
  // before the rising edge, as the board does.
  task automatic jtag_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (tap_state == TAP_CAPTURE_DR) begin
      capture_pads = boundary_pads();
    end
  endtask

  task automatic jtag_reset();
    logic unused;
    repeat (5) begin
      jtag_step(1'b1, 1'b0, unused);
    end
  endtask

  task automatic jtag_idle(input int cycles);
    logic unused;
    repeat (cycles) begin
      jtag_step(1'b0, 1'b0, unused);
    end
  endtask

  // IR and DR scans, from Run-Test/Idle back to Run-Test/Idle, are done by
  // one process
  event        scan_request;
  event        scan_done;
  bit          scan_instruction = 1'b0;
  int          scan_length = 0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out = '0;

  initial begin
    logic unused;
    forever begin
      @(scan_request);
      #1.0;
      if (tap_state != TAP_IDLE) begin
        fail($sformatf("bench: a scan starts in TAP state %s", tap_state.name()));
      end
      scan_out = '0;
      jtag_step(1'b1, 1'b0, unused);
      if (scan_instruction) begin
        jtag_step(1'b1, 1'b0, unused);
      end
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      for (int i = 0; i < scan_length; i++) begin
        jtag_step(i == scan_length - 1, scan_in[i], scan_out[i]);
      end
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      ->scan_done;
    end
  end

  task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
    scan_instruction = 1'b1;
    scan_length = 4;
    scan_in = 64'(code);
    ->scan_request;
    @(scan_done);
    captured = scan_out[3:0];
  endtask

  task automatic jtag_instruction(input logic [3:0] code);
    logic [3:0] captured;
    jtag_ir(code, captured);
    if (captured !== 4'b0101) begin
      fail($sformatf("Capture-IR gave %b, expected 0101", captured));
    end
  endtask

  task automatic jtag_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan_instruction = 1'b0;
    scan_length = length;
    scan_in = data_in;
    ->scan_request;
    @(scan_done);
    data_out = scan_out;
  endtask

  task automatic expect_idcode(input string label);
    logic [63:0] shifted;
    jtag_dr(40, 64'h00000000_000000A5, shifted);
    if (shifted[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads %08h", label, shifted[31:0]));
    end
    if (shifted[39:32] !== 8'hA5) begin
      fail($sformatf("%s: IDCODE register is not 32 bits long (%02h after it)", label, shifted[39:32]));
    end
  endtask

  task automatic mbist_status(output logic done, output logic [11:0] failed);
    logic [63:0] shifted;
    jtag_dr(13, '0, shifted);
    done = shifted[12];
    failed = shifted[11:0];
  endtask

  task automatic expect_mbist_result(input logic done, input logic [11:0] failed, input string label);
    logic done_read;
    logic [11:0] failed_read;
    mbist_status(done_read, failed_read);
    if (done_read !== done || failed_read !== failed) begin
      fail($sformatf("%s: MBIST status done %b fail %03h, expected done %b fail %03h",
                     label, done_read, failed_read, done, failed));
    end
  endtask

  task automatic expect_mbist_status(input logic done, input string label);
    expect_mbist_result(done, 12'h000, label);
  endtask

  // Loads MBIST_RUN, passes Run-Test/Idle once and moves on to MBIST_STATUS.
  // The run starts on the tck edge that enters Run-Test/Idle.
  real mbist_start_ns = 0.0;

  task automatic mbist_start();
    jtag_instruction(IR_MBIST_RUN);
    mbist_start_ns = $realtime;
    jtag_instruction(IR_MBIST_STATUS);
  endtask

  // Run length, in core cycles from the start. A capture before
  // MBIST_BUSY_CYCLES reads done 0, one from MBIST_DONE_CYCLES and three tck
  // cycles on reads done 1.
  localparam int MBIST_BUSY_CYCLES = 2570;
  localparam int MBIST_DONE_CYCLES = 2600;

  // Last tck edge after the start that must capture done 0, and first one
  // that must capture done 1
  function automatic int mbist_busy_edge();
    return int'($ceil(real'(MBIST_BUSY_CYCLES) * core_period_ns / TCK_PERIOD_NS)) - 1;
  endfunction

  function automatic int mbist_done_edge();
    return int'($ceil(real'(MBIST_DONE_CYCLES) * core_period_ns / TCK_PERIOD_NS)) + 3;
  endfunction

  // An MBIST_STATUS scan from Run-Test/Idle whose capture falls on the given
  // tck edge after the start. The scan passes Select-DR and Capture-DR on the
  // two edges before it.
  task automatic expect_mbist_result_on_edge(input int capture_edge, input logic done, input logic [11:0] failed,
                                             input string label);
    int edges;
    @(posedge tck);
    edges = int'(($realtime - mbist_start_ns) / TCK_PERIOD_NS + 0.5);
    if (edges > capture_edge - 3) begin
      fail($sformatf("bench: %s comes on tck edge %0d, after edge %0d", label, edges + 3, capture_edge));
    end else begin
      jtag_idle(capture_edge - 3 - edges);
    end
    expect_mbist_result(done, failed, $sformatf("%s (tck edge %0d after the start)", label, capture_edge));
  endtask

  task automatic expect_mbist_status_on_edge(input int capture_edge, input logic done, input string label);
    expect_mbist_result_on_edge(capture_edge, done, 12'h000, label);
  endtask

  task automatic pulse_trst(input real low_ns);
    @(posedge tck);
    #5.0;
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
  endtask
