// Scan capture of cat_chip at the pads: load, one capture with scan_en low, unload
`timescale 1ns/1ps

module scan_capture_tb;

  localparam integer CHAINS = 8;
  localparam integer PERIOD_NS = 40;
  localparam integer MAX_CYCLES = 16384;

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

  // Scan enable and the eight scan inputs for each cycle, from the driver
  reg [CHAINS:0] stimulus [0:MAX_CYCLES-1];
  integer cycles;
  integer cycle;
  integer response_file;

  initial begin
    clk_core   = 1'b0;
    rst_n      = 1'b1;
    link_rst_n = 1'b1;
    trst_n     = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    link_clk   = 1'b0;
    tck        = 1'b0;
    link_valid = 1'b0;
    link_data  = 16'h0000;
    tms        = 1'b1;
    tdi        = 1'b0;
  end

  // Cycles
  // Each cycle starts at a rising edge of clk_core. The pads change a
  // quarter period after it, as the tester drives them, and the scan
  // outputs are read just before the next rising edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN_CAPTURE FAIL: no cycle count, or more than %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb("stimulus.mem", stimulus);
    response_file = $fopen("response.txt", "w");
    #1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #(PERIOD_NS / 4) {scan_en, link_data[CHAINS-1:0]} = stimulus[cycle];
      #(PERIOD_NS / 4) clk_core = 1'b0;
      #(PERIOD_NS / 2 - 2) $fdisplay(response_file, "%b", out_data[CHAINS-1:0]);
      #2 clk_core = 1'b1;
    end
    $fclose(response_file);
    $display("SCAN_CAPTURE PADS: %0d cycles", cycles);
    $finish;
  end

endmodule
