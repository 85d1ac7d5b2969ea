// Accumulator of one beam. An event is popped at edge p, its word is read at
// p+1 and registered at p+2, and the incremented count is written at p+3 with
// the mask of its bin. A pop is held back when its read would fall on the
// write of the event popped two cycles before, so the port sees read, read,
// write, write, and the second read of a pair takes the first one's result
// when both hit the same bin. Events go to the active bank, while the frozen
// one is read by the aligner and then cleared.
module beam_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic         head_marker,
  input  logic [9:0]   head_bin,
  output logic         pop,

  input  logic         flush,
  input  logic         bist_enable,
  input  logic         clear_frozen,
  input  logic         clear_all,
  output logic         swapped,
  output logic         clear_busy,

  input  logic         frozen_read,
  input  logic [7:0]   frozen_address,
  output logic [63:0]  frozen_data,

  output logic [1:0]   bank_enable,
  output logic [1:0]   bank_write,
  output logic [1:0]   bank_read,
  output logic [15:0]  bank_address,
  output logic [127:0] bank_write_data,
  output logic [127:0] bank_write_mask,
  input  logic [127:0] bank_read_data
);

  logic        port_free;
  logic        guard_q;
  logic        active_bank_q;
  logic        swapped_q;
  logic        clearing_q;
  logic        clear_all_q;
  logic [7:0]  clear_address_q;
  logic        clear_both;
  logic        event_pop;
  logic        marker_pop;

  logic        accum_clk;
  logic        read_valid_q;
  logic [9:0]  read_bin_q;
  logic        wait_valid_q;
  logic [9:0]  wait_bin_q;
  logic        write_valid_q;
  logic [9:0]  write_bin_q;
  logic [7:0]  write_pick_q;
  logic        bypass_q;
  logic [15:0] last_count_q;

  logic        bypass_next;
  logic [15:0] old_count;
  logic [15:0] new_count;
  logic [63:0] count_data;
  logic [63:0] count_mask;
  logic [7:0]  active_address;

  // Functional accesses stay off one cycle after BIST lets go of the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_q <= 1'b0;
    end else begin
      guard_q <= flush | bist_enable;
    end
  end

  assign port_free  = !(flush || bist_enable || guard_q);
  assign clear_both = clearing_q && clear_all_q;

  // Pop
  assign event_pop  = port_free && !clear_both && head_valid && !head_marker && !wait_valid_q;
  // The bank toggles at the end of the last write cycle of the old frame
  assign marker_pop = port_free && !clear_both && head_valid && head_marker
                      && !read_valid_q && !wait_valid_q;
  assign pop = event_pop || marker_pop;

  // Bank swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank_q <= 1'b0;
      swapped_q     <= 1'b0;
    end else begin
      swapped_q <= marker_pop;
      if (marker_pop) begin
        active_bank_q <= !active_bank_q;
      end
    end
  end

  assign swapped = swapped_q;

  // Bank clear. A flush or BIST restarts a clear of both banks, which then runs
  // once the macros are free again, because March leaves its patterns behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q      <= 1'b1;
      clear_all_q     <= 1'b1;
      clear_address_q <= '0;
    end else if (flush || clear_all) begin
      clearing_q      <= 1'b1;
      clear_all_q     <= 1'b1;
      clear_address_q <= '0;
    end else if (clear_frozen) begin
      clearing_q      <= 1'b1;
      clear_all_q     <= 1'b0;
      clear_address_q <= '0;
    end else if (clearing_q && port_free) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'd255) begin
        clearing_q  <= 1'b0;
        clear_all_q <= 1'b0;
      end
    end
  end

  assign clear_busy = clearing_q;

  // Event pipeline
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (event_pop || read_valid_q || wait_valid_q || write_valid_q),
    .test_enable (scan_en),
    .gclk        (accum_clk)
  );

  assign bypass_next = wait_valid_q && write_valid_q && wait_bin_q == write_bin_q;

  always_ff @(posedge accum_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      read_bin_q    <= '0;
      wait_valid_q  <= 1'b0;
      wait_bin_q    <= '0;
      write_valid_q <= 1'b0;
      write_bin_q   <= '0;
      write_pick_q  <= '0;
      bypass_q      <= 1'b0;
      last_count_q  <= '0;
    end else begin
      read_valid_q  <= event_pop;
      read_bin_q    <= head_bin;
      wait_valid_q  <= read_valid_q && !flush;
      wait_bin_q    <= read_bin_q;
      write_valid_q <= wait_valid_q && !flush;
      write_bin_q   <= wait_bin_q;
      bypass_q      <= bypass_next;
      last_count_q  <= new_count;
      for (int i = 0; i < 8; i++) begin
        write_pick_q[i] <= !bypass_next && {active_bank_q, wait_bin_q[1:0]} == 3'(i);
      end
    end
  end

  // Saturating increment. The count is picked from both DOUT registers, or
  // taken from the previous write, with a select decoded a cycle ahead. The
  // bank cannot swap while an event waits for its write.
  always_comb begin
    old_count = {16{bypass_q}} & last_count_q;
    for (int i = 0; i < 8; i++) begin
      old_count = old_count | ({16{write_pick_q[i]}} & bank_read_data[16*i +: 16]);
    end
  end

  assign new_count    = (old_count == 16'hffff) ? old_count : old_count + 16'd1;
  assign count_data   = {4{new_count}};
  assign count_mask   = {48'd0, 16'hffff} << (16 * write_bin_q[1:0]);

  assign active_address = read_valid_q ? read_bin_q[9:2] : write_bin_q[9:2];
  assign frozen_data    = active_bank_q ? bank_read_data[63:0] : bank_read_data[127:64];

  // Bank ports
  for (genvar h = 0; h < 2; h++) begin : g_port
    logic is_active;

    assign is_active = active_bank_q == 1'(h);

    always_comb begin
      if (is_active) begin
        bank_enable[h]              = port_free && (read_valid_q || write_valid_q || clear_both);
        bank_write[h]               = write_valid_q || clear_both;
        bank_read[h]                = read_valid_q;
        bank_address[8*h +: 8]      = clear_both ? clear_address_q : active_address;
        bank_write_data[64*h +: 64] = clear_both ? 64'd0 : count_data;
        bank_write_mask[64*h +: 64] = clear_both ? {64{1'b1}} : count_mask;
      end else begin
        bank_enable[h]              = port_free && (frozen_read || clearing_q);
        bank_write[h]               = clearing_q;
        bank_read[h]                = frozen_read;
        bank_address[8*h +: 8]      = clearing_q ? clear_address_q : frozen_address;
        bank_write_data[64*h +: 64] = 64'd0;
        bank_write_mask[64*h +: 64] = {64{1'b1}};
      end
    end
  end

endmodule
