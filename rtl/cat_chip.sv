// CAT chip: the pad ring around cat_core. Pads are listed in ring order
// (south and north left to right, east and west bottom to top) and named
// after their pads, with the supply pads numbered in that order.
module cat_chip (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         link_clk,
  input  wire         link_rst_n,
  input  wire         link_valid,
  input  wire  [15:0] link_data,
  output wire         out_clk,
  output wire         out_valid,
  output wire  [15:0] out_data,
  output wire         out_err,
  input  wire         tck,
  input  wire         trst_n,
  input  wire         tms,
  input  wire         tdi,
  output wire         tdo
);

  // Pad to core
  logic        from_pad_clk_core;
  logic        from_pad_rst_n;
  logic        from_pad_test_mode;
  logic        from_pad_scan_en;
  logic        from_pad_link_clk;
  logic        from_pad_link_rst_n;
  logic        from_pad_link_valid;
  logic [15:0] from_pad_link_data;
  logic        from_pad_tck;
  logic        from_pad_trst_n;
  logic        from_pad_tms;
  logic        from_pad_tdi;

  // Core to pad
  logic        to_pad_out_clk;
  logic        to_pad_out_valid;
  logic [15:0] to_pad_out_data;
  logic        to_pad_out_err;
  logic        to_pad_tdo;
  logic        to_pad_tdo_enable;

  cat_core u_core (
    .clk_core   (from_pad_clk_core),
    .rst_n      (from_pad_rst_n),
    .test_mode  (from_pad_test_mode),
    .scan_en    (from_pad_scan_en),
    .link_clk   (from_pad_link_clk),
    .link_rst_n (from_pad_link_rst_n),
    .link_valid (from_pad_link_valid),
    .link_data  (from_pad_link_data),
    .out_clk    (to_pad_out_clk),
    .out_valid  (to_pad_out_valid),
    .out_data   (to_pad_out_data),
    .out_err    (to_pad_out_err),
    .tck        (from_pad_tck),
    .trst_n     (from_pad_trst_n),
    .tms        (from_pad_tms),
    .tdi        (from_pad_tdi),
    .tdo        (to_pad_tdo),
    .tdo_en     (to_pad_tdo_enable)
  );

  // South edge
  sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (from_pad_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (from_pad_rst_n)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (from_pad_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (from_pad_scan_en)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

  sg13g2_IOPadIn u_pad_tck (
    .pad (tck),
    .p2c (from_pad_tck)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad (tms),
    .p2c (from_pad_tms)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad (tdi),
    .p2c (from_pad_tdi)
  );

  sg13g2_IOPadTriOut30mA u_pad_tdo (
    .pad    (tdo),
    .c2p    (to_pad_tdo),
    .c2p_en (to_pad_tdo_enable)
  );

  sg13g2_IOPadIn u_pad_trst_n (
    .pad (trst_n),
    .p2c (from_pad_trst_n)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_1 ();

  // East edge
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_1 ();

  sg13g2_IOPadOut30mA u_pad_out_err (
    .pad (out_err),
    .c2p (to_pad_out_err)
  );

  sg13g2_IOPadOut30mA u_pad_out_data_0 (
    .pad (out_data[0]),
    .c2p (to_pad_out_data[0])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_1 (
    .pad (out_data[1]),
    .c2p (to_pad_out_data[1])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_2 (
    .pad (out_data[2]),
    .c2p (to_pad_out_data[2])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_3 (
    .pad (out_data[3]),
    .c2p (to_pad_out_data[3])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_4 (
    .pad (out_data[4]),
    .c2p (to_pad_out_data[4])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_5 (
    .pad (out_data[5]),
    .c2p (to_pad_out_data[5])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_6 (
    .pad (out_data[6]),
    .c2p (to_pad_out_data[6])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_7 (
    .pad (out_data[7]),
    .c2p (to_pad_out_data[7])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

  sg13g2_IOPadOut30mA u_pad_out_clk (
    .pad (out_clk),
    .c2p (to_pad_out_clk)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_2 ();

  sg13g2_IOPadOut30mA u_pad_out_valid (
    .pad (out_valid),
    .c2p (to_pad_out_valid)
  );

  sg13g2_IOPadOut30mA u_pad_out_data_8 (
    .pad (out_data[8]),
    .c2p (to_pad_out_data[8])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_9 (
    .pad (out_data[9]),
    .c2p (to_pad_out_data[9])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_10 (
    .pad (out_data[10]),
    .c2p (to_pad_out_data[10])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_11 (
    .pad (out_data[11]),
    .c2p (to_pad_out_data[11])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_12 (
    .pad (out_data[12]),
    .c2p (to_pad_out_data[12])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_13 (
    .pad (out_data[13]),
    .c2p (to_pad_out_data[13])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_14 (
    .pad (out_data[14]),
    .c2p (to_pad_out_data[14])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_15 (
    .pad (out_data[15]),
    .c2p (to_pad_out_data[15])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

  // North edge
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_3 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_3 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_4 ();

  // West edge
  sg13g2_IOPadIn u_pad_link_rst_n (
    .pad (link_rst_n),
    .p2c (from_pad_link_rst_n)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

  sg13g2_IOPadIn u_pad_link_data_0 (
    .pad (link_data[0]),
    .p2c (from_pad_link_data[0])
  );

  sg13g2_IOPadIn u_pad_link_data_1 (
    .pad (link_data[1]),
    .p2c (from_pad_link_data[1])
  );

  sg13g2_IOPadIn u_pad_link_data_2 (
    .pad (link_data[2]),
    .p2c (from_pad_link_data[2])
  );

  sg13g2_IOPadIn u_pad_link_data_3 (
    .pad (link_data[3]),
    .p2c (from_pad_link_data[3])
  );

  sg13g2_IOPadIn u_pad_link_data_4 (
    .pad (link_data[4]),
    .p2c (from_pad_link_data[4])
  );

  sg13g2_IOPadIn u_pad_link_data_5 (
    .pad (link_data[5]),
    .p2c (from_pad_link_data[5])
  );

  sg13g2_IOPadIn u_pad_link_data_6 (
    .pad (link_data[6]),
    .p2c (from_pad_link_data[6])
  );

  sg13g2_IOPadIn u_pad_link_data_7 (
    .pad (link_data[7]),
    .p2c (from_pad_link_data[7])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_5 ();

  sg13g2_IOPadIn u_pad_link_clk (
    .pad (link_clk),
    .p2c (from_pad_link_clk)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_5 ();

  sg13g2_IOPadIn u_pad_link_valid (
    .pad (link_valid),
    .p2c (from_pad_link_valid)
  );

  sg13g2_IOPadIn u_pad_link_data_8 (
    .pad (link_data[8]),
    .p2c (from_pad_link_data[8])
  );

  sg13g2_IOPadIn u_pad_link_data_9 (
    .pad (link_data[9]),
    .p2c (from_pad_link_data[9])
  );

  sg13g2_IOPadIn u_pad_link_data_10 (
    .pad (link_data[10]),
    .p2c (from_pad_link_data[10])
  );

  sg13g2_IOPadIn u_pad_link_data_11 (
    .pad (link_data[11]),
    .p2c (from_pad_link_data[11])
  );

  sg13g2_IOPadIn u_pad_link_data_12 (
    .pad (link_data[12]),
    .p2c (from_pad_link_data[12])
  );

  sg13g2_IOPadIn u_pad_link_data_13 (
    .pad (link_data[13]),
    .p2c (from_pad_link_data[13])
  );

  sg13g2_IOPadIn u_pad_link_data_14 (
    .pad (link_data[14]),
    .p2c (from_pad_link_data[14])
  );

  sg13g2_IOPadIn u_pad_link_data_15 (
    .pad (link_data[15]),
    .p2c (from_pad_link_data[15])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_5 ();

endmodule
