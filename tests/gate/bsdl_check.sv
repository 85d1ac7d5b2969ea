// Pad-level player for the BSDL check: one stimulus line per tck cycle
`timescale 1ns/1ps

module bsdl_check_tb;

  localparam integer PERIOD_NS = 40;
  localparam integer INPUTS = 23;
  localparam integer OUTPUTS = 19;

  reg         clk_core;
  reg         rst_n;
  reg         test_mode;
  reg         scan_en;
  reg         link_clk;
  reg         link_rst_n;
  reg         link_valid;
  reg  [15:0] link_data;
  reg         tck;
  reg         trst_n;
  reg         tms;
  reg         tdi;
  wire        out_clk;
  wire        out_valid;
  wire [15:0] out_data;
  wire        out_err;
  wire        tdo;

  cat_chip dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .link_valid (link_valid),
    .link_data  (link_data),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_err    (out_err),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo)
  );

  // Pads in the order of the driver's vectors, bit 0 first
  reg  [INPUTS-1:0]  drive;
  wire [OUTPUTS-1:0] seen;

  always @(*) begin
    clk_core   = drive[0];
    rst_n      = drive[1];
    test_mode  = drive[2];
    scan_en    = drive[3];
    link_clk   = drive[4];
    link_rst_n = drive[5];
    link_valid = drive[6];
    link_data  = drive[22:7];
  end

  assign seen = {out_data, out_err, out_valid, out_clk};

  integer stimulus;
  integer response;
  integer items;
  integer cycles;
  reg     mode;
  reg     data;
  reg     reset_n;
  reg [INPUTS-1:0] next_drive;
  reg [1023:0] path;

  // Each cycle starts at a falling edge of tck. The pads change 5 ns into
  // it, and tdo, its enable and the outputs are taken 2 ns before the
  // rising edge, where a board samples tdo.
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    drive = '0;
    cycles = 0;
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("BSDL_PLAYER FAIL: no +stimulus= given");
      $finish;
    end
    stimulus = $fopen(path, "r");
    if (!$value$plusargs("response=%s", path)) begin
      $display("BSDL_PLAYER FAIL: no +response= given");
      $finish;
    end
    response = $fopen(path, "w");
    if (stimulus == 0 || response == 0) begin
      $display("BSDL_PLAYER FAIL: cannot open the stimulus or response file");
      $finish;
    end
    $fdisplay(response, "inputs clk_core rst_n test_mode scan_en link_clk link_rst_n link_valid link_data[0:15]");
    $fdisplay(response, "outputs out_clk out_valid out_err out_data[0:15]");
    forever begin
      items = $fscanf(stimulus, "%b %b %b %b\n", mode, data, reset_n, next_drive);
      if (items != 4) begin
        $fdisplay(response, "end %0d", cycles);
        $fclose(response);
        $display("BSDL_PLAYER DONE: %0d tck cycles", cycles);
        $finish;
      end
      #5;
      tms = mode;
      tdi = data;
      trst_n = reset_n;
      drive = next_drive;
      #(PERIOD_NS / 2 - 7);
      $fdisplay(response, "%b %b %b", tdo, dut.u_pad_tdo.c2p_en, seen);
      #2 tck = 1'b1;
      #(PERIOD_NS / 2) tck = 1'b0;
      cycles = cycles + 1;
    end
  end

endmodule
