// Refinement region context former

module jbd_refine_context
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  region_params_t params,

  // region
  input  logic start,
  input  logic abort,
  output logic busy,
  output logic done,
  output logic line_done,

  // slot issue
  output logic issue_valid,
  input  logic issue_ready,
  output logic issue_predicted,
  output logic issue_value,
  output logic [1:0] issue_pair,
  output logic [10:0] issue_word,
  output logic issue_fixed_late,
  output logic [2:0] issue_late,

  // stage status and late pixels
  input  logic read_valid,
  input  logic select_valid,
  input  logic decide_valid,
  output logic [1:0] late_select,
  output logic late_decide,
  input  logic decided,
  input  logic decided_pixel,
  input  logic decision,

  // reference rows
  output logic reference_valid,
  input  logic reference_ready,
  output logic [15:0] reference_row,
  output logic [2:0] reference_buffer,
  input  logic reference_done,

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
  output logic row_final
);

  localparam int GROUPS = 6;

  typedef enum logic [3:0] {
    IDLE,
    ROW_START,
    REFERENCE_WAIT,
    SLTP_ISSUE,
    SLTP_WAIT,
    WINDOW_START,
    WINDOW_FILL,
    PIXELS,
    ROW_DRAIN,
    FINISH
  } phase_t;

  phase_t phase;

  // region shape
  logic template_one;
  logic [15:0] region_width;
  logic [15:0] region_height;
  logic [7:0] last_word;
  logic [15:0] last_x;
  logic [63:0] last_mask;
  logic prediction_on;
  logic line_typical;
  logic [15:0] row;

  // adaptive pixel roles
  logic signed [7:0] refined_dx;
  logic signed [7:0] reference_dx;
  logic signed [1:0] reference_dy;
  logic refined_repeated;
  logic [3:0] refined_repeat_bit;
  logic refined_window;
  logic refined_history;
  logic refined_late_two;
  logic refined_late_three;
  logic [6:0] refined_history_index;
  logic reference_repeated;
  logic [3:0] reference_repeat_bit;

  // sort the adaptive pixels at the start
  always_ff @(posedge clk) begin
    if (reset) begin
      refined_dx <= '0;
      reference_dx <= '0;
      reference_dy <= '0;
      refined_repeated <= 1'b0;
      refined_repeat_bit <= '0;
      refined_window <= 1'b0;
      refined_history <= 1'b0;
      refined_late_two <= 1'b0;
      refined_late_three <= 1'b0;
      refined_history_index <= '0;
      reference_repeated <= 1'b0;
      reference_repeat_bit <= '0;
    end else if (start) begin
      logic signed [7:0] dx;
      logic signed [7:0] dy;
      logic signed [7:0] rx;
      logic signed [7:0] ry;
      logic one;
      dx = signed'(params.at_x[0]);
      dy = signed'(params.at_y[0]);
      rx = signed'(params.at_x[1]);
      ry = signed'(params.at_y[1]);
      one = params.template_id[0];
      refined_dx <= dx;
      reference_dx <= rx;
      reference_dy <= 2'(ry);
      refined_repeated <= 1'b0;
      refined_repeat_bit <= '0;
      if (dy == 0 && dx == -1) begin
        refined_repeated <= 1'b1;
        refined_repeat_bit <= 4'd0;
      end
      if (dy == -1 && dx == 1) begin
        refined_repeated <= 1'b1;
        refined_repeat_bit <= 4'd1;
      end
      if (dy == -1 && dx == 0) begin
        refined_repeated <= 1'b1;
        refined_repeat_bit <= 4'd2;
      end
      refined_window <= !one && (dy == -1) && (dx < 0 || dx > 1);
      refined_late_two <= !one && (dy == 0) && (dx == -2);
      refined_late_three <= !one && (dy == 0) && (dx == -3);
      refined_history <= !one && (dy == 0) && (dx <= -4);
      refined_history_index <= 7'(-dx - 8'sd1);
      reference_repeated <= 1'b0;
      reference_repeat_bit <= '0;
      if (ry >= -1 && ry <= 1 && rx >= -1 && rx <= 1 && !(ry == -1 && rx == -1)) begin
        reference_repeated <= 1'b1;
        reference_repeat_bit <= 4'(8 - 3 * ry - rx);
      end
    end
  end

  // row history of the current row, newest at bit 0
  logic [127:0] history;
  logic [1:0] lag;

  assign lag = 2'(read_valid) + 2'(select_valid) + 2'(decide_valid);

  // windows: refined row above, three reference rows, two adaptive pixels
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_refined;
  logic signed [2:0] group_row [GROUPS];
  logic signed [7:0] group_dx [GROUPS];
  logic [2:0] group_taps [GROUPS];
  logic signed [9:0] group_base [GROUPS];
  logic signed [9:0] group_next [GROUPS];
  logic [5:0] group_offset [GROUPS];
  logic [63:0] group_low [GROUPS];
  logic [63:0] group_high [GROUPS];
  logic [GROUPS-1:0] group_low_valid;
  logic [GROUPS-1:0] group_high_valid;
  logic [GROUPS-1:0] group_busy;
  logic [2:0] group_tap [GROUPS];
  logic [GROUPS-1:0] group_ready;

  always_comb begin
    group_refined = 6'b010001;
    group_row[0] = -3'sd1;
    group_row[1] = -3'sd1;
    group_row[2] = 3'sd0;
    group_row[3] = 3'sd1;
    group_row[4] = -3'sd1;
    group_row[5] = 3'(reference_dy);
    for (int g = 0; g < 4; g++) begin
      group_dx[g] = -8'sd1;
      group_taps[g] = 3'd3;
    end
    group_dx[4] = refined_dx;
    group_taps[4] = 3'd1;
    group_dx[5] = reference_dx;
    group_taps[5] = 3'd1;
    group_enable = {!template_one && !reference_repeated, refined_window, 4'b1111};
  end

  // pick the taps straight from the two words; a full shifter costs far more
  for (genvar g = 0; g < GROUPS; g++) begin : g_tap
    logic [66:0] extended;
    assign extended = {group_high[g][2:0], group_low[g]};
    for (genvar k = 0; k < 3; k++) begin : g_bit
      assign group_tap[g][k] = extended[{1'b0, group_offset[g]} + 7'(k)];
    end
    assign group_ready[g] = !group_enable[g]
      || (group_low_valid[g] && (group_high_valid[g] || ({1'b0, group_offset[g]} + 7'(group_taps[g]) < 7'd64)));
  end

  // reference rows land in buffers 2 to 5, refined rows alternate in 0 and 1
  function automatic logic [2:0] reference_slot(input logic [1:0] number);
    return {1'b0, number} + 3'd2;
  endfunction

  // fetch words for the windows
  logic [GROUPS-1:0] fetch_need;
  logic [GROUPS-1:0] fetch_zero;
  logic [GROUPS-1:0] low_outside;
  logic [GROUPS-1:0] high_outside;
  logic signed [9:0] fetch_index [GROUPS];
  logic [2:0] fetch_buffer [GROUPS];
  logic [15:0] group_line [GROUPS];
  logic [GROUPS-1:0] group_line_valid;
  logic fetch_issue;
  logic [2:0] fetch_group;
  logic fetch_sent;
  logic [2:0] fetch_sent_group;
  logic [2:0] fetch_sent_buffer;
  logic fetch_sent_high;
  logic fetch_sent_last;
  logic fetch_pending;
  logic [2:0] fetch_pending_group;
  logic [2:0] fetch_pending_buffer;
  logic fetch_pending_high;
  logic fetch_pending_last;

  // Register the row's facts for each window. The row settles at ROW_START, at least
  // two cycles before the first fetch, and the copies keep the row arithmetic out of
  // the fetch select.
  logic [GROUPS-1:0] group_present;
  logic [2:0] group_buffer [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_line[g] = row + 16'(signed'(group_row[g]));
      group_line_valid[g] = (group_row[g] >= 0 || row != 16'd0)
        && (group_refined[g] || group_line[g] < region_height);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_present <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_buffer[g] <= '0;
      end
    end else begin
      group_present <= group_line_valid;
      for (int g = 0; g < GROUPS; g++) begin
        group_buffer[g] <= group_refined[g] ? {2'b00, !row[0]} : reference_slot(group_line[g][1:0]);
      end
    end
  end

  always_comb begin
    fetch_issue = 1'b0;
    fetch_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      fetch_need[g] = group_enable[g] && !group_busy[g] && (!group_low_valid[g] || !group_high_valid[g])
        && (phase == WINDOW_FILL || phase == PIXELS);
      fetch_index[g] = group_low_valid[g] ? group_next[g] : group_base[g];
      fetch_buffer[g] = group_buffer[g];

      // test both words against the row ends, then pick one
      low_outside[g] = (group_base[g] < 0) || (group_base[g] > signed'({2'b00, last_word}));
      high_outside[g] = (group_next[g] < 0) || (group_next[g] > signed'({2'b00, last_word}));
      fetch_zero[g] = !group_present[g] || (group_low_valid[g] ? high_outside[g] : low_outside[g]);
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (fetch_need[g] && !fetch_zero[g]) begin
        fetch_issue = 1'b1;
        fetch_group = 3'(g);
      end
    end
  end

  // reference requests, one at a time, at most two rows ahead
  logic [15:0] reference_next;
  logic [15:0] reference_loaded;
  logic reference_waiting;
  logic reference_wanted;

  assign reference_wanted = (phase != IDLE) && (phase != FINISH) && (reference_next < region_height)
    && (reference_next <= row + 16'd2) && !reference_waiting;
  assign reference_valid = reference_wanted;
  assign reference_row = reference_next;
  assign reference_buffer = reference_slot(reference_next[1:0]);

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      reference_next <= '0;
      reference_loaded <= '0;
      reference_waiting <= 1'b0;
    end else begin
      if (reference_valid && reference_ready) begin
        reference_waiting <= 1'b1;
        reference_next <= reference_next + 16'd1;
      end
      if (reference_done) begin
        reference_waiting <= 1'b0;
        reference_loaded <= reference_loaded + 16'd1;
      end
    end
  end

  // pixel issue
  logic [15:0] issue_x;
  logic [15:0] decided_x;
  logic pixel_issue;
  logic fifo_room;
  logic [12:0] context_bits;
  logic [12:0] sltp_bits;
  logic [12:0] form_bits;
  logic [11:0] early;
  logic refined_value;
  logic [8:0] neighbourhood;
  logic uniform;
  logic sltp_slot;

  always_comb begin
    if (refined_history) begin
      refined_value = history[refined_history_index - 7'(lag)];
    end else if (refined_window) begin
      refined_value = group_tap[4][0];
    end else begin
      refined_value = 1'b0;
    end
    neighbourhood = {group_tap[3], group_tap[2], group_tap[1]};
    uniform = (neighbourhood == 9'd0) || (neighbourhood == 9'h1FF);
  end

  // assemble the context in the order of the standard, late pixels at 0
  always_comb begin
    context_bits = '0;
    if (template_one) begin
      context_bits[3:1] = {group_tap[0][0], group_tap[0][1], group_tap[0][2]};
      context_bits[5:4] = {group_tap[3][1], group_tap[3][2]};
      context_bits[8:6] = {group_tap[2][0], group_tap[2][1], group_tap[2][2]};
      context_bits[9] = group_tap[1][1];
    end else begin
      context_bits[2:1] = {group_tap[0][1], group_tap[0][2]};
      context_bits[3] = refined_repeated ? 1'b0 : refined_value;
      context_bits[6:4] = {group_tap[3][0], group_tap[3][1], group_tap[3][2]};
      context_bits[9:7] = {group_tap[2][0], group_tap[2][1], group_tap[2][2]};
      context_bits[11:10] = {group_tap[1][1], group_tap[1][2]};
      context_bits[12] = reference_repeated ? 1'b0 : group_tap[5][0];
    end
  end

  // The pseudo-pixel context has one bit set in the order above: reference (x,y) for
  // both templates (T.88, Figures 14 and 15). Where an adaptive pixel repeats a fixed
  // one, its address bit keeps the exclusive-or of the two, so the state is the one that
  // the full context selects.
  always_comb begin
    logic [12:0] constant;
    constant = template_one ? 13'h0080 : 13'h0100;
    sltp_bits = constant;
    if (!template_one && refined_repeated) begin
      sltp_bits[3] = constant[3] ^ constant[refined_repeat_bit];
    end
    if (!template_one && reference_repeated) begin
      sltp_bits[12] = constant[12] ^ constant[reference_repeat_bit];
    end
  end

  // map the early bits to a bank pair and a word
  logic refined_late;
  logic [12:0] spread;

  assign refined_late = refined_late_two || refined_late_three;
  assign sltp_slot = (phase == SLTP_ISSUE);
  assign form_bits = sltp_slot ? sltp_bits : context_bits;
  assign early = refined_late ? {1'b0, form_bits[12:4], form_bits[2:1]} : form_bits[12:1];
  assign spread = {1'b0, early};

  assign issue_word = {spread[12:11], spread[9:5], spread[3:0]};
  assign issue_pair = {spread[10] ^ spread[0] ^ spread[5], spread[4] ^ spread[0] ^ spread[11]};
  assign issue_late = {refined_late_three && form_bits[3], refined_late_two && form_bits[3], form_bits[0]};
  assign issue_fixed_late = sltp_slot;
  assign issue_predicted = !sltp_slot && line_typical && uniform;
  assign issue_value = neighbourhood[0];

  assign pixel_issue = (phase == PIXELS) && (&group_ready) && fifo_room;
  assign issue_valid = sltp_slot || pixel_issue;

  // late pixels for the select and decide stages
  assign late_decide = history[0];
  assign late_select[0] = refined_late_two && (decide_valid ? history[0] : history[1]);
  assign late_select[1] = refined_late_three && (decide_valid ? history[1] : history[2]);

  // row assembly
  logic [63:0] assembly;
  logic [63:0] assembly_next;
  logic word_complete;
  logic [63:0] complete_word;
  logic [7:0] complete_index;
  logic complete_last;

  always_comb begin
    assembly_next = assembly;
    assembly_next[decided_x[5:0]] = decision;
  end

  // output queue
  localparam int QUEUE = 4;
  logic [63:0] queue_pixels [QUEUE];
  logic [7:0] queue_word [QUEUE];
  logic [15:0] queue_row [QUEUE];
  logic [QUEUE-1:0] queue_last;
  logic [QUEUE-1:0] queue_final;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic queue_pop;

  assign fifo_room = (queue_count + 3'(word_complete)) <= 3'd2;
  assign queue_pop = row_valid && row_ready;
  assign row_valid = (queue_count != 3'd0);
  assign row_pixels = queue_pixels[queue_head];
  assign row_x = {2'b00, queue_word[queue_head], 6'd0};
  assign row_y = queue_row[queue_head];
  assign row_last = queue_last[queue_head];
  assign row_final = queue_final[queue_head];

  // line buffer requests
  logic [5:0] request_ce;
  logic [5:0] request_we;
  logic [5:0][7:0] request_addr;
  logic [1:0][63:0] request_wdata;
  logic [1:0][63:0] write_data;

  always_comb begin
    request_ce = '0;
    request_we = '0;
    request_addr = '0;
    request_wdata = '0;
    if (fetch_issue) begin
      request_ce[fetch_buffer[fetch_group]] = 1'b1;
      request_addr[fetch_buffer[fetch_group]] = 8'(fetch_index[fetch_group]);
    end
    if (word_complete) begin
      request_ce[{2'b00, row[0]}] = 1'b1;
      request_we[{2'b00, row[0]}] = 1'b1;
      request_addr[{2'b00, row[0]}] = complete_index;
      request_wdata[row[0]] = complete_word;
    end
  end

  // Register every line-buffer pin, because the wire to the macros and their setup
  // leave no room for logic. A fetch then returns its word two cycles after the
  // request. Abort clears the registers, since the decision path merges the two
  // formers with an OR and an idle former must drive zeros.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      line_ce <= '0;
      line_we <= '0;
      line_addr <= '0;
      write_data <= '0;
    end else begin
      line_ce <= request_ce;
      line_we <= request_we;
      line_addr <= request_addr;
      write_data <= request_wdata;
    end
  end

  assign line_wdata = {256'd0, write_data};

  // queue registers
  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      for (int q = 0; q < QUEUE; q++) begin
        queue_pixels[q] <= '0;
        queue_word[q] <= '0;
        queue_row[q] <= '0;
      end
      queue_last <= '0;
      queue_final <= '0;
    end else begin
      if (word_complete) begin
        queue_pixels[queue_tail] <= complete_word;
        queue_word[queue_tail] <= complete_index;
        queue_row[queue_tail] <= row;
        queue_last[queue_tail] <= complete_last;
        queue_final[queue_tail] <= complete_last && (row == region_height - 16'd1);
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(word_complete) - 3'(queue_pop);
    end
  end

  // region sequence
  logic all_settled;
  logic [15:0] rows_needed;

  assign all_settled = !read_valid && !select_valid && !decide_valid && !word_complete;
  assign rows_needed = (row + 16'd2 < region_height) ? row + 16'd2 : region_height;

  // Busy is kept as a register beside the phase, because it selects the row outputs
  // of the decision path and should start from a flop.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      phase <= IDLE;
      busy <= 1'b0;
      template_one <= 1'b0;
      region_width <= '0;
      region_height <= '0;
      last_word <= '0;
      last_x <= '0;
      last_mask <= '0;
      prediction_on <= 1'b0;
      line_typical <= 1'b0;
      row <= '0;
      issue_x <= '0;
      decided_x <= '0;
      history <= '0;
      assembly <= '0;
      word_complete <= 1'b0;
      complete_word <= '0;
      complete_index <= '0;
      complete_last <= 1'b0;
      line_done <= 1'b0;
      done <= 1'b0;
    end else begin
      line_done <= 1'b0;
      done <= 1'b0;
      word_complete <= 1'b0;

      // collect decided pixels
      if (decided && decided_pixel) begin
        history <= {history[126:0], decision};
        decided_x <= decided_x + 16'd1;
        if (decided_x[5:0] == 6'd63 || decided_x == last_x) begin
          word_complete <= 1'b1;
          complete_word <= assembly_next;
          complete_index <= decided_x[13:6];
          complete_last <= (decided_x == last_x);
          assembly <= '0;
        end else begin
          assembly <= assembly_next;
        end
      end

      case (phase)
        IDLE: begin
          if (start) begin
            template_one <= params.template_id[0];
            region_width <= params.width;
            region_height <= params.height;
            last_word <= 8'((params.width - 16'd1) >> 6);
            last_x <= params.width - 16'd1;
            last_mask <= ~(64'hFFFF_FFFF_FFFF_FFFE << (params.width[5:0] - 6'd1));
            prediction_on <= params.typical_prediction;
            line_typical <= 1'b0;
            row <= '0;
            phase <= ROW_START;
            busy <= 1'b1;
          end
        end
        ROW_START: begin
          history <= '0;
          assembly <= '0;
          issue_x <= '0;
          decided_x <= '0;
          phase <= (row == region_height) ? FINISH : REFERENCE_WAIT;
        end
        REFERENCE_WAIT: begin
          if (reference_loaded >= rows_needed) begin
            phase <= prediction_on ? SLTP_ISSUE : WINDOW_START;
          end
        end
        SLTP_ISSUE: begin
          if (issue_ready) begin
            phase <= SLTP_WAIT;
          end
        end
        SLTP_WAIT: begin
          if (decided && !decided_pixel) begin
            line_typical <= line_typical ^ decision;
            phase <= WINDOW_START;
          end
        end
        WINDOW_START: begin
          phase <= WINDOW_FILL;
        end
        WINDOW_FILL: begin
          if (&group_ready) begin
            phase <= PIXELS;
          end
        end
        PIXELS: begin
          if (pixel_issue && issue_ready) begin
            issue_x <= issue_x + 16'd1;
            if (issue_x == last_x) begin
              phase <= ROW_DRAIN;
            end
          end
        end
        ROW_DRAIN: begin
          if (all_settled && (decided_x == region_width)) begin
            line_done <= 1'b1;
            row <= row + 16'd1;
            phase <= ROW_START;
          end
        end
        FINISH: begin
          if (queue_count == 3'd0 && !reference_waiting) begin
            done <= 1'b1;
            phase <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // window registers
  logic advance;
  logic [63:0] fetched;

  assign advance = pixel_issue && issue_ready;
  assign fetched = line_rdata[fetch_pending_buffer] & (fetch_pending_last ? last_mask : '1);

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_base[g] <= '0;
        group_next[g] <= '0;
        group_offset[g] <= '0;
        group_low[g] <= '0;
        group_high[g] <= '0;
      end
      group_low_valid <= '0;
      group_high_valid <= '0;
      group_busy <= '0;
      fetch_sent <= 1'b0;
      fetch_sent_group <= '0;
      fetch_sent_buffer <= '0;
      fetch_sent_high <= 1'b0;
      fetch_sent_last <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_pending_group <= '0;
      fetch_pending_buffer <= '0;
      fetch_pending_high <= 1'b0;
      fetch_pending_last <= 1'b0;
    end else if (phase == WINDOW_START) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_base[g] <= 10'(group_dx[g] >>> 6);
        group_next[g] <= 10'(group_dx[g] >>> 6) + 10'sd1;
        group_offset[g] <= 6'(group_dx[g]);
      end
      group_low_valid <= '0;
      group_high_valid <= '0;
      group_busy <= '0;
      fetch_sent <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      // follow each fetch through the port register to its read data
      fetch_sent <= fetch_issue;
      fetch_sent_group <= fetch_group;
      fetch_sent_buffer <= fetch_buffer[fetch_group];
      fetch_sent_high <= group_low_valid[fetch_group];
      fetch_sent_last <= (fetch_index[fetch_group] == signed'({2'b00, last_word}));
      fetch_pending <= fetch_sent;
      fetch_pending_group <= fetch_sent_group;
      fetch_pending_buffer <= fetch_sent_buffer;
      fetch_pending_high <= fetch_sent_high;
      fetch_pending_last <= fetch_sent_last;

      // fill words outside the region with zeros at once
      for (int g = 0; g < GROUPS; g++) begin
        if (fetch_need[g] && fetch_zero[g]) begin
          if (group_low_valid[g]) begin
            group_high[g] <= '0;
            group_high_valid[g] <= 1'b1;
          end else begin
            group_low[g] <= '0;
            group_low_valid[g] <= 1'b1;
          end
        end
      end

      if (fetch_issue) begin
        group_busy[fetch_group] <= 1'b1;
      end

      if (fetch_pending) begin
        group_busy[fetch_pending_group] <= 1'b0;
        if (fetch_pending_high) begin
          group_high[fetch_pending_group] <= fetched;
          group_high_valid[fetch_pending_group] <= 1'b1;
        end else begin
          group_low[fetch_pending_group] <= fetched;
          group_low_valid[fetch_pending_group] <= 1'b1;
        end
      end

      // step every window by one pixel
      if (advance) begin
        for (int g = 0; g < GROUPS; g++) begin
          group_offset[g] <= group_offset[g] + 6'd1;
          if (group_offset[g] == 6'd63) begin
            group_base[g] <= group_next[g];
            group_next[g] <= group_next[g] + 10'sd1;
            group_low[g] <= group_high[g];
            group_high_valid[g] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
