// Expected frames, windows and staged registers for the procedural runs

  localparam int BEAMS = 6;
  localparam int BINS = 1024;
  localparam int LAST_POSITION = 1017;

  typedef enum int {
    EVENT_COUNTED,
    EVENT_MAYBE,
    EVENT_LOST
  } event_fate_t;

  // Frame being collected
  int frame_sure [BEAMS][BINS];
  int frame_maybe [BEAMS][BINS];
  int frame_number = 0;
  bit frame_merged = 1'b0;
  int window_current [BEAMS];
  int window_following [BEAMS];
  int staged_align [BEAMS];
  int staged_gain [BEAMS];
  int staged_ridge_min = 1;

  // Frozen frame waiting for its result
  bit search_pending = 1'b0;
  int search_frame = 0;
  bit search_merged = 1'b0;
  int search_sure [BEAMS][BINS];
  int search_maybe [BEAMS][BINS];
  int search_align [BEAMS];
  int search_gain [BEAMS];
  int search_ridge_min = 1;
  int search_window [BEAMS];
  int search_window_kept [BEAMS];
  int search_counts [BEAMS][BINS];

  // Background events go to bins below 800, at most one per bin and beam in a
  // frame, so they never outweigh a ridge of two events per beam above 800.
  int background_next [BEAMS];
  int background_frame = -1;

  function automatic void clear_frame_counts();
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        frame_sure[beam][bin] = 0;
        frame_maybe[beam][bin] = 0;
      end
    end
  endfunction

  function automatic void reference_reset();
    clear_frame_counts();
    frame_number = 0;
    frame_merged = 1'b0;
    search_pending = 1'b0;
    background_frame = -1;
    staged_ridge_min = 1;
    for (int beam = 0; beam < BEAMS; beam++) begin
      window_current[beam] = 0;
      window_following[beam] = 0;
      staged_align[beam] = 0;
      staged_gain[beam] = 0;
    end
  endfunction

  function automatic void reference_event(input int beam, input int bin, input event_fate_t fate);
    if (fate == EVENT_COUNTED && frame_sure[beam][bin] < 65535) begin
      frame_sure[beam][bin]++;
    end else if (fate == EVENT_MAYBE && frame_maybe[beam][bin] < 65535) begin
      frame_maybe[beam][bin]++;
    end
  endfunction

  function automatic void reference_write(input int address, input int value);
    int field;
    if (address >= ADDRESS_ALIGN && address < ADDRESS_ALIGN + BEAMS) begin
      field = value & 'h7FF;
      staged_align[address - ADDRESS_ALIGN] = field >= 1024 ? field - 2048 : field;
    end else if (address >= ADDRESS_GAIN && address < ADDRESS_GAIN + BEAMS) begin
      field = value & 'h1F;
      field = field >= 16 ? field - 32 : field;
      staged_gain[address - ADDRESS_GAIN] = field < -8 ? -8 : (field > 8 ? 8 : field);
    end else if (address == ADDRESS_RIDGE_MIN) begin
      staged_ridge_min = value & 'hFFF;
    end
  endfunction

  function automatic void reference_marker_accepted();
    if (search_pending) begin
      fail("bench: a marker was accepted before the previous result was checked");
    end
    search_pending = 1'b1;
    search_frame = frame_number;
    search_merged = frame_merged;
    search_ridge_min = staged_ridge_min;
    for (int beam = 0; beam < BEAMS; beam++) begin
      search_align[beam] = staged_align[beam];
      search_gain[beam] = staged_gain[beam];
      search_window[beam] = window_current[beam];
      search_window_kept[beam] = window_following[beam];
      window_current[beam] = window_following[beam];
      for (int bin = 0; bin < BINS; bin++) begin
        search_sure[beam][bin] = frame_sure[beam][bin];
        search_maybe[beam][bin] = frame_maybe[beam][bin];
      end
    end
    clear_frame_counts();
    frame_number++;
    frame_merged = 1'b0;
  endfunction

  function automatic void reference_marker_refused();
    frame_merged = 1'b1;
  endfunction

  // MBIST takes the banks, so the frame goes on with nothing counted so far
  function automatic void reference_mbist_start();
    clear_frame_counts();
  endfunction

  function automatic void reference_abandon();
    search_pending = 1'b0;
    for (int beam = 0; beam < BEAMS; beam++) begin
      window_following[beam] = search_window_kept[beam];
    end
  endfunction

  // Search
  function automatic int floor_sixteenth(input int value);
    if (value >= 0) begin
      return value / 16;
    end
    return -((-value + 15) / 16);
  endfunction

  function automatic int beam_offset(input int tilt, input int beam);
    logic [15:0] difference;
    int drift;
    int offset;
    difference = 16'(search_window[beam] - search_window[0]);
    drift = int'($signed(difference));
    offset = search_align[beam] + floor_sixteenth((tilt - 32) * search_gain[beam]) - drift;
    if (offset < -1024) begin
      offset = -1024;
    end
    if (offset > 1024) begin
      offset = 1024;
    end
    return offset;
  endfunction

  function automatic void run_search(output int best_tilt, output int best_position, output int best_sum);
    int offsets [BEAMS];
    int tilts;
    int tilt_sum;
    int tilt_position;
    int sum;
    int index;
    tilts = 1;
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (search_gain[beam] != 0) begin
        tilts = 64;
      end
    end
    best_sum = -1;
    best_tilt = 0;
    best_position = 0;
    for (int tilt = 0; tilt < tilts; tilt++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        offsets[beam] = beam_offset(tilt, beam);
      end
      tilt_sum = -1;
      tilt_position = 0;
      for (int position = 0; position <= LAST_POSITION; position++) begin
        sum = 0;
        for (int beam = 0; beam < BEAMS; beam++) begin
          index = position + offsets[beam];
          if (index >= 0 && index < BINS) begin
            sum += search_counts[beam][index];
          end
        end
        if (sum > tilt_sum) begin
          tilt_sum = sum;
          tilt_position = position;
        end
      end
      if (tilt_sum > best_sum || (tilt_sum == best_sum && tilt_position < best_position)) begin
        best_sum = tilt_sum;
        best_position = tilt_position;
        best_tilt = tilt;
      end
    end
  endfunction

  // Expected result packet of the frozen frame, and the windows it gives
  function automatic void expected_result(output logic [159:0] packet, output int windows [BEAMS],
                                          output bit ambiguous);
    int tilt;
    int position;
    int sum;
    int other_tilt;
    int other_position;
    int other_sum;
    bit moved;
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        search_counts[beam][bin] = search_sure[beam][bin];
      end
    end
    run_search(tilt, position, sum);
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        search_counts[beam][bin] = search_sure[beam][bin] + search_maybe[beam][bin];
        if (search_counts[beam][bin] > 65535) begin
          search_counts[beam][bin] = 65535;
        end
      end
    end
    run_search(other_tilt, other_position, other_sum);
    ambiguous = other_tilt != tilt || other_position != position || other_sum != sum;
    moved = !search_merged && sum >= search_ridge_min;
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (moved) begin
        windows[beam] = int'(16'(search_window[beam] + position + beam_offset(tilt, beam) - 512));
      end else begin
        windows[beam] = search_window_kept[beam];
      end
    end
    packet[15:0] = {4'h1, 12'(search_frame)};
    packet[31:16] = {search_merged, moved, 8'h00, 6'(tilt)};
    packet[47:32] = {3'b000, 3'(sum >> 16), 10'(position)};
    packet[63:48] = 16'(sum);
    for (int beam = 0; beam < BEAMS; beam++) begin
      packet[64 + 16 * beam +: 16] = 16'(windows[beam]);
    end
  endfunction

  function automatic string packet_text(input logic [159:0] packet);
    string text;
    text = "";
    for (int i = 0; i < 10; i++) begin
      text = {text, $sformatf(" %04h", packet[i * 16 +: 16])};
    end
    return text;
  endfunction

  // A search is at most 16 passes of 256 cycles (four lanes), so a result
  // still missing after twice that is lost. The bank clear ends 256 cycles
  // after the search, which the wait after a result covers.
  localparam int RESULT_WAIT_CYCLES = 8192;
  localparam int RESULT_CLEAR_CYCLES = 320;

  task automatic wait_result(input string label, output bit arrived);
    real deadline;
    deadline = $realtime + real'(RESULT_WAIT_CYCLES) * core_period_ns;
    while (result_queue.size() == 0 && $realtime < deadline) begin
      @(posedge clk_core);
    end
    arrived = result_queue.size() != 0;
    if (!arrived) begin
      fail($sformatf("%s: no result packet for frame %0d", label, search_frame));
    end
  endtask

  // One process compares the next result packet with the frozen frame's
  // expected one
  event  result_request;
  event  result_done;
  string result_label = "";

  initial begin
    logic [159:0] expected;
    logic [159:0] received;
    int windows [BEAMS];
    bit ambiguous;
    bit arrived;
    forever begin
      @(result_request);
      if (!search_pending) begin
        fail({"bench: no frame is waiting for a result at ", result_label});
      end else begin
        expected_result(expected, windows, ambiguous);
        if (ambiguous) begin
          fail({"bench: the expected result depends on events of open fate at ", result_label});
        end
        wait_result(result_label, arrived);
        if (arrived) begin
          received = result_queue.pop_front();
          void'(result_start_ns.pop_front());
          if (received !== expected) begin
            fail($sformatf("%s: frame %0d result%s, expected%s", result_label, search_frame,
                           packet_text(received), packet_text(expected)));
          end
        end
        search_pending = 1'b0;
        for (int beam = 0; beam < BEAMS; beam++) begin
          window_following[beam] = windows[beam];
        end
      end
      ->result_done;
    end
  end

  task automatic expect_result(input string label);
    result_label = label;
    ->result_request;
    @(result_done);
  endtask

  task automatic send_background(input int count, input event_fate_t fate);
    int beam;
    int bin;
    if (background_frame != frame_number) begin
      background_frame = frame_number;
      for (int i = 0; i < BEAMS; i++) begin
        background_next[i] = 0;
      end
    end
    for (int i = 0; i < count; i++) begin
      beam = (i * 5 + frame_number) % BEAMS;
      bin = (113 + 37 * background_next[beam] + 7 * beam) % 800;
      background_next[beam]++;
      send_event(beam, bin, fate);
    end
  endtask

  task automatic send_event(input int beam, input int bin, input event_fate_t fate);
    link_word(event_word(beam, bin));
    reference_event(beam, bin, fate);
  endtask

  task automatic send_ridge(input int bin, input int per_beam);
    for (int round = 0; round < per_beam; round++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        send_event(beam, bin, EVENT_COUNTED);
      end
    end
  endtask

  task automatic send_marker_accepted();
    link_word(marker_word());
    reference_marker_accepted();
  endtask

  task automatic send_marker_refused();
    link_word(marker_word());
    reference_marker_refused();
  endtask

  // A frame of ridge and background events, ended by a marker and checked.
  // The wait after the result covers the bank clear, so the next marker is
  // accepted.
  event  frame_request;
  event  frame_done;
  int    frame_ridge_bin = 0;
  int    frame_ridge_count = 0;
  string frame_label = "";

  initial begin
    forever begin
      @(frame_request);
      send_background(24, EVENT_COUNTED);
      send_ridge(frame_ridge_bin, frame_ridge_count);
      send_marker_accepted();
      expect_result(frame_label);
      core_cycles(RESULT_CLEAR_CYCLES);
      ->frame_done;
    end
  end

  task automatic checked_frame(input int ridge_bin, input int per_beam, input string label);
    frame_ridge_bin = ridge_bin;
    frame_ridge_count = per_beam;
    frame_label = label;
    ->frame_request;
    @(frame_done);
  endtask
