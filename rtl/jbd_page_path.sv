// Page path

module jbd_page_path
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  region_params_t params,

  // region control
  input  logic page_start,
  input  logic region_abort,
  output logic page_idle,

  // page memory
  output logic pm_rreq_valid,
  input  logic pm_rreq_ready,
  output logic [27:0] pm_rreq_addr,
  input  logic pm_rdata_valid,
  output logic pm_rdata_ready,
  input  logic [127:0] pm_rdata,
  output logic pm_wr_valid,
  input  logic pm_wr_ready,
  output logic [27:0] pm_wr_addr,
  output logic [127:0] pm_wr_data,

  // decoded rows
  input  logic row_valid,
  output logic row_ready,
  input  logic [63:0] row_pixels,
  input  logic [15:0] row_x,
  input  logic [15:0] row_y,
  input  logic row_last,
  input  logic row_final,

  // text-region row segments
  input  logic seg_valid,
  output logic seg_ready,
  input  logic [SEGMENT_WIDTH-1:0] seg_pixels,
  input  logic [SEGMENT_COUNT_BITS-1:0] seg_count,
  input  logic [16:0] seg_x,
  input  logic [16:0] seg_y,
  input  logic seg_final,

  // reference rows
  input  logic reference_valid,
  output logic reference_ready,
  input  logic [15:0] reference_row,
  input  logic [2:0] reference_buffer,
  output logic reference_done,

  // line buffers, decoder side
  input  logic [5:0] decoder_line_ce,
  input  logic [5:0] decoder_line_we,
  input  logic [5:0][7:0] decoder_line_addr,
  input  logic [5:0][63:0] decoder_line_wdata,
  output logic [5:0][63:0] decoder_line_rdata,

  // line-buffer macros
  output logic [5:0] line_ce,
  output logic [5:0] line_we,
  output logic [5:0][7:0] line_addr,
  output logic [5:0][63:0] line_wdata,
  input  logic [5:0][63:0] line_rdata
);

endmodule
