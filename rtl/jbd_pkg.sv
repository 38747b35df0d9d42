// Decoder package

package jbd_pkg;

  // sizing
  localparam int SEGMENT_WIDTH = 64;
  localparam int SEGMENT_COUNT_BITS = $clog2(SEGMENT_WIDTH) + 1;
  localparam int PAGE_ADDR_BITS = 28;
  localparam int PAGE_DATA_BITS = 128;
  localparam int ROW_SEGMENT_BITS = 64;
  localparam int MAX_REGION_WIDTH = 16384;
  localparam int MACRO_COUNT = 24;

  // region types
  localparam logic [1:0] REGION_GENERIC = 2'd0;
  localparam logic [1:0] REGION_REFINEMENT = 2'd1;
  localparam logic [1:0] REGION_DICTIONARY = 2'd2;
  localparam logic [1:0] REGION_TEXT = 2'd3;

  // combination operators
  localparam logic [2:0] OP_OR = 3'd0;
  localparam logic [2:0] OP_AND = 3'd1;
  localparam logic [2:0] OP_XOR = 3'd2;
  localparam logic [2:0] OP_XNOR = 3'd3;
  localparam logic [2:0] OP_REPLACE = 3'd4;

  // integer decoding procedures
  localparam logic [2:0] INT_IADH = 3'd0;
  localparam logic [2:0] INT_IADW = 3'd1;
  localparam logic [2:0] INT_IAEX = 3'd2;
  localparam logic [2:0] INT_IADT = 3'd3;
  localparam logic [2:0] INT_IAFS = 3'd4;
  localparam logic [2:0] INT_IADS = 3'd5;
  localparam logic [2:0] INT_IAIT = 3'd6;
  localparam logic [2:0] INT_IAID = 3'd7;

  // error codes
  localparam logic [7:0] ERR_NONE = 8'h00;
  localparam logic [7:0] ERR_MMR = 8'h01;
  localparam logic [7:0] ERR_AT_POSITION = 8'h02;
  localparam logic [7:0] ERR_GRAT_POSITION = 8'h03;
  localparam logic [7:0] ERR_DICTIONARY_HUFFMAN = 8'h04;
  localparam logic [7:0] ERR_REFINEMENT_AGGREGATE = 8'h05;
  localparam logic [7:0] ERR_TEXT_REFINEMENT = 8'h06;
  localparam logic [7:0] ERR_TRANSPOSED = 8'h07;
  localparam logic [7:0] ERR_REGION_SIZE = 8'h08;
  localparam logic [7:0] ERR_OPERATOR = 8'h09;
  localparam logic [7:0] ERR_TEXT_COMPOSITION = 8'h0A;
  localparam logic [7:0] ERR_REFERENCE_OFFSET = 8'h0B;
  localparam logic [7:0] ERR_DICTIONARY_OVERFLOW = 8'h10;
  localparam logic [7:0] ERR_SYMBOL_SIZE = 8'h11;
  localparam logic [7:0] ERR_HUFFMAN_CODE = 8'h12;
  localparam logic [7:0] ERR_SYMBOL_ID = 8'h13;
  localparam logic [7:0] ERR_STREAM_END = 8'h14;
  localparam logic [7:0] ERR_OUT_OF_BAND = 8'h15;

  // register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_DICTIONARY_STATUS = 12'h014;
  localparam logic [11:0] REG_LINE_CYCLES = 12'h018;
  localparam logic [11:0] REG_REGION_CYCLES = 12'h01C;
  localparam logic [11:0] REG_BIST_STATUS = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL = 12'h024;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h028;
  localparam logic [11:0] REG_REGION_CONTROL = 12'h040;
  localparam logic [11:0] REG_REGION_SIZE = 12'h044;
  localparam logic [11:0] REG_REGION_POSITION = 12'h048;
  localparam logic [11:0] REG_PAGE_BASE = 12'h04C;
  localparam logic [11:0] REG_PAGE_STRIDE = 12'h050;
  localparam logic [11:0] REG_AT_0 = 12'h054;
  localparam logic [11:0] REG_AT_1 = 12'h058;
  localparam logic [11:0] REG_REFERENCE_OFFSET = 12'h05C;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h060;
  localparam logic [11:0] REG_INPUT_SYMBOLS = 12'h064;
  localparam logic [11:0] REG_INSTANCES = 12'h068;
  localparam logic [11:0] REG_TEXT_PARAMS = 12'h06C;
  localparam logic [11:0] REG_HUFFMAN_TABLES = 12'h070;
  localparam logic [11:0] REG_TABLE_WINDOW = 12'h400;
  localparam logic [31:0] BLOCK_ID = 32'h4A42_4432;

  // region parameters, as the registers hold them
  typedef struct packed {
    logic [1:0] region_type;
    logic [1:0] template_id;
    logic typical_prediction;
    logic mmr;
    logic huffman;
    logic refine_aggregate;
    logic transposed;
    logic [1:0] ref_corner;
    logic [2:0] combine_op;
    logic default_pixel;
    logic [1:0] log_strips;
    logic [2:0] page_op;
    logic [2:0] stream_skip_bits;
    logic [15:0] width;
    logic [15:0] height;
    logic [15:0] x;
    logic [15:0] y;
    logic [PAGE_ADDR_BITS-1:0] page_base;
    logic [15:0] page_stride;
    logic [3:0][7:0] at_x;
    logic [3:0][7:0] at_y;
    logic [15:0] reference_dx;
    logic [15:0] reference_dy;
    logic [15:0] new_symbols;
    logic [15:0] exported_symbols;
    logic [8:0] input_symbols;
    logic [31:0] instances;
    logic [4:0] ds_offset;
    logic [4:0] symbol_code_length;
    logic [8:0] symbol_count;
    logic [7:0] table_fs;
    logic [7:0] table_ds;
    logic [7:0] table_dt;
    logic [7:0] table_id;
  } region_params_t;

endpackage
