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

  // register integer results ahead of the adders
  logic integer_valid;
  logic [31:0] integer_value;
  logic integer_oob;

  always_ff @(posedge clk) begin
    if (reset) begin
      integer_valid <= 1'b0;
      integer_value <= '0;
      integer_oob <= 1'b0;
    end else begin
      integer_valid <= int_res_valid && !region_abort;
      integer_value <= int_res_value;
      integer_oob <= int_res_oob;
    end
  end

  // decode the region type
  logic dictionary_start;
  logic text_start;

  assign dictionary_start = symbol_start && params.region_type == REGION_DICTIONARY;
  assign text_start = symbol_start && params.region_type == REGION_TEXT;

  // ignore a clear while a text region reads the store
  logic store_clear;
  logic text_busy;

  assign store_clear = dictionary_clear && !text_busy;

  // latch the coding mode
  logic huffman_mode;

  always_ff @(posedge clk) begin
    if (reset) begin
      huffman_mode <= 1'b0;
    end else if (text_start) begin
      huffman_mode <= params.huffman;
    end
  end

  // gate unit clocks
  // Each enable covers reset and every request that the unit can receive, and stays
  // high while a unit holds a pulse output.
  logic store_clock;
  logic text_clock;
  logic huffman_clock;
  logic store_clock_request;
  logic text_clock_request;
  logic huffman_clock_request;
  logic huffman_req_valid;

  jbd_clock_gate u_store_clock_gate (
    .clk(clk),
    .enable(reset | store_clock_request | dictionary_start | store_clear | region_abort),
    .test_mode(test_mode),
    .gated_clk(store_clock)
  );

  jbd_clock_gate u_text_clock_gate (
    .clk(clk),
    .enable(reset | text_clock_request | text_start | region_abort),
    .test_mode(test_mode),
    .gated_clk(text_clock)
  );

  jbd_clock_gate u_huffman_clock_gate (
    .clk(clk),
    .enable(reset | huffman_clock_request | huffman_req_valid | table_req | region_abort),
    .test_mode(test_mode),
    .gated_clk(huffman_clock)
  );

  // store symbols and decode dictionaries
  logic store_busy;
  logic store_done;
  logic store_error;
  logic [7:0] store_error_code;
  logic store_int_req_valid;
  logic [2:0] store_int_req_proc;
  logic store_ce;
  logic store_we;
  logic [9:0] store_word;
  logic [127:0] store_wdata;
  logic [127:0] store_rdata;
  logic store_dir_ce;
  logic store_dir_we;
  logic [7:0] store_dir_addr;
  logic [33:0] store_dir_wdata;

  jbd_symbol_store u_symbol_store (
    .clk(store_clock),
    .reset(reset),
    .params(params),
    .dictionary_start(dictionary_start),
    .dictionary_clear(store_clear),
    .region_abort(region_abort),
    .dictionary_busy(store_busy),
    .dictionary_done(store_done),
    .dictionary_error(store_error),
    .dictionary_error_code(store_error_code),
    .clock_request(store_clock_request),
    .dictionary_entries(dictionary_entries),
    .dictionary_words(dictionary_words),
    .int_req_valid(store_int_req_valid),
    .int_req_ready(int_req_ready),
    .int_req_proc(store_int_req_proc),
    .int_res_valid(integer_valid),
    .int_res_value(integer_value),
    .int_res_oob(integer_oob),
    .bitmap_req_valid(bitmap_req_valid),
    .bitmap_req_ready(bitmap_req_ready),
    .bitmap_width(bitmap_width),
    .bitmap_height(bitmap_height),
    .bitmap_done(bitmap_done),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_pixels(row_pixels),
    .row_x(row_x),
    .row_last(row_last),
    .store_ce(store_ce),
    .store_we(store_we),
    .store_word(store_word),
    .store_wdata(store_wdata),
    .dir_ce(store_dir_ce),
    .dir_we(store_dir_we),
    .dir_addr(store_dir_addr),
    .dir_wdata(store_dir_wdata),
    .dir_rdata(dir_rdata)
  );

  // sequence text regions
  logic text_done;
  logic text_error;
  logic [7:0] text_error_code;
  logic text_req_valid;
  logic text_req_ready;
  logic [2:0] text_req_proc;
  logic text_res_valid;
  logic [31:0] text_res_value;
  logic text_res_oob;
  logic text_res_error;
  logic [7:0] text_res_error_code;
  logic text_dir_ce;
  logic [7:0] text_dir_addr;
  logic text_ce;
  logic [9:0] text_word;

  jbd_text_region u_text_region (
    .clk(text_clock),
    .reset(reset),
    .params(params),
    .text_start(text_start),
    .region_abort(region_abort),
    .text_busy(text_busy),
    .text_done(text_done),
    .text_error(text_error),
    .text_error_code(text_error_code),
    .clock_request(text_clock_request),
    .dictionary_entries(dictionary_entries),
    .decode_req_valid(text_req_valid),
    .decode_req_ready(text_req_ready),
    .decode_req_proc(text_req_proc),
    .decode_res_valid(text_res_valid),
    .decode_res_value(text_res_value),
    .decode_res_oob(text_res_oob),
    .decode_res_error(text_res_error),
    .decode_res_error_code(text_res_error_code),
    .dir_ce(text_dir_ce),
    .dir_addr(text_dir_addr),
    .dir_rdata(dir_rdata),
    .store_ce(text_ce),
    .store_word(text_word),
    .store_rdata(store_rdata),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_pixels(seg_pixels),
    .seg_count(seg_count),
    .seg_x(seg_x),
    .seg_y(seg_y),
    .seg_final(seg_final)
  );

  // decode Huffman values and serve the table window
  logic huffman_req_ready;
  logic huffman_res_valid;
  logic [31:0] huffman_res_value;
  logic huffman_res_oob;
  logic huffman_res_error;
  logic [7:0] huffman_res_error_code;

  assign huffman_req_valid = text_req_valid && huffman_mode;

  jbd_huffman_decoder u_huffman_decoder (
    .clk(huffman_clock),
    .reset(reset),
    .params(params),
    .region_active(store_busy | text_busy),
    .region_abort(region_abort),
    .clock_request(huffman_clock_request),
    .decode_req_valid(huffman_req_valid),
    .decode_req_ready(huffman_req_ready),
    .decode_req_proc(text_req_proc),
    .decode_res_valid(huffman_res_valid),
    .decode_res_value(huffman_res_value),
    .decode_res_oob(huffman_res_oob),
    .decode_res_error(huffman_res_error),
    .decode_res_error_code(huffman_res_error_code),
    .bits_data(bits_data),
    .bits_count(bits_count),
    .bits_last(bits_last),
    .bits_take(bits_take),
    .bits_align(bits_align),
    .table_req(table_req),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_rdata(table_rdata),
    .huff_ce(huff_ce),
    .huff_we(huff_we),
    .huff_addr(huff_addr),
    .huff_wdata(huff_wdata),
    .huff_rdata(huff_rdata)
  );

  // route integer requests
  assign int_req_valid = store_int_req_valid | (text_req_valid && !huffman_mode);
  assign int_req_proc = store_busy ? store_int_req_proc : text_req_proc;

  // select values for the text region
  assign text_req_ready = huffman_mode ? huffman_req_ready : int_req_ready;
  assign text_res_valid = huffman_mode ? huffman_res_valid : integer_valid && !store_busy;
  assign text_res_value = huffman_mode ? huffman_res_value : integer_value;
  assign text_res_oob = huffman_mode ? huffman_res_oob : integer_oob;
  assign text_res_error = huffman_mode && huffman_res_error;
  assign text_res_error_code = huffman_res_error_code;

  // select the bitmap bank by word bits 9:8
  logic [9:0] word;
  logic word_ce;
  logic [1:0] read_bank;

  assign word = store_busy ? store_word : text_word;
  assign word_ce = store_ce | text_ce;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sym_ce[bank] = word_ce && word[9:8] == 2'(bank);
      sym_we[bank] = store_busy && store_we;
      sym_addr[bank] = word[7:0];
      sym_wdata[bank] = store_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= '0;
    end else if (word_ce) begin
      read_bank <= word[9:8];
    end
  end

  assign store_rdata = sym_rdata[read_bank];

  // share the directory
  assign dir_ce = store_dir_ce | text_dir_ce;
  assign dir_we = store_busy && store_dir_we;
  assign dir_addr = store_busy ? store_dir_addr : text_dir_addr;
  assign dir_wdata = store_dir_wdata;

  // report region status
  assign symbol_done = store_done | text_done;
  assign symbol_error = store_error | text_error;
  assign symbol_error_code = store_error ? store_error_code : text_error_code;

endmodule
