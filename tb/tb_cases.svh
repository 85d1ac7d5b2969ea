// Runs that replay a case of tests/cases against its expected output

  localparam int CASE_LINK_WORDS = 262144;
  localparam int CASE_OUT_WORDS = 65536;
  localparam int CASE_START_IDLE = 400;
  localparam int CASE_END_WAIT = 4000;
  localparam int CASE_TAIL_IDLE = 400;

  logic [31:0] case_link [0:CASE_LINK_WORDS-1];
  logic [31:0] case_out [0:CASE_OUT_WORDS-1];

  function automatic bit case_file_present(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail({"case file ", path, " is missing"});
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic run_case(input string name, input bit workload);
    string link_path;
    string out_path;
    int link_count;
    int out_count;
    longint total_slots;
    int mismatches;
    int frames_timed;
    int worst_cycles;
    int cycles;
    int frame;
    int dropped;
    int marker_index;
    real accepted_ns;
    real deadline_ns;
    logic [159:0] packet;
    real start_ns;

    link_path = {"tests/cases/", name, "_link.hex"};
    out_path = {"tests/cases/", name, "_out.hex"};
    if (!case_file_present(link_path) || !case_file_present(out_path)) begin
      return;
    end
    $readmemh(link_path, case_link);
    $readmemh(out_path, case_out);
    link_count = int'(case_link[0]);
    out_count = int'(case_out[0]);
    if (link_count < 1 || link_count >= CASE_LINK_WORDS || out_count < 0 || out_count >= CASE_OUT_WORDS) begin
      fail($sformatf("case %s has %0d link words and %0d output words", name, link_count, out_count));
      return;
    end

    total_slots = CASE_START_IDLE + CASE_END_WAIT + CASE_TAIL_IDLE;
    for (int i = 1; i <= link_count; i++) begin
      total_slots += 1 + longint'(case_link[i][31:16]);
    end
    watchdog_ns = $realtime + real'(total_slots) * LINK_PERIOD_NS * 1.2 + 50000.0;
    note($sformatf("case %s: %0d link words over %0d link cycles, %0d output words in the case",
                   name, link_count, total_slots, out_count));

    power_on_reset(RESET_LONG_NS, RESET_LONG_NS, RESET_LONG_NS);
    link_idle(CASE_START_IDLE);
    marker_edges_ns.delete();
    output_words.delete();

    for (int i = 1; i <= link_count; i++) begin
      link_idle(int'(case_link[i][31:16]));
      link_word(case_link[i][15:0]);
    end

    // Last expected word, then a short idle in which nothing more may come
    deadline_ns = $realtime + real'(CASE_END_WAIT) * LINK_PERIOD_NS;
    while (output_words.size() < out_count && $realtime < deadline_ns) begin
      @(posedge clk_core);
    end
    link_idle(CASE_TAIL_IDLE);

    // Every output word against the case
    mismatches = 0;
    if (output_words.size() != out_count) begin
      fail($sformatf("case %s: %0d output words, expected %0d", name, output_words.size(), out_count));
    end
    for (int i = 0; i < output_words.size() && i < out_count; i++) begin
      if (output_words[i] !== case_out[i + 1][15:0]) begin
        mismatches++;
        if (mismatches <= 12) begin
          fail($sformatf("case %s: output word %0d is %04h, expected %04h", name, i, output_words[i],
                         case_out[i + 1][15:0]));
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("case %s: %0d output words differ", name, mismatches));
    end

    // Search time of each frame, from the marker that ended it at the link
    // pads to the first word of its result at the output pads. The cases
    // place refused markers well inside a search and accepted ones well
    // after its result, so the accepted marker of a frame is the first one
    // after the previous result, whatever the lane count.
    frames_timed = 0;
    worst_cycles = 0;
    marker_index = 0;
    while (result_queue.size() != 0 && marker_index < marker_edges_ns.size()) begin
      accepted_ns = marker_edges_ns[marker_index];
      packet = result_queue.pop_front();
      start_ns = result_start_ns.pop_front();
      frame = int'(packet[11:0]);
      if (frame != frames_timed || start_ns < accepted_ns) begin
        fail($sformatf("case %s: result of frame %0d can't be timed", name, frame));
        break;
      end
      cycles = int'($ceil((start_ns - accepted_ns) / core_period_ns));
      frames_timed++;
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      if (workload) begin
        note($sformatf("frame %0d: %0d core cycles from marker to result", frame, cycles));
      end
      while (marker_index < marker_edges_ns.size() && marker_edges_ns[marker_index] <= start_ns) begin
        marker_index++;
      end
    end
    result_queue.delete();
    result_start_ns.delete();
    response_queue.delete();

    if (workload) begin
      if (frames_timed == 0) begin
        fail("workload: no frame result to time");
      end
      $display("FIGURE search_cycles %0d", worst_cycles);
      register_read(ADDRESS_DROPPED, dropped);
      $display("FIGURE dropped_events %0d", dropped);
    end
  endtask
