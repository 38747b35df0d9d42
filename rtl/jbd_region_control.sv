// Region sequencer

module jbd_region_control
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  region_params_t params,
  input  logic region_start_request,
  input  logic bist_busy,

  // status
  output logic region_busy,
  output logic region_done,
  output logic region_error,
  output logic [7:0] region_error_code,
  output logic [15:0] line_cycles_max,
  output logic [31:0] region_cycles,

  // units
  output logic decision_start,
  output logic symbol_start,
  output logic page_start,
  output logic stream_start,
  output logic stream_discard,
  output logic region_abort,
  input  logic decision_done,
  input  logic decision_error,
  input  logic [7:0] decision_error_code,
  input  logic symbol_done,
  input  logic symbol_error,
  input  logic [7:0] symbol_error_code,
  input  logic page_idle,
  input  logic stream_idle,
  input  logic line_done
);

endmodule
