// Aligner of one beam. It streams the frozen bank one word per cycle from the
// pass's base offset, which is a word address plus a rotation of 0 to 3 bins,
// and puts four aligned bins per cycle on the lane bus. Words outside the
// bank read as zero. The rotation changes three cycles after the load, when
// the last word of the previous pass has gone out.
module beam_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_load,
  input  logic        stream_read,
  input  logic [11:0] stream_base,
  output logic        frozen_read,
  output logic [7:0]  frozen_address,
  input  logic [63:0] frozen_data,
  output logic [63:0] aligned
);

  logic [9:0]  word_q;
  logic        read_q;
  logic [1:0]  rotation_next_q;
  logic [1:0]  rotation_q;
  logic [2:0]  load_delay_q;
  logic [1:0]  data_valid_q;
  logic [63:0] masked_data;
  logic [63:0] previous_q;
  logic [15:0] window [8];
  logic [63:0] aligned_q;

  // Read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q          <= '0;
      read_q          <= 1'b0;
      rotation_next_q <= '0;
    end else begin
      read_q <= stream_read;
      if (stream_load) begin
        word_q          <= stream_base[11:2];
        rotation_next_q <= stream_base[1:0];
      end else begin
        word_q <= word_q + 10'd1;
      end
    end
  end

  assign frozen_read    = read_q && word_q[9:8] == 2'b00;
  assign frozen_address = word_q[7:0];

  // Valid data and rotation timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_q <= '0;
      load_delay_q <= '0;
      rotation_q   <= '0;
    end else begin
      data_valid_q <= {data_valid_q[0], frozen_read};
      load_delay_q <= {load_delay_q[1:0], stream_load};
      if (load_delay_q[2]) begin
        rotation_q <= rotation_next_q;
      end
    end
  end

  assign masked_data = data_valid_q[1] ? frozen_data : 64'd0;

  // Rotation across two words
  for (genvar i = 0; i < 4; i++) begin : g_window
    assign window[i]     = previous_q[16*i +: 16];
    assign window[i + 4] = masked_data[16*i +: 16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q <= '0;
      aligned_q  <= '0;
    end else begin
      previous_q <= masked_data;
      for (int i = 0; i < 4; i++) begin
        case (rotation_q)
          2'd0: aligned_q[16*i +: 16] <= window[i];
          2'd1: aligned_q[16*i +: 16] <= window[i + 1];
          2'd2: aligned_q[16*i +: 16] <= window[i + 2];
          default: aligned_q[16*i +: 16] <= window[i + 3];
        endcase
      end
    end
  end

  assign aligned = aligned_q;

endmodule
