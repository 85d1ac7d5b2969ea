// Beam engine: the six beams with their queues, accumulators, banks and
// aligners, the tilt lanes and the search controller
module beam_engine
  import cat_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             event_valid,
  input  logic [2:0]       event_beam,
  input  logic [9:0]       event_bin,
  input  logic             marker_push,
  input  logic             marker_refused,
  output logic [5:0]       queue_event_full,
  output logic             event_dropped,
  output logic             marker_ready,
  output logic             accept_events,

  input  logic [6*11-1:0]  align,
  input  logic [6*5-1:0]   gain,
  input  logic [11:0]      ridge_min,

  output logic             result_valid,
  output logic [10*16-1:0] result_words,

  output logic [11:0]      frame_number,
  output logic             search_busy,
  output logic             clear_busy,

  input  logic             mbist_active,
  input  logic [5:0]       mbist_bist_en,
  input  logic [5:0]       mbist_men,
  input  logic [5:0]       mbist_wen,
  input  logic [5:0]       mbist_ren,
  input  logic [6*8-1:0]   mbist_addr,
  input  logic [5:0]       mbist_din,
  input  logic             mbist_clear_request,
  output logic [12*64-1:0] bank_dout
);

  logic [BEAMS-1:0]           swapped;
  logic [BEAMS-1:0]           beam_clear_busy;
  logic                       clear_frozen;
  logic                       stream_load;
  logic                       stream_read;
  logic [BEAMS*12-1:0]        stream_base;
  logic                       stream_first;
  logic [BEAMS*64-1:0]        stream;
  logic [LANES-1:0]           lane_enable;
  logic [LANES*BEAMS*2-1:0]   lane_shift;
  logic [LANES*SUM_WIDTH-1:0] lane_sum;
  logic [LANES*10-1:0]        lane_position;
  logic [BEAMS-1:0]           beam_dropped;
  logic                       search_rst_n;

  // Reset release. Every beam, lane and the search controller leaves reset
  // from a release flop of its own, a cycle after rst_n, so that no reset net
  // spans the engine. In test mode each unit takes rst_n directly, as every
  // other reset release does.
  reset_release u_search_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (search_rst_n)
  );

  // Beams: queue, accumulator, two banks and aligner
  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic         head_valid;
    logic         head_marker;
    logic [9:0]   head_bin;
    logic         pop;
    logic         frozen_read;
    logic [7:0]   frozen_address;
    logic [63:0]  frozen_data;
    logic [1:0]   bank_enable;
    logic [1:0]   bank_write;
    logic [1:0]   bank_read;
    logic [15:0]  bank_address;
    logic [127:0] bank_write_data;
    logic [127:0] bank_write_mask;
    logic [127:0] bank_read_data;
    logic         beam_rst_n;
    logic         flush_q;
    logic         bist_enable_q;

    reset_release u_reset (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (beam_rst_n)
    );

    // MBIST levels, registered here because they reach the pop decision.
    // mbist_ctrl raises mbist_active some cycles before it takes the macros
    // and drops it some cycles after their release, so the delay is safe.
    always_ff @(posedge clk or negedge beam_rst_n) begin
      if (!beam_rst_n) begin
        flush_q       <= 1'b0;
        bist_enable_q <= 1'b0;
      end else begin
        flush_q       <= mbist_active;
        bist_enable_q <= mbist_bist_en[b];
      end
    end

    beam_queue u_queue (
      .clk           (clk),
      .rst_n         (beam_rst_n),
      .scan_en       (scan_en),
      .flush         (flush_q),
      .event_push    (event_valid && event_beam == 3'(b)),
      .event_bin     (event_bin),
      .marker_push   (marker_push),
      .pop           (pop),
      .head_valid    (head_valid),
      .head_marker   (head_marker),
      .head_bin      (head_bin),
      .event_full    (queue_event_full[b]),
      .event_dropped (beam_dropped[b])
    );

    beam_accum u_accum (
      .clk             (clk),
      .rst_n           (beam_rst_n),
      .scan_en         (scan_en),
      .head_valid      (head_valid),
      .head_marker     (head_marker),
      .head_bin        (head_bin),
      .pop             (pop),
      .flush           (flush_q),
      .bist_enable     (bist_enable_q),
      .clear_frozen    (clear_frozen),
      .clear_all       (mbist_clear_request),
      .swapped         (swapped[b]),
      .clear_busy      (beam_clear_busy[b]),
      .frozen_read     (frozen_read),
      .frozen_address  (frozen_address),
      .frozen_data     (frozen_data),
      .bank_enable     (bank_enable),
      .bank_write      (bank_write),
      .bank_read       (bank_read),
      .bank_address    (bank_address),
      .bank_write_data (bank_write_data),
      .bank_write_mask (bank_write_mask),
      .bank_read_data  (bank_read_data)
    );

    for (genvar h = 0; h < 2; h++) begin : g_bank
      bank u_bank (
        .clk          (clk),
        .rst_n        (beam_rst_n),
        .enable       (bank_enable[h]),
        .write        (bank_write[h]),
        .read         (bank_read[h]),
        .address      (bank_address[8*h +: 8]),
        .write_data   (bank_write_data[64*h +: 64]),
        .write_mask   (bank_write_mask[64*h +: 64]),
        .bist_enable  (mbist_bist_en[b]),
        .bist_men     (mbist_men[b]),
        .bist_wen     (mbist_wen[b]),
        .bist_ren     (mbist_ren[b]),
        .bist_address (mbist_addr[8*b +: 8]),
        .bist_data    ({64{mbist_din[b]}}),
        .read_data    (bank_read_data[64*h +: 64])
      );
    end

    assign bank_dout[128*b +: 128] = bank_read_data;

    beam_aligner u_aligner (
      .clk            (clk),
      .rst_n          (beam_rst_n),
      .stream_load    (stream_load),
      .stream_read    (stream_read),
      .stream_base    (stream_base[12*b +: 12]),
      .frozen_read    (frozen_read),
      .frozen_address (frozen_address),
      .frozen_data    (frozen_data),
      .aligned        (stream[64*b +: 64])
    );
  end

  assign clear_busy    = |beam_clear_busy;
  assign event_dropped = |beam_dropped;

  // Tilt lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_rst_n;

    reset_release u_reset (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (lane_rst_n)
    );

    tilt_lane u_lane (
      .clk             (clk),
      .rst_n           (lane_rst_n),
      .scan_en         (scan_en),
      .enable          (lane_enable[l]),
      .stream_first    (stream_first),
      .stream          (stream),
      .shift           (lane_shift[2*BEAMS*l +: 2*BEAMS]),
      .result_sum      (lane_sum[SUM_WIDTH*l +: SUM_WIDTH]),
      .result_position (lane_position[10*l +: 10])
    );
  end

  search_ctrl u_search (
    .clk                 (clk),
    .rst_n               (search_rst_n),
    .scan_en             (scan_en),
    .marker_push         (marker_push),
    .marker_refused      (marker_refused),
    .marker_ready        (marker_ready),
    .accept_events       (accept_events),
    .swapped             (swapped),
    .clear_busy          (clear_busy),
    .clear_frozen        (clear_frozen),
    .align               (align),
    .gain                (gain),
    .ridge_min           (ridge_min),
    .stream_load         (stream_load),
    .stream_read         (stream_read),
    .stream_base         (stream_base),
    .stream_first        (stream_first),
    .lane_enable         (lane_enable),
    .lane_shift          (lane_shift),
    .lane_sum            (lane_sum),
    .lane_position       (lane_position),
    .mbist_active        (mbist_active),
    .mbist_clear_request (mbist_clear_request),
    .result_valid        (result_valid),
    .result_words        (result_words),
    .frame_number        (frame_number),
    .search_busy         (search_busy)
  );

endmodule
