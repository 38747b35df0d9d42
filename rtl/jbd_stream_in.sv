// Code-stream input

module jbd_stream_in
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // AXI4-Stream
  input  logic cs_tvalid,
  output logic cs_tready,
  input  logic [63:0] cs_tdata,
  input  logic [7:0] cs_tkeep,
  input  logic cs_tlast,

  // control
  input  region_params_t params,
  input  logic stream_start,
  input  logic stream_discard,
  input  logic stream_flush,
  output logic stream_idle,
  output logic stream_flushing,

  // bytes for the arithmetic decoder
  output logic byte_valid,
  output logic [7:0] byte_data,
  output logic byte_next_valid,
  output logic [7:0] byte_next,
  output logic byte_last,
  input  logic byte_take,

  // bits for the Huffman decoder
  output logic [31:0] bits_data,
  output logic [5:0] bits_count,
  output logic bits_last,
  input  logic [5:0] bits_take,
  input  logic bits_align
);

endmodule
