// Queue overflow run

  real core_edge_ns = 0.0;

  always @(posedge clk_core) begin
    core_edge_ns = $realtime;
  end

  // Back-to-back events to one beam, the first sampled offset_ns after a
  // clk_core edge. The link cycle before the first event is stretched by up
  // to one core period to reach that phase, and the events follow on
  // consecutive edges. Two idle words at the set period come first, because
  // the receiver may need link_clk edges after a word to take it in, and a
  // stretched edge there would delay the last event of the burst before.
  task automatic send_burst(input int beam, input int bin, input int count, input real offset_ns,
                            input event_fate_t fate);
    real period_ns;
    real stretch_ns;
    period_ns = link_period_ns;
    link_idle(2);
    link_align();
    stretch_ns = offset_ns - ($realtime - 1.0 + period_ns - core_edge_ns);
    stretch_ns = stretch_ns - core_period_ns * $floor(stretch_ns / core_period_ns);
    link_period_ns = period_ns + stretch_ns;
    send_event(beam, bin, fate);
    @(negedge link_clk);
    #0.5;
    link_period_ns = period_ns;
    repeat (count - 1) begin
      send_event(beam, bin, fate);
    end
  endtask

  // Bursts of count events, the first one sampled at every step_ns of the
  // clk_core period, with link_clk at period_ns. The beams take turns, so a
  // queue has long drained before its next burst. out_err shows the first
  // burst that lost an event, which the note names.
  task automatic burst_sweep(input int count, input real period_ns, input real step_ns);
    int bursts;
    real start_ns;
    real lossy_ns;
    string label;
    bursts = int'($floor(core_period_ns / step_ns + 0.5));
    label = $sformatf("%0d bursts of %0d events, link_clk at %.3f ns", bursts, count, period_ns);
    link_period_ns = period_ns;
    register_write(ADDRESS_DROPPED, 0);
    link_idle(20);
    start_ns = $realtime;
    lossy_ns = -1.0;
    for (int burst = 0; burst < bursts; burst++) begin
      send_burst(burst % BEAMS, 900, count, real'(burst) * step_ns, EVENT_COUNTED);
      if (out_err === 1'b1 && lossy_ns < 0.0) begin
        lossy_ns = real'(burst - 1) * step_ns;
      end
    end
    link_idle(30);
    if (out_err === 1'b1 && lossy_ns < 0.0) begin
      lossy_ns = real'(bursts - 1) * step_ns;
    end
    register_expect(ADDRESS_DROPPED, 0, label);
    if (lossy_ns >= 0.0) begin
      note($sformatf("%s: out_err rose after the burst at %.3f ns from a clk_core edge", label, lossy_ns));
    end
    note($sformatf("%s: %.1f us", label, ($realtime - start_ns) / 1000.0));
    link_period_ns = LINK_PERIOD_NS;
  endtask

  // Read responses ahead of a result. A stream of ID reads, one every four
  // link cycles after four back to back, reaches the output link from 3,900
  // core cycles after an accepted marker, before its search can end. Each
  // response takes six core cycles to send, so the 4-entry buffer never
  // empties and some reads find it full. The result must go out after the
  // responses that were waiting when it became ready, and within the search
  // time plus six cycles for each of at most four responses ahead of it.
  localparam int AHEAD_READS = 80;
  localparam int AHEAD_START_CYCLES = 3900;
  localparam int AHEAD_LIMIT_CYCLES = 4160 + 4 * 6;

  task automatic reads_ahead_of_result();
    string label;
    real marker_ns;
    real start_ns;
    int words_before;
    int responses_before;
    int responses;
    int ahead;
    int after;
    int index;
    int cycles;
    bit found;
    logic [15:0] word;
    label = "result behind waiting read responses";
    send_background(24, EVENT_COUNTED);
    send_ridge(1005, 2);
    send_marker_accepted();
    link_idle(1);
    marker_ns = marker_edges_ns[marker_edges_ns.size() - 1];
    while ($realtime < marker_ns + real'(AHEAD_START_CYCLES) * core_period_ns) begin
      @(posedge clk_core);
    end
    if (result_queue.size() != 0) begin
      fail({label, ": the result came before the reads"});
    end
    words_before = output_words.size();
    responses_before = response_queue.size();
    for (int read = 0; read < AHEAD_READS; read++) begin
      link_word(read_header(ADDRESS_ID));
      if (read >= 3) begin
        link_idle(3);
      end
    end
    link_idle(100);

    // Time of the result from the marker at the link pads
    if (result_queue.size() != 0) begin
      start_ns = result_start_ns[0];
      cycles = int'($ceil((start_ns - marker_ns) / core_period_ns));
      note($sformatf("%s: %0d core cycles from marker to result", label, cycles));
      if (cycles > AHEAD_LIMIT_CYCLES) begin
        fail($sformatf("%s: %0d core cycles from marker to result, limit %0d", label, cycles,
                       AHEAD_LIMIT_CYCLES));
      end
    end else begin
      fail($sformatf("%s: no result %0d core cycles after the marker", label,
                     int'(($realtime - marker_ns) / core_period_ns)));
    end

    // Order on the output link: responses, the result, responses
    ahead = 0;
    after = 0;
    found = 1'b0;
    index = words_before;
    while (index < output_words.size()) begin
      word = output_words[index];
      if (word[15:12] == 4'h1 && !found) begin
        found = 1'b1;
        if (index == words_before || output_words[index - 1] !== {4'h0, 12'hCA7}) begin
          fail({label, ": no read response went out just before the result"});
        end
        index += 10;
      end else if (word === {4'h2, 6'd0, 6'(ADDRESS_ID)} && index + 1 < output_words.size()
                   && output_words[index + 1] === {4'h0, 12'hCA7}) begin
        if (found) begin
          after++;
        end else begin
          ahead++;
        end
        index += 2;
      end else begin
        fail($sformatf("%s: output word %0d is %04h, not a packet start", label, index - words_before,
                       word));
        break;
      end
    end
    responses = response_queue.size() - responses_before;
    if (found) begin
      note($sformatf("%s: %0d read responses before the result, %0d after", label, ahead, after));
    end
    if (!found || ahead == 0 || after == 0 || ahead + after != responses) begin
      fail($sformatf("%s: %0d responses before the result and %0d after, %0d in all", label, ahead,
                     after, responses));
    end
    repeat (responses) begin
      void'(response_queue.pop_back());
    end
    expect_result(label);

    // Every read that found the buffer full is counted in CFG_ERRORS
    register_expect(ADDRESS_CFG_ERRORS, AHEAD_READS - responses, {label, ", CFG_ERRORS"});
    register_write(ADDRESS_CFG_ERRORS, 0);
    core_cycles(RESULT_CLEAR_CYCLES);
  endtask

  task automatic run_overflow();
    int dropped;
    int value;
    bit arrived;
    watchdog_ns = 2000000.0;
    power_on_reset(RESET_LONG_NS, RESET_LONG_NS, RESET_LONG_NS);
    dropped = 0;

    // Bursts into an empty queue, swept over the phase of clk_core. A queue
    // absorbs 49 events in every phase at the nominal periods, and 48 with
    // link_clk 100 ppm fast or slow. The sweeps of bursts of 46 in 10 ps
    // steps would also find a loss confined to a window of phases about
    // 45 ps wide, which is what a link clock 100 ppm fast gives. A slow link
    // clock only spreads a burst out, so its sweep takes 20 ps steps to
    // save run time.
    for (int round = 0; round < 2; round++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        send_event(beam, 900, EVENT_COUNTED);
      end
    end
    burst_sweep(49, LINK_PERIOD_NS, 0.25);
    burst_sweep(48, 9.999, 0.25);
    burst_sweep(48, 10.001, 0.25);
    burst_sweep(46, 9.999, 0.01);
    burst_sweep(46, 10.001, 0.02);
    send_marker_accepted();
    register_expect(ADDRESS_DROPPED, 0, "bursts of 46 to 49 events to one beam");
    expect_result("frame 0 with bursts of 46 to 49 events");
    core_cycles(RESULT_CLEAR_CYCLES);

    // 60 back-to-back events to one bin of each beam in turn, each with a
    // marker straight after them. The queue holds 16 events and drains one
    // every two core cycles, so the burst loses four in every phase of the
    // crossing. OVERRUNS is read first, which puts the read of DROPPED three
    // words behind the last event, as a queue's drop needs.
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int round = 0; round < 3; round++) begin
        for (int other = 0; other < BEAMS; other++) begin
          if (other != beam) begin
            send_event(other, 950, EVENT_COUNTED);
          end
        end
      end
      link_idle(10);
      repeat (60) begin
        send_event(beam, 950, EVENT_LOST);
      end
      send_marker_accepted();
      register_expect(ADDRESS_OVERRUNS, 0, $sformatf("marker after a burst of 60 events to beam %0d", beam));
      register_expect_range(ADDRESS_DROPPED, dropped + 4, dropped + 4,
                            $sformatf("burst of 60 events to beam %0d", beam), value);
      expect_out_err(1'b1, "DROPPED not at 0");
      if (value >= dropped) begin
        search_sure[beam][950] += 60 - (value - dropped);
        dropped = value;
      end
      expect_result($sformatf("frame %0d ended by a marker behind a full queue of beam %0d", beam + 1, beam));
      core_cycles(RESULT_CLEAR_CYCLES);
    end

    // The frame after the bursts, with DROPPED unchanged and then cleared
    checked_frame(1000, 2, "frame 7 after full queues");
    register_expect(ADDRESS_DROPPED, dropped, "DROPPED after the frame that followed the bursts");
    register_write(ADDRESS_DROPPED, 0);
    expect_counters(0, 0, 0, "DROPPED cleared");
    expect_out_err(1'b0, "every counter at 0");

    // DROPPED saturates. Beam 0 gets over 12,000 back-to-back events in bin
    // 1023, which no ridge position reads while the offsets are 0, so about
    // a third of them are dropped and the result stays exact.
    //
    // The marker follows the flood at once and finds 16 events queued, and
    // the nine events behind it go to the ridge bin. Those that are dropped
    // must not take the place of a queued event, or the ridge sum grows,
    // which can show only for a drop in a cycle without a pop. The
    // accumulator pops in pairs, and a drop misses them only when the pairs
    // start in the core cycle that no link word reaches. The flood therefore
    // begins with a lone event and an idle slot, at the phase of clk_core
    // that puts the pairs there.
    send_ridge(1010, 2);
    send_burst(0, 1023, 1, 6.25, EVENT_MAYBE);
    link_idle(1);
    repeat (12399) begin
      link_word(event_word(0, 1023));
    end
    send_marker_accepted();
    repeat (9) begin
      send_event(0, 1010, EVENT_MAYBE);
    end
    register_expect(ADDRESS_DROPPED, 'hFFF, "DROPPED after over 4,095 drops");
    expect_result("frame 8 with a flood to beam 0");
    register_write(ADDRESS_DROPPED, 0);
    expect_counters(0, 0, 0, "DROPPED cleared after saturating");
    core_cycles(RESULT_CLEAR_CYCLES);

    // The response buffer full while a result becomes ready
    reads_ahead_of_result();

    // The model's case with a burst just before a marker
    run_case("overflow", 1'b0);
  endtask
