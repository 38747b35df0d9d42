// Memory BIST sequencer

module jbd_bist
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic bist_start,
  input  logic region_busy,

  // collar broadcast
  output logic collar_select,
  output logic bist_ce,
  output logic bist_we,
  output logic [10:0] bist_addr,
  output logic bist_data,
  output logic bist_check,
  input  logic [MACRO_COUNT-1:0] macro_fail,

  // status
  output logic bist_busy,
  output logic bist_done,
  output logic [15:0] bist_cycles
);

endmodule
