// Link parser: splits each word from the link FIFO by its type in [15:13]
// and hands events, markers and register accesses to the core from output
// registers, one cycle after the word. Because the engine sees a decision a
// cycle late, an event or marker is only sent when the engine will still
// take it in that cycle, and each queue then takes or drops its events
// itself. A write header is held for exactly one word, and anything but a
// data word after it is an error. A link reset reaches the parser as a
// synchronous flush, which drops a pending header and nothing else, so the
// output registers that other units read change only on a clock edge.
module link_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [15:0] word,
  input  logic        flush,

  // Beam engine
  input  logic        accept_events,
  input  logic        marker_ready,
  input  logic        mbist_starting,
  output logic        event_valid,
  output logic [2:0]  event_beam,
  output logic [9:0]  event_bin,
  output logic        marker_push,
  output logic        marker_refused,

  // Configuration registers
  output logic        reg_write,
  output logic        reg_read,
  output logic [5:0]  reg_address,
  output logic [11:0] reg_write_data,

  // Counter increments
  output logic        event_dropped,
  output logic        config_error
);

  // Word type
  logic [2:0] word_type;
  logic       is_event;
  logic       is_marker;
  logic       is_header;
  logic       is_data;
  logic       is_write_header;
  logic       is_read_header;

  assign word_type       = word[15:13];
  assign is_event        = word_valid && word_type <= 3'd5;
  assign is_marker       = word_valid && word_type == 3'd6;
  assign is_header       = word_valid && word_type == 3'd7 && word[12];
  assign is_data         = word_valid && word_type == 3'd7 && !word[12];
  assign is_write_header = is_header && !word[11];
  assign is_read_header  = is_header && word[11];

  // Engine state in the output cycle
  // The engine flags are registered here, so that the engine's logic behind
  // them does not meet the word decode in one cycle. The engine only leaves
  // its ready or accepting state on a marker push or when MBIST starts, and
  // both are known here one and two cycles ahead. A state that opens is seen
  // a cycle late, which counts the word as arriving during the clear or the
  // search.
  logic accept_q;
  logic ready_q;
  logic starting_q;
  logic marker_pushed_q;
  logic marker_push_q;
  logic events_open;
  logic marker_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q        <= 1'b0;
      ready_q         <= 1'b0;
      starting_q      <= 1'b0;
      marker_pushed_q <= 1'b0;
    end else begin
      accept_q        <= accept_events;
      ready_q         <= marker_ready;
      starting_q      <= mbist_starting;
      marker_pushed_q <= marker_push_q;
    end
  end

  assign events_open = accept_q && !starting_q && !mbist_starting;
  assign marker_open = events_open && ready_q && !marker_pushed_q && !marker_push_q;

  // Pending write header
  logic       write_pending_q;
  logic [5:0] write_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else if (flush) begin
      write_pending_q <= 1'b0;
    end else if (word_valid) begin
      write_pending_q <= is_write_header;
    end
  end

  always_ff @(posedge clk) begin
    if (is_write_header) begin
      write_address_q <= word[5:0];
    end
  end

  // Output registers
  logic       event_valid_q;
  logic       event_dropped_q;
  logic       marker_refused_q;
  logic       reg_write_q;
  logic       reg_read_q;
  logic       config_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid_q    <= 1'b0;
      event_dropped_q  <= 1'b0;
      marker_push_q    <= 1'b0;
      marker_refused_q <= 1'b0;
      reg_write_q      <= 1'b0;
      reg_read_q       <= 1'b0;
      config_error_q   <= 1'b0;
    end else begin
      event_valid_q    <= is_event && events_open;
      event_dropped_q  <= is_event && !events_open;
      marker_push_q    <= is_marker && marker_open;
      marker_refused_q <= is_marker && !marker_open;
      reg_write_q      <= write_pending_q && is_data;
      reg_read_q       <= is_read_header;
      config_error_q   <= is_data ? !write_pending_q : write_pending_q && word_valid;
    end
  end

  logic [2:0]  event_beam_q;
  logic [9:0]  event_bin_q;
  logic [5:0]  reg_address_q;
  logic [11:0] reg_write_data_q;

  always_ff @(posedge clk) begin
    event_beam_q     <= word_type;
    event_bin_q      <= word[9:0];
    reg_address_q    <= is_data ? write_address_q : word[5:0];
    reg_write_data_q <= word[11:0];
  end

  assign event_valid   = event_valid_q;
  assign event_beam    = event_beam_q;
  assign event_bin     = event_bin_q;
  assign event_dropped = event_dropped_q;

  assign marker_push    = marker_push_q;
  assign marker_refused = marker_refused_q;

  assign reg_write      = reg_write_q;
  assign reg_read       = reg_read_q;
  assign reg_address    = reg_address_q;
  assign reg_write_data = reg_write_data_q;
  assign config_error   = config_error_q;

endmodule
