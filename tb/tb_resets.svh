// Reset sequences and the reset runs

  localparam real RESET_LONG_NS = 200.0;
  localparam int CLEAR_WAIT_CYCLES = 350;
  localparam real SWEEP_STEP_NS = 2.5;

  function automatic real rst_minimum_ns();
    real length;
    length = 100.0;
    if (8.0 * core_period_ns > length) begin
      length = 8.0 * core_period_ns;
    end
    return length;
  endfunction

  function automatic real link_rst_minimum_ns();
    real length;
    length = 70.0;
    if (4.0 * core_period_ns > length) begin
      length = 4.0 * core_period_ns;
    end
    return length;
  endfunction

  function automatic real trst_minimum_ns();
    return 2.0 * TCK_PERIOD_NS;
  endfunction

  real core_release_ns = 0.0;

  // Waits until the bank clear after the last rst_n release has ended
  task automatic wait_core_clear();
    while ($realtime < core_release_ns + real'(CLEAR_WAIT_CYCLES) * core_period_ns) begin
      @(posedge clk_core);
    end
  endtask

  // A flop whose asynchronous reset comes from a synchronizer sees no reset
  // edge in Verilator when that synchronizer starts out asserted, and keeps
  // its random start value. So a short first pulse lets every synchronizer
  // release before the reset that counts.
  task automatic wake_up_resets();
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    trst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    trst_n = 1'b1;
    #(3.5 * TCK_PERIOD_NS);
  endtask

  // All three resets from now, each released after its own length
  task automatic power_on_reset(input real core_ns, input real link_ns, input real tap_ns);
    if ($realtime < 1.0) begin
      wake_up_resets();
    end
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    trst_n = 1'b0;
    reference_reset();
    fork
      begin
        #(core_ns);
        if (out_valid !== 1'b0) begin
          fail("out_valid is high at the end of rst_n");
        end
        rst_n = 1'b1;
        core_release_ns = $realtime;
        outputs_defined = 1'b1;
      end
      begin
        #(link_ns);
        link_rst_n = 1'b1;
      end
      begin
        #(tap_ns);
        trst_n = 1'b1;
        tdo_check_on = 1'b1;
      end
    join
    jtag_idle(3);
    wait_core_clear();
  endtask

  // Asserted and released 1 ns after rising link_clk edges, so the first
  // word sent after the release is sampled on the first edge after it
  task automatic pulse_link_reset(input int cycles);
    link_align();
    link_rst_n = 1'b0;
    repeat (cycles) @(posedge link_clk);
    #1.0;
    link_rst_n = 1'b1;
  endtask

  task automatic expect_reset_values(input string label);
    for (int beam = 0; beam < BEAMS; beam++) begin
      register_expect(ADDRESS_ALIGN + beam, 0, {label, ", ALIGN"});
      register_expect(ADDRESS_GAIN + beam, 0, {label, ", GAIN"});
    end
    register_expect(ADDRESS_RIDGE_MIN, 1, {label, ", RIDGE_MIN"});
    expect_counters(0, 0, 0, label);
    register_expect(ADDRESS_FRAME, 0, {label, ", FRAME"});
    register_expect(ADDRESS_STATUS, 0, {label, ", STATUS"});
    register_expect(ADDRESS_ID, 'hCA7, {label, ", ID"});
    register_expect('h07, 0, {label, ", unmapped register"});
    register_expect('h3F, 0, {label, ", unmapped register"});
  endtask

  // Rising clk_core edges, to place a link reset inside a core cycle
  real core_rise_ns = 0.0;

  always @(posedge clk_core) begin
    core_rise_ns = $realtime;
  end

  // Returns 1 ns after a link edge that follows a rising clk_core edge by
  // less than a third of its period, so that the next word is sampled at
  // one fixed phase of clk_core. At that phase a word reaches the parser's
  // outputs on the fifth rising clk_core edge after it is sampled.
  localparam int STROBE_EDGE = 5;

  task automatic link_align_core();
    real phase;
    phase = core_period_ns;
    while (phase >= core_period_ns / 3.0) begin
      link_align();
      phase = $realtime - 1.0 - core_rise_ns;
      if (phase < 0.0) begin
        phase += core_period_ns;
      end
    end
  endtask

  // Start of the core cycle in which the word on the next link edge leaves
  // the parser, for a call 1 ns after a link edge
  function automatic real strobe_cycle_ns();
    real word_edge_ns;
    real edge_ns;
    word_edge_ns = $realtime - 1.0 + LINK_PERIOD_NS;
    edge_ns = core_rise_ns;
    while (edge_ns <= word_edge_ns) begin
      edge_ns += core_period_ns;
    end
    return edge_ns + real'(STROBE_EDGE - 1) * core_period_ns;
  endfunction

  // link_rst_n at its minimum length, falling at the given time
  task automatic link_reset_at(input real fall_ns);
    #(fall_ns - $realtime);
    link_rst_n = 1'b0;
    #(link_rst_minimum_ns());
    link_rst_n = 1'b1;
  endtask

  // A read of RIDGE_MIN in mid-traffic, with link_rst_n falling offset_ns
  // after the start of the core cycle in which the read leaves the parser.
  // The read is answered once or not at all, and the next read gets exactly
  // its own answer.
  task automatic read_reset_point(input real offset_ns);
    string label;
    logic [31:0] response;
    label = $sformatf("link_rst_n %.2f ns into a read's core cycle", offset_ns);
    link_align_core();
    fork
      begin
        link_word(read_header(ADDRESS_RIDGE_MIN));
        send_background(4, EVENT_MAYBE);
      end
      link_reset_at(strobe_cycle_ns() + offset_ns);
    join
    core_cycles(40);
    if (response_queue.size() > 1) begin
      fail($sformatf("%s: %0d read responses for one read", label, response_queue.size()));
    end
    while (response_queue.size() != 0) begin
      response = response_queue.pop_front();
      if (response !== {16'h2000 | 16'(ADDRESS_RIDGE_MIN), 4'h0, 12'(staged_ridge_min)}) begin
        fail($sformatf("%s: read response %08h", label, response));
      end
    end
    register_expect(ADDRESS_ID, 'hCA7, {label, ", next read"});
  endtask

  // A frame ended by a marker in mid-traffic, with link_rst_n falling
  // offset_ns after the start of the core cycle in which the marker leaves
  // the parser. Every beam takes the marker or none does: FRAME, STATUS and
  // the counters show one of the two, and a taken marker gives the frame's
  // result while the reads run. A lost marker leaves the frame open.
  task automatic marker_reset_point(input real offset_ns, input int ridge_bin, input int reads,
                                    inout int read_point, output bit taken);
    string label;
    int frame;
    int status;
    label = $sformatf("link_rst_n %.2f ns into a marker's core cycle", offset_ns);
    send_background(12, EVENT_COUNTED);
    send_ridge(ridge_bin, 3);
    link_idle(4);
    link_align_core();
    fork
      begin
        link_word(marker_word());
        send_background(8, EVENT_MAYBE);
      end
      link_reset_at(strobe_cycle_ns() + offset_ns);
    join
    link_idle(2);
    register_read(ADDRESS_FRAME, frame);
    register_read(ADDRESS_STATUS, status);
    taken = frame == (frame_number + 1) % 4096;
    if (!taken && frame != frame_number) begin
      fail($sformatf("%s: FRAME reads %0d, expected %0d or %0d", label, frame, frame_number,
                     (frame_number + 1) % 4096));
    end
    if (status < 0 || status[0] !== taken) begin
      fail($sformatf("%s: STATUS reads %03h with FRAME at %0d", label, status, frame));
    end
    expect_counters(0, 0, 0, label);
    if (taken) begin
      reference_marker_accepted();
      repeat (reads) begin
        read_reset_point(-core_period_ns + real'(read_point) * core_period_ns / 8.0);
        read_point++;
      end
      expect_result(label);
      core_cycles(RESULT_CLEAR_CYCLES);
    end
  endtask

  task automatic run_resets();
    int value;
    logic unused;
    real release_ns;
    int read_point;
    bit taken;
    real marker_offsets [8] = '{-3.5, -0.5, 0.0, 1.0 / 6.0, 2.0 / 6.0, 3.0 / 6.0, 4.0 / 6.0, 5.0 / 6.0};
    watchdog_ns = 700000.0;
    power_on_reset(RESET_LONG_NS, RESET_LONG_NS, RESET_LONG_NS);

    // link_rst_n in mid-traffic: the words just before it may be flushed,
    // the words while it is low and on the two edges after it are discarded
    send_background(40, EVENT_COUNTED);
    link_idle(30);
    send_background(20, EVENT_MAYBE);
    link_align();
    link_rst_n = 1'b0;
    for (int i = 0; i < 12; i++) begin
      send_event(i % BEAMS, 850, EVENT_LOST);
    end
    link_align();
    link_rst_n = 1'b1;
    send_event(0, 850, EVENT_LOST);
    send_event(1, 850, EVENT_LOST);
    send_ridge(850, 3);
    link_idle(30);

    // A write on the first edges after link_rst_n
    pulse_link_reset(8);
    link_word(write_header(ADDRESS_RIDGE_MIN));
    link_word(data_word(5));
    register_write(ADDRESS_RIDGE_MIN, 7);
    register_expect(ADDRESS_RIDGE_MIN, 7, "write on the third edge after link_rst_n");
    register_expect(ADDRESS_CFG_ERRORS, 0, "write on the first edge after link_rst_n");

    pulse_link_reset(8);
    link_idle(1);
    link_word(write_header(ADDRESS_RIDGE_MIN));
    link_word(data_word(9));
    register_expect(ADDRESS_RIDGE_MIN, 7, "header on the second edge after link_rst_n");
    register_expect(ADDRESS_CFG_ERRORS, 1, "data word on the third edge after link_rst_n");
    expect_out_err(1'b1, "CFG_ERRORS at 1");
    register_write(ADDRESS_CFG_ERRORS, 0);
    register_expect(ADDRESS_CFG_ERRORS, 0, "CFG_ERRORS cleared");
    expect_out_err(1'b0, "every counter at 0");

    // A pending write header across link_rst_n, then its data word
    link_word(write_header(ADDRESS_RIDGE_MIN));
    link_idle(30);
    pulse_link_reset(8);
    link_idle(2);
    link_word(data_word(11));
    register_expect(ADDRESS_RIDGE_MIN, 7, "write header pending across link_rst_n");
    register_expect(ADDRESS_CFG_ERRORS, 1, "data word after link_rst_n cleared its header");
    register_write(ADDRESS_CFG_ERRORS, 0);

    // A pending write header across link_rst_n, then a marker
    link_word(write_header(ADDRESS_ALIGN + 2));
    link_idle(30);
    pulse_link_reset(8);
    link_idle(2);
    send_marker_accepted();
    register_expect(ADDRESS_CFG_ERRORS, 0, "marker after link_rst_n cleared a header");
    register_expect(ADDRESS_ALIGN + 2, 0, "marker after link_rst_n cleared a header");
    expect_result("frame 0 across link_rst_n");
    core_cycles(RESULT_CLEAR_CYCLES);

    // rst_n during a search and in mid-traffic, with a write header pending
    send_ridge(1000, 20);
    send_marker_accepted();
    send_background(60, EVENT_COUNTED);
    core_cycles(1000);
    link_word(write_header(ADDRESS_RIDGE_MIN));
    link_idle(30);
    link_align();
    rst_n = 1'b0;
    reference_reset();
    for (int i = 0; i < 12; i++) begin
      send_event(i % BEAMS, 900, EVENT_LOST);
    end
    link_align();
    rst_n = 1'b1;
    release_ns = $realtime;
    core_release_ns = release_ns;

    // The words read in the first core cycles may be discarded or counted,
    // the later ones during the bank clear are dropped or refused and counted
    send_event(0, 900, EVENT_LOST);
    send_event(1, 900, EVENT_LOST);
    link_idle(20);
    for (int i = 0; i < 10; i++) begin
      send_event((i + 2) % BEAMS, 900, EVENT_LOST);
    end
    send_marker_refused();
    register_write(ADDRESS_RIDGE_MIN, 3);
    link_align();
    if ($realtime - release_ns > 200.0 * core_period_ns) begin
      fail("bench: words meant for the bank clear were sent after it");
    end
    wait_core_clear();
    link_word(data_word(11));
    register_expect(ADDRESS_RIDGE_MIN, 3, "write during the bank clear after rst_n");
    register_expect_range(ADDRESS_DROPPED, 10, 12, "events during the bank clear after rst_n", value);
    register_expect(ADDRESS_OVERRUNS, 1, "marker during the bank clear after rst_n");
    register_expect(ADDRESS_CFG_ERRORS, 1, "data word after rst_n cleared its header");
    register_expect(ADDRESS_FRAME, 0, "FRAME after rst_n");
    register_expect(ADDRESS_STATUS, 0, "STATUS after the bank clear");
    expect_out_err(1'b1, "counters not at 0");
    clear_counters();
    expect_counters(0, 0, 0, "counters cleared");
    expect_out_err(1'b0, "every counter at 0");

    // Neither bank may keep counts from before rst_n. Frame 0 merges with
    // the refused marker.
    checked_frame(820, 2, "frame 0 after rst_n in a search");
    checked_frame(1010, 2, "frame 1 after rst_n in a search");

    // link_rst_n during a search keeps the search
    send_ridge(880, 3);
    send_marker_accepted();
    link_idle(40);
    pulse_link_reset(8);
    link_idle(2);
    register_read(ADDRESS_STATUS, value);
    if (value < 0 || value[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %03h after link_rst_n during a search", value));
    end

    // trst_n alone, during the same search, a TAP scan and link traffic
    fork
      begin
        send_background(150, EVENT_COUNTED);
        send_ridge(960, 2);
      end
      begin
        core_cycles(200);
        jtag_step(1'b1, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        repeat (10) begin
          jtag_step(1'b0, 1'b1, unused);
        end
        tms = 1'b0;
        pulse_trst(100.0);
        jtag_idle(3);
        expect_idcode("first TAP access after trst_n");
      end
    join
    expect_result("frame 2 searched across trst_n");
    core_cycles(RESULT_CLEAR_CYCLES);
    send_marker_accepted();
    expect_result("frame 3 collected across trst_n");
    core_cycles(RESULT_CLEAR_CYCLES);

    // MBIST aborted by trst_n, then frames in both banks
    send_ridge(840, 4);
    link_idle(50);
    mbist_start();
    reference_mbist_start();
    core_cycles(800);
    pulse_trst(100.0);
    jtag_idle(3);
    core_cycles(CLEAR_WAIT_CYCLES);
    jtag_instruction(IR_MBIST_STATUS);
    expect_mbist_status(1'b0, "MBIST status after trst_n aborted a run");
    expect_mbist_status_on_edge(mbist_done_edge() + 10, 1'b0, "MBIST status after trst_n, past the end of a whole run");
    register_expect(ADDRESS_STATUS, 0, "STATUS after an aborted run");
    expect_counters(0, 0, 0, "MBIST aborted by trst_n");
    checked_frame(930, 2, "frame 4 after trst_n aborted MBIST");
    checked_frame(1015, 2, "frame 5 after trst_n aborted MBIST");

    // link_rst_n falling early enough to lose a marker, in the low phase of
    // the cycle before the marker's, at six points of the marker's own core
    // cycle and at sixteen points of a read's cycle and the one before it
    read_point = 0;
    foreach (marker_offsets[i]) begin
      marker_reset_point(marker_offsets[i] * core_period_ns, 830 + 11 * i, 2, read_point, taken);
    end
    while (read_point < 16) begin
      read_reset_point(-core_period_ns + real'(read_point) * core_period_ns / 8.0);
      read_point++;
    end
    if (!taken) begin
      send_marker_accepted();
      expect_result("frame after the last marker lost to link_rst_n");
      core_cycles(RESULT_CLEAR_CYCLES);
    end
    checked_frame(1005, 2, "frame after link_rst_n in markers and reads");
  endtask

  // One point of the sweep: a read of ID is sampled on a link edge, and a
  // reset at its minimum length is asserted phase_ns after that edge. The
  // read may be answered or lost, but only in one piece, and the frame after
  // it must be right.
  task automatic sweep_point(input bit core_reset, input real phase_ns, input int ridge_bin);
    real probe_edge_ns;
    int responses_at_reset;
    int allowed;
    logic [31:0] response;
    string label;
    label = $sformatf("%s asserted %.1f ns after a read word's edge", core_reset ? "rst_n" : "link_rst_n", phase_ns);
    link_align();
    probe_edge_ns = $realtime + LINK_PERIOD_NS - 1.0;
    responses_at_reset = 0;
    fork
      begin
        link_word(read_header(ADDRESS_ID));
        send_background(6, EVENT_MAYBE);
      end
      begin
        #(probe_edge_ns + phase_ns - $realtime);
        if (core_reset) begin
          rst_n = 1'b0;
          #0.001;
          responses_at_reset = response_queue.size();
          #(rst_minimum_ns() - 0.001);
          rst_n = 1'b1;
          core_release_ns = $realtime;
        end else begin
          link_rst_n = 1'b0;
          #(link_rst_minimum_ns());
          link_rst_n = 1'b1;
        end
      end
    join

    if (core_reset) begin
      reference_reset();
      wait_core_clear();
      allowed = responses_at_reset;
    end else begin
      core_cycles(60);
      allowed = 1;
    end
    if (response_queue.size() > allowed) begin
      fail($sformatf("%s: %0d read responses, at most %0d allowed", label, response_queue.size(), allowed));
    end
    while (response_queue.size() != 0) begin
      response = response_queue.pop_front();
      if (response !== 32'h201F_0CA7) begin
        fail($sformatf("%s: read response %08h", label, response));
      end
    end
    expect_counters(0, 0, 0, label);
    if (core_reset) begin
      register_expect(ADDRESS_FRAME, 0, label);
    end
    checked_frame(ridge_bin, 2, label);
  endtask

  task automatic run_reset_min();
    real phase;
    int point;
    logic unused;
    watchdog_ns = 4000000.0;

    // All three together at their minimum lengths, from the start state
    power_on_reset(rst_minimum_ns(), link_rst_minimum_ns(), trst_minimum_ns());
    expect_reset_values("after minimum resets at power-on");
    expect_idcode("after minimum trst_n at power-on");
    jtag_instruction(IR_MBIST_STATUS);
    expect_mbist_status(1'b0, "after minimum resets at power-on");
    checked_frame(900, 2, "frame 0 after minimum resets at power-on");

    // rst_n alone at its minimum length, in mid-traffic
    register_write(ADDRESS_RIDGE_MIN, 5);
    register_write(ADDRESS_ALIGN + 3, 17);
    link_align();
    fork
      send_background(10, EVENT_MAYBE);
      begin
        #45.0;
        rst_n = 1'b0;
        #(rst_minimum_ns());
        rst_n = 1'b1;
        core_release_ns = $realtime;
      end
    join
    reference_reset();
    wait_core_clear();
    expect_reset_values("after minimum rst_n");
    checked_frame(950, 2, "frame 0 after minimum rst_n");

    // link_rst_n alone at its minimum length, in mid-traffic
    register_write(ADDRESS_RIDGE_MIN, 4);
    send_background(30, EVENT_COUNTED);
    link_idle(30);
    link_align();
    fork
      send_background(12, EVENT_MAYBE);
      begin
        #45.0;
        link_rst_n = 1'b0;
        #(link_rst_minimum_ns());
        link_rst_n = 1'b1;
      end
    join
    link_idle(4);
    register_expect(ADDRESS_RIDGE_MIN, 4, "staged register across minimum link_rst_n");
    expect_counters(0, 0, 0, "minimum link_rst_n");
    register_expect(ADDRESS_FRAME, 1, "FRAME across minimum link_rst_n");
    checked_frame(990, 2, "frame 1 after minimum link_rst_n");

    // trst_n alone at its minimum length, in a DR scan during a search
    send_ridge(1012, 2);
    send_marker_accepted();
    core_cycles(100);
    jtag_instruction(IR_BYPASS);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    repeat (5) begin
      jtag_step(1'b0, 1'b1, unused);
    end
    tms = 1'b0;
    pulse_trst(trst_minimum_ns());
    jtag_idle(3);
    expect_idcode("after minimum trst_n");
    expect_result("frame 2 searched across minimum trst_n");
    core_cycles(RESULT_CLEAR_CYCLES);

    // All three together at their minimum lengths, in mid-traffic
    jtag_instruction(IR_BYPASS);
    link_align();
    fork
      send_background(10, EVENT_MAYBE);
      begin
        #45.0;
        rst_n = 1'b0;
        link_rst_n = 1'b0;
        trst_n = 1'b0;
        fork
          begin
            #(rst_minimum_ns());
            rst_n = 1'b1;
            core_release_ns = $realtime;
          end
          begin
            #(link_rst_minimum_ns());
            link_rst_n = 1'b1;
          end
          begin
            #(trst_minimum_ns());
            trst_n = 1'b1;
          end
        join
      end
    join
    reference_reset();
    jtag_idle(3);
    wait_core_clear();
    expect_idcode("after all resets at their minimum lengths");
    expect_reset_values("after all resets at their minimum lengths");
    checked_frame(870, 2, "frame 0 after all resets at their minimum lengths");

    // Each reset asserted in each cycle of a word's crossing into the core
    point = 0;
    for (int core_reset = 0; core_reset < 2; core_reset++) begin
      for (phase = -5.0; phase < 65.0; phase += SWEEP_STEP_NS) begin
        sweep_point(core_reset != 0, phase, 800 + (point * 7) % 218);
        point++;
      end
    end
  endtask
