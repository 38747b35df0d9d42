// Text-region sequencer

module jbd_text_region
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  region_params_t params,

  // control
  input  logic text_start,
  input  logic region_abort,
  output logic text_busy,
  output logic text_done,
  output logic text_error,
  output logic [7:0] text_error_code,
  output logic clock_request,
  input  logic [8:0] dictionary_entries,

  // value decoding
  output logic decode_req_valid,
  input  logic decode_req_ready,
  output logic [2:0] decode_req_proc,
  input  logic decode_res_valid,
  input  logic [31:0] decode_res_value,
  input  logic decode_res_oob,
  input  logic decode_res_error,
  input  logic [7:0] decode_res_error_code,

  // directory
  output logic dir_ce,
  output logic [7:0] dir_addr,
  input  logic [33:0] dir_rdata,

  // bitmap words
  output logic store_ce,
  output logic [9:0] store_word,
  input  logic [127:0] store_rdata,

  // row segments
  output logic seg_valid,
  input  logic seg_ready,
  output logic [SEGMENT_WIDTH-1:0] seg_pixels,
  output logic [SEGMENT_COUNT_BITS-1:0] seg_count,
  output logic [16:0] seg_x,
  output logic [16:0] seg_y,
  output logic seg_final
);

  localparam int FIFO_DEPTH = 3;
  localparam int SEGMENT_SHIFT = $clog2(SEGMENT_WIDTH);
  localparam int WORD_SEGMENTS = 128 / SEGMENT_WIDTH;

  typedef enum logic [4:0] {
    IDLE,
    STRIPT_REQUEST,
    STRIPT_WAIT,
    STRIPT_ADD,
    DT_REQUEST,
    DT_WAIT,
    DT_ADD,
    FS_REQUEST,
    FS_WAIT,
    DS_REQUEST,
    DS_WAIT,
    DS_ADD,
    IT_REQUEST,
    IT_WAIT,
    ID_REQUEST,
    ID_WAIT,
    DIRECTORY_READ,
    DIRECTORY_WAIT,
    PLACE,
    PLACE_ROW,
    HANDOFF,
    DRAIN,
    FAIL
  } state_t;

  state_t state;

  // strip and instance state
  logic signed [31:0] strip_t;
  logic signed [31:0] first_s;
  logic signed [31:0] current_s;
  logic signed [31:0] current_t;
  logic signed [31:0] instance_t;
  logic signed [31:0] step_value;
  logic [31:0] instances_left;
  logic [7:0] symbol_id;
  logic [9:0] symbol_base;
  logic [10:0] symbol_width;
  logic [10:0] symbol_height;
  logic [10:0] width_minus_one;
  logic [10:0] height_minus_one;
  logic signed [31:0] place_x;
  logic [7:0] fail_code;

  // region settings, latched at start
  logic [1:0] log_strips;
  logic [4:0] ds_offset;
  logic bottom_corner;
  logic [8:0] symbol_limit;

  // instance waiting for the emitter
  logic pending_valid;
  logic [9:0] pending_base;
  logic [10:0] pending_width;
  logic [10:0] pending_height;
  logic [16:0] pending_x;
  logic [16:0] pending_y;
  logic pending_final;
  logic pending_blank;

  // emitter
  logic active_valid;
  logic [9:0] word_pointer;
  logic [10:0] rows_left;
  logic [3:0] segment_index;
  logic [3:0] segment_last;
  logic [SEGMENT_COUNT_BITS-1:0] last_count;
  logic [16:0] row_start_x;
  logic [16:0] current_x;
  logic [16:0] current_y;
  logic active_final;
  logic active_blank;
  logic emitter_idle;

  // read stage
  logic read_valid;
  logic [SEGMENT_COUNT_BITS-1:0] read_count;
  logic [16:0] read_x;
  logic [16:0] read_y;
  logic read_final;
  logic read_blank;
  logic [3:0] read_slice;

  // output queue
  logic [1:0] fifo_level;
  logic [FIFO_DEPTH-1:0][SEGMENT_WIDTH-1:0] fifo_pixels;
  logic [FIFO_DEPTH-1:0][SEGMENT_COUNT_BITS-1:0] fifo_count;
  logic [FIFO_DEPTH-1:0][16:0] fifo_x;
  logic [FIFO_DEPTH-1:0][16:0] fifo_y;
  logic [FIFO_DEPTH-1:0] fifo_final;

  assign text_busy = state != IDLE;
  assign clock_request = text_busy | text_done | text_error | !emitter_idle;

  // request values
  assign decode_req_valid = (state == STRIPT_REQUEST) | (state == DT_REQUEST) | (state == FS_REQUEST)
    | (state == DS_REQUEST) | (state == ID_REQUEST) | (state == IT_REQUEST && log_strips != 2'd0);

  always_comb begin
    case (state)
      FS_REQUEST: decode_req_proc = INT_IAFS;
      DS_REQUEST: decode_req_proc = INT_IADS;
      IT_REQUEST: decode_req_proc = INT_IAIT;
      ID_REQUEST: decode_req_proc = INT_IAID;
      default: decode_req_proc = INT_IADT;
    endcase
  end

  assign dir_ce = state == DIRECTORY_READ;
  assign dir_addr = symbol_id;

  // scale and check decoded values
  logic signed [31:0] strip_step;
  logic signed [31:0] first_sum;
  logic signed [31:0] offset;
  logic id_invalid;

  assign strip_step = decode_res_value << log_strips;
  assign first_sum = first_s + decode_res_value;
  assign offset = 32'(signed'(ds_offset));
  assign id_invalid = (decode_res_value[31:9] != 23'd0) | (decode_res_value[8:0] >= symbol_limit);

  // decode strips and instances
  logic handoff;

  assign handoff = (state == HANDOFF) && !pending_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      strip_t <= '0;
      first_s <= '0;
      current_s <= '0;
      current_t <= '0;
      instance_t <= '0;
      step_value <= '0;
      instances_left <= '0;
      symbol_id <= '0;
      symbol_base <= '0;
      symbol_width <= '0;
      symbol_height <= '0;
      width_minus_one <= '0;
      height_minus_one <= '0;
      place_x <= '0;
      fail_code <= ERR_NONE;
      log_strips <= '0;
      ds_offset <= '0;
      bottom_corner <= 1'b0;
      symbol_limit <= '0;
      text_done <= 1'b0;
      text_error <= 1'b0;
      text_error_code <= ERR_NONE;
    end else begin
      text_done <= 1'b0;
      text_error <= 1'b0;

      case (state)
        IDLE: begin
          if (text_start) begin
            first_s <= '0;
            log_strips <= params.log_strips;
            ds_offset <= params.ds_offset;
            bottom_corner <= !params.ref_corner[0];
            symbol_limit <= (params.symbol_count < dictionary_entries) ? params.symbol_count : dictionary_entries;
            instances_left <= params.instances;
            if (params.instances == 32'd0) begin
              state <= DRAIN;
            end else begin
              state <= STRIPT_REQUEST;
            end
          end
        end

        // decode the initial STRIPT
        STRIPT_REQUEST: begin
          if (decode_req_ready) begin
            state <= STRIPT_WAIT;
          end
        end

        STRIPT_WAIT: begin
          if (decode_res_valid) begin
            strip_t <= '0;
            step_value <= strip_step;
            state <= STRIPT_ADD;
          end
        end

        STRIPT_ADD: begin
          strip_t <= strip_t - step_value;
          state <= DT_REQUEST;
        end

        // add the strip delta T
        DT_REQUEST: begin
          if (decode_req_ready) begin
            state <= DT_WAIT;
          end
        end

        DT_WAIT: begin
          if (decode_res_valid) begin
            step_value <= strip_step;
            state <= DT_ADD;
          end
        end

        DT_ADD: begin
          strip_t <= strip_t + step_value;
          state <= FS_REQUEST;
        end

        // place the first symbol of the strip
        FS_REQUEST: begin
          if (decode_req_ready) begin
            state <= FS_WAIT;
          end
        end

        FS_WAIT: begin
          if (decode_res_valid) begin
            first_s <= first_sum;
            current_s <= first_sum;
            state <= IT_REQUEST;
          end
        end

        // step to later symbols, out-of-band ends the strip
        DS_REQUEST: begin
          if (decode_req_ready) begin
            state <= DS_WAIT;
          end
        end

        DS_WAIT: begin
          if (decode_res_valid) begin
            step_value <= decode_res_value + offset;
            if (decode_res_oob) begin
              state <= DT_REQUEST;
            end else begin
              state <= DS_ADD;
            end
          end
        end

        DS_ADD: begin
          current_s <= current_s + step_value;
          state <= IT_REQUEST;
        end

        // decode T within the strip, skipped for one-row strips
        IT_REQUEST: begin
          current_t <= '0;
          if (log_strips == 2'd0) begin
            state <= ID_REQUEST;
          end else if (decode_req_ready) begin
            state <= IT_WAIT;
          end
        end

        IT_WAIT: begin
          if (decode_res_valid) begin
            current_t <= decode_res_value;
            state <= ID_REQUEST;
          end
        end

        // decode the symbol ID
        ID_REQUEST: begin
          if (decode_req_ready) begin
            state <= ID_WAIT;
          end
        end

        ID_WAIT: begin
          if (decode_res_valid) begin
            symbol_id <= decode_res_value[7:0];
            if (id_invalid && !decode_res_oob) begin
              fail_code <= ERR_SYMBOL_ID;
              state <= FAIL;
            end else begin
              state <= DIRECTORY_READ;
            end
          end
        end

        DIRECTORY_READ: begin
          state <= DIRECTORY_WAIT;
        end

        DIRECTORY_WAIT: begin
          symbol_base <= dir_rdata[9:0];
          symbol_width <= dir_rdata[20:10];
          symbol_height <= dir_rdata[31:21];
          width_minus_one <= dir_rdata[20:10] - 11'd1;
          height_minus_one <= dir_rdata[31:21] - 11'd1;
          state <= PLACE;
        end

        // place the glyph
        // Without transposition every corner leaves x at CURS and adds WI - 1 to CURS, so the
        // corner only moves the glyph in y.
        PLACE: begin
          place_x <= current_s;
          current_s <= current_s + 32'(width_minus_one);
          instance_t <= strip_t + current_t;
          state <= PLACE_ROW;
        end

        PLACE_ROW: begin
          if (bottom_corner) begin
            instance_t <= instance_t - 32'(height_minus_one);
          end
          state <= HANDOFF;
        end

        HANDOFF: begin
          if (!pending_valid) begin
            instances_left <= instances_left - 32'd1;
            if (instances_left == 32'd1) begin
              state <= DRAIN;
            end else begin
              state <= DS_REQUEST;
            end
          end
        end

        DRAIN: begin
          if (emitter_idle) begin
            text_done <= 1'b1;
            state <= IDLE;
          end
        end

        FAIL: begin
          text_error <= 1'b1;
          text_error_code <= fail_code;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // stop on decoder faults and misplaced out-of-band values
      if (decode_res_valid) begin
        if (decode_res_error) begin
          fail_code <= decode_res_error_code;
          state <= FAIL;
        end else if (decode_res_oob && state != DS_WAIT) begin
          fail_code <= ERR_OUT_OF_BAND;
          state <= FAIL;
        end
      end

      if (region_abort) begin
        state <= IDLE;
        text_done <= 1'b0;
        text_error <= 1'b0;
      end
    end
  end

  // hand instances to the emitter
  logic flush;
  logic load_active;
  logic issue;
  logic segment_end;
  logic word_end;
  logic instance_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_base <= '0;
      pending_width <= '0;
      pending_height <= '0;
      pending_x <= '0;
      pending_y <= '0;
      pending_final <= 1'b0;
      pending_blank <= 1'b0;
    end else begin
      if (load_active) begin
        pending_valid <= 1'b0;
      end

      // send one blank pixel above a region without instances, to carry seg_final
      if (state == IDLE && text_start && params.instances == 32'd0) begin
        pending_valid <= 1'b1;
        pending_base <= '0;
        pending_width <= 11'd1;
        pending_height <= 11'd1;
        pending_x <= '0;
        pending_y <= '1;
        pending_final <= 1'b1;
        pending_blank <= 1'b1;
      end

      if (handoff) begin
        pending_valid <= 1'b1;
        pending_base <= symbol_base;
        pending_width <= symbol_width;
        pending_height <= symbol_height;
        pending_x <= place_x[16:0];
        pending_y <= instance_t[16:0];
        pending_final <= instances_left == 32'd1;
        pending_blank <= 1'b0;
      end

      if (flush) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // issue one read a cycle while the queue has room
  assign issue = active_valid && (3'(fifo_level) + 3'(read_valid) < 3'(FIFO_DEPTH));
  assign segment_end = segment_index == segment_last;
  assign word_end = segment_end || (segment_index & 4'(WORD_SEGMENTS - 1)) == 4'(WORD_SEGMENTS - 1);
  assign instance_end = segment_end && rows_left == 11'd1;
  assign flush = region_abort || state == FAIL;
  assign load_active = pending_valid && (!active_valid || (issue && instance_end));
  assign store_ce = issue;
  assign store_word = word_pointer;
  assign emitter_idle = !pending_valid && !active_valid && !read_valid && fifo_level == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid <= 1'b0;
      word_pointer <= '0;
      rows_left <= '0;
      segment_index <= '0;
      segment_last <= '0;
      last_count <= '0;
      row_start_x <= '0;
      current_x <= '0;
      current_y <= '0;
      active_final <= 1'b0;
      active_blank <= 1'b0;
      read_valid <= 1'b0;
      read_count <= '0;
      read_x <= '0;
      read_y <= '0;
      read_final <= 1'b0;
      read_blank <= 1'b0;
      read_slice <= '0;
    end else begin
      read_valid <= issue;

      // step through segments and rows
      if (issue) begin
        read_count <= segment_end ? last_count : SEGMENT_COUNT_BITS'(SEGMENT_WIDTH);
        read_x <= current_x;
        read_y <= current_y;
        read_final <= active_final && instance_end;
        read_blank <= active_blank;
        read_slice <= segment_index & 4'(WORD_SEGMENTS - 1);
        if (word_end) begin
          word_pointer <= word_pointer + 10'd1;
        end
        if (segment_end) begin
          segment_index <= '0;
          current_x <= row_start_x;
          current_y <= current_y + 17'd1;
          rows_left <= rows_left - 11'd1;
          if (rows_left == 11'd1) begin
            active_valid <= 1'b0;
          end
        end else begin
          segment_index <= segment_index + 4'd1;
          current_x <= current_x + 17'(SEGMENT_WIDTH);
        end
      end

      // take the next instance
      if (load_active) begin
        active_valid <= 1'b1;
        word_pointer <= pending_base;
        rows_left <= pending_height;
        segment_index <= '0;
        segment_last <= 4'((pending_width - 11'd1) >> SEGMENT_SHIFT);
        last_count <= SEGMENT_COUNT_BITS'((pending_width - 11'd1) & 11'(SEGMENT_WIDTH - 1)) + 1'b1;
        row_start_x <= pending_x;
        current_x <= pending_x;
        current_y <= pending_y;
        active_final <= pending_final;
        active_blank <= pending_blank;
      end

      if (flush) begin
        active_valid <= 1'b0;
        read_valid <= 1'b0;
      end
    end
  end

  // queue segments in a ring, so that seg_ready steers only the pointers
  logic push;
  logic pop;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;

  assign push = read_valid;
  assign pop = seg_valid && seg_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_level <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_final <= '0;
    end else begin
      fifo_level <= fifo_level + 2'(push) - 2'(pop);
      if (push) begin
        fifo_final[write_pointer] <= read_final;
        write_pointer <= (write_pointer == 2'(FIFO_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(FIFO_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (flush) begin
        fifo_level <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end
    end
  end

  // write segment data, qualified by the level and not reset
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_pixels[write_pointer] <= read_blank ? '0 : SEGMENT_WIDTH'(store_rdata >> (32'(read_slice) * SEGMENT_WIDTH));
      fifo_count[write_pointer] <= read_count;
      fifo_x[write_pointer] <= read_x;
      fifo_y[write_pointer] <= read_y;
    end
  end

  assign seg_valid = fifo_level != 2'd0;
  assign seg_pixels = fifo_pixels[read_pointer];
  assign seg_count = fifo_count[read_pointer];
  assign seg_x = fifo_x[read_pointer];
  assign seg_y = fifo_y[read_pointer];
  assign seg_final = fifo_final[read_pointer];

endmodule
