// Link parser: splits each word from the link FIFO by its type in [15:13].
// Events and markers go to the beam engine when it can take them, otherwise
// they are dropped or refused and reported for counting. Configuration words
// become register writes and reads, where a write header is held for exactly
// one word and anything but a data word after it is an error.
module link_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [15:0] word,

  // Beam engine
  input  logic        accept_events,
  input  logic [5:0]  queue_event_full,
  input  logic        marker_ready,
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

  // Events
  assign event_beam    = word_type;
  assign event_bin     = word[9:0];
  assign event_valid   = is_event && accept_events && !queue_event_full[word_type];
  assign event_dropped = is_event && !event_valid;

  // Markers
  assign marker_push    = is_marker && accept_events && marker_ready;
  assign marker_refused = is_marker && !marker_push;

  // Pending write header
  logic       write_pending_q;
  logic [5:0] write_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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

  // Register access
  assign reg_write      = write_pending_q && is_data;
  assign reg_read       = is_read_header;
  assign reg_address    = reg_write ? write_address_q : word[5:0];
  assign reg_write_data = word[11:0];

  // A lone data word, or a header followed by anything but data
  assign config_error = is_data ? !write_pending_q : write_pending_q && word_valid;

endmodule
