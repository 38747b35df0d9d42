// Region sequencer

module jbd_region_control
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  region_params_t params,
  input  logic region_start_request,
  input  logic bist_busy,

  // status
  output logic region_busy,
  output logic region_done,
  output logic region_error,
  output logic [7:0] region_error_code,
  output logic [15:0] line_cycles_max,
  output logic [31:0] region_cycles,

  // units
  output logic decision_start,
  output logic symbol_start,
  output logic page_start,
  output logic stream_start,
  output logic stream_discard,
  output logic region_abort,
  input  logic decision_done,
  input  logic decision_error,
  input  logic [7:0] decision_error_code,
  input  logic symbol_done,
  input  logic symbol_error,
  input  logic [7:0] symbol_error_code,
  input  logic page_idle,
  input  logic stream_idle,
  input  logic decode_begin,
  input  logic line_done
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WAIT_STREAM,
    RUN,
    SETTLE,
    FINISH
  } state_t;

  // The page path can still show page_idle for a cycle or two after it takes
  // the last row or segment, so page_idle is sampled only three cycles after
  // the last unit reports done.
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  state_t state;
  logic [7:0] refusal_code;
  logic [7:0] check_code;
  logic [1:0] settle_count;
  logic decision_finished;
  logic symbol_finished;
  logic units_finished;
  logic unit_error;
  logic [7:0] unit_error_code;
  logic start_accept;

  // region type
  logic generic_or_refinement;
  logic dictionary;
  logic text;
  logic decision_serves;

  // line timing
  logic line_measure;
  logic [15:0] line_count;

  assign generic_or_refinement = (params.region_type == REGION_GENERIC) | (params.region_type == REGION_REFINEMENT);
  assign dictionary = params.region_type == REGION_DICTIONARY;
  assign text = params.region_type == REGION_TEXT;

  // The decision path runs a dictionary or an arithmetic text region until
  // it is aborted, because it has no end of its own there.
  assign decision_serves = dictionary | (text & ~params.huffman);

  // reject an AT pixel outside rows y-5 to y or not yet decoded
  function automatic logic at_refused(input logic [7:0] dx, input logic [7:0] dy);
    logic above;
    logic below;
    logic ahead;
    above = $signed(dy) < -8'sd5;
    below = $signed(dy) > 8'sd0;
    ahead = (dy == 8'd0) & ~dx[7];
    return above | below | ahead | (dx == 8'h80);
  endfunction

  // reject a GRAT pixel outside the rows that the line buffers hold
  function automatic logic grat_refused(input logic [7:0] dx, input logic [7:0] dy, input logic reference);
    logic row_ok;
    row_ok = (dy == 8'hFF) | (dy == 8'h00) | (reference & (dy == 8'h01));
    return ~row_ok | (dx == 8'h80);
  endfunction

  // check the parameters, lowest code first
  always_comb begin
    logic at_error;
    logic grat_error;
    logic size_error;
    logic operator_error;
    logic composition_ok;

    at_error = at_refused(params.at_x[0], params.at_y[0]);
    if (params.template_id == 2'd0) begin
      at_error = at_error | at_refused(params.at_x[1], params.at_y[1]);
      at_error = at_error | at_refused(params.at_x[2], params.at_y[2]);
      at_error = at_error | at_refused(params.at_x[3], params.at_y[3]);
    end

    // GRTEMPLATE is one bit, so a template field of 2 or 3 is refused with
    // the GRAT code.
    grat_error = params.template_id[1];
    if (params.template_id == 2'd0) begin
      grat_error = grat_error | grat_refused(params.at_x[0], params.at_y[0], 1'b0);
      grat_error = grat_error | grat_refused(params.at_x[1], params.at_y[1], 1'b1);
    end

    size_error = (params.width == 16'd0) | (params.height == 16'd0) | (params.width > 16'(MAX_REGION_WIDTH));
    operator_error = (params.page_op > OP_REPLACE) | (text & (params.combine_op > OP_REPLACE));

    composition_ok = params.page_op == OP_REPLACE;
    if ((params.page_op == params.combine_op) & ~params.default_pixel) begin
      composition_ok = composition_ok | (params.combine_op == OP_OR) | (params.combine_op == OP_XOR);
    end
    if ((params.page_op == params.combine_op) & params.default_pixel) begin
      composition_ok = composition_ok | (params.combine_op == OP_AND);
    end

    if (params.mmr) begin
      check_code = ERR_MMR;
    end else if ((params.region_type == REGION_GENERIC) & at_error) begin
      check_code = ERR_AT_POSITION;
    end else if (dictionary & at_error) begin
      check_code = ERR_AT_POSITION;
    end else if ((params.region_type == REGION_REFINEMENT) & grat_error) begin
      check_code = ERR_GRAT_POSITION;
    end else if (dictionary & params.huffman) begin
      check_code = ERR_DICTIONARY_HUFFMAN;
    end else if (dictionary & params.refine_aggregate) begin
      check_code = ERR_REFINEMENT_AGGREGATE;
    end else if (text & params.refine_aggregate) begin
      check_code = ERR_TEXT_REFINEMENT;
    end else if (text & params.transposed) begin
      check_code = ERR_TRANSPOSED;
    end else if (~dictionary & size_error) begin
      check_code = ERR_REGION_SIZE;
    end else if (~dictionary & operator_error) begin
      check_code = ERR_OPERATOR;
    end else if (text & ~composition_ok) begin
      check_code = ERR_TEXT_COMPOSITION;
    end else if ((params.region_type == REGION_REFINEMENT) & ((params.reference_dx != 16'd0) | (params.reference_dy != 16'd0))) begin
      check_code = ERR_REFERENCE_OFFSET;
    end else begin
      check_code = ERR_NONE;
    end
  end

  // register the check
  always_ff @(posedge clk) begin
    if (reset) begin
      refusal_code <= ERR_NONE;
    end else begin
      refusal_code <= check_code;
    end
  end

  assign start_accept = (state == IDLE) & region_start_request & ~bist_busy;

  // pick the first unit error, decision path first
  assign unit_error = decision_error | symbol_error;
  assign unit_error_code = decision_error ? decision_error_code : symbol_error_code;

  assign units_finished = generic_or_refinement ? decision_finished : symbol_finished;

  // sequence the region
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      settle_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_accept) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (refusal_code != ERR_NONE) begin
            state <= IDLE;
          end else begin
            state <= WAIT_STREAM;
          end
        end
        WAIT_STREAM: begin
          if (stream_idle) begin
            state <= RUN;
          end
        end
        RUN: begin
          settle_count <= SETTLE_CYCLES;
          if (unit_error) begin
            state <= IDLE;
          end else if (units_finished) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (unit_error) begin
            state <= IDLE;
          end else if (settle_count == 2'd0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (unit_error) begin
            state <= IDLE;
          end else if (page_idle) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // collect the unit done pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_finished <= 1'b0;
      symbol_finished <= 1'b0;
    end else if (state == WAIT_STREAM) begin
      decision_finished <= 1'b0;
      symbol_finished <= 1'b0;
    end else begin
      decision_finished <= decision_finished | decision_done;
      symbol_finished <= symbol_finished | symbol_done;
    end
  end

  // start the units for the region type
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_start <= 1'b0;
      symbol_start <= 1'b0;
      page_start <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      decision_start <= (state == WAIT_STREAM) & stream_idle & (generic_or_refinement | decision_serves);
      symbol_start <= (state == WAIT_STREAM) & stream_idle & ~generic_or_refinement;
      page_start <= (state == WAIT_STREAM) & stream_idle & ~dictionary;
      stream_start <= (state == WAIT_STREAM) & stream_idle;
    end
  end

  // end the region
  always_ff @(posedge clk) begin
    if (reset) begin
      region_busy <= 1'b0;
      region_done <= 1'b0;
      region_error <= 1'b0;
      region_error_code <= ERR_NONE;
      stream_discard <= 1'b0;
      region_abort <= 1'b0;
    end else begin
      region_done <= 1'b0;
      region_error <= 1'b0;
      stream_discard <= 1'b0;
      region_abort <= 1'b0;
      if (start_accept) begin
        region_busy <= 1'b1;
        region_error_code <= ERR_NONE;
      end
      if ((state == CHECK) & (refusal_code != ERR_NONE)) begin
        region_busy <= 1'b0;
        region_error <= 1'b1;
        region_error_code <= refusal_code;
      end
      if (((state == RUN) | (state == SETTLE) | (state == FINISH)) & unit_error) begin
        region_busy <= 1'b0;
        region_error <= 1'b1;
        region_error_code <= unit_error_code;
        stream_discard <= 1'b1;
        region_abort <= 1'b1;
      end else if ((state == FINISH) & page_idle) begin
        region_busy <= 1'b0;
        region_done <= 1'b1;
        stream_discard <= 1'b1;
        region_abort <= decision_serves;
      end
    end
  end

  // count the region cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      region_cycles <= '0;
    end else if (start_accept) begin
      region_cycles <= 32'd1;
    end else if (region_busy & (region_cycles != 32'hFFFF_FFFF)) begin
      region_cycles <= region_cycles + 32'd1;
    end
  end

  // measure the longest row, from the end of context clearing
  always_ff @(posedge clk) begin
    if (reset) begin
      line_measure <= 1'b0;
      line_count <= 16'd0;
      line_cycles_max <= 16'd0;
    end else if (decision_start & generic_or_refinement) begin
      line_measure <= 1'b0;
      line_count <= 16'd0;
      line_cycles_max <= 16'd0;
    end else if (decode_begin & generic_or_refinement & region_busy) begin
      line_measure <= 1'b1;
      line_count <= 16'd1;
    end else if (line_measure) begin
      if (line_done) begin
        line_count <= 16'd1;
        if (line_count > line_cycles_max) begin
          line_cycles_max <= line_count;
        end
      end else if (line_count != 16'hFFFF) begin
        line_count <= line_count + 16'd1;
      end
      if (~region_busy) begin
        line_measure <= 1'b0;
      end
    end
  end

endmodule
