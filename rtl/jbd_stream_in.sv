// Code-stream input

module jbd_stream_in
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // AXI4-Stream
  input  logic cs_tvalid,
  output logic cs_tready,
  input  logic [63:0] cs_tdata,
  input  logic [7:0] cs_tkeep,
  input  logic cs_tlast,

  // control
  input  region_params_t params,
  input  logic stream_start,
  input  logic stream_discard,
  input  logic stream_flush,
  output logic stream_idle,
  output logic stream_flushing,

  // bytes for the arithmetic decoder
  output logic byte_valid,
  output logic [7:0] byte_data,
  output logic byte_next_valid,
  output logic [7:0] byte_next,
  output logic byte_last,
  input  logic byte_take,

  // bits for the Huffman decoder
  output logic [31:0] bits_data,
  output logic [5:0] bits_count,
  output logic bits_last,
  input  logic [5:0] bits_take,
  input  logic bits_align
);

  localparam int FIFO_DEPTH = 8;

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_ACTIVE,
    STREAM_DISCARD,
    STREAM_FLUSH
  } stream_state_t;

  // port registers
  logic ready_register;
  logic capture_valid;
  logic [63:0] capture_data;
  logic [7:0] capture_keep;
  logic capture_last;
  logic [3:0] capture_bytes;
  logic [3:0] occupancy;

  // beat FIFO
  logic [FIFO_DEPTH-1:0][63:0] fifo_data;
  logic [FIFO_DEPTH-1:0][3:0] fifo_bytes;
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [2:0] fifo_write_pointer;
  logic [2:0] fifo_read_pointer;
  logic [3:0] fifo_count;
  logic fifo_pop;
  logic [63:0] head_data;
  logic [3:0] head_bytes;
  logic head_last;

  // byte window
  stream_state_t state;
  logic start_pending;
  logic ended;
  logic [15:0][7:0] window;
  logic [4:0] window_count;
  logic [2:0] bit_offset;
  logic [7:0] available_bits;

  logic load;
  logic [20:0][7:0] combined;
  logic [5:0] consumed_bits;
  logic [5:0] aligned_bits;
  logic [2:0] consumed_bytes;
  logic [39:0] head_bits;
  logic [39:0] shifted_bits;

  // register ready and capture beats
  // Ready is set from the occupancy before this cycle's transfer, so two
  // beats can still arrive after it falls.
  assign occupancy = fifo_count + {3'd0, capture_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      ready_register <= occupancy <= 4'(FIFO_DEPTH - 2);
      capture_valid <= cs_tready & cs_tvalid;
    end
  end

  // Ready is masked in the first cycle of a reset, before the register clears.
  assign cs_tready = ready_register & ~reset;

  always_ff @(posedge clk) begin
    if (cs_tready) begin
      capture_data <= cs_tdata;
      capture_keep <= cs_tkeep;
      capture_last <= cs_tlast;
    end
  end

  // count kept bytes
  always_comb begin
    capture_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (capture_keep[i]) begin
        capture_bytes = 4'(i + 1);
      end
    end
  end

  // write and read the FIFO
  assign head_data = fifo_data[fifo_read_pointer];
  assign head_bytes = fifo_bytes[fifo_read_pointer];
  assign head_last = fifo_last[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      fifo_data[fifo_write_pointer] <= capture_data;
      fifo_bytes[fifo_write_pointer] <= capture_bytes;
      fifo_last[fifo_write_pointer] <= capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (capture_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, capture_valid} - {3'd0, fifo_pop};
    end
  end

  // choose FIFO use
  assign load = state == STREAM_ACTIVE && fifo_count != 4'd0 && !ended && window_count <= 5'd8;

  always_comb begin
    fifo_pop = 1'b0;
    if (fifo_count != 4'd0) begin
      case (state)
        STREAM_ACTIVE: fifo_pop = load;
        STREAM_DISCARD: fifo_pop = 1'b1;
        STREAM_FLUSH: fifo_pop = 1'b1;
        default: fifo_pop = 1'b0;
      endcase
    end
  end

  // append the head beat behind the window
  // This depends only on registers, so the late take inputs drive just the
  // final byte select.
  always_comb begin
    for (int j = 0; j < 21; j++) begin
      combined[j] = 8'd0;
      if (j < 16 && 5'(j) < window_count) begin
        combined[j] = window[j];
      end else if (load) begin
        for (int k = 0; k < 8; k++) begin
          if (j == int'(window_count) + k) begin
            combined[j] = head_data[8*k +: 8];
          end
        end
      end
    end
  end

  // count consumed bits
  always_comb begin
    consumed_bits = {3'd0, bit_offset} + (byte_take ? 6'd8 : bits_take);
    aligned_bits = consumed_bits;
    if (bits_align && consumed_bits[2:0] != 3'd0) begin
      aligned_bits = {consumed_bits[5:3] + 3'd1, 3'd0};
    end
    consumed_bytes = aligned_bits[5:3];
  end

  // update window
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STREAM_IDLE;
      start_pending <= 1'b0;
      ended <= 1'b0;
      window_count <= '0;
      bit_offset <= '0;
    end else begin
      case (state)
        STREAM_IDLE: begin
          if (stream_flush) begin
            state <= STREAM_FLUSH;
          end else if (stream_start) begin
            state <= STREAM_ACTIVE;
            ended <= 1'b0;
            window_count <= '0;
            bit_offset <= params.stream_skip_bits;
          end
        end
        STREAM_ACTIVE: begin
          if (stream_flush) begin
            state <= STREAM_FLUSH;
            window_count <= '0;
            bit_offset <= '0;
          end else if (stream_discard) begin
            // A last beat that loads in this cycle already ends the packet.
            state <= (!ended && !(load && head_last)) ? STREAM_DISCARD : STREAM_IDLE;
            window_count <= '0;
            bit_offset <= '0;
          end else if (stream_start) begin
            ended <= 1'b0;
            window_count <= '0;
            bit_offset <= params.stream_skip_bits;
          end else begin
            if (load && head_last) begin
              ended <= 1'b1;
            end
            window_count <= window_count + (load ? {1'b0, head_bytes} : 5'd0) - {2'd0, consumed_bytes};
            bit_offset <= aligned_bits[2:0];
          end
        end
        default: begin
          // A start that arrives while a packet is dropped waits for its end.
          if (fifo_pop && head_last && !stream_flush) begin
            state <= (start_pending || stream_start) ? STREAM_ACTIVE : STREAM_IDLE;
            start_pending <= 1'b0;
            ended <= 1'b0;
            bit_offset <= (start_pending || stream_start) ? params.stream_skip_bits : 3'd0;
          end else begin
            if (stream_flush) begin
              state <= STREAM_FLUSH;
            end
            if (stream_start) begin
              start_pending <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      window[i] <= combined[i + int'(consumed_bytes)];
    end
  end

  // present bits and bytes
  assign head_bits = {window[0], window[1], window[2], window[3], window[4]};
  assign shifted_bits = head_bits << bit_offset;
  assign available_bits = ({window_count, 3'd0} > {5'd0, bit_offset}) ? {window_count, 3'd0} - {5'd0, bit_offset} : 8'd0;

  assign bits_data = shifted_bits[39:8];
  assign bits_count = available_bits >= 8'd32 ? 6'd32 : available_bits[5:0];
  assign bits_last = ended && available_bits <= 8'd32;

  assign byte_data = shifted_bits[39:32];
  assign byte_next = shifted_bits[31:24];
  assign byte_valid = available_bits >= 8'd8;
  assign byte_next_valid = available_bits >= 8'd16;
  assign byte_last = ended && available_bits < 8'd16;

  assign stream_idle = state != STREAM_DISCARD && state != STREAM_FLUSH;
  assign stream_flushing = state == STREAM_FLUSH;

endmodule
