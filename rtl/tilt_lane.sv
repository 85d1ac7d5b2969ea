// Tilt lane: one candidate tilt per pass. Each cycle it shifts every beam's
// bins by that beam's 0 to 3 bin offset, sums the six beams for four ridge
// positions and reduces them to the best one. The running maximum keeps the
// lowest position among equal sums, restarts with every pass and is handed to
// the search controller as the pass result when the pass ends. Inside the lane
// positions are counted from -3, and the result gives the ridge position.
module tilt_lane
  import cat_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 stream_first,
  input  logic [BEAMS*64-1:0]  stream,
  input  logic [BEAMS*2-1:0]   shift,
  output logic [SUM_WIDTH-1:0] result_sum,
  output logic [9:0]           result_position
);

  logic lane_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // Bus capture. Position 4g+i-3 of group g needs bins 1 to 3 of the
  // previous word and all of the current one.
  logic [BEAMS*64-1:0] current_q;
  logic [BEAMS*48-1:0] previous_q;
  logic [BEAMS*2-1:0]  shift_q;
  logic                first_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q  <= '0;
      previous_q <= '0;
      first_q    <= 1'b0;
    end else begin
      current_q <= stream;
      first_q   <= stream_first;
      for (int b = 0; b < BEAMS; b++) begin
        previous_q[48*b +: 48] <= current_q[64*b + 16 +: 48];
      end
    end
  end

  // The new offsets come with the first word of a pass
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else if (stream_first) begin
      shift_q <= shift;
    end
  end

  // Per-beam shift
  logic [COUNT_WIDTH-1:0] window  [BEAMS][7];
  logic [SUM_WIDTH-1:0]   operand [4][BEAMS];

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    for (genvar w = 0; w < 3; w++) begin : g_previous
      assign window[b][w] = previous_q[48*b + 16*w +: 16];
    end
    for (genvar w = 3; w < 7; w++) begin : g_current
      assign window[b][w] = current_q[64*b + 16*(w-3) +: 16];
    end

    logic [3:0] pick;

    for (genvar d = 0; d < 4; d++) begin : g_pick
      assign pick[d] = shift_q[2*b +: 2] == 2'(d);
    end

    for (genvar i = 0; i < 4; i++) begin : g_select
      assign operand[i][b] = {3'b000, ({COUNT_WIDTH{pick[0]}} & window[b][i])
                                    | ({COUNT_WIDTH{pick[1]}} & window[b][i + 1])
                                    | ({COUNT_WIDTH{pick[2]}} & window[b][i + 2])
                                    | ({COUNT_WIDTH{pick[3]}} & window[b][i + 3])};
    end
  end

  // Group of four positions. The groups of a pass run from 0 (positions -3
  // to 0) to 255 (positions 1017 to 1020).
  logic       tree_first_q;
  logic [7:0] tree_group_q;
  logic       sum_first_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_first_q <= 1'b0;
      tree_group_q <= '0;
      sum_first_q  <= 1'b0;
    end else begin
      tree_first_q <= first_q;
      tree_group_q <= first_q ? 8'd0 : tree_group_q + 8'd1;
      sum_first_q  <= tree_first_q;
    end
  end

  // Carry-save tree, six beams to two vectors per position. Positions
  // outside 0 to 1017 leave the tree as zero, so that they never win.
  logic [SUM_WIDTH-1:0] save_q  [4];
  logic [SUM_WIDTH-1:0] carry_q [4];
  logic                 lower_excluded;
  logic                 upper_excluded;

  assign lower_excluded = first_q;
  assign upper_excluded = !first_q && tree_group_q == 8'd254;

  for (genvar i = 0; i < 4; i++) begin : g_tree
    logic [SUM_WIDTH-1:0] save_low;
    logic [SUM_WIDTH-1:0] carry_low;
    logic [SUM_WIDTH-1:0] save_high;
    logic [SUM_WIDTH-1:0] carry_high;
    logic [SUM_WIDTH-1:0] save_mid;
    logic [SUM_WIDTH-1:0] carry_mid;
    logic [SUM_WIDTH-1:0] save_out;
    logic [SUM_WIDTH-1:0] carry_out;

    assign save_low   = operand[i][0] ^ operand[i][1] ^ operand[i][2];
    assign carry_low  = ((operand[i][0] & operand[i][1]) | (operand[i][0] & operand[i][2])
                        | (operand[i][1] & operand[i][2])) << 1;
    assign save_high  = operand[i][3] ^ operand[i][4] ^ operand[i][5];
    assign carry_high = ((operand[i][3] & operand[i][4]) | (operand[i][3] & operand[i][5])
                        | (operand[i][4] & operand[i][5])) << 1;
    assign save_mid   = save_low ^ carry_low ^ save_high;
    assign carry_mid  = ((save_low & carry_low) | (save_low & save_high)
                        | (carry_low & save_high)) << 1;
    assign save_out   = save_mid ^ carry_mid ^ carry_high;
    assign carry_out  = ((save_mid & carry_mid) | (save_mid & carry_high)
                        | (carry_mid & carry_high)) << 1;

    logic excluded;

    assign excluded = (lower_excluded && i < 3) || (upper_excluded && i > 0);

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        save_q[i]  <= '0;
        carry_q[i] <= '0;
      end else begin
        save_q[i]  <= excluded ? '0 : save_out;
        carry_q[i] <= excluded ? '0 : carry_out;
      end
    end
  end

  // Sums
  logic [SUM_WIDTH-1:0] sum_q [4];

  for (genvar i = 0; i < 4; i++) begin : g_sum
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q[i] <= '0;
      end else begin
        sum_q[i] <= save_q[i] + carry_q[i];
      end
    end
  end

  // Best of four; the lowest position wins a tie
  logic [SUM_WIDTH-1:0] candidate_sum_q;
  logic [9:0]           candidate_position_q;
  logic                 candidate_first_q;
  logic                 candidate_last_q;
  logic [7:0]           sum_group;
  logic [1:0]           winner;
  logic                 above_1_0;
  logic                 above_2_0;
  logic                 above_3_0;
  logic                 above_2_1;
  logic                 above_3_1;
  logic                 above_3_2;

  assign sum_group = tree_group_q - 8'd1;
  assign above_1_0 = sum_q[1] > sum_q[0];
  assign above_2_0 = sum_q[2] > sum_q[0];
  assign above_3_0 = sum_q[3] > sum_q[0];
  assign above_2_1 = sum_q[2] > sum_q[1];
  assign above_3_1 = sum_q[3] > sum_q[1];
  assign above_3_2 = sum_q[3] > sum_q[2];

  always_comb begin
    if (above_3_0 && above_3_1 && above_3_2) begin
      winner = 2'd3;
    end else if (above_2_0 && above_2_1) begin
      winner = 2'd2;
    end else if (above_1_0) begin
      winner = 2'd1;
    end else begin
      winner = 2'd0;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_sum_q      <= '0;
      candidate_position_q <= '0;
      candidate_first_q    <= 1'b0;
      candidate_last_q     <= 1'b0;
    end else begin
      candidate_sum_q      <= sum_q[winner];
      candidate_position_q <= {sum_group, winner};
      candidate_first_q    <= sum_first_q;
      candidate_last_q     <= sum_group == 8'd255;
    end
  end

  // Running maximum, one cycle
  logic [SUM_WIDTH-1:0] maximum_sum_q;
  logic [9:0]           maximum_position_q;
  logic [SUM_WIDTH-1:0] result_sum_q;
  logic [9:0]           result_position_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      maximum_sum_q      <= '0;
      maximum_position_q <= '0;
    end else if (candidate_first_q || candidate_sum_q > maximum_sum_q) begin
      maximum_sum_q      <= candidate_sum_q;
      maximum_position_q <= candidate_position_q;
    end
  end

  // The pass result is taken once the maximum has seen group 255. A lane
  // position below 3 only wins when every sum of the tilt is zero, and its
  // ridge is then at 0.
  logic maximum_last_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      maximum_last_q    <= 1'b0;
      result_sum_q      <= '0;
      result_position_q <= '0;
    end else begin
      maximum_last_q <= candidate_last_q;
      if (maximum_last_q) begin
        result_sum_q      <= maximum_sum_q;
        result_position_q <= (maximum_position_q < 10'd3) ? 10'd0 : maximum_position_q - 10'd3;
      end
    end
  end

  assign result_sum      = result_sum_q;
  assign result_position = result_position_q;

endmodule
