// Divide-by-two toggle flop
module clock_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div
);

  logic toggle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= ~toggle_q;
    end
  end

  assign clk_div = toggle_q;

endmodule
