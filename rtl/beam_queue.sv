// Event queue of one beam. Events are held in arrival order together with at
// most one frame marker, in 17 entries of which events may take 16, so the
// last entry is always free for the marker. Pushes pass an input register
// beside the queue. The queue then decides on each event from its exact fill,
// counting an event that leaves in the same cycle, and an event that finds
// the queue empty goes on to the accumulator in that cycle. With both, a link
// burst of 48 events to one beam passes in every phase of the link crossing,
// also with the link clock 100 ppm faster than its nominal period.
module beam_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       flush,
  input  logic       event_push,
  input  logic [9:0] event_bin,
  input  logic       marker_push,
  input  logic       pop,
  output logic       head_valid,
  output logic       head_marker,
  output logic [9:0] head_bin,
  output logic       event_full,
  output logic       event_dropped
);

  logic       push_q;
  logic [9:0] push_bin_q;
  logic       marker_q;
  localparam int ENTRIES = 17;
  localparam logic [4:0] EVENT_LIMIT = 5'd16;
  localparam logic [4:0] LAST_ENTRY = 5'(ENTRIES - 1);

  logic [9:0] entry [ENTRIES];
  logic [4:0] write_pointer_q;
  logic [4:0] read_pointer_q;
  logic [4:0] marker_pointer_q;
  logic [4:0] events_q;
  logic       marker_queued_q;
  logic       event_dropped_q;
  logic       empty;
  logic       room;
  logic       event_pop;
  logic       event_accept;
  logic [4:0] events_next;
  logic       marker_queued_next;

  // Input register
  // The event bus crosses the core from the parser, so it gets a cycle of
  // its own before the decision and the flow-through below.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q     <= 1'b0;
      push_bin_q <= '0;
      marker_q   <= 1'b0;
    end else begin
      push_q     <= event_push;
      push_bin_q <= event_bin;
      marker_q   <= marker_push;
    end
  end

  // Head, straight from the input register when the queue is empty
  assign empty       = events_q == 5'd0 && !marker_queued_q;
  assign head_valid  = !empty || push_q;
  assign head_marker = marker_queued_q && read_pointer_q == marker_pointer_q;
  assign head_bin    = empty ? push_bin_q : entry[read_pointer_q];

  // An event that would be the seventeenth is dropped, unless an event
  // leaves in the same cycle and no marker is queued
  assign room         = !(events_q == EVENT_LIMIT && marker_queued_q);
  assign event_pop    = pop && !head_marker;
  assign event_accept = push_q && (events_q != EVENT_LIMIT || (event_pop && !marker_queued_q));

  // Storage, a clock gate per entry. Every pushed event is written behind the
  // last item, accepted or not, so that the gates open from registers alone.
  // That entry is free unless 16 events and the marker fill the queue, and
  // the event is dropped then.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       entry_clk;
    logic [9:0] entry_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push_q && room && write_pointer_q == 5'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= push_bin_q;
      end
    end

    assign entry[i] = entry_q;
  end

  function automatic logic [4:0] next_entry(input logic [4:0] pointer);
    return pointer == LAST_ENTRY ? 5'd0 : pointer + 5'd1;
  endfunction

  // Fill level
  always_comb begin
    events_next = events_q;
    if (event_accept && !event_pop) begin
      events_next = events_q + 5'd1;
    end else if (event_pop && !event_accept) begin
      events_next = events_q - 5'd1;
    end
  end

  assign marker_queued_next = marker_q || (marker_queued_q && !(pop && head_marker));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q  <= '0;
      read_pointer_q   <= '0;
      marker_pointer_q <= '0;
      events_q         <= '0;
      marker_queued_q  <= 1'b0;
      event_dropped_q  <= 1'b0;
    end else if (flush) begin
      write_pointer_q  <= '0;
      read_pointer_q   <= '0;
      events_q         <= '0;
      marker_queued_q  <= 1'b0;
      event_dropped_q  <= 1'b0;
    end else begin
      if (event_accept || marker_q) begin
        write_pointer_q <= next_entry(write_pointer_q);
      end
      // The marker takes an entry of its own, but only its place is kept
      if (marker_q) begin
        marker_pointer_q <= write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= next_entry(read_pointer_q);
      end
      events_q        <= events_next;
      marker_queued_q <= marker_queued_next;
      event_dropped_q <= push_q && !event_accept;
    end
  end

  assign event_full    = events_q == EVENT_LIMIT;
  assign event_dropped = event_dropped_q;

endmodule
