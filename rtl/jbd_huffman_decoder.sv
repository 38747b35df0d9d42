// Huffman table decoder

module jbd_huffman_decoder
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  region_params_t params,
  input  logic region_active,
  input  logic region_abort,
  output logic clock_request,

  // value requests
  input  logic decode_req_valid,
  output logic decode_req_ready,
  input  logic [2:0] decode_req_proc,
  output logic decode_res_valid,
  output logic [31:0] decode_res_value,
  output logic decode_res_oob,
  output logic decode_res_error,
  output logic [7:0] decode_res_error_code,

  // code-stream bits
  input  logic [31:0] bits_data,
  input  logic [5:0] bits_count,
  input  logic bits_last,
  output logic [5:0] bits_take,
  output logic bits_align,

  // table window
  input  logic table_req,
  input  logic table_write,
  input  logic [7:0] table_addr,
  input  logic [31:0] table_wdata,
  output logic table_ack,
  output logic [31:0] table_rdata,

  // table memory
  output logic huff_ce,
  output logic huff_we,
  output logic [7:0] huff_addr,
  output logic [31:0] huff_wdata,
  input  logic [31:0] huff_rdata
);

  localparam int CODE_BITS = 16;

  typedef enum logic [2:0] {
    IDLE,
    WALK_WAIT,
    WALK,
    TAKE_PREFIX,
    RANGE_WAIT,
    TAKE_RANGE,
    RAW_WAIT,
    TAKE_RAW
  } state_t;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_ACCESS,
    WINDOW_ACK
  } window_state_t;

  state_t state;
  window_state_t window_state;

  // table walk
  logic issuing;
  logic [7:0] issue_address;
  logic [7:0] words_walked;
  logic read_valid;
  logic line_valid;
  logic [31:0] line_word;
  logic [CODE_BITS-1:0] line_code;
  logic [CODE_BITS-1:0] line_mask;
  logic line_usable;
  logic skip_next;
  logic matched;
  logic [7:0] line_index;

  // matched line
  logic [4:0] prefix_length;
  logic [5:0] range_length;
  logic lower_range;
  logic out_of_band;
  logic [31:0] range_low;
  logic [31:0] range_bits;
  logic [5:0] raw_length;

  assign bits_align = 1'b0;
  assign decode_req_ready = state == IDLE;
  assign clock_request = (state != IDLE) | (window_state != WINDOW_IDLE) | decode_res_valid;

  // select the table of each procedure
  logic [7:0] table_base;

  always_comb begin
    case (decode_req_proc)
      INT_IAFS: table_base = params.table_fs;
      INT_IADS: table_base = params.table_ds;
      INT_IAID: table_base = params.table_id;
      default: table_base = params.table_dt;
    endcase
  end

  // take bits from the stream
  always_comb begin
    case (state)
      TAKE_PREFIX: bits_take = 6'(prefix_length);
      TAKE_RANGE: bits_take = range_length;
      TAKE_RAW: bits_take = raw_length;
      default: bits_take = 6'd0;
    endcase
  end

  // share the table memory, the walk first
  logic window_issue;
  logic walk_issue;

  assign walk_issue = (state == WALK) && issuing;
  assign window_issue = (window_state == WINDOW_IDLE) && table_req && !region_active;
  assign huff_ce = walk_issue | window_issue;
  assign huff_we = window_issue && !walk_issue && table_write;
  assign huff_addr = walk_issue ? issue_address : table_addr;
  assign huff_wdata = table_wdata;

  // match a prefix against the next stream bits
  logic [CODE_BITS-1:0] code_difference;
  logic prefix_match;

  assign code_difference = (bits_data[31:32-CODE_BITS] ^ line_code) & line_mask;
  assign prefix_match = line_usable && (6'(line_word[20:16]) <= bits_count) && (code_difference == '0);

  // register each line with its code left-aligned
  logic [4:0] read_prefix;

  assign read_prefix = huff_rdata[20:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_word <= '0;
      line_code <= '0;
      line_mask <= '0;
      line_usable <= 1'b0;
    end else begin
      line_valid <= read_valid && state == WALK;
      if (read_valid) begin
        line_word <= huff_rdata;
        line_code <= huff_rdata[CODE_BITS-1:0] << (5'(CODE_BITS) - read_prefix);
        line_mask <= ~({CODE_BITS{1'b1}} >> read_prefix);
        line_usable <= (read_prefix != 5'd0) && (read_prefix <= 5'(CODE_BITS));
      end
    end
  end

  // decode values
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      issuing <= 1'b0;
      issue_address <= '0;
      words_walked <= '0;
      read_valid <= 1'b0;
      skip_next <= 1'b0;
      matched <= 1'b0;
      line_index <= '0;
      prefix_length <= '0;
      range_length <= '0;
      lower_range <= 1'b0;
      out_of_band <= 1'b0;
      range_low <= '0;
      range_bits <= '0;
      raw_length <= '0;
      decode_res_valid <= 1'b0;
      decode_res_value <= '0;
      decode_res_oob <= 1'b0;
      decode_res_error <= 1'b0;
      decode_res_error_code <= ERR_NONE;
    end else begin
      decode_res_valid <= 1'b0;
      read_valid <= walk_issue;

      case (state)
        IDLE: begin
          decode_res_error <= 1'b0;
          decode_res_oob <= 1'b0;
          if (decode_req_valid) begin
            issue_address <= table_base;
            raw_length <= 6'(params.log_strips);
            if (decode_req_proc == INT_IAIT) begin
              state <= RAW_WAIT;
            end else begin
              state <= WALK_WAIT;
            end
          end
        end

        // wait for bits of the longest code
        WALK_WAIT: begin
          words_walked <= '0;
          skip_next <= 1'b0;
          matched <= 1'b0;
          line_index <= '0;
          if (bits_last && bits_count == 6'd0) begin
            decode_res_valid <= 1'b1;
            decode_res_error <= 1'b1;
            decode_res_error_code <= ERR_STREAM_END;
            state <= IDLE;
          end else if (bits_count >= 6'(CODE_BITS) || bits_last) begin
            issuing <= 1'b1;
            state <= WALK;
          end
        end

        // walk one table word a cycle
        WALK: begin
          if (walk_issue) begin
            issue_address <= issue_address + 8'd1;
          end
          if (line_valid) begin
            words_walked <= words_walked + 8'd1;
            if (skip_next) begin
              skip_next <= 1'b0;
              range_low <= line_word;
              if (matched) begin
                state <= TAKE_PREFIX;
              end
            end else begin
              line_index <= line_index + 8'd1;
              if (prefix_match) begin
                matched <= 1'b1;
                issuing <= 1'b0;
                prefix_length <= line_word[20:16];
                range_length <= line_word[26:21];
                lower_range <= line_word[27];
                out_of_band <= line_word[28];
                range_low <= 32'(line_index);
                if (line_word[29]) begin
                  skip_next <= 1'b1;
                end else begin
                  state <= TAKE_PREFIX;
                end
              end else if (line_word[31] || words_walked == 8'hFF) begin
                issuing <= 1'b0;
                decode_res_valid <= 1'b1;
                decode_res_error <= 1'b1;
                decode_res_error_code <= ERR_HUFFMAN_CODE;
                state <= IDLE;
              end else begin
                skip_next <= line_word[29];
              end
            end
          end
        end

        TAKE_PREFIX: begin
          if (out_of_band) begin
            decode_res_valid <= 1'b1;
            decode_res_oob <= 1'b1;
            decode_res_value <= '0;
            state <= IDLE;
          end else begin
            state <= RANGE_WAIT;
          end
        end

        // read the range bits after the prefix
        RANGE_WAIT: begin
          range_bits <= bits_data >> (6'd32 - range_length);
          if (range_length == 6'd0) begin
            range_bits <= '0;
            state <= TAKE_RANGE;
          end else if (bits_count >= range_length) begin
            state <= TAKE_RANGE;
          end else if (bits_last) begin
            decode_res_valid <= 1'b1;
            decode_res_error <= 1'b1;
            decode_res_error_code <= ERR_STREAM_END;
            state <= IDLE;
          end
        end

        TAKE_RANGE: begin
          decode_res_valid <= 1'b1;
          decode_res_value <= lower_range ? range_low - range_bits : range_low + range_bits;
          state <= IDLE;
        end

        // read plain bits for T within a strip
        RAW_WAIT: begin
          range_bits <= bits_data >> (6'd32 - raw_length);
          if (bits_count >= raw_length) begin
            state <= TAKE_RAW;
          end else if (bits_last) begin
            decode_res_valid <= 1'b1;
            decode_res_error <= 1'b1;
            decode_res_error_code <= ERR_STREAM_END;
            state <= IDLE;
          end
        end

        TAKE_RAW: begin
          decode_res_valid <= 1'b1;
          decode_res_value <= range_bits;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (region_abort) begin
        state <= IDLE;
        issuing <= 1'b0;
        read_valid <= 1'b0;
        decode_res_valid <= 1'b0;
      end
    end
  end

  // serve the register window, refused while a region runs
  always_ff @(posedge clk) begin
    if (reset) begin
      window_state <= WINDOW_IDLE;
      table_rdata <= '0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (table_req) begin
            table_rdata <= '0;
            if (region_active) begin
              window_state <= WINDOW_ACK;
            end else begin
              window_state <= WINDOW_ACCESS;
            end
          end
        end

        WINDOW_ACCESS: begin
          if (!table_write) begin
            table_rdata <= huff_rdata;
          end
          window_state <= WINDOW_ACK;
        end

        default: begin
          window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

  assign table_ack = window_state == WINDOW_ACK;

endmodule
