// Integer decoder

module jbd_integer_decoder
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic abort,
  input  logic [4:0] symbol_code_length,

  // requests
  input  logic request_valid,
  output logic request_ready,
  input  logic [2:0] request_procedure,
  output logic result_valid,
  output logic [31:0] result_value,
  output logic result_oob,

  // slot issue
  output logic issue_valid,
  input  logic issue_ready,
  output logic [13:0] issue_address,
  input  logic decided,
  input  logic decided_aux,
  input  logic decision,
  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    FINISH,
    RESULT
  } phase_t;

  typedef enum logic [1:0] {
    SIGN,
    PREFIX,
    DIGITS
  } step_t;

  phase_t phase;
  step_t step;
  logic [2:0] procedure;
  logic [8:0] previous;
  logic sign;
  logic [2:0] prefix_count;
  logic [5:0] digits_left;
  logic [31:0] magnitude;
  logic [31:0] offset;

  assign request_ready = (phase == IDLE);
  assign busy = (phase != IDLE);
  assign issue_valid = (phase == ISSUE);
  assign issue_address = {2'd2, procedure, previous};

  // next context after one decision
  logic [8:0] previous_next;

  always_comb begin
    if (procedure == INT_IAID || !previous[8]) begin
      previous_next = {previous[7:0], decision};
    end else begin
      previous_next = {1'b1, previous[6:0], decision};
    end
  end

  // digit count and offset of each prefix
  logic [5:0] prefix_digits;
  logic [31:0] prefix_offset;

  always_comb begin
    case (prefix_count)
      3'd0: begin
        prefix_digits = 6'd2;
        prefix_offset = 32'd0;
      end
      3'd1: begin
        prefix_digits = 6'd4;
        prefix_offset = 32'd4;
      end
      3'd2: begin
        prefix_digits = 6'd6;
        prefix_offset = 32'd20;
      end
      3'd3: begin
        prefix_digits = 6'd8;
        prefix_offset = 32'd84;
      end
      3'd4: begin
        prefix_digits = 6'd12;
        prefix_offset = 32'd340;
      end
      default: begin
        prefix_digits = 6'd32;
        prefix_offset = 32'd4436;
      end
    endcase
  end

  // value once every digit is in
  logic [31:0] total;

  assign total = magnitude + offset;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      phase <= IDLE;
      step <= SIGN;
      procedure <= '0;
      previous <= 9'd1;
      sign <= 1'b0;
      prefix_count <= '0;
      digits_left <= '0;
      magnitude <= '0;
      offset <= '0;
      result_valid <= 1'b0;
      result_value <= '0;
      result_oob <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (phase)
        IDLE: begin
          if (request_valid) begin
            procedure <= request_procedure;
            previous <= 9'd1;
            sign <= 1'b0;
            prefix_count <= '0;
            magnitude <= '0;
            offset <= '0;
            if (request_procedure == INT_IAID) begin
              step <= DIGITS;
              digits_left <= {1'b0, symbol_code_length};
              phase <= (symbol_code_length == 5'd0) ? FINISH : ISSUE;
            end else begin
              step <= SIGN;
              phase <= ISSUE;
            end
          end
        end
        ISSUE: begin
          if (issue_ready) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (decided && decided_aux) begin
            previous <= previous_next;
            phase <= ISSUE;
            case (step)
              SIGN: begin
                sign <= decision;
                step <= PREFIX;
              end
              PREFIX: begin
                if (!decision || prefix_count == 3'd4) begin
                  step <= DIGITS;
                  digits_left <= decision ? 6'd32 : prefix_digits;
                  offset <= decision ? 32'd4436 : prefix_offset;
                end
                prefix_count <= prefix_count + 3'd1;
              end
              default: begin
                magnitude <= {magnitude[30:0], decision};
                digits_left <= digits_left - 6'd1;
                if (digits_left == 6'd1) begin
                  phase <= FINISH;
                end
              end
            endcase
          end
        end
        FINISH: begin
          magnitude <= total;
          phase <= RESULT;
        end
        RESULT: begin
          result_valid <= 1'b1;
          phase <= IDLE;
          if (procedure == INT_IAID) begin
            result_value <= {23'd0, previous & ~(9'h1FF << symbol_code_length)};
            result_oob <= 1'b0;
          end else begin
            result_value <= sign ? -magnitude : magnitude;
            result_oob <= sign && (magnitude == 32'd0);
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

endmodule
