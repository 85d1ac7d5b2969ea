// Search controller. Once every beam has swapped banks after a marker, it runs
// PASSES passes of 256 bank reads back to back, with LANES tilts per pass, and
// takes the lanes' pass results in tilt order. The offsets of the next pass are
// worked out during the current one, a beam per cycle. After the last pass it
// moves the windows, issues the result packet and clears the frozen banks.
// MBIST abandons a search and holds the engine idle until the banks are clear.
module search_ctrl
  import cat_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       marker_push,
  input  logic                       marker_refused,
  output logic                       marker_ready,
  output logic                       accept_events,
  input  logic [BEAMS-1:0]           swapped,
  input  logic                       clear_busy,
  output logic                       clear_frozen,

  input  logic [BEAMS*11-1:0]        align,
  input  logic [BEAMS*5-1:0]         gain,
  input  logic [11:0]                ridge_min,

  output logic                       stream_load,
  output logic                       stream_read,
  output logic [BEAMS*12-1:0]        stream_base,
  output logic                       stream_first,
  output logic [LANES-1:0]           lane_enable,
  output logic [LANES*BEAMS*2-1:0]   lane_shift,
  input  logic [LANES*SUM_WIDTH-1:0] lane_sum,
  input  logic [LANES*10-1:0]        lane_position,

  input  logic                       mbist_active,
  input  logic                       mbist_clear_request,

  output logic                       result_valid,
  output logic [10*16-1:0]           result_words,
  output logic [11:0]                frame_number,
  output logic                       search_busy
);

  // Word of a pass at which the next pass's offsets start
  localparam logic [7:0] CALC_WORD = 8'd8;
  // Word of the following pass at which the lanes hold a pass's results: the
  // aligner reads one cycle after the counters and a lane gives its result
  // 265 cycles after the first read of its pass
  localparam logic [7:0] SCAN_WORD = 8'd10;
  localparam logic [7:0] WINDOW_WORD = SCAN_WORD + 8'(LANES) - 8'd1;
  localparam logic [7:0] RESULT_WORD = WINDOW_WORD + 8'(BEAMS) + 8'd5;
  localparam logic [7:0] LANE_STOP_WORD = 8'd16;
  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);
  localparam logic [4:0] TAIL_PASS = 5'(PASSES);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    SWAP,
    SEARCH,
    DRAIN
  } state_t;

  state_t           state_q;
  logic [4:0]       pass_q;
  logic [7:0]       word_q;
  logic             abandon;
  logic             accepted_q;
  logic [BEAMS-1:0] swapped_q;
  logic             all_swapped;
  logic             tail;
  logic             start_search;
  logic             offsets_done;
  logic             moved_q;
  logic [15:0]      window_search    [BEAMS];

  assign abandon       = mbist_active || mbist_clear_request;
  assign all_swapped   = &(swapped_q | swapped);
  assign tail          = pass_q == TAIL_PASS;
  assign start_search  = state_q == SWAP && all_swapped && offsets_done;

  // Engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= INIT;
      pass_q  <= '0;
      word_q  <= '0;
    end else if (abandon) begin
      state_q <= INIT;
    end else begin
      case (state_q)
        INIT: begin
          if (!clear_busy) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (marker_push) begin
            state_q <= SWAP;
          end
        end
        SWAP: begin
          if (start_search) begin
            state_q <= SEARCH;
            pass_q  <= '0;
            word_q  <= '0;
          end
        end
        SEARCH: begin
          word_q <= word_q + 8'd1;
          if (word_q == 8'd255) begin
            pass_q <= pass_q + 5'd1;
          end
          if (tail && word_q == RESULT_WORD) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (!clear_busy) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= INIT;
        end
      endcase
    end
  end

  // The frame and window bookkeeping of an accepted marker follows a cycle
  // later, so that the parser's marker decode does not drive its fanout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= state_q == IDLE && marker_push && !abandon;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swapped_q <= '0;
    end else if (abandon || state_q != SWAP) begin
      swapped_q <= '0;
    end else begin
      swapped_q <= swapped_q | swapped;
    end
  end

  assign marker_ready  = state_q == IDLE && !abandon;
  assign accept_events = state_q != INIT && !abandon;
  assign search_busy   = state_q == SWAP || state_q == SEARCH;

  // Stream control, one cycle ahead of the counters. The bus carries word 0
  // of a pass five cycles after the load.
  logic       next_searching;
  logic [4:0] next_pass;
  logic       stream_load_q;
  logic       stream_read_q;
  logic [4:0] first_delay_q;
  logic       clear_frozen_q;

  assign next_searching = start_search || (state_q == SEARCH && !(tail && word_q == RESULT_WORD));
  assign next_pass      = start_search ? 5'd0 : pass_q + 5'(word_q == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_load_q  <= 1'b0;
      stream_read_q  <= 1'b0;
      first_delay_q  <= '0;
      clear_frozen_q <= 1'b0;
    end else begin
      stream_load_q  <= !abandon && next_searching && next_pass < TAIL_PASS
                        && (start_search || word_q == 8'd255);
      stream_read_q  <= !abandon && next_searching && next_pass < TAIL_PASS;
      first_delay_q  <= {first_delay_q[3:0], stream_load_q};
      clear_frozen_q <= state_q == SEARCH && tail && word_q == 8'd0;
    end
  end

  assign stream_load  = stream_load_q;
  assign stream_read  = stream_read_q;
  assign stream_first = first_delay_q[4];
  assign clear_frozen = clear_frozen_q;

  // Lane clocks run from the first read to the last pass result. A lane whose
  // tilt in the last pass is above 63 stops once it has given its previous
  // pass result.
  logic [LANES-1:0] lane_enable_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_enable
    localparam bit LAST_PASS_IDLE = (PASSES - 1) * LANES + l > 63;

    logic stopped;

    assign stopped = tail ? LAST_PASS_IDLE || word_q >= LANE_STOP_WORD
                   : LAST_PASS_IDLE && pass_q == LAST_PASS && word_q >= LANE_STOP_WORD;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_enable_q[l] <= 1'b0;
      end else begin
        lane_enable_q[l] <= state_q == SEARCH && !abandon && !stopped;
      end
    end
  end

  assign lane_enable = lane_enable_q;

  // Offset unit. It serves one beam per cycle in five stages: beam select,
  // window drift and slope, reach, clamped base offset, and every lane's
  // shift. The same unit moves the windows once the best tilt is known,
  // with one more stage for the window registers.
  logic       unit_start;
  logic       window_start;
  logic       unit_active_q;
  logic       unit_window_q;
  logic [2:0] unit_beam_q;
  logic [4:0] unit_pass_q;
  logic [6:0] first_tilt;
  logic [2:0] last_lane;
  logic       offsets_ready_q;
  logic [5:0] best_tilt_q;

  assign unit_start   = accepted_q
                     || (state_q == SEARCH && word_q == CALC_WORD && pass_q < LAST_PASS);
  assign window_start = state_q == SEARCH && tail && word_q == WINDOW_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_active_q <= 1'b0;
      unit_window_q <= 1'b0;
      unit_beam_q   <= '0;
      unit_pass_q   <= '0;
    end else if (unit_start || window_start) begin
      unit_active_q <= 1'b1;
      unit_window_q <= window_start;
      unit_beam_q   <= '0;
      if (unit_start) begin
        unit_pass_q <= accepted_q ? 5'd0 : pass_q + 5'd1;
      end
    end else if (unit_active_q) begin
      if (unit_beam_q == 3'(BEAMS - 1)) begin
        unit_active_q <= 1'b0;
      end else begin
        unit_beam_q <= unit_beam_q + 3'd1;
      end
    end
  end

  assign first_tilt = 7'(unit_pass_q) * 7'(LANES);
  assign last_lane  = (first_tilt > 7'(64 - LANES)) ? 3'(7'd63 - first_tilt) : 3'(LANES - 1);

  // Stage 1: beam select. A negative gain makes the offset fall with the
  // tilt, so its base tilt is the last active lane's.
  logic [10:0]        align_value [BEAMS];
  logic [4:0]         gain_value  [BEAMS];
  logic [15:0]        select_window;
  logic signed [10:0] select_align;
  logic signed [4:0]  select_gain;

  for (genvar b = 0; b < BEAMS; b++) begin : g_config
    assign align_value[b] = align[11*b +: 11];
    assign gain_value[b]  = gain[5*b +: 5];
  end

  assign select_window = window_search[unit_beam_q];
  assign select_align  = align_value[unit_beam_q];
  assign select_gain   = gain_value[unit_beam_q];

  logic               select_valid_q;
  logic               select_window_q;
  logic [2:0]         select_beam_q;
  logic [15:0]        select_start_q;
  logic signed [10:0] select_align_q;
  logic signed [4:0]  select_gain_q;
  logic [6:0]         select_tilt_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q  <= 1'b0;
      select_window_q <= 1'b0;
      select_beam_q   <= '0;
      select_start_q  <= '0;
      select_align_q  <= '0;
      select_gain_q   <= '0;
      select_tilt_q   <= '0;
    end else begin
      select_valid_q  <= unit_active_q;
      select_window_q <= unit_window_q;
      select_beam_q   <= unit_beam_q;
      select_start_q  <= select_window;
      select_align_q  <= select_align;
      select_gain_q   <= select_gain;
      select_tilt_q   <= unit_window_q ? {1'b0, best_tilt_q}
                       : select_gain[4] ? first_tilt + 7'(last_lane) : first_tilt;
    end
  end

  // Stage 2: window drift d_b, slope numerator (k - 32) x gain, and the
  // window start moved by the ridge for the window pass
  logic signed [7:0] tilt_centered;
  logic signed [9:0] numerator;
  logic [15:0]       ridge_shift_q;

  assign tilt_centered = {1'b0, select_tilt_q} - 8'd32;
  assign numerator     = tilt_centered * select_gain_q;

  logic               drift_valid_q;
  logic               drift_window_q;
  logic [2:0]         drift_beam_q;
  logic signed [15:0] drift_q;
  logic signed [10:0] drift_align_q;
  logic [15:0]        drift_moved_start_q;
  logic signed [5:0]  drift_slope_q;
  logic [3:0]         drift_remainder_q;
  logic [3:0]         drift_magnitude_q;
  logic               drift_descending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_valid_q       <= 1'b0;
      drift_window_q      <= 1'b0;
      drift_beam_q        <= '0;
      drift_q             <= '0;
      drift_align_q       <= '0;
      drift_moved_start_q <= '0;
      drift_slope_q       <= '0;
      drift_remainder_q   <= '0;
      drift_magnitude_q   <= '0;
      drift_descending_q  <= 1'b0;
    end else begin
      drift_valid_q       <= select_valid_q;
      drift_window_q      <= select_window_q;
      drift_beam_q        <= select_beam_q;
      drift_q             <= select_start_q - window_search[0];
      drift_align_q       <= select_align_q;
      drift_moved_start_q <= select_start_q + ridge_shift_q;
      drift_slope_q       <= numerator[9:4];
      drift_remainder_q   <= numerator[3:0];
      drift_magnitude_q   <= select_gain_q[4] ? 4'(-select_gain_q) : select_gain_q[3:0];
      drift_descending_q  <= select_gain_q[4];
    end
  end

  // Stage 3: reach, the alignment less the drift, clamped to +-1088.
  // Anything past that stays clamped whatever the slope adds. A drift
  // beyond +-2112 clamps for every alignment, so the subtraction needs only
  // the low 13 bits of the drift.
  logic               drift_high;
  logic               drift_low;
  logic signed [12:0] reach_near;

  assign drift_high = drift_q > 16'sd2111;
  assign drift_low  = drift_q < -16'sd2112;
  assign reach_near = 13'(drift_align_q) - drift_q[12:0];

  logic               reach_valid_q;
  logic               reach_window_q;
  logic [2:0]         reach_beam_q;
  logic signed [11:0] reach_q;
  logic [15:0]        reach_moved_start_q;
  logic signed [5:0]  reach_slope_q;
  logic [3:0]         reach_remainder_q;
  logic [3:0]         reach_magnitude_q;
  logic               reach_descending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_valid_q       <= 1'b0;
      reach_window_q      <= 1'b0;
      reach_beam_q        <= '0;
      reach_q             <= '0;
      reach_moved_start_q <= '0;
      reach_slope_q       <= '0;
      reach_remainder_q   <= '0;
      reach_magnitude_q   <= '0;
      reach_descending_q  <= 1'b0;
    end else begin
      reach_valid_q       <= drift_valid_q;
      reach_window_q      <= drift_window_q;
      reach_beam_q        <= drift_beam_q;
      reach_q             <= (drift_low || (!drift_high && reach_near > 13'sd1088)) ? 12'sd1088
                           : (drift_high || reach_near < -13'sd1088) ? -12'sd1088 : 12'(reach_near);
      reach_moved_start_q <= drift_moved_start_q;
      reach_slope_q       <= drift_slope_q;
      reach_remainder_q   <= drift_remainder_q;
      reach_magnitude_q   <= drift_magnitude_q;
      reach_descending_q  <= drift_descending_q;
    end
  end

  // Stage 4: base offset o_min, clamped to +-1024. Near the clamp the room
  // above caps the lanes' steps and the overshoot below takes part of them.
  logic signed [12:0] offset_full;
  logic [1:0]         negated_low;

  assign offset_full = 13'(reach_q) + 13'(reach_slope_q);
  assign negated_low = 2'd0 - offset_full[1:0];

  logic               offset_valid_q;
  logic               offset_window_q;
  logic [2:0]         offset_beam_q;
  logic signed [11:0] offset_q;
  logic [15:0]        offset_moved_start_q;
  logic [1:0]         offset_room_q;
  logic [1:0]         offset_overshoot_q;
  logic [3:0]         offset_remainder_q;
  logic [3:0]         offset_magnitude_q;
  logic               offset_descending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid_q       <= 1'b0;
      offset_window_q      <= 1'b0;
      offset_beam_q        <= '0;
      offset_q             <= '0;
      offset_moved_start_q <= '0;
      offset_room_q        <= '0;
      offset_overshoot_q   <= '0;
      offset_remainder_q   <= '0;
      offset_magnitude_q   <= '0;
      offset_descending_q  <= 1'b0;
    end else begin
      offset_valid_q       <= reach_valid_q;
      offset_window_q      <= reach_window_q;
      offset_beam_q        <= reach_beam_q;
      offset_q             <= (offset_full > 13'sd1024) ? 12'sd1024
                            : (offset_full < -13'sd1024) ? -12'sd1024 : 12'(offset_full);
      offset_moved_start_q <= reach_moved_start_q;
      offset_room_q        <= (offset_full >= 13'sd1024) ? 2'd0
                            : (offset_full >= 13'sd1022) ? negated_low : 2'd3;
      offset_overshoot_q   <= (offset_full <= -13'sd1027) ? 2'd3
                            : (offset_full <= -13'sd1025) ? negated_low : 2'd0;
      offset_remainder_q   <= reach_remainder_q;
      offset_magnitude_q   <= reach_magnitude_q;
      offset_descending_q  <= reach_descending_q;
    end
  end

  // Stage 5: base offset and lane shifts. The lane j tilts away from the
  // base tilt has j x |gain| more in its numerator, so its slope is higher
  // by the carry of that sum and the remainder out of the low four bits.
  logic [1:0] step_shift [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_step
    logic [1:0] step;
    logic [1:0] raised;

    assign step          = 2'((6'(offset_remainder_q) + 6'(offset_magnitude_q) * 6'(j)) >> 4);
    assign raised        = (step > offset_overshoot_q) ? step - offset_overshoot_q : 2'd0;
    assign step_shift[j] = (raised < offset_room_q) ? raised : offset_room_q;
  end

  logic unit_write;

  assign unit_write = offset_valid_q && !offset_window_q;

  // The offsets of a beam sit behind a clock gate of their own
  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic        offset_clk;
    logic [11:0] base_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (unit_write && offset_beam_q == 3'(b)),
      .test_enable (scan_en),
      .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_q <= '0;
      end else begin
        base_q <= offset_q;
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [1:0] lane_shift_next;
      logic [1:0] shift_q;

      always_comb begin
        lane_shift_next = step_shift[l];
        if (offset_descending_q) begin
          lane_shift_next = 2'd0;
          for (int j = 0; j < LANES; j++) begin
            if (32'(last_lane) == l + j) begin
              lane_shift_next = step_shift[j];
            end
          end
        end
      end

      always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
          shift_q <= '0;
        end else begin
          shift_q <= lane_shift_next;
        end
      end

      assign lane_shift[2*(BEAMS*l + b) +: 2] = shift_q;
    end

    assign stream_base[12*b +: 12] = base_q;
  end

  assign offsets_done = offsets_ready_q || (unit_write && offset_beam_q == 3'(BEAMS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offsets_ready_q <= 1'b0;
    end else if (state_q == IDLE && marker_push) begin
      offsets_ready_q <= 1'b0;
    end else if (unit_write && offset_beam_q == 3'(BEAMS - 1)) begin
      offsets_ready_q <= 1'b1;
    end
  end

  // Stage 5 of the window pass: the moved start s_b + p* + o(k*,b) - 512
  logic        moved_valid_q;
  logic [2:0]  moved_beam_q;
  logic [15:0] moved_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved_valid_q <= 1'b0;
      moved_beam_q  <= '0;
      moved_start_q <= '0;
    end else begin
      moved_valid_q <= offset_valid_q && offset_window_q;
      moved_beam_q  <= offset_beam_q;
      moved_start_q <= offset_moved_start_q + 16'(offset_q);
    end
  end

  // Pass results in tilt order. The lane select is registered a cycle ahead,
  // so that only the lane's result wire, the select and the compare remain
  // in the cycle.
  logic [7:0]           next_word;
  logic [2:0]           next_lane;
  logic [6:0]           next_tilt;
  logic                 next_scan;
  logic                 scan_valid_q;
  logic [LANES-1:0]     scan_select_q;
  logic [5:0]           scan_tilt_q;
  logic [SUM_WIDTH-1:0] scan_sum;
  logic [9:0]           scan_position;
  logic [SUM_WIDTH-1:0] best_sum_q;
  logic [9:0]           best_position_q;

  assign next_word = word_q + 8'd1;
  assign next_lane = 3'(next_word - SCAN_WORD);
  assign next_tilt = (7'(pass_q) - 7'd1) * 7'(LANES) + 7'(next_lane);
  assign next_scan = state_q == SEARCH && pass_q != 5'd0
                  && next_word >= SCAN_WORD && next_word < SCAN_WORD + 8'(LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid_q  <= 1'b0;
      scan_select_q <= '0;
      scan_tilt_q   <= '0;
    end else begin
      scan_valid_q <= next_scan && next_tilt <= 7'd63 && !abandon;
      scan_tilt_q  <= next_tilt[5:0];
      for (int l = 0; l < LANES; l++) begin
        scan_select_q[l] <= next_lane == 3'(l);
      end
    end
  end

  always_comb begin
    scan_sum      = '0;
    scan_position = '0;
    for (int l = 0; l < LANES; l++) begin
      scan_sum      = scan_sum | ({SUM_WIDTH{scan_select_q[l]}} & lane_sum[SUM_WIDTH*l +: SUM_WIDTH]);
      scan_position = scan_position | ({10{scan_select_q[l]}} & lane_position[10*l +: 10]);
    end
  end

  // Tilt order: the larger sum wins, then the lower ridge position, so a
  // full tie keeps the lower tilt
  logic scan_better;

  assign scan_better = scan_sum > best_sum_q || (scan_sum == best_sum_q && scan_position < best_position_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sum_q      <= '0;
      best_position_q <= '0;
      best_tilt_q     <= '0;
    end else if (scan_valid_q && (scan_tilt_q == 6'd0 || scan_better)) begin
      best_sum_q      <= scan_sum;
      best_position_q <= scan_position;
      best_tilt_q     <= scan_tilt_q;
    end
  end

  // Frames, merges and windows
  logic        result_now;
  logic [11:0] frame_q;
  logic        merged_collect_q;
  logic        merged_search_q;
  logic        keep_window_q;

  assign result_now = state_q == SEARCH && tail && word_q == RESULT_WORD && !abandon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q          <= '0;
      merged_collect_q <= 1'b0;
      merged_search_q  <= 1'b0;
    end else if (accepted_q) begin
      frame_q          <= frame_q + 12'd1;
      merged_collect_q <= marker_refused;
      merged_search_q  <= merged_collect_q;
    end else if (marker_refused) begin
      merged_collect_q <= 1'b1;
    end
  end

  // frame_q counts a marker one cycle after the parser pushed it, which is
  // when a read of the next link word is answered, so that read gets the
  // count of the marker ahead of it here.
  assign frame_number = frame_q + 12'(accepted_q);

  // Ridge move and its threshold, ready before the window pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ridge_shift_q <= '0;
      moved_q       <= 1'b0;
    end else begin
      ridge_shift_q <= 16'(best_position_q) - 16'd512;
      moved_q       <= !merged_search_q && best_sum_q >= SUM_WIDTH'(ridge_min);
    end
  end

  // A window computed from frame n applies to frame n+2. An abandoned search
  // leaves the next frame's window as it is, which the next marker honours.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_window_q <= 1'b0;
    end else if (abandon && (state_q == SWAP || state_q == SEARCH)) begin
      keep_window_q <= 1'b1;
    end else if (accepted_q) begin
      keep_window_q <= 1'b0;
    end
  end

  // Window registers, on clock gates. The starts of the frames being
  // searched and collected move on at an accepted marker, and the start of
  // each beam's next window is written in the window pass.
  logic window_write;
  logic search_clk;
  logic collect_clk;

  assign window_write = moved_valid_q && state_q == SEARCH && !abandon;

  clock_gate u_search_clock_gate (
    .clk         (clk),
    .enable      (accepted_q),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  clock_gate u_collect_clock_gate (
    .clk         (clk),
    .enable      (accepted_q && !keep_window_q),
    .test_enable (scan_en),
    .gclk        (collect_clk)
  );

  for (genvar b = 0; b < BEAMS; b++) begin : g_window
    logic        next_clk;
    logic [15:0] window_search_q;
    logic [15:0] window_collect_q;
    logic [15:0] window_next_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (window_write && moved_beam_q == 3'(b)),
      .test_enable (scan_en),
      .gclk        (next_clk)
    );

    always_ff @(posedge search_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_search_q <= '0;
      end else begin
        window_search_q <= window_collect_q;
      end
    end

    always_ff @(posedge collect_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_collect_q <= '0;
      end else begin
        window_collect_q <= window_next_q;
      end
    end

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_next_q <= '0;
      end else begin
        window_next_q <= moved_q ? moved_start_q : window_collect_q;
      end
    end

    assign window_search[b] = window_search_q;

    assign result_words[16*(4 + b) +: 16] = window_next_q;
  end

  // Result packet
  logic                 result_valid_q;
  logic [11:0]          result_frame_q;
  logic                 result_merged_q;
  logic                 result_moved_q;
  logic [5:0]           result_tilt_q;
  logic [SUM_WIDTH-1:0] result_sum_q;
  logic [9:0]           result_position_q;

  logic result_clk;

  clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (result_now),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= result_now;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_frame_q    <= '0;
      result_merged_q   <= 1'b0;
      result_moved_q    <= 1'b0;
      result_tilt_q     <= '0;
      result_sum_q      <= '0;
      result_position_q <= '0;
    end else begin
      result_frame_q    <= frame_q - 12'd1;
      result_merged_q   <= merged_search_q;
      result_moved_q    <= moved_q;
      result_tilt_q     <= best_tilt_q;
      result_sum_q      <= best_sum_q;
      result_position_q <= best_position_q;
    end
  end

  assign result_valid = result_valid_q;
  assign result_words[15:0]   = {4'h1, result_frame_q};
  assign result_words[31:16]  = {result_merged_q, result_moved_q, 8'd0, result_tilt_q};
  assign result_words[47:32]  = {3'd0, result_sum_q[18:16], result_position_q};
  assign result_words[63:48]  = result_sum_q[15:0];

endmodule
