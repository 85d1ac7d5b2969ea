// Scan output multiplexer from the kit, test_mode high picks the chain
module scan_out_mux (
  input  logic functional,
  input  logic chain,
  input  logic test_mode,
  output logic pad_out
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (chain),
    .S  (test_mode),
    .X  (pad_out)
  );

endmodule
