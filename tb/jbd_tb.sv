// Decoder testbench
`timescale 1ns/1ps

module jbd_tb;
  import jbd_pkg::*;

  localparam int PROGRAM_DEPTH = 1 << 15;
  localparam int DRAIN_CYCLES = 256;
  localparam int RESET_ENTRY_EDGES = 5;
  localparam int RESET_EXIT_EDGES = 4;
  localparam longint LINE_CYCLE_LIMIT = 16000;
  localparam longint BIST_CYCLE_LIMIT = 45000;
  localparam logic [27:0] SCRATCH_BASE = 28'h3F000;

  // settings
  string test_name;
  string case_root;
  real core_period_ns;
  int seed;

  // clocks and resets
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;

  // page memory
  logic pm_rreq_valid;
  logic pm_rreq_ready;
  logic [27:0] pm_rreq_addr;
  logic pm_rdata_valid;
  logic pm_rdata_ready;
  logic [127:0] pm_rdata;
  logic pm_wr_valid;
  logic pm_wr_ready;
  logic [27:0] pm_wr_addr;
  logic [127:0] pm_wr_data;

  // code stream
  logic cs_tvalid;
  logic cs_tready;
  logic [63:0] cs_tdata;
  logic [7:0] cs_tkeep;
  logic cs_tlast;

  // register port
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic irq_done;
  logic irq_error;

  // test port
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // Read the settings
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.111;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
  end

  // Generate clk_core
  initial begin
    realtime high_time;
    realtime low_time;
    clk_core = 1'b0;
    #0.001;
    high_time = $floor(core_period_ns * 500.0) / 1000.0;
    low_time = core_period_ns - high_time;
    forever begin
      #(low_time);
      clk_core = 1'b1;
      #(high_time);
      clk_core = 1'b0;
    end
  end

  // Generate clk_reg with its own phase
  // A test can change the half period between accesses, and stretch one low phase to
  // move clk_reg against clk_core.
  real reg_half_period_ns = 2.0;
  real reg_stretch_ns = 0.0;

  initial begin
    clk_reg = 1'b0;
    #1.37;
    forever begin
      #(reg_half_period_ns + reg_stretch_ns);
      reg_stretch_ns = 0.0;
      clk_reg = 1'b1;
      #(reg_half_period_ns);
      clk_reg = 1'b0;
    end
  end

  // Design under test
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  jbd_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .pm_rreq_valid(pm_rreq_valid),
    .pm_rreq_ready(pm_rreq_ready),
    .pm_rreq_addr(pm_rreq_addr),
    .pm_rdata_valid(pm_rdata_valid),
    .pm_rdata_ready(pm_rdata_ready),
    .pm_rdata(pm_rdata),
    .pm_wr_valid(pm_wr_valid),
    .pm_wr_ready(pm_wr_ready),
    .pm_wr_addr(pm_wr_addr),
    .pm_wr_data(pm_wr_data),
    .cs_tvalid(cs_tvalid),
    .cs_tready(cs_tready),
    .cs_tdata(cs_tdata),
    .cs_tkeep(cs_tkeep),
    .cs_tlast(cs_tlast),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_done(irq_done),
    .irq_error(irq_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Page memory model
  logic core_port_active;
  int reads_outstanding;
  logic page_memory_error;

  jbd_tb_page_memory u_page_memory (
    .clk(clk_core),
    .enable(core_port_active),
    .rreq_valid(pm_rreq_valid),
    .rreq_ready(pm_rreq_ready),
    .rreq_addr(pm_rreq_addr),
    .rdata_valid(pm_rdata_valid),
    .rdata_ready(pm_rdata_ready),
    .rdata(pm_rdata),
    .wr_valid(pm_wr_valid),
    .wr_ready(pm_wr_ready),
    .wr_addr(pm_wr_addr),
    .wr_data(pm_wr_data),
    .outstanding(reads_outstanding),
    .error(page_memory_error)
  );

  // Code-stream source
  jbd_tb_stream_source u_stream_source (
    .clk(clk_core),
    .tvalid(cs_tvalid),
    .tready(cs_tready),
    .tdata(cs_tdata),
    .tkeep(cs_tkeep),
    .tlast(cs_tlast)
  );

  // Register host
  logic register_host_error;

  jbd_tb_register_host u_register_host (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .error(register_host_error)
  );

  // Channel checks
  logic read_request_error;
  logic read_data_error;
  logic write_error;
  logic stream_error;

  jbd_tb_handshake_check #(
    .NAME("pm_rreq"),
    .WIDTH(28)
  ) u_read_request_check (
    .clk(clk_core),
    .enable(core_port_active),
    .valid(pm_rreq_valid),
    .ready(pm_rreq_ready),
    .payload(pm_rreq_addr),
    .error(read_request_error)
  );

  jbd_tb_handshake_check #(
    .NAME("pm_rdata"),
    .WIDTH(128)
  ) u_read_data_check (
    .clk(clk_core),
    .enable(1'b1),
    .valid(pm_rdata_valid),
    .ready(pm_rdata_ready),
    .payload(pm_rdata),
    .error(read_data_error)
  );

  jbd_tb_handshake_check #(
    .NAME("pm_wr"),
    .WIDTH(156)
  ) u_write_check (
    .clk(clk_core),
    .enable(core_port_active),
    .valid(pm_wr_valid),
    .ready(pm_wr_ready),
    .payload({pm_wr_addr, pm_wr_data}),
    .error(write_error)
  );

  jbd_tb_handshake_check #(
    .NAME("cs_tvalid"),
    .WIDTH(73)
  ) u_stream_check (
    .clk(clk_core),
    .enable(1'b1),
    .valid(cs_tvalid),
    .ready(cs_tready),
    .payload({cs_tdata, cs_tkeep, cs_tlast}),
    .error(stream_error)
  );

  // failure and progress
  logic failed = 1'b0;

  // Stop the run with a reason
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("[%t] BENCH FAIL: %s", $realtime, reason);
    end
    $finish;
  endtask

  // Print a progress line
  task automatic note(input string message);
    if (!failed) $display("[%t] %s: %s", $realtime, test_name, message);
  endtask

  // Count core cycles
  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
  end

  // Wait for core cycles
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // reset phases, counted in sampled edges
  int core_low_edges = 0;
  int core_high_edges = 0;
  int reg_low_edges = 0;
  logic core_reset_seen = 1'b0;

  assign core_port_active = rst_core_n && core_high_edges > RESET_EXIT_EDGES;

  // Check the core ports around reset
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= RESET_ENTRY_EDGES) core_reset_seen = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000) core_high_edges++;
    end

    // outputs in reset
    if ((!rst_core_n && core_low_edges >= RESET_ENTRY_EDGES)
        || (rst_core_n && core_reset_seen && core_high_edges <= RESET_EXIT_EDGES)) begin
      if (pm_rreq_valid !== 1'b0) fail("pm_rreq_valid high while the core is in reset");
      if (pm_wr_valid !== 1'b0) fail("pm_wr_valid high while the core is in reset");
      if (cs_tready !== 1'b0) fail("cs_tready high while the core is in reset");
      if (pm_rdata_ready !== 1'b0) fail("pm_rdata_ready high while the core is in reset");
    end

    // drain window
    if (rst_core_n && core_reset_seen && core_high_edges <= DRAIN_CYCLES
        && pm_rreq_valid) begin
      fail($sformatf("pm_rreq_valid %0d cycles after reset, inside the drain window",
                     core_high_edges));
    end

    // outputs out of reset
    if (rst_core_n && core_reset_seen && core_high_edges > RESET_EXIT_EDGES + 1) begin
      if ($isunknown({pm_rreq_valid, pm_wr_valid, pm_rdata_ready, cs_tready})) begin
        fail("unknown value on a core control output");
      end
      if (pm_rdata_ready !== 1'b1) fail("pm_rdata_ready low outside reset");
    end
  end

  // Check the register port around reset
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
    end else begin
      reg_low_edges = 0;
    end
    if (!rst_reg_n && reg_low_edges >= RESET_ENTRY_EDGES) begin
      if (reg_ack !== 1'b0) fail("reg_ack high while the register clock domain is in reset");
      if (irq_done !== 1'b0) fail("irq_done high while the register clock domain is in reset");
      if (irq_error !== 1'b0) fail("irq_error high while the register clock domain is in reset");
    end
    if (rst_reg_n && core_reset_seen && $isunknown({reg_ack, irq_done, irq_error})) begin
      fail("unknown value on reg_ack or an interrupt");
    end
  end

  // Collect model errors
  always @(posedge clk_core) begin
    if (page_memory_error) fail("page memory protocol error");
    if (register_host_error) fail("register port protocol error");
    if (read_request_error) fail("pm_rreq handshake error");
    if (write_error) fail("pm_wr handshake error");
    if (read_data_error || stream_error) fail("bench driver handshake error");
  end

  // register shadow and region bookkeeping
  logic [31:0] shadow [1024];
  logic page_quiet = 1'b1;
  logic [1:0] region_type;
  longint region_start_cycle;
  longint region_first_read;
  longint region_last_write;
  longint region_writes;
  longint region_reads;

  // line marking
  logic marking = 1'b0;
  int mark_height;
  int mark_y;
  logic [27:0] mark_base;
  int mark_stride;
  longint row_first_write [];

  // figures
  longint worst_line_cycles = -1;
  real worst_segment_cycles = -1.0;
  longint workload_cycles = 0;
  longint timeout_scale = 2;

  initial begin
    for (int i = 0; i < 1024; i++) shadow[i] = '0;
  end

  // Look up a written register value
  function automatic logic [31:0] shadow_value(input logic [11:0] address);
    return shadow[address[11:2]];
  endfunction

  // Watch the page traffic
  always @(posedge clk_core) begin
    longint offset;
    int row;
    if (pm_rreq_valid && pm_rreq_ready) begin
      region_reads++;
      if (region_first_read < 0) region_first_read = core_cycle;
    end
    if (pm_wr_valid && pm_wr_ready) begin
      if (page_quiet) begin
        fail($sformatf("page write to 0x%07h with no region running", pm_wr_addr));
      end
      region_writes++;
      region_last_write = core_cycle;
      if (marking && mark_stride > 0) begin
        offset = longint'(pm_wr_addr) - longint'(mark_base);
        if (offset >= 0) begin
          row = int'(offset / longint'(mark_stride)) - mark_y;
          if (row >= 0 && row < mark_height && row_first_write[row] < 0) begin
            row_first_write[row] = core_cycle;
          end
        end
      end
    end
  end

  // Measure the longest waits
  int read_wait = 0;
  int write_wait = 0;
  int stream_gap = 0;
  int longest_read_wait = 0;
  int longest_write_wait = 0;
  int longest_stream_gap = 0;

  always @(posedge clk_core) begin
    read_wait = (pm_rreq_valid && !pm_rreq_ready) ? read_wait + 1 : 0;
    write_wait = (pm_wr_valid && !pm_wr_ready) ? write_wait + 1 : 0;
    stream_gap = (!cs_tvalid && cs_tready && !u_stream_source.idle()) ? stream_gap + 1 : 0;
    if (read_wait > longest_read_wait) longest_read_wait = read_wait;
    if (write_wait > longest_write_wait) longest_write_wait = write_wait;
    if (stream_gap > longest_stream_gap) longest_stream_gap = stream_gap;
  end

  // Transfer one register word
  task automatic register_access(input logic write, input logic [11:0] address,
                                 input logic [31:0] wdata, input logic immediate,
                                 output logic [31:0] rdata);
    int status;
    string kind;
    if (write) kind = "write";
    else kind = "read";
    u_register_host.access(write, address, wdata, immediate, rdata, status);
    if (status == 1) begin
      fail($sformatf("no reg_ack for the %s of register 0x%03h", kind, address));
    end else if (status == 2) begin
      fail($sformatf("register access to 0x%03h cut by rst_reg_n", address));
    end
  endtask

  // Write a register
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, 1'b0, unused);
    shadow[address[11:2]] = data;
    if (address == REG_CONTROL && data[0]) begin
      region_started();
    end
  endtask

  // Read a register
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, 1'b0, data);
  endtask

  // Read a register and compare masked bits
  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
    end
  endtask

  // Note a region start
  task automatic region_started();
    page_quiet = 1'b0;
    region_type = shadow_value(REG_REGION_CONTROL)[1:0];
    region_start_cycle = core_cycle;
    region_first_read = -1;
    region_last_write = -1;
    region_writes = 0;
    region_reads = 0;
  endtask

  // Reset both domains
  task automatic reset_block();
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_core(24);
    #0.2;
    rst_reg_n = 1'b1;
    wait_core(3);
    #0.4;
    rst_core_n = 1'b1;
    page_quiet = 1'b1;
    marking = 1'b0;
    wait_core(12);
  endtask

  // Set the channel behaviour
  // The plusargs +latency and +calm override the run's settings when a failure is chased.
  task automatic configure_channels(input int latency, input int request_mode,
                                    input int write_mode, input int data_mode,
                                    input int stream_mode, input int scale);
    int forced_latency;
    if ($value$plusargs("latency=%d", forced_latency)) latency = forced_latency;
    if ($test$plusargs("calm")) begin
      request_mode = 0;
      write_mode = 0;
      data_mode = 0;
      stream_mode = 0;
    end
    u_page_memory.configure(latency, request_mode, write_mode, data_mode);
    u_stream_source.gap_mode = stream_mode;
    timeout_scale = longint'(scale);
  endtask

  // case program
  logic [63:0] program_words [PROGRAM_DEPTH];
  string case_name;

  // Load the files of one case
  task automatic load_case(input string name);
    string directory;
    case_name = name;
    directory = {case_root, "/", name};
    for (int i = 0; i < PROGRAM_DEPTH; i++) program_words[i] = '1;
    $readmemh({directory, "/program.hex"}, program_words);
    if (program_words[0] === '1) begin
      fail($sformatf("case %s has no program (%s/program.hex)", name, directory));
    end
    u_stream_source.load({directory, "/stream.hex"});
    u_page_memory.load({directory, "/page_init.hex"}, {directory, "/page_expect.hex"});
    note($sformatf("case %s loaded, %0d page words expected", name,
                   u_page_memory.expected_words));
  endtask

  // Wait for irq_done or irq_error
  task automatic wait_interrupt(input logic want_error, input longint timeout,
                                output logic got_error);
    longint start;
    logic [31:0] status;
    string wanted;
    if (want_error) wanted = "irq_error";
    else wanted = "irq_done";
    start = core_cycle;
    forever begin
      @(posedge clk_reg);
      if (irq_done === 1'b1 && !want_error) begin
        got_error = 1'b0;
        break;
      end
      if (irq_error === 1'b1) begin
        got_error = 1'b1;
        break;
      end
      if (irq_done === 1'b1 && want_error) begin
        register_read(REG_STATUS, status);
        fail($sformatf("region completed without the expected error (STATUS 0x%08h)", status));
        break;
      end
      if (core_cycle - start > timeout) begin
        register_read(REG_STATUS, status);
        fail($sformatf("no %s within %0d core cycles (STATUS 0x%08h)", wanted, timeout,
                       status));
        break;
      end
    end
  endtask

  // Clear one interrupt and see it fall
  task automatic clear_interrupt(input int bit_index);
    register_write(REG_IRQ_STATUS, 32'(1) << bit_index);
    repeat (8) @(posedge clk_reg);
    if (bit_index == 0 && irq_done !== 1'b0) begin
      fail("irq_done still high after IRQ_STATUS[0] was cleared");
    end
    if (bit_index == 1 && irq_error !== 1'b0) begin
      fail("irq_error still high after IRQ_STATUS[1] was cleared");
    end
  endtask

  // Finish a region that must complete
  task automatic wait_done(input longint timeout);
    logic got_error;
    logic [31:0] status;
    logic [31:0] cycles;
    longint seen;
    wait_interrupt(1'b0, timeout * timeout_scale, got_error);
    seen = core_cycle - region_start_cycle;
    if (got_error) begin
      register_read(REG_STATUS, status);
      fail($sformatf("region raised error 0x%02h (STATUS 0x%08h)", status[15:8], status));
    end
    page_quiet = 1'b1;
    register_read(REG_STATUS, status);
    if (status[2:0] !== 3'b010) begin
      fail($sformatf("STATUS 0x%08h after done, expected done without busy or error", status));
    end
    register_read(REG_REGION_CYCLES, cycles);
    note($sformatf("region done: %0d core cycles (REGION_CYCLES %0d), %0d reads, %0d writes",
                   seen, cycles, region_reads, region_writes));

    // Allow 32 cycles, because the bench sees START and done through the register crossing.
    if (longint'(cycles) > seen + 32 || longint'(cycles) + 32 < seen) begin
      fail($sformatf("REGION_CYCLES %0d disagrees with %0d cycles seen", cycles, seen));
    end
    if (test_name == "workload") workload_cycles += seen;
    if (region_type == REGION_GENERIC || region_type == REGION_REFINEMENT) begin
      check_line_register(cycles);
    end
    if (marking) measure_lines();
    if (region_type == REGION_TEXT) measure_segments();
    clear_interrupt(0);
  endtask

  // Check LINE_CYCLES against the region
  // Without typical prediction every pixel takes a decision, so a row takes at least
  // its width in cycles.
  task automatic check_line_register(input logic [31:0] region_cycles);
    logic [31:0] value;
    logic [15:0] width;
    register_read(REG_LINE_CYCLES, value);
    width = shadow_value(REG_REGION_SIZE)[15:0];
    if (value[15:0] == 0) fail("LINE_CYCLES reads 0 after a generic or refinement region");
    if (region_cycles < 32'h1_0000) begin
      if (32'(value[15:0]) > region_cycles) begin
        fail($sformatf("LINE_CYCLES %0d above REGION_CYCLES %0d", value[15:0], region_cycles));
      end
      if (!shadow_value(REG_REGION_CONTROL)[4] && value[15:0] < width) begin
        fail($sformatf("LINE_CYCLES %0d below the region width %0d", value[15:0], width));
      end
    end
  endtask

  // Finish a region that must fail
  task automatic wait_error(input logic [7:0] code, input longint timeout);
    logic got_error;
    logic [31:0] status;
    wait_interrupt(1'b1, timeout * timeout_scale, got_error);
    page_quiet = 1'b1;
    register_read(REG_STATUS, status);
    if (status[15:8] !== code || status[2:0] !== 3'b100) begin
      fail($sformatf("STATUS 0x%08h after the error, expected error 0x%02h without busy or done",
                     status, code));
    end
    note($sformatf("region refused or stopped with error 0x%02h as expected", code));
    clear_interrupt(1);
  endtask

  // Compare the page
  task automatic check_page();
    int mismatches;
    u_page_memory.compare(shadow_value(REG_PAGE_BASE)[27:0],
                          int'(shadow_value(REG_PAGE_STRIDE)[15:0]), mismatches);
    if (mismatches > 0) begin
      fail($sformatf("case %s: %0d page words differ from the expected page", case_name,
                     mismatches));
    end else begin
      note($sformatf("case %s: page matches", case_name));
    end
  endtask

  // Arm the line measurement
  task automatic mark_lines(input int height);
    marking = 1'b1;
    mark_height = height;
    mark_y = int'(shadow_value(REG_REGION_POSITION)[31:16]);
    mark_base = shadow_value(REG_PAGE_BASE)[27:0];
    mark_stride = int'(shadow_value(REG_PAGE_STRIDE)[15:0]);
    row_first_write = new[height];
    foreach (row_first_write[i]) row_first_write[i] = -1;
  endtask

  // Measure the slowest line of the marked region
  task automatic measure_lines();
    longint longest;
    logic [31:0] register_value;
    longint value;
    longest = 0;
    marking = 1'b0;
    for (int i = 0; i < mark_height; i++) begin
      if (row_first_write[i] < 0) begin
        fail($sformatf("row %0d of the marked region was never written", i));
      end
      if (i > 0 && row_first_write[i] - row_first_write[i - 1] > longest) begin
        longest = row_first_write[i] - row_first_write[i - 1];
      end
    end
    register_read(REG_LINE_CYCLES, register_value);
    value = (longint'(register_value[15:0]) > longest) ? longint'(register_value[15:0]) : longest;
    note($sformatf("line cycles: %0d from page writes, %0d from LINE_CYCLES", longest,
                   register_value[15:0]));
    note($sformatf("first page write %0d cycles after START", row_first_write[0] -
                   region_start_cycle));
    if (value > worst_line_cycles) worst_line_cycles = value;
  endtask

  // Measure cycles per row segment of a text region
  task automatic measure_segments();
    real cycles;
    if (region_writes == 0 || region_first_read < 0) return;
    cycles = real'(region_last_write - region_first_read + 1) / real'(region_writes);
    note($sformatf("text region: %0d page writes in %0d cycles, %0.2f cycles per segment",
                   region_writes, region_last_write - region_first_read + 1, cycles));
    if (cycles > worst_segment_cycles) worst_segment_cycles = cycles;
  endtask

  // Run program commands
  // With stop_at_wait the run stops ahead of the first WAIT_DONE or WAIT_ERROR, so a
  // scenario can act while the region decodes and resume from next.
  task automatic run_program(input int first, input logic stop_at_wait, output int next);
    logic [63:0] command;
    logic [7:0] opcode;
    int index;
    index = first;
    forever begin
      if (index >= PROGRAM_DEPTH) begin
        fail($sformatf("case %s: program has no END", case_name));
        break;
      end
      command = program_words[index];
      opcode = command[63:56];
      if (stop_at_wait && (opcode == 8'h04 || opcode == 8'h05)) break;
      index++;
      case (opcode)
        8'h00: begin
          finish_stream();
          break;
        end
        8'h01: register_write(command[43:32], command[31:0]);
        8'h02: register_expect(command[43:32], command[31:0], '1,
                               $sformatf("case %s command %0d", case_name, index - 1));
        8'h03: u_stream_source.send(int'(command[31:0]), command[39:32]);
        8'h04: wait_done(longint'(command[31:0]));
        8'h05: wait_error(command[7:0], longint'(command[39:8]));
        8'h06: check_page();
        8'h07: mark_lines(int'(command[15:0]));
        default: begin
          fail($sformatf("case %s: unknown command 0x%016h at line %0d", case_name, command,
                         index - 1));
          break;
        end
      endcase
      if (failed) break;
    end
    next = index;
  endtask

  // See every queued beat taken
  task automatic finish_stream();
    longint start;
    start = core_cycle;
    while (!u_stream_source.idle()) begin
      @(posedge clk_core);
      if (core_cycle - start > 20000 * timeout_scale) begin
        fail($sformatf("case %s: %0d queued stream beats never taken", case_name,
                       u_stream_source.pending_beats()));
        break;
      end
    end
  endtask

  // Run one case from reset
  task automatic run_case(input string name, input logic from_reset);
    int next;
    if (from_reset) reset_block();
    load_case(name);
    register_write(REG_IRQ_ENABLE, 32'h3);
    run_program(0, 1'b0, next);
    note($sformatf("case %s: at most %0d reads outstanding", name,
                   u_page_memory.peak_outstanding));
  endtask

  // workload run
  task automatic run_workload();
    configure_channels(60, 0, 0, 0, 0, 2);
    run_case("workload", 1'b1);
    if (worst_line_cycles < 0) fail("workload case marked no lines");
    $display("FIGURE line_cycles %0d", worst_line_cycles);
    $display("FIGURE cycles %0d", workload_cycles);
    if (worst_line_cycles > LINE_CYCLE_LIMIT) begin
      fail($sformatf("a line took %0d core cycles, limit %0d", worst_line_cycles,
                     LINE_CYCLE_LIMIT));
    end
  endtask

  // Pulse rst_core_n with reads in flight, flush, and decode again
  task automatic core_reset_scenario(input string name);
    int next;
    longint start;
    int outstanding_at_reset;
    logic packet_cut;
    logic [31:0] data;
    realtime ack_time;
    realtime release_time;
    logic [31:0] status;

    // Slow reads keep stale data arriving during and after the reset.
    configure_channels(180, 1, 1, 0, 1, 3);
    reset_block();
    load_case(name);
    register_write(REG_IRQ_ENABLE, 32'h3);
    u_stream_source.hold_last = 1'b1;
    run_program(0, 1'b1, next);

    // Wait for reads in flight. The last beat of the packet is held back so that the
    // reset cuts the packet, unless the region reads nothing until it has every byte.
    start = core_cycle;
    while (reads_outstanding < 2 && core_cycle - start < 4000) @(posedge clk_core);
    if (reads_outstanding < 2) begin
      u_stream_source.hold_last = 1'b0;
      while (reads_outstanding < 1 && core_cycle - start < 40000) @(posedge clk_core);
    end
    wait_core(2);
    outstanding_at_reset = reads_outstanding;
    packet_cut = !u_stream_source.idle();
    note($sformatf("core reset with %0d reads outstanding, %0d stream beats taken",
                   outstanding_at_reset, u_stream_source.beats_accepted));
    if (outstanding_at_reset == 0) begin
      fail("core reset: no page reads outstanding to interrupt");
    end

    // pulse the core reset
    #0.35;
    rst_core_n = 1'b0;
    wait_core(RESET_ENTRY_EDGES + 2);
    page_quiet = 1'b1;
    marking = 1'b0;
    u_stream_source.drop_queued();
    u_stream_source.hold_last = 1'b0;
    fork
      begin
        // a read that must wait for the core
        register_read(REG_ID, data);
        ack_time = $realtime;
      end
      begin
        wait_core(40);
        #0.45;
        release_time = $realtime;
        rst_core_n = 1'b1;
      end
    join
    if (ack_time <= release_time) fail("reg_ack while the core was in reset");
    if (data !== BLOCK_ID) fail($sformatf("ID reads 0x%08h after the core reset", data));

    // drain the stale read data
    start = core_cycle;
    while (reads_outstanding > 0 && core_cycle - start < longint'(DRAIN_CYCLES)) begin
      @(posedge clk_core);
    end
    if (reads_outstanding > 0) fail("stale read data not taken within the drain window");
    wait_core(DRAIN_CYCLES);

    // Flush the cut packet. When the whole packet went in before the reset, a lone
    // beat stands in for it, because the flush runs through the next cs_tlast.
    if (!packet_cut) begin
      u_stream_source.place(u_stream_source.load_position, 64'h0);
      u_stream_source.send(1, 8'hFF);
      note("packet complete before the reset, flushing a lone beat");
    end
    register_write(REG_CONTROL, 32'h2);
    start = core_cycle;
    forever begin
      register_read(REG_STATUS, status);
      if (!status[3]) break;
      if (core_cycle - start > 5000) begin
        fail("STATUS shows the stream flush still running after 5000 cycles");
        break;
      end
    end
    if (!u_stream_source.idle()) fail("stream flush left beats of the cut packet untaken");
    note("core reset: drain window respected, stream flushed");

    // decode the case again
    u_page_memory.restore();
    u_stream_source.rewind();
    register_write(REG_IRQ_ENABLE, 32'h3);
    run_program(0, 1'b0, next);
  endtask

  // Present a register read and a stream beat in the first cycle after core reset
  task automatic core_reset_first_cycle();
    logic [31:0] data;
    logic [31:0] status;
    longint start;

    configure_channels(20, 0, 0, 0, 0, 2);
    reset_block();
    u_stream_source.rewind();
    u_stream_source.place(0, 64'h0);
    u_stream_source.hold_last = 1'b1;
    u_stream_source.send(1, 8'hFF);
    wait_core(10);
    #0.25;
    rst_core_n = 1'b0;
    wait_core(RESET_ENTRY_EDGES + 2);

    // The beat goes up inside the reset and stays up through its end.
    u_stream_source.hold_last = 1'b0;
    wait_core(30);
    #0.5;
    rst_core_n = 1'b1;
    register_access(1'b0, REG_ID, '0, 1'b1, data);
    if (data !== BLOCK_ID) fail($sformatf("ID reads 0x%08h right after the core reset", data));

    // flush the lone beat
    register_write(REG_CONTROL, 32'h2);
    finish_stream();
    start = core_cycle;
    forever begin
      register_read(REG_STATUS, status);
      if (!status[3]) break;
      if (core_cycle - start > 5000) begin
        fail("STATUS shows the stream flush still running after 5000 cycles");
        break;
      end
    end
    note("core reset: access and beat in the first cycle afterwards handled");
  endtask

  // Pulse rst_reg_n in mid-access while a region decodes
  task automatic register_reset_scenario(input string name);
    int next;
    logic [31:0] data;
    int status;

    configure_channels(30, 1, 1, 1, 1, 3);
    reset_block();
    load_case(name);
    register_write(REG_IRQ_ENABLE, 32'h3);
    run_program(0, 1'b1, next);
    wait_core(100);

    // cut a read of STATUS
    fork
      begin
        u_register_host.access(1'b0, REG_STATUS, '0, 1'b0, data, status);
      end
      begin
        @(posedge clk_reg);
        @(posedge clk_reg);
        #0.7;
        rst_reg_n = 1'b0;
      end
    join
    if (status == 2) begin
      note("register read of STATUS cut by rst_reg_n");
    end else begin
      note("register read finished before rst_reg_n fell");
    end
    repeat (16) @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b1;

    // a register access in the first cycle after the reset
    register_access(1'b0, REG_REGION_SIZE, '0, 1'b1, data);
    if (data !== shadow_value(REG_REGION_SIZE)) begin
      fail($sformatf("REGION_SIZE reads 0x%08h after the register reset, expected 0x%08h",
                     data, shadow_value(REG_REGION_SIZE)));
    end
    note("register reset: first access afterwards completed, decoding continues");
    run_program(next, 1'b0, next);
  endtask

  // resets run
  task automatic run_resets();
    string name;
    if (!$value$plusargs("reset_case=%s", name)) name = "generic_templates";
    core_reset_scenario(name);
    core_reset_first_cycle();
    register_reset_scenario("generic_narrow");
  endtask

  // port times for accesses across a core reset
  realtime core_reset_fall = 0.0;
  realtime core_reset_rise = 0.0;
  realtime core_edge_time = 0.0;
  realtime ack_time = 0.0;
  logic answer_window_check = 1'b0;

  always @(negedge rst_core_n) core_reset_fall = $realtime;
  always @(posedge rst_core_n) core_reset_rise = $realtime;
  always @(posedge clk_core) core_edge_time = $realtime;

  // Give the longest delay from the fall of rst_core_n to the reg_ack of an access that
  // the core answered before its reset
  function automatic real answer_window_ns();
    return 3.0 * core_period_ns + 6.0 * reg_half_period_ns;
  endfunction

  // Check reg_ack against the answer window
  always @(posedge reg_ack) begin
    ack_time = $realtime;
    if (answer_window_check && !rst_core_n
        && $realtime - core_reset_fall > answer_window_ns()) begin
      fail($sformatf("reg_ack %0.3f ns after rst_core_n fell, with rst_core_n still low",
                     $realtime - core_reset_fall));
    end
  end

  // Draw a point inside a core cycle, clear of its edges
  function automatic real cycle_offset_ns();
    return real'($urandom_range(int'(core_period_ns * 1000.0) - 5, 5)) / 1000.0;
  endfunction

  // Pulse rst_core_n at a random point of the core cycle delay_cycles from now
  task automatic core_reset_pulse(input int delay_cycles, input int low_cycles);
    realtime fall;
    fall = core_edge_time + real'(delay_cycles) * core_period_ns + cycle_offset_ns();
    while (fall <= $realtime) fall += core_period_ns;
    #(fall - $realtime);
    rst_core_n = 1'b0;
    repeat (low_cycles) @(posedge clk_core);
    #(cycle_offset_ns());
    rst_core_n = 1'b1;
  endtask

  // Move clk_reg against clk_core and wait for a falling clk_reg edge
  task automatic shift_register_clock();
    reg_stretch_ns = real'($urandom_range(int'(core_period_ns * 1000.0) - 1, 0)) / 1000.0;
    repeat (2) @(negedge clk_reg);
  endtask

  // Run one access at once
  task automatic host_access(input logic write, input logic [11:0] address,
                             input logic [31:0] wdata, output logic [31:0] rdata);
    int status;
    u_register_host.access(write, address, wdata, 1'b1, rdata, status);
    if (status != 0) fail($sformatf("no reg_ack for the access of register 0x%03h", address));
  endtask

  // Run one access against a core reset pulse and wait until the core is out of reset
  // The pulse counts from reg_req, or from reg_ack when after_ack is set.
  task automatic reset_trial(input logic write, input logic [11:0] address,
                             input logic [31:0] wdata, input int delay_cycles,
                             input int low_cycles, input logic after_ack,
                             output logic [31:0] rdata, output real ack_delay);
    shift_register_clock();
    fork
      host_access(write, address, wdata, rdata);
      begin
        if (after_ack) @(posedge reg_ack);
        core_reset_pulse(delay_cycles, low_cycles);
      end
    join
    ack_delay = ack_time - core_reset_fall;
    wait_core(RESET_EXIT_EDGES + 2);
  endtask

  // Sort reg_ack against the fall of rst_core_n
  // Class 0 is more than 2 core cycles before the fall, 1 the 2 cycles before it, in
  // which a write may or may not be applied again, 2 inside the answer window, and
  // 3 after it.
  function automatic int ack_class(input real ack_delay);
    if (ack_delay < -2.0 * core_period_ns) return 0;
    if (ack_delay < 0.0) return 1;
    if (ack_delay <= answer_window_ns()) return 2;
    return 3;
  endfunction

  // Describe a trial for a failure message
  function automatic string trial_text(input int delay_cycles, input int low_cycles,
                                       input logic after_ack, input real ack_delay);
    return $sformatf("reset %0d cycles after reg_%s for %0d cycles, reg_ack %0.3f ns after fall",
                     delay_cycles, after_ack ? "ack" : "req", low_cycles, ack_delay);
  endfunction

  // Write AT_0 across a core reset
  // The write must be in effect after the reset when its reg_ack came after the fall,
  // and must not be when it came more than 2 core cycles before.
  int near_writes_applied = 0;

  task automatic reset_write_trials(input int trials, input int first_delay,
                                    input int last_delay, input logic after_ack,
                                    inout int counts[4]);
    logic [31:0] value;
    logic [31:0] data;
    real ack_delay;
    int delay;
    int low;
    int class_index;
    logic wrong;
    for (int trial = 0; trial < trials; trial++) begin
      value = $urandom() | 32'h1;
      delay = $urandom_range(last_delay, first_delay);
      low = $urandom_range(12, 5);
      reset_trial(1'b1, REG_AT_0, value, delay, low, after_ack, data, ack_delay);
      class_index = ack_class(ack_delay);
      counts[class_index]++;
      host_access(1'b0, REG_AT_0, '0, data);
      if (class_index == 1 && data === value) near_writes_applied++;
      case (class_index)
        0: wrong = data !== 32'h0;
        1: wrong = data !== 32'h0 && data !== value;
        default: wrong = data !== value;
      endcase
      if (wrong) begin
        fail($sformatf("AT_0 write of 0x%08h, %s: AT_0 reads 0x%08h", value,
                       trial_text(delay, low, after_ack, ack_delay), data));
      end
    end
  endtask

  // Write START across a core reset
  // A START taken after the reset meets the reset registers, whose AT pixel A1 at (0,0)
  // is refused with error 0x02. A START taken only before it leaves STATUS cleared.
  task automatic reset_start_trials(input int trials, input int first_delay, input int last_delay,
                                    input int first_low, input int last_low,
                                    input logic after_ack, inout int counts[4]);
    logic [31:0] data;
    real ack_delay;
    int delay;
    int low;
    int class_index;
    logic refused;
    logic cleared;
    logic wrong;
    for (int trial = 0; trial < trials; trial++) begin
      delay = $urandom_range(last_delay, first_delay);
      low = $urandom_range(last_low, first_low);
      reset_trial(1'b1, REG_CONTROL, 32'h1, delay, low, after_ack, data, ack_delay);
      class_index = ack_class(ack_delay);
      counts[class_index]++;
      host_access(1'b0, REG_STATUS, '0, data);
      refused = data[15:0] === {ERR_AT_POSITION, 8'h04};
      cleared = data[15:0] === 16'h0;
      case (class_index)
        0: wrong = !cleared;
        1: wrong = !cleared && !refused;
        default: wrong = !refused;
      endcase
      if (wrong) begin
        fail($sformatf("START with clk_reg at %0.1f ns, %s: STATUS reads 0x%08h",
                       2.0 * reg_half_period_ns, trial_text(delay, low, after_ack, ack_delay),
                       data));
      end
    end
  endtask

  // Read AT_0 across a core reset
  // A read whose reg_ack comes inside the answer window returns the value from before
  // the reset, and any later one the reset value.
  task automatic reset_read_trials(input int trials, inout int counts[4]);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    real ack_delay;
    int delay;
    int low;
    for (int trial = 0; trial < trials; trial++) begin
      value = $urandom() | 32'h1;
      host_access(1'b1, REG_AT_0, value, data);
      delay = $urandom_range(8, 0);
      low = $urandom_range(12, 5);
      reset_trial(1'b0, REG_AT_0, '0, delay, low, 1'b0, data, ack_delay);
      counts[ack_class(ack_delay)]++;
      expected = (ack_delay <= answer_window_ns()) ? value : 32'h0;
      if (data !== expected) begin
        fail($sformatf("AT_0 read, %s: reads 0x%08h, expected 0x%08h",
                       trial_text(delay, low, 1'b0, ack_delay), data, expected));
      end
      host_access(1'b0, REG_AT_0, '0, data);
      if (data !== 32'h0) fail($sformatf("AT_0 reads 0x%08h after the core reset", data));
    end
  endtask

  // Follow a write across a core reset with a second request at once
  // The second request goes up in the cycle after the first reg_ack. Raised while
  // rst_core_n is low, it must wait for the reset to end. Either way it comes after the
  // first write applied again: a second write of AT_0 wins, a write of AT_1 leaves both
  // in effect, and a read of AT_0 returns the first value.
  task automatic reset_second_trials(input int trials, inout int raised_in_reset[3]);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    logic [31:0] second_data;
    logic [31:0] expected;
    real first_delay;
    realtime second_request;
    realtime second_ack;
    string follower;
    int variant;
    int delay;
    int low;
    for (int trial = 0; trial < trials; trial++) begin
      variant = trial % 3;
      first = $urandom() | 32'h1;
      second = $urandom() | 32'h2;
      delay = $urandom_range(8, 4);
      low = $urandom_range(30, 16);
      shift_register_clock();
      fork
        begin
          host_access(1'b1, REG_AT_0, first, data);
          first_delay = ack_time - core_reset_fall;
          second_request = $realtime;
          if (variant == 0) host_access(1'b1, REG_AT_0, second, second_data);
          else if (variant == 1) host_access(1'b1, REG_AT_1, second, second_data);
          else host_access(1'b0, REG_AT_0, '0, second_data);
          second_ack = ack_time;
        end
        core_reset_pulse(delay, low);
      join
      wait_core(RESET_EXIT_EDGES + 2);
      if (first_delay <= 0.0) fail("reg_ack of the first write came before rst_core_n fell");
      if (second_request < core_reset_rise) begin
        raised_in_reset[variant]++;
        if (second_ack <= core_reset_rise) begin
          fail($sformatf("second request raised in reset: reg_ack %0.3f ns before rst_core_n rose",
                         core_reset_rise - second_ack));
        end
      end
      if (variant == 2 && second_data !== first) begin
        fail($sformatf("read of AT_0 after the write of 0x%08h across the reset returns 0x%08h",
                       first, second_data));
      end
      expected = (variant == 0) ? second : first;
      host_access(1'b0, REG_AT_0, '0, data);
      if (data !== expected) begin
        if (variant == 2) follower = "read";
        else follower = "second write";
        fail($sformatf("AT_0 reads 0x%08h after a write of 0x%08h across the reset and a %s",
                       data, first, follower));
      end
      if (variant == 1) begin
        host_access(1'b0, REG_AT_1, '0, data);
        if (data !== second) begin
          fail($sformatf("AT_1 reads 0x%08h after its write of 0x%08h raised in reset", data,
                         second));
        end
      end
    end
  endtask

  // Print the classes of one trial set
  task automatic note_classes(input string what, input int counts[4]);
    string window;
    window = $sformatf("%0d inside the %0.1f ns window", counts[2], answer_window_ns());
    note($sformatf("%s: reg_ack %0d before the fall, %0d within 2 cycles before it, %s, %0d after",
                   what, counts[0], counts[1], window, counts[3]));
  endtask

  // reset_access run
  task automatic run_reset_access();
    int writes[4] = '{0, 0, 0, 0};
    int late_writes[4] = '{0, 0, 0, 0};
    int writes_after_ack[4] = '{0, 0, 0, 0};
    int reads[4] = '{0, 0, 0, 0};
    int starts[4] = '{0, 0, 0, 0};
    int slow_starts[4] = '{0, 0, 0, 0};
    int slow_starts_after_ack[4] = '{0, 0, 0, 0};
    int second[3] = '{0, 0, 0};

    configure_channels(20, 0, 0, 0, 0, 2);
    reset_block();
    answer_window_check = 1'b1;

    // writes of AT_0
    reset_write_trials(120, 0, 8, 1'b0, writes);
    note_classes("AT_0 writes, reset 0 to 8 cycles after reg_req", writes);
    reset_write_trials(40, 13, 20, 1'b0, late_writes);
    note_classes("AT_0 writes, reset 13 to 20 cycles after reg_req", late_writes);
    note($sformatf("AT_0 writes with reg_ack within 2 cycles before the fall: %0d applied again",
                   near_writes_applied));
    reset_write_trials(12, 3, 8, 1'b1, writes_after_ack);
    note_classes("AT_0 writes, reset 3 to 8 cycles after reg_ack", writes_after_ack);

    // reads of AT_0
    reset_read_trials(40, reads);
    note_classes("AT_0 reads", reads);

    // second request during the reset
    reset_second_trials(45, second);
    note($sformatf("second request raised in reset: AT_0 write %0d, AT_1 write %0d, AT_0 read %0d",
                   second[0], second[1], second[2]));

    // START at both register clock periods
    reset_start_trials(30, 0, 8, 5, 12, 1'b0, starts);
    note_classes("START, clk_reg 4 ns", starts);
    reg_half_period_ns = 5.0;
    reset_start_trials(40, 6, 14, 16, 30, 1'b0, slow_starts);
    note_classes("START, clk_reg 10 ns", slow_starts);
    reset_start_trials(8, 3, 8, 5, 12, 1'b1, slow_starts_after_ack);
    note_classes("START, clk_reg 10 ns, reset after reg_ack", slow_starts_after_ack);
    reg_half_period_ns = 2.0;
    answer_window_check = 1'b0;

    // Fail a run that missed a case, because its checks then prove little.
    if (writes[2] == 0 || writes[3] == 0 || late_writes[0] == 0 || late_writes[2] == 0
        || writes_after_ack[0] != 12) begin
      fail("AT_0 writes did not reach every reg_ack case");
    end
    if (reads[2] == 0 || reads[3] == 0) fail("AT_0 reads did not reach both sides of the window");
    if (second[0] == 0 || second[1] == 0 || second[2] == 0) begin
      fail("no second request of some kind was raised while rst_core_n was low");
    end
    if (starts[2] == 0 || slow_starts[2] == 0 || slow_starts_after_ack[0] != 8) begin
      fail("START did not reach every reg_ack case");
    end
  endtask

  // bist run
  task automatic run_bist();
    longint start;
    longint measured;
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] flags;
    logic seen_busy;

    configure_channels(20, 0, 0, 0, 0, 2);
    reset_block();
    register_expect(REG_BIST_STATUS, 32'h0, 32'h7, "BIST idle after reset");

    // A refused region set up for a START that must be ignored while BIST runs.
    register_write(REG_REGION_CONTROL, 32'h20);
    register_write(REG_REGION_SIZE, 32'h0008_0008);
    register_write(REG_CONTROL, 32'h4);
    start = core_cycle;
    note("BIST started");
    register_write(REG_CONTROL, 32'h1);
    page_quiet = 1'b1;
    register_expect(REG_TABLE_WINDOW, 32'h0, '1, "table read while BIST runs");
    register_expect(REG_STATUS, 32'h10, 32'h10, "table access refused while BIST runs");
    seen_busy = 1'b0;
    forever begin
      register_read(REG_BIST_STATUS, status);
      if (status[0]) seen_busy = 1'b1;
      if (status[1]) break;
      if (core_cycle - start > 2 * BIST_CYCLE_LIMIT) begin
        fail($sformatf("BIST not done after %0d core cycles", core_cycle - start));
        break;
      end
    end
    measured = core_cycle - start;
    register_read(REG_BIST_CYCLES, cycles);
    note($sformatf("BIST done: %0d core cycles seen by the bench, BIST_CYCLES %0d", measured,
                   cycles[15:0]));
    $display("FIGURE bist_cycles %0d", measured);
    if (!seen_busy) fail("BIST_STATUS never showed busy");
    if (status[2:0] !== 3'b010) fail($sformatf("BIST_STATUS 0x%08h after the run", status));
    register_read(REG_BIST_FAIL, flags);
    note($sformatf("BIST fail flags 0x%06h", flags[23:0]));
    register_expect(REG_BIST_FAIL, 32'h0, 32'hFF_FFFF, "BIST fail flags");
    register_expect(REG_STATUS, 32'h40, 32'hE7, "STATUS after BIST with START ignored");
    if (measured > BIST_CYCLE_LIMIT) begin
      fail($sformatf("BIST took %0d core cycles, limit %0d", measured, BIST_CYCLE_LIMIT));
    end
    if (longint'(cycles[15:0]) > measured + 64 || longint'(cycles[15:0]) + 512 < measured) begin
      fail($sformatf("BIST_CYCLES %0d disagrees with %0d cycles seen", cycles[15:0], measured));
    end
    if (irq_error !== 1'b0) fail("irq_error after the ignored START");

    // decode after BIST without a reset
    register_write(REG_REGION_CONTROL, 32'h0);
    run_case("generic_narrow", 1'b0);
  endtask

  // Write the scratch region registers
  task automatic scratch_region(input logic [31:0] control);
    register_write(REG_REGION_CONTROL, control);
    register_write(REG_REGION_SIZE, 32'h0002_0020);
    register_write(REG_REGION_POSITION, 32'h0);
    register_write(REG_PAGE_BASE, 32'(SCRATCH_BASE));
    register_write(REG_PAGE_STRIDE, 32'h1);
    register_write(REG_AT_0, 32'hFFFD_FF03);
    register_write(REG_AT_1, 32'hFEFE_FE02);
  endtask

  // Queue a short packet for the scratch region
  // The bytes are arbitrary, because only the completion of the region is checked, and
  // the packet ends with the FF AC marker.
  task automatic scratch_stream();
    u_stream_source.rewind();
    u_stream_source.place(0, 64'h3B29_5A17_C480_6E11);
    u_stream_source.place(1, 64'h0F52_9D3C_77A1_2B64);
    u_stream_source.place(2, 64'h5E08_B3D9_1C62_4A7F);
    u_stream_source.place(3, 64'h0000_0000_00AC_FF40);
    u_stream_source.send(4, 8'h07);
  endtask

  // Poll STATUS for done or error, with interrupts masked
  task automatic poll_status(input int bit_index, output logic [31:0] status);
    longint start;
    start = core_cycle;
    forever begin
      register_read(REG_STATUS, status);
      if (status[bit_index]) break;
      if (irq_done !== 1'b0 || irq_error !== 1'b0) fail("interrupt high while masked");
      if (core_cycle - start > 200000) begin
        fail($sformatf("STATUS bit %0d not set (STATUS 0x%08h)", bit_index, status));
        break;
      end
    end
  endtask

  // Clear the dictionary store while busy and while idle
  // A generic region that waits for its packet keeps the block busy, so the clear
  // written then must leave the store as it was.
  task automatic dictionary_clear_checks();
    logic [31:0] kept;
    logic [31:0] status;
    int first;
    int next;

    note("DICTIONARY_CLEAR while busy and while idle");
    register_read(REG_DICTIONARY_STATUS, kept);
    if (kept[8:0] == 0 || kept[26:16] == 0) begin
      fail($sformatf("DICTIONARY_STATUS 0x%08h after the dictionary case, expected a filled store",
                     kept));
    end

    // clear while busy
    scratch_region(32'h0);
    register_write(REG_CONTROL, 32'h1);
    wait_core(300);
    register_expect(REG_STATUS, 32'h1, 32'h7, "busy while waiting for stream data");
    register_write(REG_CONTROL, 32'h8);
    register_expect(REG_DICTIONARY_STATUS, kept, '1, "store kept after DICTIONARY_CLEAR while busy");
    scratch_stream();
    wait_done(100000);
    finish_stream();
    register_expect(REG_DICTIONARY_STATUS, kept, '1, "store kept after the busy region");

    // clear while idle
    register_write(REG_CONTROL, 32'h8);
    register_expect(REG_DICTIONARY_STATUS, 32'h0, '1, "store empty after DICTIONARY_CLEAR while idle");
    register_read(REG_STATUS, status);
    if (status[0]) fail($sformatf("STATUS 0x%08h busy after DICTIONARY_CLEAR", status));

    // Replay the case after its own leading clear, so that its first dictionary
    // relies on the clear above to start from entry 0 and store word 0.
    load_case("dictionary");
    first = 0;
    while (first < 16 && !(program_words[first][63:56] == 8'h01
                           && program_words[first][43:32] == REG_CONTROL
                           && program_words[first][3])) begin
      first++;
    end
    if (first == 16) fail("dictionary case has no leading DICTIONARY_CLEAR");
    register_write(REG_IRQ_ENABLE, 32'h3);
    run_program(first + 1, 1'b0, next);
    note("dictionary case decoded again on the store emptied while idle");
  endtask

  // Check status, interrupt status and enables
  task automatic interrupt_checks();
    logic [31:0] status;

    configure_channels(20, 1, 1, 1, 1, 3);
    reset_block();
    note("register, status and interrupt checks");
    register_expect(REG_ID, BLOCK_ID, '1, "ID");
    register_expect(REG_CONTROL, 32'h0, '1, "CONTROL reads 0");
    register_write(REG_IRQ_ENABLE, 32'h2);
    register_expect(REG_IRQ_ENABLE, 32'h2, 32'h3, "IRQ_ENABLE read back");
    register_write(REG_IRQ_ENABLE, 32'h0);
    register_expect(REG_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE read back");
    register_write(REG_TABLE_WINDOW + 12'h14, 32'h1234_5678);
    register_expect(REG_TABLE_WINDOW + 12'h14, 32'h1234_5678, '1, "table word read back");

    // table access, BIST and START refused while busy
    scratch_region(32'h0);
    register_write(REG_CONTROL, 32'h1);
    wait_core(300);
    register_expect(REG_STATUS, 32'h1, 32'h7, "busy while waiting for stream data");
    register_write(REG_TABLE_WINDOW + 12'h14, 32'hFFFF_FFFF);
    register_expect(REG_TABLE_WINDOW + 12'h14, 32'h0, '1, "table read while busy");
    register_expect(REG_STATUS, 32'h10, 32'h10, "table access refused flag");
    register_write(REG_CONTROL, 32'h4);
    register_expect(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_START ignored while busy");
    register_write(REG_CONTROL, 32'h1);
    register_write(REG_CONTROL, 32'h2);
    register_expect(REG_STATUS, 32'h0, 32'h8, "STREAM_FLUSH ignored while busy");
    register_write(REG_REGION_SIZE, 32'h0003_0040);
    shadow[REG_REGION_SIZE[11:2]] = 32'h0002_0020;
    register_expect(REG_REGION_SIZE, 32'h0002_0020, '1, "parameter write dropped while busy");
    scratch_stream();

    // done with interrupts masked
    poll_status(1, status);
    page_quiet = 1'b1;
    if (status[2:0] !== 3'b010) fail($sformatf("STATUS 0x%08h after the scratch region", status));
    register_expect(REG_IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after masked done");
    register_expect(REG_STATUS, 32'h10, 32'h10, "table refused flag kept until START");
    register_expect(REG_TABLE_WINDOW + 12'h14, 32'h1234_5678, '1, "table word kept");
    finish_stream();

    // enable and clear
    register_write(REG_IRQ_ENABLE, 32'h1);
    repeat (12) @(posedge clk_reg);
    if (irq_done !== 1'b1) fail("irq_done low with IRQ_STATUS[0] and IRQ_ENABLE[0] set");
    if (irq_error !== 1'b0) fail("irq_error high with no error");
    register_write(REG_IRQ_STATUS, 32'h2);
    repeat (12) @(posedge clk_reg);
    if (irq_done !== 1'b1) fail("irq_done cleared by a write of the other bit");
    register_expect(REG_IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after clearing bit 1");
    register_write(REG_IRQ_STATUS, 32'h1);
    repeat (12) @(posedge clk_reg);
    if (irq_done !== 1'b0) fail("irq_done high after clearing IRQ_STATUS[0]");
    register_expect(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after clearing");
    register_expect(REG_STATUS, 32'h2, 32'h7, "STATUS.done kept until START");
    register_expect(REG_BIST_STATUS, 32'h0, 32'h7, "no BIST after the ignored BIST_START");

    // refused region keeps its packet
    scratch_stream();
    wait_core(200);
    scratch_region(32'h20);
    register_write(REG_CONTROL, 32'h1);
    poll_status(2, status);
    page_quiet = 1'b1;
    if (status[15:8] !== ERR_MMR || status[2:0] !== 3'b100) begin
      fail($sformatf("STATUS 0x%08h after an MMR region, expected error 0x01", status));
    end
    if (status[4]) fail("table refused flag not cleared by START");
    register_expect(REG_IRQ_STATUS, 32'h2, 32'h3, "IRQ_STATUS after masked error");
    repeat (12) @(posedge clk_reg);
    if (irq_error !== 1'b0) fail("irq_error high while IRQ_ENABLE[1] is clear");
    register_write(REG_IRQ_ENABLE, 32'h3);
    repeat (12) @(posedge clk_reg);
    if (irq_error !== 1'b1) fail("irq_error low with IRQ_STATUS[1] and IRQ_ENABLE[1] set");
    clear_interrupt(1);

    // the same packet decodes the next region
    scratch_region(32'h0);
    register_write(REG_CONTROL, 32'h1);
    wait_done(100000);
    finish_stream();
    note("refused region left its packet for the next region");
  endtask

  // errors run
  task automatic run_errors();
    configure_channels(20, 1, 1, 1, 1, 3);
    run_case("errors", 1'b1);
    interrupt_checks();
  endtask

  // Run the named test
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #0.01;
    $timeformat(-9, 1, " ns", 0);
    note($sformatf("clk_core period %0.3f ns, seed %0d, cases from %s", core_period_ns, seed,
                   case_root));
    case (test_name)
      "workload": run_workload();
      "generic": begin
        configure_channels(24, 1, 1, 1, 1, 3);
        run_case("generic_templates", 1'b1);
        run_case("generic_narrow", 1'b1);
        run_case("back_to_back", 1'b1);
      end
      "refinement": begin
        configure_channels(40, 1, 1, 1, 1, 3);
        run_case("refinement", 1'b1);
      end
      "refinement_typical": begin
        configure_channels(4, 1, 1, 1, 1, 3);
        run_case("refinement_typical", 1'b1);
      end
      "dictionary": begin
        configure_channels(30, 1, 1, 1, 1, 3);
        run_case("dictionary", 1'b1);
        dictionary_clear_checks();
        run_case("dictionary_export", 1'b1);
      end
      "text_arith": begin
        configure_channels(60, 1, 1, 1, 1, 3);
        run_case("text_arith", 1'b1);
      end
      "text_huffman": begin
        configure_channels(200, 1, 1, 2, 1, 8);
        run_case("text_huffman", 1'b1);
        if (worst_segment_cycles < 0.0) fail("no text region wrote the page");
        $display("FIGURE segment_cycles %0.2f", worst_segment_cycles);
      end
      "resets": run_resets();
      "reset_access": run_reset_access();
      "bist": run_bist();
      "errors": run_errors();
      "backpressure": begin
        configure_channels(100, 3, 3, 2, 2, 40);
        run_case("generic_narrow", 1'b1);
        run_case("text_arith", 1'b1);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("longest waits in cycles: pm_rreq_ready %0d, pm_wr_ready %0d, cs_tvalid %0d",
                   longest_read_wait, longest_write_wait, longest_stream_gap));
    @(posedge clk_core);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit)) limit = 4000000;
    wait (core_cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d core cycles", limit));
  end

endmodule
