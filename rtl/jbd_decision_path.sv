// Decision path

module jbd_decision_path
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  region_params_t params,

  // region control
  input  logic decision_start,
  input  logic region_abort,
  output logic decision_done,
  output logic decision_error,
  output logic [7:0] decision_error_code,
  output logic line_done,

  // code-stream bytes
  input  logic byte_valid,
  input  logic [7:0] byte_data,
  input  logic byte_next_valid,
  input  logic [7:0] byte_next,
  input  logic byte_last,
  output logic byte_take,

  // context banks
  output logic [7:0] ctx_ce,
  output logic [7:0] ctx_we,
  output logic [7:0][10:0] ctx_addr,
  output logic [7:0][38:0] ctx_wdata,
  input  logic [7:0][38:0] ctx_rdata,
  output logic [3:0] aux_ce,
  output logic [3:0] aux_we,
  output logic [3:0][7:0] aux_addr,
  output logic [3:0][127:0] aux_wdata,
  input  logic [3:0][127:0] aux_rdata,

  // line buffers
  output logic [5:0] line_ce,
  output logic [5:0] line_we,
  output logic [5:0][7:0] line_addr,
  output logic [5:0][63:0] line_wdata,
  input  logic [5:0][63:0] line_rdata,

  // decoded rows
  output logic row_valid,
  input  logic row_ready,
  output logic [63:0] row_pixels,
  output logic [15:0] row_x,
  output logic [15:0] row_y,
  output logic row_last,
  output logic row_final,

  // reference rows
  output logic reference_valid,
  input  logic reference_ready,
  output logic [15:0] reference_row,
  output logic [2:0] reference_buffer,
  input  logic reference_done,

  // integer decoding
  input  logic int_req_valid,
  output logic int_req_ready,
  input  logic [2:0] int_req_proc,
  output logic int_res_valid,
  output logic [31:0] int_res_value,
  output logic int_res_oob,

  // symbol bitmaps
  input  logic bitmap_req_valid,
  output logic bitmap_req_ready,
  input  logic [10:0] bitmap_width,
  input  logic [10:0] bitmap_height,
  output logic bitmap_done
);

endmodule
