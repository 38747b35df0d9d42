// Text-region compositor

module jbd_compositor
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  region_params_t params,
  input  logic page_start,
  input  logic region_abort,

  // page engine
  input  logic text_ready,
  input  logic [27:0] region_base,
  output logic update_valid,
  input  logic update_ready,
  output logic [27:0] update_addr,
  output logic [127:0] update_data,
  output logic [6:0] update_low,
  output logic [7:0] update_high,
  output logic [2:0] update_op,
  output logic composition_done,
  output logic active,

  // row segments
  input  logic seg_valid,
  output logic seg_ready,
  input  logic [SEGMENT_WIDTH-1:0] seg_pixels,
  input  logic [SEGMENT_COUNT_BITS-1:0] seg_count,
  input  logic [16:0] seg_x,
  input  logic [16:0] seg_y,
  input  logic seg_final,

  // strip cache in the line buffers
  output logic [5:0] cache_ce,
  output logic [5:0] cache_we,
  output logic [5:0][7:0] cache_addr,
  output logic [5:0][63:0] cache_wdata,
  input  logic [5:0][63:0] cache_rdata
);

  localparam int FIFO_DEPTH = 6;
  localparam int UPDATE_BITS = 28 + 128 + 7 + 8 + 3;

  typedef enum logic [2:0] {
    CACHE_IDLE,
    CACHE_CLEAR,
    CACHE_RUN,
    CACHE_DRAIN,
    CACHE_FLUSH,
    CACHE_FINISH
  } cache_state_t;

  // masks and rotation
  function automatic logic [127:0] range_mask(input logic [7:0] low, input logic [7:0] high);
    range_mask = ({128{1'b1}} << low) & ~({128{1'b1}} << high);
  endfunction

  function automatic logic [17:0] stride_multiple(input logic [1:0] digit, input logic [15:0] stride,
                                                  input logic [17:0] triple);
    case (digit)
      2'd0: stride_multiple = 18'd0;
      2'd1: stride_multiple = {2'd0, stride};
      2'd2: stride_multiple = {1'b0, stride, 1'b0};
      default: stride_multiple = triple;
    endcase
  endfunction

  function automatic logic [127:0] rotate_left(input logic [127:0] value, input logic [6:0] amount,
                                               input int first, input int last);
    rotate_left = value;
    for (int k = first; k <= last; k++) begin
      if (amount[k]) begin
        rotate_left = (rotate_left << (1 << k)) | (rotate_left >> (128 - (1 << k)));
      end
    end
  endfunction

  cache_state_t state;
  logic replace_mode;
  logic inverted_mode;
  logic xor_mode;
  logic and_mode;
  logic [2:0] evict_op;
  logic [15:0] region_x;
  logic [15:0] region_width;
  logic [15:0] region_height;
  logic [15:0] page_stride;
  logic [17:0] stride_triple;
  logic [8:0] cache_index;
  logic pipe_move;
  logic pipe_empty;

  // capture stage
  logic s1_valid;
  logic [127:0] s1_pixels;
  logic [7:0] s1_count;
  logic [16:0] s1_x;
  logic [16:0] s1_y;

  // clip start stage
  logic s2_valid;
  logic [127:0] s2_pixels;
  logic [7:0] s2_count;
  logic [7:0] s2_low;
  logic [17:0] s2_room;
  logic [17:0] s2_page_x;
  logic [8:0] s2_row;
  logic s2_row_ok;
  logic [3:0][19:0] s2_terms;

  // clip end stage
  logic s3_valid;
  logic [127:0] s3_pixels;
  logic [7:0] s3_low;
  logic [7:0] s3_high;
  logic [6:0] s3_bit;
  logic [8:0] s3_row;
  logic s3_row_ok;
  logic [27:0] s3_word_base;
  logic [23:0] s3_low_sum;
  logic [23:0] s3_high_sum;

  // mask and rotation stage
  logic s4_valid;
  logic [127:0] s4_pixels;
  logic [6:0] s4_bit;
  logic s4_empty;
  logic [27:0] s4_word_base;
  logic [27:0] s4_product;
  logic [7:0] s4_first_low;
  logic [7:0] s4_first_high;
  logic [7:0] s4_second_high;
  logic s4_has_left;
  logic s4_has_right;
  logic [8:0] s4_row;
  logic [7:0] left_start;
  logic [7:0] left_end;
  logic [127:0] clipped;

  // lookup stage
  logic l_valid;
  logic l_flush;
  logic l_empty;
  logic l_bank;
  logic [7:0] l_index;
  logic [27:0] l_word_base;
  logic [27:0] l_product;
  logic [27:0] l_addr;
  logic [27:0] l_next_addr;
  logic [127:0] l_pixels;
  logic [6:0] l_bit;
  logic [7:0] l_first_low;
  logic [7:0] l_first_high;
  logic [7:0] l_second_high;
  logic l_has_left;
  logic l_has_right;
  logic l_read;
  logic l_advance;

  // merge stage
  logic m_valid;
  logic m_flush;
  logic m_cached;
  logic m_replace;
  logic m_write;
  logic m_bank;
  logic [7:0] m_index;
  logic [127:0] m_pixels;
  logic [6:0] m_bit;
  logic m_has_left;
  logic m_second;
  logic [27:0] m_first_addr;
  logic [27:0] m_second_addr;
  logic [7:0] m_first_low;
  logic [7:0] m_first_high;
  logic [7:0] m_second_high;
  logic [127:0] m_split;
  logic [127:0] m_first_delta;
  logic [127:0] m_second_delta;
  logic [127:0] m_entry_data;
  logic m_entry_valid;
  logic [27:0] m_entry_addr;
  logic [1:0] m_bank_hit;
  logic m_hit;
  logic [127:0] m_base;
  logic [127:0] m_merged;
  logic [27:0] m_store_addr;
  logic [127:0] m_store_data;
  logic m_push_old;
  logic [UPDATE_BITS-1:0] m_old_update;
  logic [UPDATE_BITS-1:0] m_first_update;

  // write-back FIFO
  logic [FIFO_DEPTH-1:0][UPDATE_BITS-1:0] fifo_entry;
  logic [2:0] fifo_head;
  logic [2:0] fifo_tail;
  logic [2:0] fifo_next_tail;
  logic [2:0] fifo_count;
  logic [1:0] push_count;
  logic [UPDATE_BITS-1:0] push_first;
  logic [UPDATE_BITS-1:0] push_second;
  logic pop;

  // choose delta form
  // AND and XNOR keep the inverted glyph inside its clip range, so every
  // operator composes with OR or XOR on a zero entry. AND writes back the
  // complement of its delta. The settings are held from page_start, so the
  // register file stays off the segment pipeline.
  always_ff @(posedge clk) begin
    if (reset) begin
      replace_mode <= 1'b0;
      inverted_mode <= 1'b0;
      xor_mode <= 1'b0;
      and_mode <= 1'b0;
      evict_op <= OP_OR;
    end else if (page_start) begin
      replace_mode <= params.combine_op == OP_REPLACE;
      inverted_mode <= params.combine_op == OP_AND || params.combine_op == OP_XNOR;
      xor_mode <= params.combine_op == OP_XOR || params.combine_op == OP_XNOR;
      and_mode <= params.combine_op == OP_AND;
      case (params.combine_op)
        OP_AND: evict_op <= OP_AND;
        OP_XOR: evict_op <= OP_XOR;
        OP_XNOR: evict_op <= OP_XOR;
        default: evict_op <= OP_OR;
      endcase
    end
  end

  // hold the region geometry
  always_ff @(posedge clk) begin
    if (page_start) begin
      region_x <= params.x;
      region_width <= params.width;
      region_height <= params.height;
      page_stride <= params.page_stride;
    end
  end

  // form three times the stride for the row product
  // It settles a cycle after page_start, long before the cache clear ends.
  always_ff @(posedge clk) begin
    stride_triple <= {2'd0, page_stride} + {1'b0, page_stride, 1'b0};
  end

  // region sequence
  assign active = state != CACHE_IDLE || composition_done;
  assign pipe_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid && !l_valid;

  always_ff @(posedge clk) begin
    if (reset || region_abort) begin
      state <= CACHE_IDLE;
      cache_index <= '0;
      composition_done <= 1'b0;
    end else begin
      composition_done <= 1'b0;
      case (state)
        CACHE_IDLE: begin
          if (page_start && params.region_type == REGION_TEXT) begin
            state <= CACHE_CLEAR;
            cache_index <= '0;
          end
        end
        CACHE_CLEAR: begin
          cache_index <= cache_index + 9'd1;
          if (cache_index == 9'd255) begin
            state <= CACHE_RUN;
          end
        end
        CACHE_RUN: begin
          if (seg_valid && seg_ready && seg_final) begin
            state <= CACHE_DRAIN;
          end
        end
        CACHE_DRAIN: begin
          if (pipe_empty) begin
            state <= CACHE_FLUSH;
            cache_index <= '0;
          end
        end
        CACHE_FLUSH: begin
          if (pipe_move) begin
            cache_index <= cache_index + 9'd1;
            if (cache_index == 9'd511) begin
              state <= CACHE_FINISH;
            end
          end
        end
        CACHE_FINISH: begin
          if (pipe_empty && !m_valid && fifo_count == 3'd0) begin
            state <= CACHE_IDLE;
            composition_done <= 1'b1;
          end
        end
        default: begin
          state <= CACHE_IDLE;
        end
      endcase
    end
  end

  // advance the segment pipeline
  // Each bank is read by the lookup stage and written by the merge stage one
  // cycle later, so a lookup waits one cycle when the merge stage writes its
  // bank. The FIFO must hold two pushes from the merge stage and two from
  // the segment behind it.
  assign l_read = l_valid && !l_empty && (!replace_mode || l_flush);
  assign l_advance = !l_valid ||
                     (!(l_read && m_valid && m_write && m_bank == l_bank) &&
                      (m_valid ? fifo_count <= 3'(FIFO_DEPTH - 4) : fifo_count <= 3'(FIFO_DEPTH - 2)));
  assign pipe_move = l_advance;
  assign seg_ready = state == CACHE_RUN && text_ready && pipe_move;

  always_ff @(posedge clk) begin
    if (reset || region_abort) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      l_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      if (pipe_move) begin
        s1_valid <= seg_valid && seg_ready;
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
        s4_valid <= s3_valid;
        l_valid <= s4_valid || state == CACHE_FLUSH;
      end
      m_valid <= l_valid && l_advance;
    end
  end

  // capture the segment
  always_ff @(posedge clk) begin
    if (pipe_move) begin
      s1_pixels <= seg_pixels;
      s1_count <= 8'(seg_count);
      s1_x <= seg_x;
      s1_y <= seg_y;
    end
  end

  // find the clip start and start the row product
  always_ff @(posedge clk) begin
    if (pipe_move) begin
      s2_pixels <= s1_pixels;
      s2_count <= s1_count;
      s2_row <= s1_y[8:0];
      s2_row_ok <= !s1_y[16] && s1_y[15:0] < region_height;
      s2_page_x <= {2'd0, region_x} + {s1_x[16], s1_x};
      s2_room <= {2'd0, region_width} - {s1_x[16], s1_x};
      if (!s1_x[16]) begin
        s2_low <= 8'd0;
      end else if (s1_x < 17'h1FF80) begin
        s2_low <= 8'd128;
      end else begin
        s2_low <= 8'(17'd0 - s1_x);
      end
      for (int k = 0; k < 4; k++) begin
        s2_terms[k] <= {2'd0, stride_multiple(s1_y[4*k+:2], page_stride, stride_triple)} +
                       {stride_multiple(s1_y[4*k+2+:2], page_stride, stride_triple), 2'd0};
      end
    end
  end

  // find the clip end and add partial products
  always_ff @(posedge clk) begin
    if (pipe_move) begin
      s3_pixels <= s2_pixels;
      s3_low <= s2_low;
      s3_bit <= s2_page_x[6:0];
      s3_row <= s2_row;
      s3_row_ok <= s2_row_ok;
      if (s2_room[17] || s2_room == 18'd0) begin
        s3_high <= 8'd0;
      end else if (s2_room < {10'd0, s2_count}) begin
        s3_high <= s2_room[7:0];
      end else begin
        s3_high <= s2_count;
      end
      s3_word_base <= region_base + {{17{s2_page_x[17]}}, s2_page_x[17:7]};
      s3_low_sum <= {4'd0, s2_terms[0]} + {s2_terms[1], 4'd0};
      s3_high_sum <= {4'd0, s2_terms[2]} + {s2_terms[3], 4'd0};
    end
  end

  // mask, rotate and split into page words
  assign clipped = (inverted_mode ? ~s3_pixels : s3_pixels) & range_mask(s3_low, s3_high);
  assign left_start = {1'b0, s3_bit} + s3_low;
  assign left_end = {1'b0, s3_bit} + s3_high;

  always_ff @(posedge clk) begin
    if (pipe_move) begin
      s4_pixels <= rotate_left(clipped, s3_bit, 0, 6);
      s4_bit <= s3_bit;
      s4_empty <= !s3_row_ok || s3_high <= s3_low;
      s4_word_base <= s3_word_base;
      s4_product <= 28'({4'd0, s3_low_sum} + {s3_high_sum, 8'd0});
      s4_has_left <= !left_start[7];
      s4_has_right <= left_end > 8'd128;
      s4_first_low <= left_start[7] ? {1'b0, left_start[6:0]} : left_start;
      s4_first_high <= left_start[7] ? left_end - 8'd128 : (left_end[7] ? 8'd128 : left_end);
      s4_second_high <= left_end - 8'd128;
      s4_row <= s3_row;
    end
  end

  // look up the row entry
  always_ff @(posedge clk) begin
    if (pipe_move) begin
      l_flush <= state == CACHE_FLUSH;
      if (state == CACHE_FLUSH) begin
        l_empty <= 1'b0;
        l_bank <= cache_index[0];
        l_index <= cache_index[8:1];
      end else begin
        l_empty <= s4_empty;
        l_bank <= s4_row[0];
        l_index <= s4_row[8:1];
      end
      l_word_base <= s4_word_base;
      l_product <= s4_product;
      l_pixels <= s4_pixels;
      l_bit <= s4_bit;
      l_first_low <= s4_first_low;
      l_first_high <= s4_first_high;
      l_second_high <= s4_second_high;
      l_has_left <= s4_has_left;
      l_has_right <= s4_has_right;
    end
  end

  // add the row product
  assign l_addr = l_word_base + l_product;
  assign l_next_addr = 28'(({l_word_base, 1'b1} + {l_product, 1'b1}) >> 1);

  always_ff @(posedge clk) begin
    if (l_valid && l_advance) begin
      m_flush <= l_flush;
      m_cached <= l_read && !l_flush;
      m_replace <= !l_empty && !l_flush && replace_mode;
      m_write <= l_read;
      m_bank <= l_bank;
      m_index <= l_index;
      m_pixels <= l_pixels;
      m_bit <= l_bit;
      m_has_left <= l_has_left;
      m_second <= !l_empty && !l_flush && l_has_left && l_has_right;
      m_first_addr <= l_has_left ? l_addr : l_next_addr;
      m_second_addr <= l_next_addr;
      m_first_low <= l_first_low;
      m_first_high <= l_first_high;
      m_second_high <= l_second_high;
    end
  end

  // merge into the entry
  assign m_split = {128{1'b1}} << m_bit;
  assign m_first_delta = m_pixels & (m_has_left ? m_split : ~m_split);
  assign m_second_delta = m_pixels & ~m_split;

  assign m_entry_data = {cache_rdata[3*m_bank+1], cache_rdata[3*m_bank]};
  assign m_entry_valid = cache_rdata[3*m_bank+2][28];
  assign m_entry_addr = cache_rdata[3*m_bank+2][27:0];

  // compare both tags before the bank select to shorten the read-data path
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      m_bank_hit[b] = cache_rdata[3*b+2][28] && cache_rdata[3*b+2][27:0] == m_first_addr;
    end
  end

  assign m_hit = m_bank_hit[m_bank];
  assign m_base = m_hit ? m_entry_data : 128'd0;
  assign m_merged = xor_mode ? m_base ^ m_first_delta : m_base | m_first_delta;

  always_comb begin
    m_old_update = {m_entry_addr, and_mode ? ~m_entry_data : m_entry_data, 7'd0, 8'd128, evict_op};
    m_first_update = {m_first_addr, and_mode ? ~m_merged : m_merged, 7'd0, 8'd128, evict_op};
    m_push_old = 1'b0;
    push_count = 2'd0;
    push_first = m_old_update;
    push_second = m_first_update;
    m_store_addr = m_first_addr;
    m_store_data = m_merged;
    if (m_valid && m_flush) begin
      m_push_old = m_entry_valid;
      push_count = {1'b0, m_entry_valid};
    end else if (m_valid && m_cached) begin
      m_push_old = m_entry_valid && !m_hit;
      push_count = {1'b0, m_push_old} + {1'b0, m_second};
      if (!m_push_old) begin
        push_first = m_first_update;
      end
      if (m_second) begin
        m_store_addr = m_second_addr;
        m_store_data = m_second_delta;
      end
    end else if (m_valid && m_replace) begin
      push_first = {m_first_addr, m_first_delta, m_first_low[6:0], m_first_high, OP_REPLACE};
      push_second = {m_second_addr, m_second_delta, 7'd0, m_second_high, OP_REPLACE};
      push_count = m_second ? 2'd2 : 2'd1;
    end
  end

  // drive the line buffers
  always_comb begin
    cache_ce = '0;
    cache_we = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 3; k++) begin
        cache_addr[3*b+k] = l_index;
        cache_wdata[3*b+k] = 64'd0;
      end
      if (state == CACHE_CLEAR) begin
        cache_ce[3*b+2] = 1'b1;
        cache_we[3*b+2] = 1'b1;
        cache_addr[3*b+2] = cache_index[7:0];
      end else if (m_valid && m_write && m_bank == 1'(b)) begin
        for (int k = 0; k < 3; k++) begin
          cache_ce[3*b+k] = !m_flush || k == 2;
          cache_we[3*b+k] = !m_flush || k == 2;
          cache_addr[3*b+k] = m_index;
        end
        cache_wdata[3*b] = m_store_data[63:0];
        cache_wdata[3*b+1] = m_store_data[127:64];
        cache_wdata[3*b+2] = {35'd0, !m_flush, m_store_addr};
      end else if (l_read && l_advance && l_bank == 1'(b)) begin
        for (int k = 0; k < 3; k++) begin
          cache_ce[3*b+k] = 1'b1;
        end
      end
    end
  end

  // queue write-backs for the page engine
  assign pop = update_valid && update_ready;
  assign update_valid = fifo_count != 3'd0;
  assign {update_addr, update_data, update_low, update_high, update_op} = fifo_entry[fifo_head];
  assign fifo_next_tail = fifo_tail == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_tail + 3'd1;

  always_ff @(posedge clk) begin
    if (reset || region_abort) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (pop) begin
        fifo_head <= fifo_head == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_head + 3'd1;
      end
      if (push_count == 2'd1) begin
        fifo_tail <= fifo_next_tail;
      end else if (push_count == 2'd2) begin
        fifo_tail <= fifo_next_tail == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_next_tail + 3'd1;
      end
      fifo_count <= fifo_count + {1'b0, push_count} - {2'd0, pop};
    end
  end

  // write both candidates in every merge cycle
  // The lookup rule leaves at most FIFO_DEPTH - 2 entries whenever the merge
  // stage is valid, so the two slots at the tail are free. Writing them
  // without push_count keeps the tag compare off the FIFO enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (m_valid && fifo_tail == 3'(i)) begin
        fifo_entry[i] <= push_first;
      end else if (m_valid && fifo_next_tail == 3'(i)) begin
        fifo_entry[i] <= push_second;
      end
    end
  end

endmodule
