// MBIST and TAP runs

  task automatic wait_until(input real time_ns);
    while ($realtime < time_ns) begin
      @(posedge clk_core);
    end
  endtask

  task automatic run_mbist();
    int value;
    watchdog_ns = 900000.0;
    power_on_reset(RESET_LONG_NS, RESET_LONG_NS, RESET_LONG_NS);
    checked_frame(870, 2, "frame 0 before MBIST");

    // A run on all twelve banks, with link traffic and a second start during it
    mbist_start();
    reference_mbist_start();
    expect_mbist_status(1'b0, "MBIST status while a run is going on");
    register_read(ADDRESS_STATUS, value);
    if (value < 0 || value[2] !== 1'b1) begin
      fail($sformatf("STATUS reads %03h while MBIST runs", value));
    end
    for (int i = 0; i < 10; i++) begin
      send_event(i % BEAMS, 1000, EVENT_LOST);
    end
    register_expect(ADDRESS_DROPPED, 10, "DROPPED read right behind events dropped during MBIST");
    send_marker_refused();
    register_expect(ADDRESS_OVERRUNS, 1, "OVERRUNS read right behind a marker refused during MBIST");
    register_write(ADDRESS_RIDGE_MIN, 2);
    register_expect(ADDRESS_RIDGE_MIN, 2, "write during MBIST");
    wait_until(mbist_start_ns + 10000.0);
    jtag_instruction(IR_MBIST_RUN);
    jtag_instruction(IR_MBIST_STATUS);
    expect_mbist_status_on_edge(mbist_busy_edge(), 1'b0, "MBIST status before the end of the run");
    expect_mbist_status(1'b1, "MBIST status after the run");

    // This run on all twelve banks is the chip's heaviest load, and the
    // power check takes its activity from this window.
    $display("FIGURE mbist_start_ns %0d", int'(mbist_start_ns));
    $display("FIGURE mbist_end_ns %0d", int'(mbist_start_ns + real'(MBIST_DONE_CYCLES) * core_period_ns));
    core_cycles(CLEAR_WAIT_CYCLES);
    register_expect(ADDRESS_STATUS, 0, "STATUS after a run and its bank clear");
    expect_counters(10, 1, 0, "link traffic during MBIST");
    clear_counters();
    checked_frame(930, 2, "frame 1 after MBIST, merged by the refused marker");

    // MBIST started during a search: no result, windows kept
    send_ridge(990, 3);
    send_marker_accepted();
    core_cycles(1000);
    mbist_start();
    reference_abandon();
    reference_mbist_start();
    expect_mbist_status_on_edge(mbist_done_edge(), 1'b1, "MBIST started during a search");
    core_cycles(CLEAR_WAIT_CYCLES);
    checked_frame(860, 2, "frame 3 after MBIST abandoned frame 2");
    checked_frame(900, 2, "frame 4 after MBIST abandoned frame 2");
    expect_counters(0, 0, 0, "MBIST during a search");

    // Test-Logic-Reset aborts a run
    send_ridge(1005, 3);
    link_idle(50);
    mbist_start();
    reference_mbist_start();
    core_cycles(600);
    jtag_reset();
    jtag_idle(2);
    core_cycles(CLEAR_WAIT_CYCLES);
    jtag_instruction(IR_MBIST_STATUS);
    expect_mbist_status(1'b0, "MBIST status after Test-Logic-Reset aborted a run");
    expect_mbist_status_on_edge(mbist_done_edge() + 10, 1'b0,
                                "MBIST status after Test-Logic-Reset, past the end of a whole run");
    checked_frame(830, 2, "frame 5 after Test-Logic-Reset aborted MBIST");

    // rst_n aborts a run, and a run started in the bank clear after rst_n
    mbist_start();
    core_cycles(600);
    link_align();
    rst_n = 1'b0;
    reference_reset();
    #(RESET_LONG_NS);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    expect_mbist_status(1'b0, "MBIST status after rst_n aborted a run");
    mbist_start();
    if (mbist_start_ns - core_release_ns > 250.0 * core_period_ns) begin
      fail("bench: the run meant for the bank clear after rst_n started after it");
    end
    expect_mbist_status_on_edge(mbist_busy_edge(), 1'b0, "MBIST started in the bank clear after rst_n, before its end");
    expect_mbist_status_on_edge(mbist_done_edge() + 18, 1'b1, "MBIST started in the bank clear after rst_n, after its end");
    core_cycles(CLEAR_WAIT_CYCLES);
    expect_reset_values("after a run in the bank clear after rst_n");
    checked_frame(960, 2, "frame 0 after a run in the bank clear after rst_n");

    mbist_fault_runs();
  endtask

  // Failing banks
  // The bank model takes one fault at a time from the bank_fault package:
  // even banks get an A_DOUT bit stuck at 0 or 1, odd banks one cell flipped
  // halfway through the March. Each run must fail that bank alone, and the
  // next start must clear the status.
  localparam int FLIP_CYCLES = 1300;

  task automatic set_bank_fault(input int bank);
    bank_fault::target = bank;
    bank_fault::bit_index = (bank * 23 + 5) % 64;
    bank_fault::faulty_reads = 0;
    bank_fault::flips_done = 0;
    bank_fault::flip_pending = 1'b0;
    if (bank % 2 == 0) begin
      bank_fault::kind = bank_fault::FAULT_OUTPUT_STUCK;
      bank_fault::stuck_value = bit'((bank / 2) % 2);
    end else begin
      bank_fault::kind = bank_fault::FAULT_CELL_FLIP;
      bank_fault::flip_address = (bank * 41 + 7) % 256;
    end
  endtask

  function automatic string fault_text(input int bank);
    if (bank_fault::kind == bank_fault::FAULT_OUTPUT_STUCK) begin
      return $sformatf("bank %0d with A_DOUT[%0d] stuck at %0d", bank, bank_fault::bit_index, bank_fault::stuck_value);
    end
    return $sformatf("bank %0d with cell %0d of word %0d flipped", bank, bank_fault::bit_index, bank_fault::flip_address);
  endfunction

  // MBIST_RUN selects the bypass register. Its DR scan ends in
  // Run-Test/Idle again, which a run that is going on ignores.
  task automatic mbist_start_through_bypass();
    logic [63:0] shifted;
    jtag_instruction(IR_MBIST_RUN);
    mbist_start_ns = $realtime;
    jtag_dr(8, 64'h0000_0000_0000_0093, shifted);
    if (shifted[7:0] !== 8'h26) begin
      fail($sformatf("MBIST_RUN shifted %02h out of 93, not a one-bit bypass", shifted[7:0]));
    end
    jtag_instruction(IR_MBIST_STATUS);
  endtask

  task automatic mbist_fault_runs();
    string label;
    for (int bank = 0; bank < 12; bank++) begin
      set_bank_fault(bank);
      label = fault_text(bank);
      if (bank == 0) begin
        mbist_start_through_bypass();
      end else begin
        mbist_start();
      end
      reference_mbist_start();
      expect_mbist_status(1'b0, $sformatf("%s: status while the run goes on", label));
      if (bank_fault::kind == bank_fault::FAULT_CELL_FLIP) begin
        wait_until(mbist_start_ns + real'(FLIP_CYCLES) * core_period_ns);
        bank_fault::flip_pending = 1'b1;
      end
      expect_mbist_result_on_edge(mbist_done_edge(), 1'b1, 12'(1) << bank, label);
      if (bank_fault::kind == bank_fault::FAULT_OUTPUT_STUCK && bank_fault::faulty_reads == 0) begin
        fail($sformatf("bench: %s, but its model took no read with the fault", label));
      end
      if (bank_fault::kind == bank_fault::FAULT_CELL_FLIP && bank_fault::flips_done != 1) begin
        fail($sformatf("bench: %s, but its model flipped %0d cells", label, bank_fault::flips_done));
      end
      bank_fault::kind = bank_fault::FAULT_NONE;
      bank_fault::target = -1;

      // Each reset clears a fail
      case (bank)
        3: begin
          link_align();
          rst_n = 1'b0;
          reference_reset();
          #(RESET_LONG_NS);
          rst_n = 1'b1;
          core_release_ns = $realtime;
          expect_mbist_status(1'b0, $sformatf("after rst_n, %s failed", label));
        end
        7: begin
          tms = 1'b0;
          pulse_trst(100.0);
          jtag_idle(3);
          jtag_instruction(IR_MBIST_STATUS);
          expect_mbist_status(1'b0, $sformatf("after trst_n, %s failed", label));
        end
        9: begin
          jtag_reset();
          jtag_idle(2);
          jtag_instruction(IR_MBIST_STATUS);
          expect_mbist_status(1'b0, $sformatf("after Test-Logic-Reset, %s failed", label));
        end
        default: ;
      endcase
    end

    // The fault gone, a run passes again
    mbist_start();
    reference_mbist_start();
    expect_mbist_status(1'b0, "run after bank 11 failed, while it goes on");
    expect_mbist_status_on_edge(mbist_done_edge(), 1'b1, "run after bank 11 failed, with the fault removed");
    core_cycles(CLEAR_WAIT_CYCLES);
    checked_frame(880, 2, "frame after the runs with failing banks");
  endtask

  // Boundary register
  // Link pads carry coded patterns so that every bit of a capture differs
  // from every other one over the set.
  function automatic logic [15:0] coded_link_pattern(input int index);
    logic [15:0] pattern;
    for (int i = 0; i < 16; i++) begin
      pattern[i] = ((i + 1) >> index) & 1;
    end
    return pattern;
  endfunction

  function automatic logic [40:0] coded_output_pattern(input int index);
    logic [40:0] pattern;
    pattern = '0;
    for (int i = 3; i <= 21; i++) begin
      pattern[i] = ((i - 2) >> (index % 5)) & 1;
    end
    if (index >= 5) begin
      pattern[21:3] = ~pattern[21:3];
    end
    return pattern;
  endfunction

  function automatic string bit_list(input logic [40:0] difference);
    string text;
    text = "";
    for (int i = 0; i < BOUNDARY_LENGTH; i++) begin
      if (difference[i]) begin
        text = {text, $sformatf(" %0d", i)};
      end
    end
    return text;
  endfunction

  task automatic sample_check(input string label);
    logic [63:0] shifted;
    logic [40:0] difference;
    jtag_dr(BOUNDARY_LENGTH, '0, shifted);
    difference = shifted[40:0] ^ capture_pads;
    if (difference != '0) begin
      fail($sformatf("%s: boundary bits%s differ from the pads", label, bit_list(difference)));
    end
  endtask

  task automatic extest_scan(input logic [40:0] pattern, input string label);
    logic [63:0] shifted;
    logic [40:0] difference;
    jtag_dr(BOUNDARY_LENGTH, 64'(pattern), shifted);
    difference = (shifted[40:0] ^ capture_pads) & ~41'h0_0000_3FFFF8;
    if (difference != '0) begin
      fail($sformatf("%s: input boundary bits%s differ from the pads", label, bit_list(difference)));
    end
    check_output_pads(pattern, label);
  endtask

  // Called on the rising tck edge that leaves Update-IR or Update-DR, before
  // the chip acts on it. IEEE 1149.1 loads the update stage and the
  // instruction on the falling edge in the Update state, so the pads must
  // already show the pattern here, and still show it half a cycle later.
  task automatic check_output_pads(input logic [40:0] pattern, input string label);
    logic [40:0] difference;
    difference = (boundary_pads() ^ pattern) & 41'h0_0000_3FFFF8;
    if (difference != '0) begin
      fail($sformatf("%s: output pads at boundary bits%s are not yet driven from the update stage on the falling tck edge in the Update state",
                     label, bit_list(difference)));
    end
    @(negedge tck);
    #1.0;
    difference = (boundary_pads() ^ pattern) & 41'h0_0000_3FFFF8;
    if (difference != '0) begin
      fail($sformatf("%s: output pads at boundary bits%s differ from the update stage", label,
                     bit_list(difference)));
    end
  endtask

  // Outputs back in functional mode: out_clk runs and no packet is open.
  // out_clk is sampled in the middle of each core cycle, away from its edges.
  task automatic expect_functional_outputs(input string label);
    int rising;
    logic previous;
    rising = 0;
    @(negedge clk_core);
    previous = out_clk;
    repeat (40) begin
      @(negedge clk_core);
      if (previous === 1'b0 && out_clk === 1'b1) begin
        rising++;
      end
      previous = out_clk;
    end
    if (rising < 19 || rising > 21) begin
      fail($sformatf("%s: out_clk rose %0d times in 40 core cycles", label, rising));
    end
    if (out_valid !== 1'b0) begin
      fail($sformatf("%s: out_valid is %b", label, out_valid));
    end
    packet_words.delete();
    monitor_on = 1'b1;
  endtask

  task automatic run_tap();
    logic unused;
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [63:0] pattern;
    logic [3:0] unused_codes [10];
    logic [40:0] preload;
    watchdog_ns = 300000.0;
    power_on_reset(RESET_LONG_NS, RESET_LONG_NS, RESET_LONG_NS);
    expect_idcode("after trst_n at power-on");

    // BYPASS, and unused codes that select it
    jtag_instruction(IR_BYPASS);
    pattern = 64'h0000_0000_0000_B38D;
    jtag_dr(16, pattern, shifted);
    if (shifted[15:0] !== {pattern[14:0], 1'b0}) begin
      fail($sformatf("BYPASS shifted %04h out of %04h", shifted[15:0], pattern[15:0]));
    end
    unused_codes = '{4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
    foreach (unused_codes[i]) begin
      jtag_instruction(unused_codes[i]);
      pattern = 64'h0000_0000_0000_00C5;
      jtag_dr(8, pattern, shifted);
      if (shifted[7:0] !== {pattern[6:0], 1'b0}) begin
        fail($sformatf("code %b shifted %02h out of %02h, not a one-bit bypass", unused_codes[i],
                       shifted[7:0], pattern[7:0]));
      end
    end

    // MBIST_STATUS is 13 bits long and clear after reset
    jtag_instruction(IR_MBIST_STATUS);
    pattern = 64'h0000_0000_0000_005B;
    jtag_dr(20, pattern, shifted);
    if (shifted[12:0] !== 13'h0000 || shifted[19:13] !== pattern[6:0]) begin
      fail($sformatf("MBIST_STATUS shifted %05h out of %02h", shifted[19:0], pattern[6:0]));
    end

    // Pause states in the middle of an IR and a DR scan

    // Capture-IR, Exit1-IR, Pause-IR twice, Exit2-IR, Shift-IR
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      jtag_step(i == 3, IR_IDCODE[i], captured[i]);
    end
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0101) begin
      fail($sformatf("Capture-IR through Pause-IR gave %b", captured));
    end

    // IDCODE with Exit1-DR, Pause-DR twice and Exit2-DR after bit 11
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    shifted = '0;
    for (int i = 0; i < 32; i++) begin
      jtag_step(i == 11 || i == 31, 1'b0, shifted[i]);
      if (i == 11) begin
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b1, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
      end
    end
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    if (shifted[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE shifted through Pause-DR reads %08h", shifted[31:0]));
    end

    // Capture-DR, Exit1-DR, Pause-DR, Exit2-DR, Update-DR without a shift
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    expect_idcode("after an empty DR scan through Pause-DR");

    // IDCODE after Test-Logic-Reset and after trst_n
    jtag_instruction(IR_BYPASS);
    jtag_reset();
    jtag_idle(1);
    expect_idcode("after Test-Logic-Reset");
    jtag_instruction(IR_IDCODE);
    expect_idcode("with IDCODE loaded");
    jtag_instruction(IR_BYPASS);
    tms = 1'b0;
    pulse_trst(100.0);
    jtag_idle(3);
    expect_idcode("after trst_n");

    // SAMPLE with out_err high, then with the link pads held
    link_word(data_word(1));
    register_expect(ADDRESS_CFG_ERRORS, 1, "data word without a header");
    expect_out_err(1'b1, "CFG_ERRORS at 1");
    jtag_instruction(IR_SAMPLE);
    sample_check("SAMPLE in operation");
    link_align();
    link_hold = 1'b1;
    link_rst_n = 1'b0;
    for (int index = 0; index < 5; index++) begin
      link_data = coded_link_pattern(index);
      link_valid = index[0];
      sample_check($sformatf("SAMPLE with link pattern %0d", index));
    end
    link_data = ~coded_link_pattern(0);
    link_valid = 1'b1;
    rst_n = 1'b0;
    reference_reset();
    sample_check("SAMPLE with rst_n and link_rst_n low");
    link_valid = 1'b0;
    link_hold = 1'b0;
    rst_n = 1'b1;
    core_release_ns = $realtime;
    link_align();
    link_rst_n = 1'b1;
    wait_core_clear();
    register_expect(ADDRESS_CFG_ERRORS, 0, "CFG_ERRORS after rst_n");

    // PRELOAD, then EXTEST drives every output pad from the update stage
    preload = coded_output_pattern(9);
    jtag_dr(BOUNDARY_LENGTH, 64'(preload), shifted);
    monitor_on = 1'b0;
    jtag_instruction(IR_EXTEST);
    check_output_pads(preload, "EXTEST from the preloaded pattern");
    register_write(ADDRESS_RIDGE_MIN, 12);
    for (int index = 0; index < 10; index++) begin
      extest_scan(coded_output_pattern(index), $sformatf("EXTEST pattern %0d", index));
    end
    jtag_instruction(IR_BYPASS);
    expect_functional_outputs("after EXTEST");
    register_expect(ADDRESS_RIDGE_MIN, 12, "write taken under EXTEST");

    // trst_n takes the outputs back from EXTEST
    monitor_on = 1'b0;
    jtag_instruction(IR_EXTEST);
    check_output_pads(coded_output_pattern(9), "EXTEST again");
    tms = 1'b0;
    pulse_trst(100.0);
    jtag_idle(3);
    expect_functional_outputs("after trst_n under EXTEST");
    expect_idcode("after trst_n under EXTEST");

    checked_frame(940, 2, "frame 0 after the TAP run");
  endtask
