// Queue overflow run

  task automatic run_overflow();
    int dropped;
    int value;
    bit arrived;
    watchdog_ns = 1000000.0;
    power_on_reset(RESET_LONG_NS, RESET_LONG_NS, RESET_LONG_NS);
    dropped = 0;

    // 45 back-to-back events to one beam are absorbed. The link and core
    // clocks come back to the same phase every third link cycle, so three
    // bursts that start on different slots modulo 3 cover every phase.
    for (int round = 0; round < 2; round++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        send_event(beam, 900, EVENT_COUNTED);
      end
    end
    for (int burst = 0; burst < 3; burst++) begin
      link_idle(100);
      while ((link_slot + 1) % 3 != burst) begin
        link_idle(1);
      end
      repeat (45) begin
        send_event(1 + 2 * burst, 900, EVENT_COUNTED);
      end
      register_read(ADDRESS_DROPPED, value);
      if (value != dropped) begin
        fail($sformatf("burst of 45 events to beam %0d from link slot %0d modulo 3: %0d dropped",
                       1 + 2 * burst, burst, value - dropped));
      end
      dropped = value;
    end
    link_idle(30);
    send_marker_accepted();
    register_expect(ADDRESS_DROPPED, 0, "bursts of 45 events to one beam");
    expect_result("frame 0 with bursts of 45 events");
    register_write(ADDRESS_DROPPED, 0);
    dropped = 0;
    core_cycles(RESULT_CLEAR_CYCLES);

    // 60 back-to-back events to one bin of each beam in turn, each with a
    // marker straight after them. The queue holds 15 events and drains one
    // every two core cycles, so the burst loses five in every phase of the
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
      register_expect_range(ADDRESS_DROPPED, dropped + 5, dropped + 5,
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
    send_ridge(1010, 2);
    repeat (12400) begin
      link_word(event_word(0, 1023));
    end
    link_idle(30);
    send_marker_accepted();
    register_expect(ADDRESS_DROPPED, 'hFFF, "DROPPED after over 4,095 drops");
    expect_result("frame 8 with a flood to beam 0");
    register_write(ADDRESS_DROPPED, 0);
    expect_counters(0, 0, 0, "DROPPED cleared after saturating");
    core_cycles(RESULT_CLEAR_CYCLES);

    // The model's case with a burst just before a marker
    run_case("overflow", 1'b0);
  endtask
