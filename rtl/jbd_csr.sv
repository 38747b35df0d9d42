// Control and status registers

module jbd_csr
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // register access
  input  logic csr_req,
  input  logic csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  // region parameters and commands
  output region_params_t params,
  output logic region_start_request,
  output logic stream_flush_request,
  output logic bist_start_request,
  output logic dictionary_clear_request,

  // status
  input  logic region_busy,
  input  logic region_done,
  input  logic region_error,
  input  logic [7:0] region_error_code,
  input  logic [15:0] line_cycles_max,
  input  logic [31:0] region_cycles,
  input  logic stream_flushing,
  input  logic [8:0] dictionary_entries,
  input  logic [10:0] dictionary_words,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [MACRO_COUNT-1:0] bist_fail,
  input  logic [15:0] bist_cycles,

  // Huffman table window
  output logic table_req,
  output logic table_write,
  output logic [7:0] table_addr,
  output logic [31:0] table_wdata,
  input  logic table_ack,
  input  logic [31:0] table_rdata,

  // interrupts
  output logic irq_done_level,
  output logic irq_error_level
);

endmodule
