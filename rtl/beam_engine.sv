// Beam engine: six event queues, accumulators and aligners, twelve banks,
// the tilt lanes and the search controller.
module beam_engine
  import cat_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              event_valid,
  input  logic [2:0]        event_beam,
  input  logic [9:0]        event_bin,
  input  logic              marker_push,
  input  logic              marker_refused,
  output logic [5:0]        queue_event_full,
  output logic              marker_ready,
  output logic              accept_events,

  input  logic [6*11-1:0]   align,
  input  logic [6*5-1:0]    gain,
  input  logic [11:0]       ridge_min,

  output logic              result_valid,
  output logic [10*16-1:0]  result_words,

  output logic [11:0]       frame_number,
  output logic              search_busy,
  output logic              clear_busy,

  input  logic              mbist_active,
  input  logic              mbist_bist_en,
  input  logic              mbist_men,
  input  logic              mbist_wen,
  input  logic              mbist_ren,
  input  logic [7:0]        mbist_addr,
  input  logic [63:0]       mbist_din,
  input  logic              mbist_clear_request,
  output logic [12*64-1:0]  bank_dout
);

  assign queue_event_full = '0;
  assign marker_ready = 1'b0;
  assign accept_events = 1'b0;
  assign result_valid = 1'b0;
  assign result_words = '0;
  assign frame_number = '0;
  assign search_busy = 1'b0;
  assign clear_busy = 1'b0;
  assign bank_dout = '0;

endmodule
