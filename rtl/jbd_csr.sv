// Control and status registers

module jbd_csr
  import jbd_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // register access
  input  logic csr_req,
  input  logic csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  // region parameters and commands
  output region_params_t params,
  output logic region_start_request,
  output logic stream_flush_request,
  output logic bist_start_request,
  output logic dictionary_clear_request,

  // status
  input  logic region_busy,
  input  logic region_done,
  input  logic region_error,
  input  logic [7:0] region_error_code,
  input  logic [15:0] line_cycles_max,
  input  logic [31:0] region_cycles,
  input  logic stream_flushing,
  input  logic [8:0] dictionary_entries,
  input  logic [10:0] dictionary_words,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [MACRO_COUNT-1:0] bist_fail,
  input  logic [15:0] bist_cycles,

  // Huffman table window
  output logic table_req,
  output logic table_write,
  output logic [7:0] table_addr,
  output logic [31:0] table_wdata,
  input  logic table_ack,
  input  logic [31:0] table_rdata,

  // interrupts
  output logic irq_done_level,
  output logic irq_error_level
);

  // parameter registers
  logic [22:0] region_control;
  logic [31:0] region_size;
  logic [31:0] region_position;
  logic [27:0] page_base;
  logic [15:0] page_stride;
  logic [31:0] at_0;
  logic [31:0] at_1;
  logic [31:0] reference_offset;
  logic [31:0] symbol_count;
  logic [8:0] input_symbols;
  logic [31:0] instances;
  logic [4:0] ds_offset;
  logic [4:0] symbol_code_length;
  logic [8:0] text_symbols;
  logic [31:0] huffman_tables;

  // status and interrupt registers
  logic status_done;
  logic status_error;
  logic table_refused;
  logic [7:0] error_code;
  logic [1:0] irq_status;
  logic [1:0] irq_enable;

  // access decode
  logic access;
  logic write;
  logic table_window;
  logic table_blocked;
  logic table_forward;
  logic parameter_write;
  logic control_write;
  logic start_accept;
  logic [31:0] read_value;

  // Take one access per request. A table access waits for table_ack.
  assign access = csr_req & ~csr_ack & ~table_req;
  assign write = access & csr_write;
  assign table_window = (csr_addr[11:10] == 2'b01) & (csr_addr[1:0] == 2'b00);

  // The table macro sits behind a BIST collar, so BIST blocks the window as
  // a region does.
  assign table_blocked = region_busy | bist_busy;
  assign table_forward = access & table_window & ~table_blocked;

  // Parameters stay fixed while a region runs.
  assign parameter_write = write & ~region_busy;
  assign control_write = write & (csr_addr == REG_CONTROL);
  assign start_accept = control_write & csr_wdata[0] & ~region_busy & ~bist_busy;

  // store parameters
  always_ff @(posedge clk) begin
    if (reset) begin
      region_control <= '0;
      region_size <= '0;
      region_position <= '0;
      page_base <= '0;
      page_stride <= '0;
      at_0 <= '0;
      at_1 <= '0;
      reference_offset <= '0;
      symbol_count <= '0;
      input_symbols <= '0;
      instances <= '0;
      ds_offset <= '0;
      symbol_code_length <= '0;
      text_symbols <= '0;
      huffman_tables <= '0;
    end else if (parameter_write) begin
      case (csr_addr)
        REG_REGION_CONTROL: region_control <= csr_wdata[22:0];
        REG_REGION_SIZE: region_size <= csr_wdata;
        REG_REGION_POSITION: region_position <= csr_wdata;
        REG_PAGE_BASE: page_base <= csr_wdata[27:0];
        REG_PAGE_STRIDE: page_stride <= csr_wdata[15:0];
        REG_AT_0: at_0 <= csr_wdata;
        REG_AT_1: at_1 <= csr_wdata;
        REG_REFERENCE_OFFSET: reference_offset <= csr_wdata;
        REG_SYMBOL_COUNT: symbol_count <= csr_wdata;
        REG_INPUT_SYMBOLS: input_symbols <= csr_wdata[8:0];
        REG_INSTANCES: instances <= csr_wdata;
        REG_TEXT_PARAMS: begin
          ds_offset <= csr_wdata[4:0];
          symbol_code_length <= csr_wdata[12:8];
          text_symbols <= csr_wdata[24:16];
        end
        REG_HUFFMAN_TABLES: huffman_tables <= csr_wdata;
        default: begin
        end
      endcase
    end
  end

  // map the registers onto the parameter fields
  assign params.region_type = region_control[1:0];
  assign params.template_id = region_control[3:2];
  assign params.typical_prediction = region_control[4];
  assign params.mmr = region_control[5];
  assign params.huffman = region_control[6];
  assign params.refine_aggregate = region_control[7];
  assign params.transposed = region_control[8];
  assign params.ref_corner = region_control[10:9];
  assign params.combine_op = region_control[13:11];
  assign params.default_pixel = region_control[14];
  assign params.log_strips = region_control[16:15];
  assign params.page_op = region_control[19:17];
  assign params.stream_skip_bits = region_control[22:20];
  assign params.width = region_size[15:0];
  assign params.height = region_size[31:16];
  assign params.x = region_position[15:0];
  assign params.y = region_position[31:16];
  assign params.page_base = page_base;
  assign params.page_stride = page_stride;
  assign params.at_x[0] = at_0[7:0];
  assign params.at_y[0] = at_0[15:8];
  assign params.at_x[1] = at_0[23:16];
  assign params.at_y[1] = at_0[31:24];
  assign params.at_x[2] = at_1[7:0];
  assign params.at_y[2] = at_1[15:8];
  assign params.at_x[3] = at_1[23:16];
  assign params.at_y[3] = at_1[31:24];
  assign params.reference_dx = reference_offset[15:0];
  assign params.reference_dy = reference_offset[31:16];
  assign params.new_symbols = symbol_count[15:0];
  assign params.exported_symbols = symbol_count[31:16];
  assign params.input_symbols = input_symbols;
  assign params.instances = instances;
  assign params.ds_offset = ds_offset;
  assign params.symbol_code_length = symbol_code_length;
  assign params.symbol_count = text_symbols;
  assign params.table_fs = huffman_tables[7:0];
  assign params.table_ds = huffman_tables[15:8];
  assign params.table_dt = huffman_tables[23:16];
  assign params.table_id = huffman_tables[31:24];

  // issue command pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      region_start_request <= 1'b0;
      stream_flush_request <= 1'b0;
      bist_start_request <= 1'b0;
      dictionary_clear_request <= 1'b0;
    end else begin
      region_start_request <= control_write & csr_wdata[0];
      stream_flush_request <= control_write & csr_wdata[1] & ~region_busy;
      bist_start_request <= control_write & csr_wdata[2] & ~csr_wdata[0];
      dictionary_clear_request <= control_write & csr_wdata[3] & ~region_busy;
    end
  end

  // record the region outcome
  always_ff @(posedge clk) begin
    if (reset) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
      error_code <= ERR_NONE;
    end else if (start_accept) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
      error_code <= ERR_NONE;
    end else if (region_error) begin
      status_error <= 1'b1;
      error_code <= region_error_code;
    end else if (region_done) begin
      status_done <= 1'b1;
    end
  end

  // flag a refused table access
  always_ff @(posedge clk) begin
    if (reset) begin
      table_refused <= 1'b0;
    end else if (start_accept) begin
      table_refused <= 1'b0;
    end else if (access & table_window & table_blocked) begin
      table_refused <= 1'b1;
    end
  end

  // Set interrupt status. An event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (write & (csr_addr == REG_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~csr_wdata[1:0]) | {region_error, region_done};
      end else begin
        irq_status <= irq_status | {region_error, region_done};
      end
      if (write & (csr_addr == REG_IRQ_ENABLE)) begin
        irq_enable <= csr_wdata[1:0];
      end
    end
  end

  // drive interrupt levels from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_done_level <= 1'b0;
      irq_error_level <= 1'b0;
    end else begin
      irq_done_level <= irq_status[0] & irq_enable[0];
      irq_error_level <= irq_status[1] & irq_enable[1];
    end
  end

  // select read data
  always_comb begin
    read_value = '0;
    case (csr_addr)
      REG_ID: read_value = BLOCK_ID;
      REG_STATUS: read_value = {16'd0, error_code, |bist_fail, bist_done, bist_busy, table_refused, stream_flushing, status_error, status_done, region_busy};
      REG_IRQ_STATUS: read_value = {30'd0, irq_status};
      REG_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      REG_DICTIONARY_STATUS: read_value = {5'd0, dictionary_words, 7'd0, dictionary_entries};
      REG_LINE_CYCLES: read_value = {16'd0, line_cycles_max};
      REG_REGION_CYCLES: read_value = region_cycles;
      REG_BIST_STATUS: read_value = {29'd0, |bist_fail, bist_done, bist_busy};
      REG_BIST_FAIL: read_value = {{(32 - MACRO_COUNT){1'b0}}, bist_fail};
      REG_BIST_CYCLES: read_value = {16'd0, bist_cycles};
      REG_REGION_CONTROL: read_value = {9'd0, region_control};
      REG_REGION_SIZE: read_value = region_size;
      REG_REGION_POSITION: read_value = region_position;
      REG_PAGE_BASE: read_value = {4'd0, page_base};
      REG_PAGE_STRIDE: read_value = {16'd0, page_stride};
      REG_AT_0: read_value = at_0;
      REG_AT_1: read_value = at_1;
      REG_REFERENCE_OFFSET: read_value = reference_offset;
      REG_SYMBOL_COUNT: read_value = symbol_count;
      REG_INPUT_SYMBOLS: read_value = {23'd0, input_symbols};
      REG_INSTANCES: read_value = instances;
      REG_TEXT_PARAMS: read_value = {7'd0, text_symbols, 3'd0, symbol_code_length, 3'd0, ds_offset};
      REG_HUFFMAN_TABLES: read_value = huffman_tables;
      default: read_value = '0;
    endcase
  end

  // forward the table window
  always_ff @(posedge clk) begin
    if (reset) begin
      table_req <= 1'b0;
    end else if (table_forward) begin
      table_req <= 1'b1;
    end else if (table_ack) begin
      table_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_forward) begin
      table_write <= csr_write;
      table_addr <= csr_addr[9:2];
      table_wdata <= csr_wdata;
    end
  end

  // answer the access
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else if (table_req & table_ack) begin
      csr_ack <= 1'b1;
      csr_rdata <= table_write ? 32'd0 : table_rdata;
    end else if (access & ~table_forward) begin
      csr_ack <= 1'b1;
      csr_rdata <= (csr_write | table_window) ? 32'd0 : read_value;
    end else begin
      csr_ack <= 1'b0;
    end
  end

endmodule
