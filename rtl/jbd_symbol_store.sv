// Symbol store and dictionary decoding

module jbd_symbol_store
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  region_params_t params,

  // control
  input  logic dictionary_start,
  input  logic dictionary_clear,
  input  logic region_abort,
  output logic dictionary_busy,
  output logic dictionary_done,
  output logic dictionary_error,
  output logic [7:0] dictionary_error_code,
  output logic clock_request,
  output logic [8:0] dictionary_entries,
  output logic [10:0] dictionary_words,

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
  input  logic row_last,

  // bitmap words
  output logic store_ce,
  output logic store_we,
  output logic [9:0] store_word,
  output logic [127:0] store_wdata,

  // directory
  output logic dir_ce,
  output logic dir_we,
  output logic [7:0] dir_addr,
  output logic [33:0] dir_wdata,
  input  logic [33:0] dir_rdata
);

  localparam int STORE_WORDS = 1024;
  localparam int MAX_SYMBOL_SIZE = 1024;

  typedef enum logic [4:0] {
    IDLE,
    CLASS_START,
    HEIGHT_REQUEST,
    HEIGHT_WAIT,
    WIDTH_REQUEST,
    WIDTH_WAIT,
    SIZE_CHECK,
    MULTIPLY,
    FIT_CHECK,
    DIRECTORY_WRITE,
    BITMAP_REQUEST,
    BITMAP_ROWS,
    EXPORT_START,
    EXPORT_CHECK,
    EXPORT_REQUEST,
    EXPORT_WAIT,
    EXPORT_ENTRY,
    EXPORT_FETCH,
    EXPORT_READ,
    EXPORT_PLACE,
    FINISH,
    FAIL
  } state_t;

  state_t state;

  // store occupancy
  logic [8:0] entries_used;
  logic [10:0] words_used;

  // height class and symbol
  logic signed [31:0] class_height;
  logic signed [31:0] symbol_width;
  logic [15:0] symbols_decoded;
  logic [8:0] next_entry;
  logic [10:0] next_word;
  logic [10:0] write_word;
  logic [63:0] low_half;
  logic [10:0] entry_width;
  logic [10:0] entry_height;
  logic [9:0] entry_base;

  // word count of one symbol
  logic [3:0] segments;
  logic [1:0] multiply_step;
  logic [13:0] symbol_words;

  // export
  logic [9:0] export_index;
  logic [9:0] export_total;
  logic export_flag;
  logic [9:0] run_left;
  logic [8:0] out_entry;
  logic [7:0] export_source;

  // dictionary settings, latched at start
  logic [8:0] input_count;
  logic [15:0] new_count;

  // fault status
  logic [7:0] fail_code;
  logic fail_clears;

  assign dictionary_entries = entries_used;
  assign dictionary_words = words_used;
  assign dictionary_busy = state != IDLE;
  assign clock_request = dictionary_busy | dictionary_done | dictionary_error;

  // request values and bitmaps
  assign int_req_valid = (state == HEIGHT_REQUEST) | (state == WIDTH_REQUEST) | (state == EXPORT_REQUEST);

  always_comb begin
    case (state)
      HEIGHT_REQUEST: int_req_proc = INT_IADH;
      WIDTH_REQUEST: int_req_proc = INT_IADW;
      default: int_req_proc = INT_IAEX;
    endcase
  end

  assign bitmap_req_valid = state == BITMAP_REQUEST;
  assign bitmap_width = entry_width;
  assign bitmap_height = entry_height;
  assign row_ready = state == BITMAP_ROWS;

  // locate input symbols, then new symbols above the old directory
  logic [9:0] source_index;

  assign source_index = (export_index < 10'(input_count))
    ? export_index
    : export_index + 10'(entries_used) - 10'(input_count);

  // check symbol size and room
  logic fit_overflow;
  logic size_invalid;
  logic [9:0] width_minus_one;

  assign fit_overflow = (15'(next_word) + 15'(symbol_words)) > 15'(STORE_WORDS);
  assign size_invalid = (symbol_width < 32'sd1) | (symbol_width > MAX_SYMBOL_SIZE)
    | (class_height < 32'sd1) | (class_height > MAX_SYMBOL_SIZE);
  assign width_minus_one = symbol_width[9:0] - 10'd1;

  // check export runs
  logic [9:0] export_room;
  logic run_invalid;

  assign export_room = export_total - export_index;
  assign run_invalid = int_res_value[31] | (int_res_value[30:10] != 21'd0) | (int_res_value[9:0] > export_room);

  // write bitmap words
  always_comb begin
    store_ce = 1'b0;
    store_we = 1'b0;
    store_word = write_word[9:0];
    store_wdata = {row_pixels, low_half};
    if (state == BITMAP_ROWS && row_valid && (row_x[6] || row_last)) begin
      store_ce = 1'b1;
      store_we = 1'b1;
      if (!row_x[6]) begin
        store_wdata = {64'd0, row_pixels};
      end
    end
  end

  // drive the directory port
  always_comb begin
    dir_ce = 1'b0;
    dir_we = 1'b0;
    dir_addr = next_entry[7:0];
    dir_wdata = {2'd0, entry_height, entry_width, entry_base};
    if (state == DIRECTORY_WRITE) begin
      dir_ce = 1'b1;
      dir_we = 1'b1;
    end
    if (state == EXPORT_FETCH) begin
      dir_ce = 1'b1;
      dir_addr = export_source;
    end
    if (state == EXPORT_PLACE) begin
      dir_ce = 1'b1;
      dir_we = 1'b1;
      dir_addr = out_entry[7:0];
    end
  end

  // hold the left half of a word
  always_ff @(posedge clk) begin
    if (state == BITMAP_ROWS && row_valid && !row_x[6]) begin
      low_half <= row_pixels;
    end
  end

  // run the dictionary procedure
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      entries_used <= '0;
      words_used <= '0;
      class_height <= '0;
      symbol_width <= '0;
      symbols_decoded <= '0;
      next_entry <= '0;
      next_word <= '0;
      write_word <= '0;
      entry_width <= '0;
      entry_height <= '0;
      entry_base <= '0;
      segments <= '0;
      multiply_step <= '0;
      symbol_words <= '0;
      export_index <= '0;
      export_total <= '0;
      export_flag <= 1'b0;
      run_left <= '0;
      out_entry <= '0;
      export_source <= '0;
      input_count <= '0;
      new_count <= '0;
      fail_code <= ERR_NONE;
      fail_clears <= 1'b0;
      dictionary_done <= 1'b0;
      dictionary_error <= 1'b0;
      dictionary_error_code <= ERR_NONE;
    end else begin
      dictionary_done <= 1'b0;
      dictionary_error <= 1'b0;

      case (state)
        IDLE: begin
          if (dictionary_start) begin
            class_height <= '0;
            symbols_decoded <= '0;
            next_entry <= entries_used;
            next_word <= words_used;
            fail_clears <= 1'b0;
            input_count <= params.input_symbols;
            new_count <= params.new_symbols;
            if (params.input_symbols > entries_used) begin
              fail_code <= ERR_SYMBOL_ID;
              state <= FAIL;
            end else begin
              state <= CLASS_START;
            end
          end else if (dictionary_clear) begin
            entries_used <= '0;
            words_used <= '0;
          end
        end

        CLASS_START: begin
          if (symbols_decoded < new_count) begin
            state <= HEIGHT_REQUEST;
          end else begin
            state <= EXPORT_START;
          end
        end

        // start a height class
        HEIGHT_REQUEST: begin
          if (int_req_ready) begin
            state <= HEIGHT_WAIT;
          end
        end

        HEIGHT_WAIT: begin
          if (int_res_valid) begin
            class_height <= class_height + int_res_value;
            symbol_width <= '0;
            if (int_res_oob) begin
              fail_code <= ERR_OUT_OF_BAND;
              state <= FAIL;
            end else begin
              state <= WIDTH_REQUEST;
            end
          end
        end

        // add a symbol width, out-of-band ends the class
        WIDTH_REQUEST: begin
          if (int_req_ready) begin
            state <= WIDTH_WAIT;
          end
        end

        WIDTH_WAIT: begin
          if (int_res_valid) begin
            if (int_res_oob) begin
              state <= CLASS_START;
            end else begin
              symbol_width <= symbol_width + int_res_value;
              state <= SIZE_CHECK;
            end
          end
        end

        // check the symbol against the store
        SIZE_CHECK: begin
          entry_width <= symbol_width[10:0];
          entry_height <= class_height[10:0];
          entry_base <= next_word[9:0];
          segments <= 4'(width_minus_one >> 7) + 4'd1;
          symbol_words <= '0;
          multiply_step <= '0;
          if (symbols_decoded >= new_count) begin
            fail_code <= ERR_OUT_OF_BAND;
            state <= FAIL;
          end else if (size_invalid) begin
            fail_code <= ERR_SYMBOL_SIZE;
            state <= FAIL;
          end else if (next_entry[8]) begin
            fail_code <= ERR_DICTIONARY_OVERFLOW;
            state <= FAIL;
          end else begin
            state <= MULTIPLY;
          end
        end

        // multiply height by segments, one shifted add a cycle
        MULTIPLY: begin
          if (segments[multiply_step]) begin
            symbol_words <= symbol_words + (14'(entry_height) << multiply_step);
          end
          multiply_step <= multiply_step + 2'd1;
          if (multiply_step == 2'd3) begin
            state <= FIT_CHECK;
          end
        end

        FIT_CHECK: begin
          write_word <= next_word;
          if (fit_overflow) begin
            fail_code <= ERR_DICTIONARY_OVERFLOW;
            state <= FAIL;
          end else begin
            state <= DIRECTORY_WRITE;
          end
        end

        DIRECTORY_WRITE: begin
          state <= BITMAP_REQUEST;
        end

        // write bitmap rows, two segments a word
        BITMAP_REQUEST: begin
          if (bitmap_req_ready) begin
            state <= BITMAP_ROWS;
          end
        end

        BITMAP_ROWS: begin
          if (row_valid && (row_x[6] || row_last)) begin
            write_word <= write_word + 11'd1;
          end
          if (bitmap_done) begin
            next_word <= next_word + 11'(symbol_words);
            next_entry <= next_entry + 9'd1;
            symbols_decoded <= symbols_decoded + 16'd1;
            state <= WIDTH_REQUEST;
          end
        end

        // apply export runs, rewriting the directory in place
        EXPORT_START: begin
          export_index <= '0;
          export_total <= 10'(input_count) + 10'(symbols_decoded);
          export_flag <= 1'b0;
          out_entry <= '0;
          fail_clears <= 1'b1;
          state <= EXPORT_CHECK;
        end

        EXPORT_CHECK: begin
          if (export_index == export_total) begin
            state <= FINISH;
          end else begin
            state <= EXPORT_REQUEST;
          end
        end

        EXPORT_REQUEST: begin
          if (int_req_ready) begin
            state <= EXPORT_WAIT;
          end
        end

        EXPORT_WAIT: begin
          if (int_res_valid) begin
            if (int_res_oob || run_invalid) begin
              fail_code <= ERR_OUT_OF_BAND;
              state <= FAIL;
            end else if (!export_flag) begin
              export_index <= export_index + int_res_value[9:0];
              export_flag <= 1'b1;
              state <= EXPORT_CHECK;
            end else begin
              run_left <= int_res_value[9:0];
              state <= EXPORT_ENTRY;
            end
          end
        end

        EXPORT_ENTRY: begin
          export_source <= source_index[7:0];
          if (run_left == 10'd0) begin
            export_flag <= 1'b0;
            state <= EXPORT_CHECK;
          end else begin
            state <= EXPORT_FETCH;
          end
        end

        EXPORT_FETCH: begin
          state <= EXPORT_READ;
        end

        EXPORT_READ: begin
          entry_base <= dir_rdata[9:0];
          entry_width <= dir_rdata[20:10];
          entry_height <= dir_rdata[31:21];
          state <= EXPORT_PLACE;
        end

        EXPORT_PLACE: begin
          out_entry <= out_entry + 9'd1;
          export_index <= export_index + 10'd1;
          run_left <= run_left - 10'd1;
          state <= EXPORT_ENTRY;
        end

        FINISH: begin
          entries_used <= out_entry;
          words_used <= next_word;
          dictionary_done <= 1'b1;
          state <= IDLE;
        end

        // empty the store when the export fails part way
        FAIL: begin
          if (fail_clears) begin
            entries_used <= '0;
            words_used <= '0;
          end
          dictionary_error <= 1'b1;
          dictionary_error_code <= fail_code;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // abort, emptying the store when the export is cut short
      if (region_abort && state != IDLE) begin
        state <= IDLE;
        dictionary_done <= 1'b0;
        dictionary_error <= 1'b0;
        if (fail_clears) begin
          entries_used <= '0;
          words_used <= '0;
        end
      end
    end
  end

endmodule
