// Chip-level testbench of cat_chip
`timescale 1ns/1ps

module cat_tb;

  // Clocks
  localparam real LINK_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 40.0;
  localparam real LINK_LAUNCH_NS = 2.0;

  real core_period_ns = 7.5;

  // The overflow run moves the link clock off its nominal period
  real link_period_ns = LINK_PERIOD_NS;

  logic clk_core = 1'b0;
  logic link_clk = 1'b0;
  logic tck = 1'b0;

  // The three clocks start at unrelated phases, and no rising tck edge ever
  // meets a clk_core or link_clk edge, so boundary captures are exact.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 7.5;
    end
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  // The high phase is cut to whole picoseconds and the low phase takes the
  // rest, so that a period such as 9.999 ns is kept exactly. A period changed
  // during the high phase sets the length of that cycle.
  initial begin
    real high_ns;
    #3.1;
    forever begin
      high_ns = $floor(link_period_ns * 500.0) / 1000.0;
      link_clk = 1'b1;
      #(high_ns);
      link_clk = 1'b0;
      #(link_period_ns - high_ns);
    end
  end

  initial begin
    #11.9;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  // Pads
  logic        rst_n = 1'b1;
  logic        link_rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        link_valid = 1'b0;
  logic [15:0] link_data = 16'h0000;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo_pull = 1'b1;

  wire         out_clk;
  wire         out_valid;
  wire  [15:0] out_data;
  wire         out_err;
  wire         tdo;

  // The tdo pull resistor is switched during each tck cycle to tell a
  // driven pad from a floating one.
  assign (weak0, weak1) tdo = tdo_pull;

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

  // Verdict
  int    error_count = 0;
  string test_name = "";
  real   watchdog_ns = 100000.0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("note at %.1f ns: %s", $realtime, message);
  endfunction

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  `include "tb_link.svh"
  `include "tb_reference.svh"
  `include "tb_jtag.svh"
  `include "tb_resets.svh"
  `include "tb_cases.svh"
  `include "tb_overflow.svh"
  `include "tb_mbist_tap.svh"

  task automatic finish_run();
    if (packet_words.size() != 0) begin
      fail($sformatf("a packet of %0d words is still open", packet_words.size()));
    end
    if (result_queue.size() != 0) begin
      fail($sformatf("%0d result packets arrived that no check expected", result_queue.size()));
    end
    if (response_queue.size() != 0) begin
      fail($sformatf("%0d read responses arrived that no check expected", response_queue.size()));
    end
    note($sformatf("run %s ends, watchdog at %.0f ns", test_name, watchdog_ns));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in run %s)", error_count, test_name);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going after %.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    #0.5;
    case (test_name)
      "workload": run_case("workload", 1'b1);
      "config":   run_case("config", 1'b0);
      "hazards":  run_case("hazards", 1'b0);
      "overrun":  run_case("overrun", 1'b0);
      "search":   run_case("search", 1'b0);
      "tracking": run_case("tracking", 1'b0);
      "saturation": run_case("saturation", 1'b0);
      "overflow": run_overflow();
      "resets":   run_resets();
      "reset_min": run_reset_min();
      "mbist":    run_mbist();
      "tap":      run_tap();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
