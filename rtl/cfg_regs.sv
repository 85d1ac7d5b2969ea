// Configuration registers. ALIGN, GAIN and RIDGE_MIN are written into a
// staged copy and committed together when the parser pushes a frame marker,
// so a frame is searched with the values written before its marker on the
// link. The error counters saturate at 4,095 and are cleared by any write.
module cfg_regs (
  input  logic              clk,
  input  logic              rst_n,

  // Access from the link
  input  logic              reg_write,
  input  logic [5:0]        reg_address,
  input  logic [11:0]       reg_write_data,
  output logic [11:0]       reg_read_data,
  input  logic              marker_push,

  // Counter increments
  input  logic              event_dropped,
  input  logic              queue_dropped,
  input  logic              marker_refused,
  input  logic              config_error,
  input  logic              response_dropped,

  // Status
  input  logic [11:0]       frame_number,
  input  logic              search_busy,
  input  logic              clear_busy,
  input  logic              mbist_active,

  // Committed values for the beam engine
  output logic [6*11-1:0]   align,
  output logic [6*5-1:0]    gain,
  output logic [11:0]       ridge_min,
  output logic              error_flag
);

  localparam logic [5:0]  ADDRESS_RIDGE_MIN  = 6'h10;
  localparam logic [5:0]  ADDRESS_DROPPED    = 6'h18;
  localparam logic [5:0]  ADDRESS_OVERRUNS   = 6'h19;
  localparam logic [5:0]  ADDRESS_CFG_ERRORS = 6'h1A;
  localparam logic [5:0]  ADDRESS_FRAME      = 6'h1B;
  localparam logic [5:0]  ADDRESS_STATUS     = 6'h1C;
  localparam logic [5:0]  ADDRESS_ID         = 6'h1F;
  localparam logic [11:0] CHIP_ID            = 12'hCA7;

  // Gain clamp to -8..8
  // Only the field [4:0] is written; bits above it are ignored, so the field
  // is sign-extended before the clamp.
  logic signed [4:0] gain_field;
  logic        [4:0] gain_clamped;

  assign gain_field = reg_write_data[4:0];

  always_comb begin
    if (gain_field > 5'sd8) begin
      gain_clamped = 5'd8;
    end else if (gain_field < -5'sd8) begin
      gain_clamped = 5'h18;
    end else begin
      gain_clamped = gain_field;
    end
  end

  // Staged and committed values
  logic [10:0] align_staged_q [6];
  logic [4:0]  gain_staged_q [6];
  logic [11:0] ridge_min_staged_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 6; b++) begin
        align_staged_q[b] <= '0;
        gain_staged_q[b]  <= '0;
      end
      ridge_min_staged_q <= 12'd1;
    end else if (reg_write) begin
      for (int b = 0; b < 6; b++) begin
        if (reg_address == 6'(b)) begin
          align_staged_q[b] <= reg_write_data[10:0];
        end
        if (reg_address == 6'(8 + b)) begin
          gain_staged_q[b] <= gain_clamped;
        end
      end
      if (reg_address == ADDRESS_RIDGE_MIN) begin
        ridge_min_staged_q <= reg_write_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align     <= '0;
      gain      <= '0;
      ridge_min <= 12'd1;
    end else if (marker_push) begin
      for (int b = 0; b < 6; b++) begin
        align[b*11 +: 11] <= align_staged_q[b];
        gain[b*5 +: 5]    <= gain_staged_q[b];
      end
      ridge_min <= ridge_min_staged_q;
    end
  end

  // Error counters
  // A count in the cycle of a clearing write is kept, so the counter
  // restarts from the increment instead of from zero.
  logic [11:0] dropped_q;
  logic [11:0] overruns_q;
  logic [11:0] config_errors_q;
  logic [1:0]  dropped_increment;
  logic [1:0]  config_error_increment;
  logic [12:0] dropped_sum;
  logic [12:0] overruns_sum;
  logic [12:0] config_errors_sum;
  logic        clear_dropped;
  logic        clear_overruns;
  logic        clear_config_errors;

  // An event refused by the parser and an older one dropped by its queue
  // can meet in one cycle.
  assign dropped_increment      = {1'b0, event_dropped} + {1'b0, queue_dropped};
  assign config_error_increment = {1'b0, config_error} + {1'b0, response_dropped};

  assign clear_dropped       = reg_write && reg_address == ADDRESS_DROPPED;
  assign clear_overruns      = reg_write && reg_address == ADDRESS_OVERRUNS;
  assign clear_config_errors = reg_write && reg_address == ADDRESS_CFG_ERRORS;

  assign dropped_sum       = (clear_dropped ? 13'd0 : {1'b0, dropped_q}) + {11'd0, dropped_increment};
  assign overruns_sum      = (clear_overruns ? 13'd0 : {1'b0, overruns_q}) + {12'd0, marker_refused};
  assign config_errors_sum = (clear_config_errors ? 13'd0 : {1'b0, config_errors_q}) + {11'd0, config_error_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q       <= '0;
      overruns_q      <= '0;
      config_errors_q <= '0;
    end else begin
      dropped_q       <= dropped_sum[12] ? 12'hFFF : dropped_sum[11:0];
      overruns_q      <= overruns_sum[12] ? 12'hFFF : overruns_sum[11:0];
      config_errors_q <= config_errors_sum[12] ? 12'hFFF : config_errors_sum[11:0];
    end
  end

  assign error_flag = |{dropped_q, overruns_q, config_errors_q};

  // Read mux
  always_comb begin
    reg_read_data = '0;
    for (int b = 0; b < 6; b++) begin
      if (reg_address == 6'(b)) begin
        reg_read_data = {{1{align_staged_q[b][10]}}, align_staged_q[b]};
      end
      if (reg_address == 6'(8 + b)) begin
        reg_read_data = {{7{gain_staged_q[b][4]}}, gain_staged_q[b]};
      end
    end
    case (reg_address)
      ADDRESS_RIDGE_MIN:  reg_read_data = ridge_min_staged_q;
      ADDRESS_DROPPED:    reg_read_data = dropped_q;
      ADDRESS_OVERRUNS:   reg_read_data = overruns_q;
      ADDRESS_CFG_ERRORS: reg_read_data = config_errors_q;
      ADDRESS_FRAME:      reg_read_data = frame_number;
      ADDRESS_STATUS:     reg_read_data = {9'd0, mbist_active, clear_busy, search_busy};
      ADDRESS_ID:         reg_read_data = CHIP_ID;
      default:            ;
    endcase
  end

endmodule
