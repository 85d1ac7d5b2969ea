// Event queue of one beam. Events are held in arrival order together with at
// most one frame marker. Events see the queue full at 15, so the last entry is
// always free for the marker. The full flag is registered and already counts
// the pop that the accumulator will make in the next cycle, which lets a link
// burst of 45 events through.
module beam_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       event_push,
  input  logic [9:0] event_bin,
  input  logic       marker_push,
  input  logic       pop,
  input  logic       pop_blocked,
  output logic       head_valid,
  output logic       head_marker,
  output logic [9:0] head_bin,
  output logic       event_full
);

  logic [9:0]  entry_q [16];
  logic [3:0]  write_pointer_q;
  logic [3:0]  read_pointer_q;
  logic [3:0]  marker_pointer_q;
  logic [3:0]  events_q;
  logic        marker_queued_q;
  logic        event_full_q;
  logic        push;
  logic        event_pop;
  logic [3:0]  events_next;
  logic        marker_queued_next;

  assign push      = event_push || marker_push;
  assign event_pop = pop && !head_marker;

  // Storage; the marker takes an entry of its own but only its place is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        entry_q[i] <= '0;
      end
    end else if (event_push) begin
      entry_q[write_pointer_q] <= event_bin;
    end
  end

  assign head_valid  = events_q != 4'd0 || marker_queued_q;
  assign head_marker = marker_queued_q && read_pointer_q == marker_pointer_q;
  assign head_bin    = entry_q[read_pointer_q];

  // Fill level
  always_comb begin
    events_next = events_q;
    if (event_push && !event_pop) begin
      events_next = events_q + 4'd1;
    end else if (event_pop && !event_push) begin
      events_next = events_q - 4'd1;
    end
  end

  assign marker_queued_next = marker_push || (marker_queued_q && !(pop && head_marker));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q  <= '0;
      read_pointer_q   <= '0;
      marker_pointer_q <= '0;
      events_q         <= '0;
      marker_queued_q  <= 1'b0;
      event_full_q     <= 1'b0;
    end else if (flush) begin
      write_pointer_q  <= '0;
      read_pointer_q   <= '0;
      events_q         <= '0;
      marker_queued_q  <= 1'b0;
      event_full_q     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (marker_push) begin
        marker_pointer_q <= write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      events_q        <= events_next;
      marker_queued_q <= marker_queued_next;
      // Without a marker every entry is an event, so the head will pop
      // unless the read stage holds one back
      event_full_q    <= events_next == 4'd15 && (marker_queued_next || pop_blocked);
    end
  end

  assign event_full = event_full_q;

endmodule
