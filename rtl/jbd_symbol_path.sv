// Symbol path

module jbd_symbol_path
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  region_params_t params,

  // region control
  input  logic symbol_start,
  input  logic dictionary_clear,
  input  logic region_abort,
  output logic symbol_done,
  output logic symbol_error,
  output logic [7:0] symbol_error_code,
  output logic [8:0] dictionary_entries,
  output logic [10:0] dictionary_words,

  // code-stream bits
  input  logic [31:0] bits_data,
  input  logic [5:0] bits_count,
  input  logic bits_last,
  output logic [5:0] bits_take,
  output logic bits_align,

  // integer decoding
  output logic int_req_valid,
  input  logic int_req_ready,
  output logic [2:0] int_req_proc,
  input  logic int_res_valid,
  input  logic [31:0] int_res_value,
  input  logic int_res_oob,

  // symbol bitmaps
  output logic bitmap_req_valid,
  input  logic bitmap_req_ready,
  output logic [10:0] bitmap_width,
  output logic [10:0] bitmap_height,
  input  logic bitmap_done,
  input  logic row_valid,
  output logic row_ready,
  input  logic [63:0] row_pixels,
  input  logic [15:0] row_x,
  input  logic [15:0] row_y,
  input  logic row_last,
  input  logic row_final,

  // row segments to the compositor
  output logic seg_valid,
  input  logic seg_ready,
  output logic [SEGMENT_WIDTH-1:0] seg_pixels,
  output logic [SEGMENT_COUNT_BITS-1:0] seg_count,
  output logic [16:0] seg_x,
  output logic [16:0] seg_y,
  output logic seg_final,

  // Huffman table window
  input  logic table_req,
  input  logic table_write,
  input  logic [7:0] table_addr,
  input  logic [31:0] table_wdata,
  output logic table_ack,
  output logic [31:0] table_rdata,

  // memories
  output logic [3:0] sym_ce,
  output logic [3:0] sym_we,
  output logic [3:0][7:0] sym_addr,
  output logic [3:0][127:0] sym_wdata,
  input  logic [3:0][127:0] sym_rdata,
  output logic dir_ce,
  output logic dir_we,
  output logic [7:0] dir_addr,
  output logic [33:0] dir_wdata,
  input  logic [33:0] dir_rdata,
  output logic huff_ce,
  output logic huff_we,
  output logic [7:0] huff_addr,
  output logic [31:0] huff_wdata,
  input  logic [31:0] huff_rdata
);

endmodule
