// CAT core: everything inside the pad ring. In test mode every domain runs
// from clk_core through the clock muxes and the reset synchronizers are
// bypassed. The output pads are driven by the boundary register under EXTEST
// and out_data[7:0] carry the scan chain outputs in test mode.
module cat_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Link input
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_valid,
  input  logic [15:0] link_data,

  // Output link
  output logic        out_clk,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_err,

  // JTAG
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en
);

  // Clocks
  logic link_clk_muxed;
  logic tck_muxed;
  logic half_divided;
  logic clk_half;

  clock_mux u_link_clk_mux (
    .clk0    (link_clk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (link_clk_muxed)
  );

  clock_mux u_tck_mux (
    .clk0    (tck),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (tck_muxed)
  );

  // Resets
  logic core_rst_n;
  logic link_side_rst_n;
  logic fifo_rst_n;
  logic tap_rst_n;
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_link_reset_sync (
    .clk       (link_clk_muxed),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_side_rst_n)
  );

  reset_sync u_fifo_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_rst_n)
  );

  // link_rst_n resets no register of the link path. Its synchronized levels
  // stop the capture and make the core side drop the FIFO's words, because
  // the parser's strobes go to units that it must not reset, and a clear of
  // the parser would reach them in mid-cycle.
  logic link_capture_enable;
  logic link_read_enable;

  reset_sync u_link_capture_sync (
    .clk       (link_clk_muxed),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_capture_enable)
  );

  reset_sync u_link_read_sync (
    .clk       (clk_core),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_read_enable)
  );

  reset_sync u_tck_reset_sync (
    .clk       (tck_muxed),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // Scan enable
  // The scan_en pad reaches the scan flops and clock gates only in test mode,
  // so that in the functional modes it is no timed input of every flop.
  logic scan_enable;

  scan_enable_gate u_scan_enable_gate (
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_enable (scan_enable)
  );

  // Core reset release per unit
  // Each large unit gets its own release flop, one cycle behind the core
  // synchronizer, so that no single net carries the reset to every flop.
  // The engine has one per beam, lane and search controller inside.
  logic registers_rst_n;
  logic output_rst_n;
  logic mbist_rst_n;

  reset_release u_registers_reset (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (registers_rst_n)
  );

  reset_release u_output_reset (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (output_rst_n)
  );

  reset_release u_mbist_reset (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (mbist_rst_n)
  );

  // Half-rate clock
  // The divider is released with out_tx, whose phase flop toggles in step.
  clock_div2 u_half_div (
    .clk     (clk_core),
    .rst_n   (output_rst_n),
    .clk_div (half_divided)
  );

  clock_mux u_half_mux (
    .clk0    (half_divided),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_half)
  );

  // Link receiver and parser
  logic        word_valid;
  logic [15:0] word;
  logic        link_flush;

  link_rx u_link_rx (
    .link_clk        (link_clk_muxed),
    .link_side_rst_n (link_side_rst_n),
    .capture_enable  (link_capture_enable),
    .link_valid      (link_valid),
    .link_data       (link_data),
    .clk             (clk_core),
    .rst_n           (fifo_rst_n),
    .read_enable     (link_read_enable),
    .word_valid      (word_valid),
    .word            (word),
    .flush           (link_flush)
  );

  logic        accept_events;
  logic        marker_ready;
  logic        mbist_starting;
  logic        event_valid;
  logic [2:0]  event_beam;
  logic [9:0]  event_bin;
  logic        marker_push;
  logic        marker_refused;
  logic        reg_write;
  logic        reg_read;
  logic [5:0]  reg_address;
  logic [11:0] reg_write_data;
  logic        event_dropped;
  logic        queue_dropped;
  logic        config_error;

  link_parser u_link_parser (
    .clk              (clk_core),
    .rst_n            (fifo_rst_n),
    .word_valid       (word_valid),
    .word             (word),
    .flush            (link_flush),
    .accept_events    (accept_events),
    .marker_ready     (marker_ready),
    .mbist_starting   (mbist_starting),
    .event_valid      (event_valid),
    .event_beam       (event_beam),
    .event_bin        (event_bin),
    .marker_push      (marker_push),
    .marker_refused   (marker_refused),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .event_dropped    (event_dropped),
    .config_error     (config_error)
  );

  // Strobes only on clock edges
  // The queues, the search unit, the registers and out_tx sample these
  // strobes and are kept across a link reset. A strobe that moves in the
  // low phase of clk_core, other than in a core reset, would reach them in
  // mid-cycle. One edge per process, so that synthesis reads each as an
  // empty clocked process once the assertions are dropped.
  logic [7:0] parser_strobes;

  assign parser_strobes = {word_valid, event_valid, marker_push, marker_refused, reg_write, reg_read,
                           event_dropped, config_error};

  for (genvar i = 0; i < 8; i++) begin : g_strobe_check
    always @(posedge parser_strobes[i]) begin
      rise_on_clock_edge: assert (clk_core || !rst_n || test_mode);
    end

    always @(negedge parser_strobes[i]) begin
      fall_on_clock_edge: assert (clk_core || !rst_n || test_mode);
    end
  end

  // Configuration registers
  logic [11:0]     reg_read_data;
  logic            response_dropped;
  logic [11:0]     frame_number;
  logic            search_busy;
  logic            clear_busy;
  logic            mbist_active;
  logic [6*11-1:0] align;
  logic [6*5-1:0]  gain;
  logic [11:0]     ridge_min;
  logic            error_flag;

  cfg_regs u_cfg_regs (
    .clk              (clk_core),
    .rst_n            (registers_rst_n),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .marker_push      (marker_push),
    .event_dropped    (event_dropped),
    .queue_dropped    (queue_dropped),
    .marker_refused   (marker_refused),
    .config_error     (config_error),
    .response_dropped (response_dropped),
    .frame_number     (frame_number),
    .search_busy      (search_busy),
    .clear_busy       (clear_busy),
    .mbist_active     (mbist_active),
    .align            (align),
    .gain             (gain),
    .ridge_min        (ridge_min),
    .error_flag       (error_flag)
  );

  // Beam engine
  logic              result_valid;
  logic [10*16-1:0]  result_words;
  logic [5:0]        mbist_bist_en;
  logic [5:0]        mbist_men;
  logic [5:0]        mbist_wen;
  logic [5:0]        mbist_ren;
  logic [6*8-1:0]    mbist_addr;
  logic [5:0]        mbist_din;
  logic              mbist_clear_request;
  logic [12*64-1:0]  bank_dout;

  beam_engine u_beam_engine (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_enable),
    .event_valid         (event_valid),
    .event_beam          (event_beam),
    .event_bin           (event_bin),
    .marker_push         (marker_push),
    .marker_refused      (marker_refused),
    .queue_event_full    (),
    .event_dropped       (queue_dropped),
    .marker_ready        (marker_ready),
    .accept_events       (accept_events),
    .align               (align),
    .gain                (gain),
    .ridge_min           (ridge_min),
    .result_valid        (result_valid),
    .result_words        (result_words),
    .frame_number        (frame_number),
    .search_busy         (search_busy),
    .clear_busy          (clear_busy),
    .mbist_active        (mbist_active),
    .mbist_bist_en       (mbist_bist_en),
    .mbist_men           (mbist_men),
    .mbist_wen           (mbist_wen),
    .mbist_ren           (mbist_ren),
    .mbist_addr          (mbist_addr),
    .mbist_din           (mbist_din),
    .mbist_clear_request (mbist_clear_request),
    .bank_dout           (bank_dout)
  );

  // Output link
  logic        func_out_valid;
  logic [15:0] func_out_data;
  logic        func_out_err;

  out_tx u_out_tx (
    .clk              (clk_core),
    .clk_half         (clk_half),
    .rst_n            (output_rst_n),
    .result_valid     (result_valid),
    .result_words     (result_words),
    .reg_read         (reg_read),
    .reg_address      (reg_address),
    .reg_read_data    (reg_read_data),
    .response_dropped (response_dropped),
    .error_flag       (error_flag),
    .out_valid        (func_out_valid),
    .out_data         (func_out_data),
    .out_err          (func_out_err)
  );

  // MBIST
  logic        mbist_run;
  logic        test_logic_reset;
  logic [12:0] mbist_status;

  // One set of BIST port registers for each beam's two banks, so that no
  // BIST net spans the bank array
  mbist_ctrl #(
    .COPIES (6)
  ) u_mbist_ctrl (
    .clk                 (clk_core),
    .rst_n               (mbist_rst_n),
    .scan_en             (scan_enable),
    .run_request         (mbist_run),
    .tap_reset           (test_logic_reset),
    .bank_dout           (bank_dout),
    .mbist_starting      (mbist_starting),
    .mbist_active        (mbist_active),
    .bist_en             (mbist_bist_en),
    .mbist_men           (mbist_men),
    .mbist_wen           (mbist_wen),
    .mbist_ren           (mbist_ren),
    .mbist_addr          (mbist_addr),
    .mbist_din           (mbist_din),
    .mbist_clear_request (mbist_clear_request),
    .status              (mbist_status)
  );

  // TAP and boundary register
  logic [40:0] boundary_capture;
  logic [18:0] boundary_update;
  logic        extest;

  assign boundary_capture = {
    link_rst_n,
    link_data[0], link_data[1], link_data[2], link_data[3],
    link_data[4], link_data[5], link_data[6], link_data[7],
    link_clk,
    link_valid,
    link_data[8], link_data[9], link_data[10], link_data[11],
    link_data[12], link_data[13], link_data[14], link_data[15],
    func_out_data[15:8],
    func_out_valid,
    clk_half,
    func_out_data[7:0],
    func_out_err,
    scan_en,
    rst_n,
    clk_core
  };

  jtag_tap u_jtag_tap (
    .tck              (tck_muxed),
    .trst_n           (tap_rst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .boundary_capture (boundary_capture),
    .boundary_update  (boundary_update),
    .extest           (extest),
    .mbist_status     (mbist_status),
    .mbist_run        (mbist_run),
    .test_logic_reset (test_logic_reset)
  );

  // Output pads
  // EXTEST is masked in test mode so that scan shifting never hands the
  // output pads, out_clk among them, to the boundary register.
  logic boundary_drive;

  assign boundary_drive = extest && !test_mode;

  logic [7:0] low_data;

  assign out_err        = boundary_drive ? boundary_update[0] : func_out_err;
  assign low_data       = boundary_drive ? boundary_update[8:1] : func_out_data[7:0];
  assign out_valid      = boundary_drive ? boundary_update[10] : func_out_valid;
  assign out_data[15:8] = boundary_drive ? boundary_update[18:11] : func_out_data[15:8];

  // Scan chain ends
  // The chain inputs are link_data[7:0]. The scan flow connects the last
  // flop of chain i to the chain input of g_scan_out[i].u_mux, which is tied
  // low until then.
  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    scan_out_mux u_mux (
      .functional (low_data[i]),
      .chain      (1'b0),
      .test_mode  (test_mode),
      .pad_out    (out_data[i])
    );
  end

  clock_mux u_out_clk_mux (
    .clk0    (clk_half),
    .clk1    (boundary_update[9]),
    .select  (boundary_drive),
    .clk_out (out_clk)
  );

endmodule
