// Link receiver: the pads are captured on link_clk in one cluster of
// registers and written into an 8-deep FIFO, which the core drains one word
// per core cycle. The write pointer crosses in Gray code through a two-flop
// synchronizer. rst_n resets both sides. A link reset resets no flop here:
// its synchronized level stops the capture on the link side and makes the
// core side drop what the FIFO still holds, so the pointers stay equal and
// the registers that the parser reads change only on a clock edge.
module link_rx (
  input  logic        link_clk,
  input  logic        link_side_rst_n,
  input  logic        capture_enable,
  input  logic        link_valid,
  input  logic [15:0] link_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        flush
);

  assign flush = !read_enable;

  // Capture cluster
  logic        capture_valid_q;
  logic [15:0] capture_data_q;

  always_ff @(posedge link_clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= link_valid && capture_enable;
    end
  end

  always_ff @(posedge link_clk) begin
    capture_data_q <= link_data;
  end

  // Write side
  // There is no full check. The core drains a word every core cycle, which
  // outruns the link by 4:3, so the FIFO never holds more than about four.
  logic [15:0] fifo_q [8];
  logic [3:0]  write_pointer_q;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray_q;

  assign write_pointer_next = write_pointer_q + 4'd1;

  always_ff @(posedge link_clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (capture_valid_q) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge link_clk) begin
    if (capture_valid_q) begin
      fifo_q[write_pointer_q[2:0]] <= capture_data_q;
    end
  end

  // Write pointer into the core domain
  logic [3:0] write_gray_sync;

  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  // Read side
  // While the link is in reset, words still in the FIFO are read and
  // dropped, so the pointers stay equal without a reset of either.
  logic [3:0] read_pointer_q;
  logic [3:0] read_gray;
  logic       fifo_empty;

  assign read_gray  = read_pointer_q ^ (read_pointer_q >> 1);
  assign fifo_empty = read_gray == write_gray_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      word_valid     <= 1'b0;
    end else begin
      word_valid <= !fifo_empty && read_enable;
      if (!fifo_empty) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
    end
  end

  // Words are only read once the synchronized pointer shows them written.
  always_ff @(posedge clk) begin
    if (!fifo_empty) begin
      word <= fifo_q[read_pointer_q[2:0]];
    end
  end

endmodule
