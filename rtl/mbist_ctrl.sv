// Memory BIST controller: runs March C- on all twelve banks at once through
// their BIST ports and compares every bank's DOUT register with the expected
// all-zero or all-one word. A run starts when the TAP enters Run-Test/Idle
// with MBIST_RUN, and a TAP reset or rst_n aborts it. The engine is held idle
// around the run and clears the banks when the run ends or is aborted.
module mbist_ctrl #(
  // Edges from the BIST port registers here to the bank DOUT registers
  parameter int DOUT_DELAY = 2,
  // Copies of the BIST port registers, each placed by its own banks
  parameter int COPIES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // TAP levels, on tck
  input  logic                run_request,
  input  logic                tap_reset,

  // Beam engine
  input  logic [12*64-1:0]    bank_dout,
  output logic                mbist_starting,
  output logic                mbist_active,
  output logic [COPIES-1:0]   bist_en,
  output logic [COPIES-1:0]   mbist_men,
  output logic [COPIES-1:0]   mbist_wen,
  output logic [COPIES-1:0]   mbist_ren,
  output logic [COPIES*8-1:0] mbist_addr,
  output logic [COPIES-1:0]   mbist_din,
  output logic                mbist_clear_request,

  // Done and per-bank fail, for the TAP
  output logic [12:0]         status
);

  // TAP synchronizers
  logic run_sync;
  logic abort_sync;
  logic run_seen_q;
  logic start;
  logic start_q;

  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_request),
    .q     (run_sync)
  );

  sync_2ff u_abort_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_reset),
    .q     (abort_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen_q <= 1'b0;
    end else begin
      run_seen_q <= run_sync;
    end
  end

  // Run sequence
  // The engine gets SETTLE_CYCLES to finish its bank accesses before the
  // BIST port is selected. The macro allows no access in the cycle before
  // and after A_BIST_EN changes, hence ENABLE and RELEASE.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;
  localparam logic [3:0] DRAIN_CYCLES  = 4'(DOUT_DELAY + 3);

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_SETTLE,
    RUN_ENABLE,
    RUN_MARCH,
    RUN_DRAIN,
    RUN_RELEASE,
    RUN_FINISH
  } run_state_t;

  run_state_t  run_state_q;
  logic [3:0]  wait_q;
  logic        aborted_q;
  logic        march_last;
  logic        active_q;
  logic        bist_enable_set;
  logic        bist_enable_clear;
  logic        clear_request_q;

  // Start, ignored while a run goes on
  // The start is registered before the run takes the engine, so the parser
  // knows a cycle ahead that the engine stops taking events and markers.
  assign start = run_sync && !run_seen_q && !abort_sync && run_state_q == RUN_IDLE && wait_q == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  assign mbist_starting = start_q;

  // After rst_n the wait counter starts at 3 and holds off a start until
  // the synchronizer and run_seen_q carry the TAP level, so a TAP left in
  // Run-Test/Idle with MBIST_RUN does not start a run at reset release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state_q     <= RUN_IDLE;
      wait_q          <= 4'd3;
      aborted_q       <= 1'b0;
      active_q        <= 1'b0;
      clear_request_q <= 1'b0;
    end else begin
      clear_request_q <= 1'b0;
      if (abort_sync && run_state_q != RUN_IDLE) begin
        aborted_q <= 1'b1;
      end
      case (run_state_q)
        RUN_IDLE: begin
          if (wait_q != 4'd0) begin
            wait_q <= wait_q - 4'd1;
          end
          if (start_q) begin
            run_state_q <= RUN_SETTLE;
            wait_q      <= SETTLE_CYCLES;
            aborted_q   <= 1'b0;
            active_q    <= 1'b1;
          end
        end
        RUN_SETTLE: begin
          if (abort_sync) begin
            run_state_q <= RUN_DRAIN;
            wait_q      <= DRAIN_CYCLES;
          end else if (wait_q == 4'd0) begin
            run_state_q <= RUN_ENABLE;
          end else begin
            wait_q <= wait_q - 4'd1;
          end
        end
        RUN_ENABLE: begin
          run_state_q <= RUN_MARCH;
          wait_q      <= DRAIN_CYCLES;
          if (abort_sync) begin
            run_state_q <= RUN_DRAIN;
          end
        end
        RUN_MARCH: begin
          wait_q <= DRAIN_CYCLES;
          if (abort_sync || march_last) begin
            run_state_q <= RUN_DRAIN;
          end
        end
        RUN_DRAIN: begin
          if (wait_q == 4'd0) begin
            run_state_q <= RUN_RELEASE;
          end else begin
            wait_q <= wait_q - 4'd1;
          end
        end
        RUN_RELEASE: begin
          run_state_q <= RUN_FINISH;
        end
        default: begin
          run_state_q     <= RUN_IDLE;
          active_q        <= 1'b0;
          clear_request_q <= 1'b1;
        end
      endcase
    end
  end

  assign mbist_active        = active_q;
  assign mbist_clear_request = clear_request_q;

  assign bist_enable_set   = run_state_q == RUN_SETTLE && !abort_sync && wait_q == 4'd0;
  assign bist_enable_clear = run_state_q == RUN_DRAIN && wait_q == 4'd0;

  // March clock gate
  logic march_clk;

  clock_gate u_march_clock_gate (
    .clk         (clk),
    .enable      (run_state_q != RUN_IDLE),
    .test_enable (scan_en),
    .gclk        (march_clk)
  );

  // March C- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       second_q;
  logic       two_operations;
  logic       count_down;
  logic       operation_write;
  logic       operation_value;
  logic       element_end;

  assign two_operations  = element_q != 3'd0 && element_q != 3'd5;
  assign count_down      = element_q == 3'd3 || element_q == 3'd4;
  assign operation_write = second_q || element_q == 3'd0;
  assign element_end     = (!two_operations || second_q) && address_q == (count_down ? 8'd0 : 8'd255);
  assign march_last      = element_end && element_q == 3'd5;

  always_comb begin
    if (second_q) begin
      operation_value = element_q == 3'd1 || element_q == 3'd3;
    end else begin
      operation_value = element_q == 3'd2 || element_q == 3'd4;
    end
  end

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
      address_q <= '0;
      second_q  <= 1'b0;
    end else if (run_state_q == RUN_SETTLE) begin
      element_q <= '0;
      address_q <= '0;
      second_q  <= 1'b0;
    end else if (run_state_q == RUN_MARCH) begin
      second_q <= two_operations && !second_q;
      if (element_end) begin
        element_q <= element_q + 3'd1;
        address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
      end else if (!two_operations || second_q) begin
        address_q <= count_down ? address_q - 8'd1 : address_q + 8'd1;
      end
    end
  end

  // BIST port registers
  // Every copy is kept apart, so that synthesis does not merge them back
  // into one register whose net spans the whole bank array. The enable
  // copies keep the bist_en name that the mode constraints look for.
  logic issue;

  assign issue = run_state_q == RUN_MARCH && !abort_sync;

  for (genvar c = 0; c < COPIES; c++) begin : bist_en_copy
    logic enable_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else if (bist_enable_set) begin
        enable_q <= 1'b1;
      end else if (bist_enable_clear) begin
        enable_q <= 1'b0;
      end
    end

    assign bist_en[c] = enable_q;
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_port
    logic       men_q;
    logic       wen_q;
    logic       ren_q;
    logic [7:0] port_address_q;
    logic       din_q;

    (* keep *)
    always_ff @(posedge march_clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q          <= 1'b0;
        wen_q          <= 1'b0;
        ren_q          <= 1'b0;
        port_address_q <= '0;
        din_q          <= 1'b0;
      end else begin
        men_q          <= issue;
        wen_q          <= issue && operation_write;
        ren_q          <= issue && !operation_write;
        port_address_q <= address_q;
        din_q          <= operation_value;
      end
    end

    assign mbist_men[c]         = men_q;
    assign mbist_wen[c]         = wen_q;
    assign mbist_ren[c]         = ren_q;
    assign mbist_addr[c*8 +: 8] = port_address_q;
    assign mbist_din[c]         = din_q;
  end

  // Compare pipeline
  // Expected words are all zeros or all ones, so a reduction of DOUT is the compare.
  logic [DOUT_DELAY:0] read_pipe_q;
  logic [DOUT_DELAY:0] expect_pipe_q;
  logic [11:0]         mismatch_q;
  logic [11:0]         fail_q;

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_q   <= '0;
      expect_pipe_q <= '0;
      mismatch_q    <= '0;
      fail_q        <= '0;
    end else begin
      read_pipe_q   <= {read_pipe_q[DOUT_DELAY-1:0], issue && !operation_write};
      expect_pipe_q <= {expect_pipe_q[DOUT_DELAY-1:0], operation_value};
      for (int i = 0; i < 12; i++) begin
        mismatch_q[i] <= read_pipe_q[DOUT_DELAY] && (expect_pipe_q[DOUT_DELAY] ? !(&bank_dout[i*64 +: 64]) : |bank_dout[i*64 +: 64]);
      end
      if (run_state_q == RUN_SETTLE) begin
        fail_q <= '0;
      end else begin
        fail_q <= fail_q | mismatch_q;
      end
    end
  end

  // Status
  // Fail bits settle one cycle before done rises, so a TAP capture that
  // sees done also sees the final fail bits.
  logic        done_q;
  logic [11:0] result_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q        <= 1'b0;
      result_fail_q <= '0;
    end else if (start_q || abort_sync) begin
      done_q        <= 1'b0;
      result_fail_q <= '0;
    end else if (run_state_q == RUN_RELEASE && !aborted_q) begin
      result_fail_q <= fail_q;
    end else if (run_state_q == RUN_FINISH && !aborted_q) begin
      done_q <= 1'b1;
    end
  end

  assign status = {done_q, result_fail_q};

endmodule
