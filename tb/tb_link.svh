// Link driver, output monitor and register access

  localparam int ADDRESS_ALIGN = 'h00;
  localparam int ADDRESS_GAIN = 'h08;
  localparam int ADDRESS_RIDGE_MIN = 'h10;
  localparam int ADDRESS_DROPPED = 'h18;
  localparam int ADDRESS_OVERRUNS = 'h19;
  localparam int ADDRESS_CFG_ERRORS = 'h1A;
  localparam int ADDRESS_FRAME = 'h1B;
  localparam int ADDRESS_STATUS = 'h1C;
  localparam int ADDRESS_ID = 'h1F;

  // Link words
  function automatic logic [15:0] event_word(input int beam, input int bin);
    logic [2:0] ignored;
    ignored = 3'(bin) ^ 3'(beam);
    return {3'(beam), ignored, 10'(bin)};
  endfunction

  function automatic logic [15:0] marker_word();
    return 16'hCA5A;
  endfunction

  function automatic logic [15:0] write_header(input int address);
    return {3'b111, 1'b1, 1'b0, 5'b10110, 6'(address)};
  endfunction

  function automatic logic [15:0] read_header(input int address);
    return {3'b111, 1'b1, 1'b1, 5'b01001, 6'(address)};
  endfunction

  function automatic logic [15:0] data_word(input int value);
    return {3'b111, 1'b0, 12'(value)};
  endfunction

  // Link driver
  // Words change LINK_LAUNCH_NS after a rising link_clk edge and are sampled
  // on the next one. Idle slots carry junk data with link_valid low.
  logic        link_next_full = 1'b0;
  logic [15:0] link_next_word = 16'h0000;
  logic [15:0] link_junk = 16'h5A3C;
  logic        link_hold = 1'b0;
  longint      link_slot = 0;
  event        link_launched;
  real         marker_edges_ns [$];

  always @(posedge link_clk) begin
    #(LINK_LAUNCH_NS);
    link_slot++;
    if (link_next_full) begin
      link_valid = 1'b1;
      link_data = link_next_word;
      if (link_next_word[15:13] == 3'd6) begin
        marker_edges_ns.push_back($realtime - LINK_LAUNCH_NS + link_period_ns);
      end
      link_next_full = 1'b0;
    end else if (!link_hold) begin
      link_junk = {link_junk[14:0], link_junk[15] ^ link_junk[13] ^ link_junk[12] ^ link_junk[10]};
      link_valid = 1'b0;
      link_data = link_junk;
    end
    ->link_launched;
  end

  task automatic link_word(input logic [15:0] word);
    wait (link_next_full == 1'b0);
    link_next_word = word;
    link_next_full = 1'b1;
  endtask

  task automatic link_idle(input int slots);
    wait (link_next_full == 1'b0);
    repeat (slots) @(link_launched);
  endtask

  // Returns 1 ns after the edge that samples the last queued word, so the
  // next word goes onto the following edge.
  task automatic link_align();
    wait (link_next_full == 1'b0);
    @(posedge link_clk);
    #1.0;
  endtask

  // Output monitor
  logic [15:0]  packet_words [$];
  logic [15:0]  output_words [$];
  logic [159:0] result_queue [$];
  real          result_start_ns [$];
  logic [31:0]  response_queue [$];
  real          valid_rise_ns = 0.0;
  real          packet_start_ns = 0.0;
  real          core_reset_ns = 0.0;
  bit           monitor_on = 1'b1;
  bit           outputs_defined = 1'b0;

  function automatic bit packet_complete();
    if (packet_words.size() == 10 && packet_words[0][15:12] == 4'h1) begin
      return 1'b1;
    end
    if (packet_words.size() == 2 && packet_words[0][15:12] == 4'h2) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void close_packet();
    logic [159:0] words;
    int size;
    size = packet_words.size();
    if (size == 10 && packet_words[0][15:12] == 4'h1) begin
      for (int i = 0; i < 10; i++) begin
        words[i * 16 +: 16] = packet_words[i];
      end
      if (packet_words[1][13:6] != 8'h00 || packet_words[2][15:13] != 3'b000) begin
        fail($sformatf("result packet of frame %0d has reserved bits set", packet_words[0][11:0]));
      end
      result_queue.push_back(words);
      result_start_ns.push_back(packet_start_ns);
    end else if (size == 2 && packet_words[0][15:12] == 4'h2) begin
      if (packet_words[0][11:6] != 6'h00 || packet_words[1][15:12] != 4'h0) begin
        fail($sformatf("read response %04h %04h has reserved bits set", packet_words[0], packet_words[1]));
      end
      response_queue.push_back({packet_words[0], packet_words[1]});
    end else begin
      fail($sformatf("malformed packet of %0d words starting with %04h", size, packet_words[0]));
    end
    packet_words.delete();
  endfunction

  always @(posedge out_valid) begin
    valid_rise_ns = $realtime;
  end

  always @(posedge out_clk) begin
    if (monitor_on && outputs_defined) begin
      if ($isunknown({out_valid, out_err, out_data})) begin
        fail($sformatf("unknown output value: valid %b err %b data %h", out_valid, out_err, out_data));
      end
      if (out_valid === 1'b1) begin
        if (packet_words.size() == 0) begin
          packet_start_ns = valid_rise_ns;
        end
        packet_words.push_back(out_data);
        output_words.push_back(out_data);
      end else if (packet_words.size() != 0) begin
        close_packet();
      end
    end
  end

  // A core reset may cut a packet short
  always @(negedge rst_n) begin
    core_reset_ns = $realtime;
    if (packet_words.size() != 0) begin
      if (packet_complete()) begin
        close_packet();
      end else begin
        note($sformatf("core reset cut a packet after %0d words", packet_words.size()));
        packet_words.delete();
      end
    end
  end

  always @(posedge clk_core) begin
    if (outputs_defined && $isunknown({out_clk, out_valid, out_err, out_data})) begin
      fail("unknown value on the output pads");
    end
    if (outputs_defined && rst_n === 1'b0 && $realtime - core_reset_ns > core_period_ns
        && monitor_on && out_valid !== 1'b0) begin
      fail("out_valid is high while rst_n is low");
    end
  end

  // Register access
  // One process does every access, and the tasks below only hand it their
  // request. Verilator copies a task into each place that calls it, so this
  // keeps the bench small.
  typedef enum int {
    ACCESS_WRITE,
    ACCESS_READ
  } access_kind_t;

  event         access_request;
  event         access_done;
  access_kind_t access_kind = ACCESS_READ;
  int           access_address = 0;
  int           access_value = 0;
  int           access_low = 0;
  int           access_high = 0;
  bit           access_check = 1'b0;
  string        access_label = "";

  initial begin
    real deadline;
    logic [31:0] response;
    forever begin
      @(access_request);
      if (access_kind == ACCESS_WRITE) begin
        link_word(write_header(access_address));
        link_word(data_word(access_value));
        reference_write(access_address, access_value);
      end else begin
        link_word(read_header(access_address));
        deadline = $realtime + 800.0 * core_period_ns;
        while (response_queue.size() == 0 && $realtime < deadline) begin
          @(posedge clk_core);
        end
        if (response_queue.size() == 0) begin
          fail($sformatf("%s: no read response for register %02h", access_label, access_address));
          access_value = -1;
        end else begin
          response = response_queue.pop_front();
          access_value = int'(response[11:0]);
          if (int'(response[21:16]) != access_address) begin
            fail($sformatf("%s: read of register %02h answered for register %02h", access_label,
                           access_address, response[21:16]));
          end else if (access_check && (access_value < access_low || access_value > access_high)) begin
            if (access_low == access_high) begin
              fail($sformatf("%s: register %02h reads %03h, expected %03h", access_label, access_address,
                             access_value, access_low));
            end else begin
              fail($sformatf("%s: register %02h reads %0d, expected %0d to %0d", access_label,
                             access_address, access_value, access_low, access_high));
            end
          end
        end
      end
      ->access_done;
    end
  end

  task automatic register_write(input int address, input int value);
    access_kind = ACCESS_WRITE;
    access_address = address;
    access_value = value;
    ->access_request;
    @(access_done);
  endtask

  task automatic register_access(input int address, input bit check, input int low, input int high,
                                 input string label, output int value);
    access_kind = ACCESS_READ;
    access_address = address;
    access_check = check;
    access_low = low;
    access_high = high;
    access_label = label;
    ->access_request;
    @(access_done);
    value = access_value;
  endtask

  task automatic register_read(input int address, output int value);
    register_access(address, 1'b0, 0, 0, "register read", value);
  endtask

  task automatic register_expect(input int address, input int expected, input string label);
    int value;
    register_access(address, 1'b1, expected, expected, label, value);
  endtask

  task automatic register_expect_range(input int address, input int low, input int high,
                                       input string label, output int value);
    register_access(address, 1'b1, low, high, label, value);
  endtask

  task automatic clear_counters();
    register_write(ADDRESS_DROPPED, 0);
    register_write(ADDRESS_OVERRUNS, 0);
    register_write(ADDRESS_CFG_ERRORS, 0);
  endtask

  task automatic expect_counters(input int dropped, input int overruns, input int errors, input string label);
    register_expect(ADDRESS_DROPPED, dropped, {label, ", DROPPED"});
    register_expect(ADDRESS_OVERRUNS, overruns, {label, ", OVERRUNS"});
    register_expect(ADDRESS_CFG_ERRORS, errors, {label, ", CFG_ERRORS"});
  endtask

  task automatic expect_out_err(input logic expected, input string label);
    repeat (4) @(posedge out_clk);
    if (out_err !== expected) begin
      fail($sformatf("%s: out_err is %b, expected %b", label, out_err, expected));
    end
  endtask
