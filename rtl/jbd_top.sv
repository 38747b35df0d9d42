// JBIG2 page decoder

module jbd_top
  import jbd_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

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

  // code stream
  input  logic cs_tvalid,
  output logic cs_tready,
  input  logic [63:0] cs_tdata,
  input  logic [7:0] cs_tkeep,
  input  logic cs_tlast,

  // register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // interrupts
  output logic irq_done,
  output logic irq_error,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // resets
  logic core_reset;
  logic core_port_reset;
  logic reg_reset;
  logic reg_port_reset;

  jbd_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  // The page and stream port outputs are masked by a synchronizer one stage
  // shorter, so that they drop no later than the logic enters reset, from a flop
  // of their own rather than the end of the reset tree.
  jbd_reset_sync #(
    .STAGES(2),
    .TEST_HOLD(1'b1)
  ) u_core_port_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .reset(core_port_reset)
  );

  jbd_reset_sync u_reg_reset_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .test_mode(test_mode),
    .reset(reg_reset)
  );

  // The register bridge's handshake levels in the core domain follow the
  // register port's reset, not the core's.
  jbd_reset_sync u_reg_port_reset_sync (
    .clk(clk_core),
    .rst_n(rst_reg_n),
    .test_mode(test_mode),
    .reset(reg_port_reset)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // register bridge
  logic csr_req;
  logic csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic irq_done_level;
  logic irq_error_level;

  jbd_reg_bridge u_reg_bridge (
    .clk_reg(clk_reg),
    .reg_reset(reg_reset),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .port_reset(reg_port_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_done(irq_done),
    .irq_error(irq_error),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .irq_done_level(irq_done_level),
    .irq_error_level(irq_error_level)
  );

  // registers
  region_params_t params;
  logic region_start_request;
  logic stream_flush_request;
  logic bist_start_request;
  logic dictionary_clear_request;
  logic region_busy;
  logic region_done;
  logic region_error;
  logic [7:0] region_error_code;
  logic [15:0] line_cycles_max;
  logic [31:0] region_cycles;
  logic stream_flushing;
  logic [8:0] dictionary_entries;
  logic [10:0] dictionary_words;
  logic bist_busy;
  logic bist_done;
  logic [MACRO_COUNT-1:0] bist_fail;
  logic [15:0] bist_cycles;
  logic table_req;
  logic table_write;
  logic [7:0] table_addr;
  logic [31:0] table_wdata;
  logic table_ack;
  logic [31:0] table_rdata;

  jbd_csr u_csr (
    .clk(clk_core),
    .reset(core_reset),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .params(params),
    .region_start_request(region_start_request),
    .stream_flush_request(stream_flush_request),
    .bist_start_request(bist_start_request),
    .dictionary_clear_request(dictionary_clear_request),
    .region_busy(region_busy),
    .region_done(region_done),
    .region_error(region_error),
    .region_error_code(region_error_code),
    .line_cycles_max(line_cycles_max),
    .region_cycles(region_cycles),
    .stream_flushing(stream_flushing),
    .dictionary_entries(dictionary_entries),
    .dictionary_words(dictionary_words),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_cycles(bist_cycles),
    .table_req(table_req),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_rdata(table_rdata),
    .irq_done_level(irq_done_level),
    .irq_error_level(irq_error_level)
  );

  // region sequencing
  logic decision_start;
  logic symbol_start;
  logic page_start;
  logic stream_start;
  logic stream_discard;
  logic region_abort;
  logic decision_done;
  logic decision_error;
  logic [7:0] decision_error_code;
  logic symbol_done;
  logic symbol_error;
  logic [7:0] symbol_error_code;
  logic page_idle;
  logic stream_idle;
  logic line_done;
  logic decode_begin;

  jbd_region_control u_region_control (
    .clk(clk_core),
    .reset(core_reset),
    .params(params),
    .region_start_request(region_start_request),
    .bist_busy(bist_busy),
    .region_busy(region_busy),
    .region_done(region_done),
    .region_error(region_error),
    .region_error_code(region_error_code),
    .line_cycles_max(line_cycles_max),
    .region_cycles(region_cycles),
    .decision_start(decision_start),
    .symbol_start(symbol_start),
    .page_start(page_start),
    .stream_start(stream_start),
    .stream_discard(stream_discard),
    .region_abort(region_abort),
    .decision_done(decision_done),
    .decision_error(decision_error),
    .decision_error_code(decision_error_code),
    .symbol_done(symbol_done),
    .symbol_error(symbol_error),
    .symbol_error_code(symbol_error_code),
    .page_idle(page_idle),
    .stream_idle(stream_idle),
    .decode_begin(decode_begin),
    .line_done(line_done)
  );

  // code stream input
  logic byte_valid;
  logic [7:0] byte_data;
  logic byte_next_valid;
  logic [7:0] byte_next;
  logic byte_last;
  logic byte_take;
  logic [31:0] bits_data;
  logic [5:0] bits_count;
  logic bits_last;
  logic [5:0] bits_take;
  logic bits_align;

  jbd_stream_in u_stream_in (
    .clk(clk_core),
    .reset(core_reset),
    .port_reset(core_port_reset),
    .cs_tvalid(cs_tvalid),
    .cs_tready(cs_tready),
    .cs_tdata(cs_tdata),
    .cs_tkeep(cs_tkeep),
    .cs_tlast(cs_tlast),
    .params(params),
    .stream_start(stream_start),
    .stream_discard(stream_discard),
    .stream_flush(stream_flush_request),
    .stream_idle(stream_idle),
    .stream_flushing(stream_flushing),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_next_valid(byte_next_valid),
    .byte_next(byte_next),
    .byte_last(byte_last),
    .byte_take(byte_take),
    .bits_data(bits_data),
    .bits_count(bits_count),
    .bits_last(bits_last),
    .bits_take(bits_take),
    .bits_align(bits_align)
  );

  // decision path and its memories
  logic [7:0] ctx_ce;
  logic [7:0] ctx_we;
  logic [7:0][10:0] ctx_addr;
  logic [7:0][38:0] ctx_wdata;
  logic [7:0][38:0] ctx_rdata;
  logic [3:0] aux_ce;
  logic [3:0] aux_we;
  logic [3:0][7:0] aux_addr;
  logic [3:0][127:0] aux_wdata;
  logic [3:0][127:0] aux_rdata;

  // line buffers, decoder side
  logic [5:0] line_a_ce;
  logic [5:0] line_a_we;
  logic [5:0][7:0] line_a_addr;
  logic [5:0][63:0] line_a_wdata;
  logic [5:0][63:0] line_a_rdata;

  // decoded rows
  logic row_valid;
  logic row_ready;
  logic [63:0] row_pixels;
  logic [15:0] row_x;
  logic [15:0] row_y;
  logic row_last;
  logic row_final;

  // reference rows for refinement
  logic reference_valid;
  logic reference_ready;
  logic [15:0] reference_row;
  logic [2:0] reference_buffer;
  logic reference_done;

  // integer and symbol bitmap requests
  logic int_req_valid;
  logic int_req_ready;
  logic [2:0] int_req_proc;
  logic int_res_valid;
  logic [31:0] int_res_value;
  logic int_res_oob;
  logic bitmap_req_valid;
  logic bitmap_req_ready;
  logic [10:0] bitmap_width;
  logic [10:0] bitmap_height;
  logic bitmap_done;

  jbd_decision_path u_decision_path (
    .clk(clk_core),
    .reset(core_reset),
    .test_mode(test_mode),
    .params(params),
    .decision_start(decision_start),
    .region_abort(region_abort),
    .decision_done(decision_done),
    .decision_error(decision_error),
    .decision_error_code(decision_error_code),
    .line_done(line_done),
    .decode_begin(decode_begin),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_next_valid(byte_next_valid),
    .byte_next(byte_next),
    .byte_last(byte_last),
    .byte_take(byte_take),
    .ctx_ce(ctx_ce),
    .ctx_we(ctx_we),
    .ctx_addr(ctx_addr),
    .ctx_wdata(ctx_wdata),
    .ctx_rdata(ctx_rdata),
    .aux_ce(aux_ce),
    .aux_we(aux_we),
    .aux_addr(aux_addr),
    .aux_wdata(aux_wdata),
    .aux_rdata(aux_rdata),
    .line_ce(line_a_ce),
    .line_we(line_a_we),
    .line_addr(line_a_addr),
    .line_wdata(line_a_wdata),
    .line_rdata(line_a_rdata),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_pixels(row_pixels),
    .row_x(row_x),
    .row_y(row_y),
    .row_last(row_last),
    .row_final(row_final),
    .reference_valid(reference_valid),
    .reference_ready(reference_ready),
    .reference_row(reference_row),
    .reference_buffer(reference_buffer),
    .reference_done(reference_done),
    .int_req_valid(int_req_valid),
    .int_req_ready(int_req_ready),
    .int_req_proc(int_req_proc),
    .int_res_valid(int_res_valid),
    .int_res_value(int_res_value),
    .int_res_oob(int_res_oob),
    .bitmap_req_valid(bitmap_req_valid),
    .bitmap_req_ready(bitmap_req_ready),
    .bitmap_width(bitmap_width),
    .bitmap_height(bitmap_height),
    .bitmap_done(bitmap_done)
  );

  // rows go to the symbol store during a dictionary, else to the page
  logic dictionary_region;
  logic page_row_ready;
  logic symbol_row_ready;

  assign dictionary_region = params.region_type == REGION_DICTIONARY;
  assign row_ready = dictionary_region ? symbol_row_ready : page_row_ready;

  // symbol path and its memories
  logic [3:0] sym_ce;
  logic [3:0] sym_we;
  logic [3:0][7:0] sym_addr;
  logic [3:0][127:0] sym_wdata;
  logic [3:0][127:0] sym_rdata;
  logic dir_ce;
  logic dir_we;
  logic [7:0] dir_addr;
  logic [33:0] dir_wdata;
  logic [33:0] dir_rdata;
  logic huff_ce;
  logic huff_we;
  logic [7:0] huff_addr;
  logic [31:0] huff_wdata;
  logic [31:0] huff_rdata;

  // text-region row segments
  logic seg_valid;
  logic seg_ready;
  logic [SEGMENT_WIDTH-1:0] seg_pixels;
  logic [SEGMENT_COUNT_BITS-1:0] seg_count;
  logic [16:0] seg_x;
  logic [16:0] seg_y;
  logic seg_final;

  jbd_symbol_path u_symbol_path (
    .clk(clk_core),
    .reset(core_reset),
    .test_mode(test_mode),
    .params(params),
    .symbol_start(symbol_start),
    .dictionary_clear(dictionary_clear_request),
    .region_abort(region_abort),
    .symbol_done(symbol_done),
    .symbol_error(symbol_error),
    .symbol_error_code(symbol_error_code),
    .dictionary_entries(dictionary_entries),
    .dictionary_words(dictionary_words),
    .bits_data(bits_data),
    .bits_count(bits_count),
    .bits_last(bits_last),
    .bits_take(bits_take),
    .bits_align(bits_align),
    .int_req_valid(int_req_valid),
    .int_req_ready(int_req_ready),
    .int_req_proc(int_req_proc),
    .int_res_valid(int_res_valid),
    .int_res_value(int_res_value),
    .int_res_oob(int_res_oob),
    .bitmap_req_valid(bitmap_req_valid),
    .bitmap_req_ready(bitmap_req_ready),
    .bitmap_width(bitmap_width),
    .bitmap_height(bitmap_height),
    .bitmap_done(bitmap_done),
    .row_valid(row_valid & dictionary_region),
    .row_ready(symbol_row_ready),
    .row_pixels(row_pixels),
    .row_x(row_x),
    .row_y(row_y),
    .row_last(row_last),
    .row_final(row_final),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_pixels(seg_pixels),
    .seg_count(seg_count),
    .seg_x(seg_x),
    .seg_y(seg_y),
    .seg_final(seg_final),
    .table_req(table_req),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_rdata(table_rdata),
    .sym_ce(sym_ce),
    .sym_we(sym_we),
    .sym_addr(sym_addr),
    .sym_wdata(sym_wdata),
    .sym_rdata(sym_rdata),
    .dir_ce(dir_ce),
    .dir_we(dir_we),
    .dir_addr(dir_addr),
    .dir_wdata(dir_wdata),
    .dir_rdata(dir_rdata),
    .huff_ce(huff_ce),
    .huff_we(huff_we),
    .huff_addr(huff_addr),
    .huff_wdata(huff_wdata),
    .huff_rdata(huff_rdata)
  );

  // page path and its memories
  logic [5:0] line_ce;
  logic [5:0] line_we;
  logic [5:0][7:0] line_addr;
  logic [5:0][63:0] line_wdata;
  logic [5:0][63:0] line_rdata;

  jbd_page_path u_page_path (
    .clk(clk_core),
    .reset(core_reset),
    .port_reset(core_port_reset),
    .test_mode(test_mode),
    .params(params),
    .page_start(page_start),
    .region_abort(region_abort),
    .page_idle(page_idle),
    .pm_rreq_valid(pm_rreq_valid),
    .pm_rreq_ready(pm_rreq_ready),
    .pm_rreq_addr(pm_rreq_addr),
    .pm_rdata_valid(pm_rdata_valid),
    .pm_rdata_ready(pm_rdata_ready),
    .pm_rdata(pm_rdata),
    .pm_wr_valid(pm_wr_valid),
    .pm_wr_ready(pm_wr_ready),
    .pm_wr_addr(pm_wr_addr),
    .pm_wr_data(pm_wr_data),
    .row_valid(row_valid & ~dictionary_region),
    .row_ready(page_row_ready),
    .row_pixels(row_pixels),
    .row_x(row_x),
    .row_y(row_y),
    .row_last(row_last),
    .row_final(row_final),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_pixels(seg_pixels),
    .seg_count(seg_count),
    .seg_x(seg_x),
    .seg_y(seg_y),
    .seg_final(seg_final),
    .reference_valid(reference_valid),
    .reference_ready(reference_ready),
    .reference_row(reference_row),
    .reference_buffer(reference_buffer),
    .reference_done(reference_done),
    .decoder_line_ce(line_a_ce),
    .decoder_line_we(line_a_we),
    .decoder_line_addr(line_a_addr),
    .decoder_line_wdata(line_a_wdata),
    .decoder_line_rdata(line_a_rdata),
    .line_ce(line_ce),
    .line_we(line_we),
    .line_addr(line_addr),
    .line_wdata(line_wdata),
    .line_rdata(line_rdata)
  );

  // memory BIST
  logic collar_select;
  logic bist_ce;
  logic bist_we;
  logic [10:0] bist_addr;
  logic bist_data;
  logic bist_check;

  jbd_bist u_bist (
    .clk(clk_core),
    .reset(core_reset),
    .test_mode(test_mode),
    .bist_start(bist_start_request),
    .region_busy(region_busy),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .macro_fail(bist_fail),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_cycles(bist_cycles)
  );

  // macros and their collars, in BIST flag order
  // ctx_bank0
  logic ctx_bank0_ce;
  logic ctx_bank0_we;
  logic [10:0] ctx_bank0_addr;
  logic [38:0] ctx_bank0_wdata;
  logic [38:0] ctx_bank0_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(11),
    .DATA_BITS(39),
    .DEPTH(2048)
  ) ctx_bank0_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(ctx_ce[0]),
    .func_we(ctx_we[0]),
    .func_addr(ctx_addr[0]),
    .func_wdata(ctx_wdata[0]),
    .ram_ce(ctx_bank0_ce),
    .ram_we(ctx_bank0_we),
    .ram_addr(ctx_bank0_addr),
    .ram_wdata(ctx_bank0_wdata),
    .ram_rdata(ctx_bank0_rdata),
    .fail(bist_fail[0])
  );

  jbd_sram_2048x39 ctx_bank0 (
    .clk(clk_core),
    .ce(ctx_bank0_ce),
    .we(ctx_bank0_we),
    .addr(ctx_bank0_addr),
    .wdata(ctx_bank0_wdata),
    .rdata(ctx_bank0_rdata)
  );

  assign ctx_rdata[0] = ctx_bank0_rdata;

  // ctx_bank1
  logic ctx_bank1_ce;
  logic ctx_bank1_we;
  logic [10:0] ctx_bank1_addr;
  logic [38:0] ctx_bank1_wdata;
  logic [38:0] ctx_bank1_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(11),
    .DATA_BITS(39),
    .DEPTH(2048)
  ) ctx_bank1_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(ctx_ce[1]),
    .func_we(ctx_we[1]),
    .func_addr(ctx_addr[1]),
    .func_wdata(ctx_wdata[1]),
    .ram_ce(ctx_bank1_ce),
    .ram_we(ctx_bank1_we),
    .ram_addr(ctx_bank1_addr),
    .ram_wdata(ctx_bank1_wdata),
    .ram_rdata(ctx_bank1_rdata),
    .fail(bist_fail[1])
  );

  jbd_sram_2048x39 ctx_bank1 (
    .clk(clk_core),
    .ce(ctx_bank1_ce),
    .we(ctx_bank1_we),
    .addr(ctx_bank1_addr),
    .wdata(ctx_bank1_wdata),
    .rdata(ctx_bank1_rdata)
  );

  assign ctx_rdata[1] = ctx_bank1_rdata;

  // ctx_bank2
  logic ctx_bank2_ce;
  logic ctx_bank2_we;
  logic [10:0] ctx_bank2_addr;
  logic [38:0] ctx_bank2_wdata;
  logic [38:0] ctx_bank2_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(11),
    .DATA_BITS(39),
    .DEPTH(2048)
  ) ctx_bank2_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(ctx_ce[2]),
    .func_we(ctx_we[2]),
    .func_addr(ctx_addr[2]),
    .func_wdata(ctx_wdata[2]),
    .ram_ce(ctx_bank2_ce),
    .ram_we(ctx_bank2_we),
    .ram_addr(ctx_bank2_addr),
    .ram_wdata(ctx_bank2_wdata),
    .ram_rdata(ctx_bank2_rdata),
    .fail(bist_fail[2])
  );

  jbd_sram_2048x39 ctx_bank2 (
    .clk(clk_core),
    .ce(ctx_bank2_ce),
    .we(ctx_bank2_we),
    .addr(ctx_bank2_addr),
    .wdata(ctx_bank2_wdata),
    .rdata(ctx_bank2_rdata)
  );

  assign ctx_rdata[2] = ctx_bank2_rdata;

  // ctx_bank3
  logic ctx_bank3_ce;
  logic ctx_bank3_we;
  logic [10:0] ctx_bank3_addr;
  logic [38:0] ctx_bank3_wdata;
  logic [38:0] ctx_bank3_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(11),
    .DATA_BITS(39),
    .DEPTH(2048)
  ) ctx_bank3_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(ctx_ce[3]),
    .func_we(ctx_we[3]),
    .func_addr(ctx_addr[3]),
    .func_wdata(ctx_wdata[3]),
    .ram_ce(ctx_bank3_ce),
    .ram_we(ctx_bank3_we),
    .ram_addr(ctx_bank3_addr),
    .ram_wdata(ctx_bank3_wdata),
    .ram_rdata(ctx_bank3_rdata),
    .fail(bist_fail[3])
  );

  jbd_sram_2048x39 ctx_bank3 (
    .clk(clk_core),
    .ce(ctx_bank3_ce),
    .we(ctx_bank3_we),
    .addr(ctx_bank3_addr),
    .wdata(ctx_bank3_wdata),
    .rdata(ctx_bank3_rdata)
  );

  assign ctx_rdata[3] = ctx_bank3_rdata;

  // ctx_bank4
  logic ctx_bank4_ce;
  logic ctx_bank4_we;
  logic [10:0] ctx_bank4_addr;
  logic [38:0] ctx_bank4_wdata;
  logic [38:0] ctx_bank4_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(11),
    .DATA_BITS(39),
    .DEPTH(2048)
  ) ctx_bank4_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(ctx_ce[4]),
    .func_we(ctx_we[4]),
    .func_addr(ctx_addr[4]),
    .func_wdata(ctx_wdata[4]),
    .ram_ce(ctx_bank4_ce),
    .ram_we(ctx_bank4_we),
    .ram_addr(ctx_bank4_addr),
    .ram_wdata(ctx_bank4_wdata),
    .ram_rdata(ctx_bank4_rdata),
    .fail(bist_fail[4])
  );

  jbd_sram_2048x39 ctx_bank4 (
    .clk(clk_core),
    .ce(ctx_bank4_ce),
    .we(ctx_bank4_we),
    .addr(ctx_bank4_addr),
    .wdata(ctx_bank4_wdata),
    .rdata(ctx_bank4_rdata)
  );

  assign ctx_rdata[4] = ctx_bank4_rdata;

  // ctx_bank5
  logic ctx_bank5_ce;
  logic ctx_bank5_we;
  logic [10:0] ctx_bank5_addr;
  logic [38:0] ctx_bank5_wdata;
  logic [38:0] ctx_bank5_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(11),
    .DATA_BITS(39),
    .DEPTH(2048)
  ) ctx_bank5_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(ctx_ce[5]),
    .func_we(ctx_we[5]),
    .func_addr(ctx_addr[5]),
    .func_wdata(ctx_wdata[5]),
    .ram_ce(ctx_bank5_ce),
    .ram_we(ctx_bank5_we),
    .ram_addr(ctx_bank5_addr),
    .ram_wdata(ctx_bank5_wdata),
    .ram_rdata(ctx_bank5_rdata),
    .fail(bist_fail[5])
  );

  jbd_sram_2048x39 ctx_bank5 (
    .clk(clk_core),
    .ce(ctx_bank5_ce),
    .we(ctx_bank5_we),
    .addr(ctx_bank5_addr),
    .wdata(ctx_bank5_wdata),
    .rdata(ctx_bank5_rdata)
  );

  assign ctx_rdata[5] = ctx_bank5_rdata;

  // ctx_bank6
  logic ctx_bank6_ce;
  logic ctx_bank6_we;
  logic [10:0] ctx_bank6_addr;
  logic [38:0] ctx_bank6_wdata;
  logic [38:0] ctx_bank6_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(11),
    .DATA_BITS(39),
    .DEPTH(2048)
  ) ctx_bank6_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(ctx_ce[6]),
    .func_we(ctx_we[6]),
    .func_addr(ctx_addr[6]),
    .func_wdata(ctx_wdata[6]),
    .ram_ce(ctx_bank6_ce),
    .ram_we(ctx_bank6_we),
    .ram_addr(ctx_bank6_addr),
    .ram_wdata(ctx_bank6_wdata),
    .ram_rdata(ctx_bank6_rdata),
    .fail(bist_fail[6])
  );

  jbd_sram_2048x39 ctx_bank6 (
    .clk(clk_core),
    .ce(ctx_bank6_ce),
    .we(ctx_bank6_we),
    .addr(ctx_bank6_addr),
    .wdata(ctx_bank6_wdata),
    .rdata(ctx_bank6_rdata)
  );

  assign ctx_rdata[6] = ctx_bank6_rdata;

  // ctx_bank7
  logic ctx_bank7_ce;
  logic ctx_bank7_we;
  logic [10:0] ctx_bank7_addr;
  logic [38:0] ctx_bank7_wdata;
  logic [38:0] ctx_bank7_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(11),
    .DATA_BITS(39),
    .DEPTH(2048)
  ) ctx_bank7_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(ctx_ce[7]),
    .func_we(ctx_we[7]),
    .func_addr(ctx_addr[7]),
    .func_wdata(ctx_wdata[7]),
    .ram_ce(ctx_bank7_ce),
    .ram_we(ctx_bank7_we),
    .ram_addr(ctx_bank7_addr),
    .ram_wdata(ctx_bank7_wdata),
    .ram_rdata(ctx_bank7_rdata),
    .fail(bist_fail[7])
  );

  jbd_sram_2048x39 ctx_bank7 (
    .clk(clk_core),
    .ce(ctx_bank7_ce),
    .we(ctx_bank7_we),
    .addr(ctx_bank7_addr),
    .wdata(ctx_bank7_wdata),
    .rdata(ctx_bank7_rdata)
  );

  assign ctx_rdata[7] = ctx_bank7_rdata;

  // aux_bank0
  logic aux_bank0_ce;
  logic aux_bank0_we;
  logic [7:0] aux_bank0_addr;
  logic [127:0] aux_bank0_wdata;
  logic [127:0] aux_bank0_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(128),
    .DEPTH(256)
  ) aux_bank0_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(aux_ce[0]),
    .func_we(aux_we[0]),
    .func_addr(aux_addr[0]),
    .func_wdata(aux_wdata[0]),
    .ram_ce(aux_bank0_ce),
    .ram_we(aux_bank0_we),
    .ram_addr(aux_bank0_addr),
    .ram_wdata(aux_bank0_wdata),
    .ram_rdata(aux_bank0_rdata),
    .fail(bist_fail[8])
  );

  jbd_sram_256x128 aux_bank0 (
    .clk(clk_core),
    .ce(aux_bank0_ce),
    .we(aux_bank0_we),
    .addr(aux_bank0_addr),
    .wdata(aux_bank0_wdata),
    .rdata(aux_bank0_rdata)
  );

  assign aux_rdata[0] = aux_bank0_rdata;

  // aux_bank1
  logic aux_bank1_ce;
  logic aux_bank1_we;
  logic [7:0] aux_bank1_addr;
  logic [127:0] aux_bank1_wdata;
  logic [127:0] aux_bank1_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(128),
    .DEPTH(256)
  ) aux_bank1_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(aux_ce[1]),
    .func_we(aux_we[1]),
    .func_addr(aux_addr[1]),
    .func_wdata(aux_wdata[1]),
    .ram_ce(aux_bank1_ce),
    .ram_we(aux_bank1_we),
    .ram_addr(aux_bank1_addr),
    .ram_wdata(aux_bank1_wdata),
    .ram_rdata(aux_bank1_rdata),
    .fail(bist_fail[9])
  );

  jbd_sram_256x128 aux_bank1 (
    .clk(clk_core),
    .ce(aux_bank1_ce),
    .we(aux_bank1_we),
    .addr(aux_bank1_addr),
    .wdata(aux_bank1_wdata),
    .rdata(aux_bank1_rdata)
  );

  assign aux_rdata[1] = aux_bank1_rdata;

  // aux_bank2
  logic aux_bank2_ce;
  logic aux_bank2_we;
  logic [7:0] aux_bank2_addr;
  logic [127:0] aux_bank2_wdata;
  logic [127:0] aux_bank2_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(128),
    .DEPTH(256)
  ) aux_bank2_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(aux_ce[2]),
    .func_we(aux_we[2]),
    .func_addr(aux_addr[2]),
    .func_wdata(aux_wdata[2]),
    .ram_ce(aux_bank2_ce),
    .ram_we(aux_bank2_we),
    .ram_addr(aux_bank2_addr),
    .ram_wdata(aux_bank2_wdata),
    .ram_rdata(aux_bank2_rdata),
    .fail(bist_fail[10])
  );

  jbd_sram_256x128 aux_bank2 (
    .clk(clk_core),
    .ce(aux_bank2_ce),
    .we(aux_bank2_we),
    .addr(aux_bank2_addr),
    .wdata(aux_bank2_wdata),
    .rdata(aux_bank2_rdata)
  );

  assign aux_rdata[2] = aux_bank2_rdata;

  // aux_bank3
  logic aux_bank3_ce;
  logic aux_bank3_we;
  logic [7:0] aux_bank3_addr;
  logic [127:0] aux_bank3_wdata;
  logic [127:0] aux_bank3_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(128),
    .DEPTH(256)
  ) aux_bank3_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(aux_ce[3]),
    .func_we(aux_we[3]),
    .func_addr(aux_addr[3]),
    .func_wdata(aux_wdata[3]),
    .ram_ce(aux_bank3_ce),
    .ram_we(aux_bank3_we),
    .ram_addr(aux_bank3_addr),
    .ram_wdata(aux_bank3_wdata),
    .ram_rdata(aux_bank3_rdata),
    .fail(bist_fail[11])
  );

  jbd_sram_256x128 aux_bank3 (
    .clk(clk_core),
    .ce(aux_bank3_ce),
    .we(aux_bank3_we),
    .addr(aux_bank3_addr),
    .wdata(aux_bank3_wdata),
    .rdata(aux_bank3_rdata)
  );

  assign aux_rdata[3] = aux_bank3_rdata;

  // line0
  logic line0_ce;
  logic line0_we;
  logic [7:0] line0_addr;
  logic [63:0] line0_wdata;
  logic [63:0] line0_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(64),
    .DEPTH(256)
  ) line0_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(line_ce[0]),
    .func_we(line_we[0]),
    .func_addr(line_addr[0]),
    .func_wdata(line_wdata[0]),
    .ram_ce(line0_ce),
    .ram_we(line0_we),
    .ram_addr(line0_addr),
    .ram_wdata(line0_wdata),
    .ram_rdata(line0_rdata),
    .fail(bist_fail[12])
  );

  jbd_sram_256x64 line0 (
    .clk(clk_core),
    .ce(line0_ce),
    .we(line0_we),
    .addr(line0_addr),
    .wdata(line0_wdata),
    .rdata(line0_rdata)
  );

  assign line_rdata[0] = line0_rdata;

  // line1
  logic line1_ce;
  logic line1_we;
  logic [7:0] line1_addr;
  logic [63:0] line1_wdata;
  logic [63:0] line1_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(64),
    .DEPTH(256)
  ) line1_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(line_ce[1]),
    .func_we(line_we[1]),
    .func_addr(line_addr[1]),
    .func_wdata(line_wdata[1]),
    .ram_ce(line1_ce),
    .ram_we(line1_we),
    .ram_addr(line1_addr),
    .ram_wdata(line1_wdata),
    .ram_rdata(line1_rdata),
    .fail(bist_fail[13])
  );

  jbd_sram_256x64 line1 (
    .clk(clk_core),
    .ce(line1_ce),
    .we(line1_we),
    .addr(line1_addr),
    .wdata(line1_wdata),
    .rdata(line1_rdata)
  );

  assign line_rdata[1] = line1_rdata;

  // line2
  logic line2_ce;
  logic line2_we;
  logic [7:0] line2_addr;
  logic [63:0] line2_wdata;
  logic [63:0] line2_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(64),
    .DEPTH(256)
  ) line2_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(line_ce[2]),
    .func_we(line_we[2]),
    .func_addr(line_addr[2]),
    .func_wdata(line_wdata[2]),
    .ram_ce(line2_ce),
    .ram_we(line2_we),
    .ram_addr(line2_addr),
    .ram_wdata(line2_wdata),
    .ram_rdata(line2_rdata),
    .fail(bist_fail[14])
  );

  jbd_sram_256x64 line2 (
    .clk(clk_core),
    .ce(line2_ce),
    .we(line2_we),
    .addr(line2_addr),
    .wdata(line2_wdata),
    .rdata(line2_rdata)
  );

  assign line_rdata[2] = line2_rdata;

  // line3
  logic line3_ce;
  logic line3_we;
  logic [7:0] line3_addr;
  logic [63:0] line3_wdata;
  logic [63:0] line3_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(64),
    .DEPTH(256)
  ) line3_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(line_ce[3]),
    .func_we(line_we[3]),
    .func_addr(line_addr[3]),
    .func_wdata(line_wdata[3]),
    .ram_ce(line3_ce),
    .ram_we(line3_we),
    .ram_addr(line3_addr),
    .ram_wdata(line3_wdata),
    .ram_rdata(line3_rdata),
    .fail(bist_fail[15])
  );

  jbd_sram_256x64 line3 (
    .clk(clk_core),
    .ce(line3_ce),
    .we(line3_we),
    .addr(line3_addr),
    .wdata(line3_wdata),
    .rdata(line3_rdata)
  );

  assign line_rdata[3] = line3_rdata;

  // line4
  logic line4_ce;
  logic line4_we;
  logic [7:0] line4_addr;
  logic [63:0] line4_wdata;
  logic [63:0] line4_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(64),
    .DEPTH(256)
  ) line4_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(line_ce[4]),
    .func_we(line_we[4]),
    .func_addr(line_addr[4]),
    .func_wdata(line_wdata[4]),
    .ram_ce(line4_ce),
    .ram_we(line4_we),
    .ram_addr(line4_addr),
    .ram_wdata(line4_wdata),
    .ram_rdata(line4_rdata),
    .fail(bist_fail[16])
  );

  jbd_sram_256x64 line4 (
    .clk(clk_core),
    .ce(line4_ce),
    .we(line4_we),
    .addr(line4_addr),
    .wdata(line4_wdata),
    .rdata(line4_rdata)
  );

  assign line_rdata[4] = line4_rdata;

  // line5
  logic line5_ce;
  logic line5_we;
  logic [7:0] line5_addr;
  logic [63:0] line5_wdata;
  logic [63:0] line5_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(64),
    .DEPTH(256)
  ) line5_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(line_ce[5]),
    .func_we(line_we[5]),
    .func_addr(line_addr[5]),
    .func_wdata(line_wdata[5]),
    .ram_ce(line5_ce),
    .ram_we(line5_we),
    .ram_addr(line5_addr),
    .ram_wdata(line5_wdata),
    .ram_rdata(line5_rdata),
    .fail(bist_fail[17])
  );

  jbd_sram_256x64 line5 (
    .clk(clk_core),
    .ce(line5_ce),
    .we(line5_we),
    .addr(line5_addr),
    .wdata(line5_wdata),
    .rdata(line5_rdata)
  );

  assign line_rdata[5] = line5_rdata;

  // sym_bank0
  logic sym_bank0_ce;
  logic sym_bank0_we;
  logic [7:0] sym_bank0_addr;
  logic [127:0] sym_bank0_wdata;
  logic [127:0] sym_bank0_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(128),
    .DEPTH(256)
  ) sym_bank0_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(sym_ce[0]),
    .func_we(sym_we[0]),
    .func_addr(sym_addr[0]),
    .func_wdata(sym_wdata[0]),
    .ram_ce(sym_bank0_ce),
    .ram_we(sym_bank0_we),
    .ram_addr(sym_bank0_addr),
    .ram_wdata(sym_bank0_wdata),
    .ram_rdata(sym_bank0_rdata),
    .fail(bist_fail[18])
  );

  jbd_sram_256x128 sym_bank0 (
    .clk(clk_core),
    .ce(sym_bank0_ce),
    .we(sym_bank0_we),
    .addr(sym_bank0_addr),
    .wdata(sym_bank0_wdata),
    .rdata(sym_bank0_rdata)
  );

  assign sym_rdata[0] = sym_bank0_rdata;

  // sym_bank1
  logic sym_bank1_ce;
  logic sym_bank1_we;
  logic [7:0] sym_bank1_addr;
  logic [127:0] sym_bank1_wdata;
  logic [127:0] sym_bank1_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(128),
    .DEPTH(256)
  ) sym_bank1_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(sym_ce[1]),
    .func_we(sym_we[1]),
    .func_addr(sym_addr[1]),
    .func_wdata(sym_wdata[1]),
    .ram_ce(sym_bank1_ce),
    .ram_we(sym_bank1_we),
    .ram_addr(sym_bank1_addr),
    .ram_wdata(sym_bank1_wdata),
    .ram_rdata(sym_bank1_rdata),
    .fail(bist_fail[19])
  );

  jbd_sram_256x128 sym_bank1 (
    .clk(clk_core),
    .ce(sym_bank1_ce),
    .we(sym_bank1_we),
    .addr(sym_bank1_addr),
    .wdata(sym_bank1_wdata),
    .rdata(sym_bank1_rdata)
  );

  assign sym_rdata[1] = sym_bank1_rdata;

  // sym_bank2
  logic sym_bank2_ce;
  logic sym_bank2_we;
  logic [7:0] sym_bank2_addr;
  logic [127:0] sym_bank2_wdata;
  logic [127:0] sym_bank2_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(128),
    .DEPTH(256)
  ) sym_bank2_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(sym_ce[2]),
    .func_we(sym_we[2]),
    .func_addr(sym_addr[2]),
    .func_wdata(sym_wdata[2]),
    .ram_ce(sym_bank2_ce),
    .ram_we(sym_bank2_we),
    .ram_addr(sym_bank2_addr),
    .ram_wdata(sym_bank2_wdata),
    .ram_rdata(sym_bank2_rdata),
    .fail(bist_fail[20])
  );

  jbd_sram_256x128 sym_bank2 (
    .clk(clk_core),
    .ce(sym_bank2_ce),
    .we(sym_bank2_we),
    .addr(sym_bank2_addr),
    .wdata(sym_bank2_wdata),
    .rdata(sym_bank2_rdata)
  );

  assign sym_rdata[2] = sym_bank2_rdata;

  // sym_bank3
  logic sym_bank3_ce;
  logic sym_bank3_we;
  logic [7:0] sym_bank3_addr;
  logic [127:0] sym_bank3_wdata;
  logic [127:0] sym_bank3_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(128),
    .DEPTH(256)
  ) sym_bank3_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(sym_ce[3]),
    .func_we(sym_we[3]),
    .func_addr(sym_addr[3]),
    .func_wdata(sym_wdata[3]),
    .ram_ce(sym_bank3_ce),
    .ram_we(sym_bank3_we),
    .ram_addr(sym_bank3_addr),
    .ram_wdata(sym_bank3_wdata),
    .ram_rdata(sym_bank3_rdata),
    .fail(bist_fail[21])
  );

  jbd_sram_256x128 sym_bank3 (
    .clk(clk_core),
    .ce(sym_bank3_ce),
    .we(sym_bank3_we),
    .addr(sym_bank3_addr),
    .wdata(sym_bank3_wdata),
    .rdata(sym_bank3_rdata)
  );

  assign sym_rdata[3] = sym_bank3_rdata;

  // sym_dir
  logic sym_dir_ce;
  logic sym_dir_we;
  logic [7:0] sym_dir_addr;
  logic [33:0] sym_dir_wdata;
  logic [33:0] sym_dir_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(34),
    .DEPTH(256)
  ) sym_dir_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(dir_ce),
    .func_we(dir_we),
    .func_addr(dir_addr),
    .func_wdata(dir_wdata),
    .ram_ce(sym_dir_ce),
    .ram_we(sym_dir_we),
    .ram_addr(sym_dir_addr),
    .ram_wdata(sym_dir_wdata),
    .ram_rdata(sym_dir_rdata),
    .fail(bist_fail[22])
  );

  jbd_sram_256x34 sym_dir (
    .clk(clk_core),
    .ce(sym_dir_ce),
    .we(sym_dir_we),
    .addr(sym_dir_addr),
    .wdata(sym_dir_wdata),
    .rdata(sym_dir_rdata)
  );

  assign dir_rdata = sym_dir_rdata;

  // huff_table
  logic huff_table_ce;
  logic huff_table_we;
  logic [7:0] huff_table_addr;
  logic [31:0] huff_table_wdata;
  logic [31:0] huff_table_rdata;

  jbd_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(32),
    .DEPTH(256)
  ) huff_table_collar (
    .clk(clk_core),
    .reset(core_reset),
    .collar_select(collar_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .func_ce(huff_ce),
    .func_we(huff_we),
    .func_addr(huff_addr),
    .func_wdata(huff_wdata),
    .ram_ce(huff_table_ce),
    .ram_we(huff_table_we),
    .ram_addr(huff_table_addr),
    .ram_wdata(huff_table_wdata),
    .ram_rdata(huff_table_rdata),
    .fail(bist_fail[23])
  );

  jbd_sram_256x32 huff_table (
    .clk(clk_core),
    .ce(huff_table_ce),
    .we(huff_table_we),
    .addr(huff_table_addr),
    .wdata(huff_table_wdata),
    .rdata(huff_table_rdata)
  );

  assign huff_rdata = huff_table_rdata;

endmodule
