// Reset release flop of one unit, behind the core reset synchronizer
module reset_release (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_q;

  // Kept, so that synthesis does not merge the copies of all units into one
  (* keep *)
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  // Scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : release_q;

endmodule
