// Memory BIST sequencer

module jbd_bist
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic bist_start,
  input  logic region_busy,

  // collar broadcast
  output logic collar_select,
  output logic bist_ce,
  output logic bist_we,
  output logic [10:0] bist_addr,
  output logic bist_data,
  output logic bist_check,
  input  logic [MACRO_COUNT-1:0] macro_fail,

  // status
  output logic bist_busy,
  output logic bist_done,
  output logic [15:0] bist_cycles
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  // The last read reaches a collar's fail flag three cycles after it leaves
  // here, so the select stays up and done waits for four cycles.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;
  localparam logic [10:0] LAST_ADDRESS = 11'd2047;

  state_t state;
  logic [2:0] element;
  logic phase;
  logic [10:0] address;
  logic [1:0] drain_count;
  logic select;

  // current operation
  logic descending;
  logic single_operation;
  logic operation_write;
  logic operation_data;
  logic step_address;
  logic element_end;
  logic march_end;
  logic run_start;

  // Scan capture must never start a run.
  assign run_start = (state == IDLE) & bist_start & ~region_busy & ~test_mode;

  // decode the March C- element
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single_operation = (element == 3'd0) | (element == 3'd5);
  assign operation_write = (element == 3'd0) | phase;
  assign operation_data = phase ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign step_address = single_operation | phase;
  assign element_end = step_address & (descending ? (address == 11'd0) : (address == LAST_ADDRESS));
  assign march_end = element_end & (element == 3'd5);

  // sequence the run
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 11'd0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (run_start) begin
            state <= CLEAR;
          end
          element <= 3'd0;
          phase <= 1'b0;
          address <= 11'd0;
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if (march_end) begin
            state <= DRAIN;
            drain_count <= DRAIN_CYCLES;
          end
          if (element_end) begin
            element <= element + 3'd1;
            phase <= 1'b0;
            address <= ((element == 3'd2) | (element == 3'd3)) ? LAST_ADDRESS : 11'd0;
          end else if (step_address) begin
            phase <= 1'b0;
            address <= descending ? address - 11'd1 : address + 11'd1;
          end else begin
            phase <= 1'b1;
          end
        end
        DRAIN: begin
          if (drain_count == 2'd0) begin
            state <= IDLE;
          end
          drain_count <= drain_count - 2'd1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drive the broadcast from flops. A check without a chip enable clears
  // the collars' fail flags.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 11'd0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_ce <= state == MARCH;
      bist_we <= (state == MARCH) & operation_write;
      bist_addr <= address;
      bist_data <= operation_data;
      bist_check <= (state == CLEAR) | ((state == MARCH) & ~operation_write);
    end
  end

  // hold the collar select
  always_ff @(posedge clk) begin
    if (reset) begin
      select <= 1'b0;
    end else begin
      select <= (state != IDLE) | run_start;
    end
  end

  // Each mode's constraints set case analysis on this cell's output.
  BUFx4_ASAP7_75t_R u_select_buffer (
    .A(select),
    .Y(collar_select)
  );

  // report the run
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_cycles <= 16'd0;
    end else if (state == IDLE) begin
      bist_busy <= run_start;
      if (run_start) begin
        bist_done <= 1'b0;
        bist_cycles <= 16'd1;
      end
    end else begin
      if ((state == DRAIN) & (drain_count == 2'd0)) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
      if (bist_cycles != 16'hFFFF) begin
        bist_cycles <= bist_cycles + 16'd1;
      end
    end
  end

endmodule
