// Output link: result packets and read responses, one 16-bit word per
// clk_half cycle. Packets are sequenced in the core domain and the output
// registers on clk_half take each word from a core register that is held
// for two core cycles. The core knows which of its edges is a clk_half edge
// from a phase flop that toggles in step with the clock divider.
module out_tx (
  input  logic             clk,
  input  logic             clk_half,
  input  logic             rst_n,

  // Result from the beam engine
  input  logic             result_valid,
  input  logic [10*16-1:0] result_words,

  // Read responses
  input  logic             reg_read,
  input  logic [5:0]       reg_address,
  input  logic [11:0]      reg_read_data,
  output logic             response_dropped,

  input  logic             error_flag,

  output logic             out_valid,
  output logic [15:0]      out_data,
  output logic             out_err
);

  // Half-rate phase
  // Same reset and toggle as the divider, so half_phase_q is high in the
  // core cycle that follows each rising edge of clk_half.
  logic half_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_phase_q <= 1'b0;
    end else begin
      half_phase_q <= !half_phase_q;
    end
  end

  // Response buffer
  logic [5:0]  response_address_q [4];
  logic [11:0] response_data_q [4];
  logic [2:0]  response_write_q;
  logic [2:0]  response_read_q;
  logic [2:0]  response_count;
  logic        response_full;
  logic        response_push;
  logic        response_pop;

  assign response_count   = response_write_q - response_read_q;
  assign response_full    = response_count[2];
  assign response_push    = reg_read && !response_full;
  assign response_dropped = reg_read && response_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_write_q <= '0;
      response_read_q  <= '0;
    end else begin
      if (response_push) begin
        response_write_q <= response_write_q + 3'd1;
      end
      if (response_pop) begin
        response_read_q <= response_read_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_address_q[response_write_q[1:0]] <= reg_address;
      response_data_q[response_write_q[1:0]]    <= reg_read_data;
    end
  end

  // Pending result
  // Responses already buffered when a result arrives go out before it.
  logic       result_pending_q;
  logic [2:0] result_ahead_q;
  logic       result_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending_q <= 1'b0;
      result_ahead_q   <= '0;
    end else begin
      if (result_valid) begin
        result_pending_q <= 1'b1;
        result_ahead_q   <= response_count - {2'd0, response_pop};
      end else begin
        if (result_start) begin
          result_pending_q <= 1'b0;
        end
        if (response_pop && result_ahead_q != 3'd0) begin
          result_ahead_q <= result_ahead_q - 3'd1;
        end
      end
    end
  end

  // Packet sequencer
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_RESULT,
    SEND_RESPONSE,
    SEND_GAP
  } send_state_t;

  send_state_t send_state_q;
  logic [3:0]  word_index_q;
  logic        word_valid_q;
  logic [15:0] word_q;
  logic        error_q;
  logic        response_start;
  logic [5:0]  head_address;
  logic [11:0] head_data;
  logic [15:0] result_word;

  assign result_start   = half_phase_q && send_state_q == SEND_IDLE && result_pending_q && result_ahead_q == 3'd0;
  assign response_start = half_phase_q && send_state_q == SEND_IDLE && !result_start && response_count != 3'd0;
  assign response_pop   = half_phase_q && send_state_q == SEND_RESPONSE;
  assign head_address   = response_address_q[response_read_q[1:0]];
  assign head_data      = response_data_q[response_read_q[1:0]];

  always_comb begin
    result_word = result_words[15:0];
    for (int i = 1; i < 10; i++) begin
      if (word_index_q == 4'(i)) begin
        result_word = result_words[i*16 +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state_q <= SEND_IDLE;
      word_index_q <= '0;
      word_valid_q <= 1'b0;
      error_q      <= 1'b0;
    end else if (half_phase_q) begin
      error_q <= error_flag;
      case (send_state_q)
        SEND_IDLE: begin
          word_index_q <= 4'd1;
          word_valid_q <= result_start || response_start;
          if (result_start) begin
            send_state_q <= SEND_RESULT;
          end else if (response_start) begin
            send_state_q <= SEND_RESPONSE;
          end
        end
        SEND_RESULT: begin
          word_index_q <= word_index_q + 4'd1;
          if (word_index_q == 4'd9) begin
            send_state_q <= SEND_GAP;
          end
        end
        SEND_RESPONSE: begin
          send_state_q <= SEND_GAP;
        end
        default: begin
          word_valid_q <= 1'b0;
          send_state_q <= SEND_IDLE;
        end
      endcase
    end
  end

  // Output word, zero between packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
    end else if (half_phase_q) begin
      case (send_state_q)
        SEND_IDLE: begin
          if (result_start) begin
            word_q <= result_words[15:0];
          end else if (response_start) begin
            word_q <= {4'h2, 6'd0, head_address};
          end else begin
            word_q <= '0;
          end
        end
        SEND_RESULT: begin
          word_q <= result_word;
        end
        SEND_RESPONSE: begin
          word_q <= {4'h0, head_data};
        end
        default: begin
          word_q <= '0;
        end
      endcase
    end
  end

  // Output registers
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_err   <= 1'b0;
    end else begin
      out_valid <= word_valid_q;
      out_data  <= word_q;
      out_err   <= error_q;
    end
  end

endmodule
