// Text-region rate testbench
`timescale 1ns/1ps

module jbd_tb_text_rate;
  import jbd_pkg::*;

  localparam int PROGRAM_DEPTH = 1 << 15;
  localparam longint TIMEOUT_SCALE = 4;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Generate clk_core at 1.111 ns and clk_reg at 4.0 ns with its own phase
  initial begin
    #0.001;
    forever begin
      #0.556;
      clk_core = 1'b1;
      #0.555;
      clk_core = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever #2.0 clk_reg = !clk_reg;
  end

  // page memory port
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
  logic [11:0] scan_out;

  // Design under test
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // Page memory model
  logic page_port_enable = 1'b0;
  int reads_outstanding;
  logic page_memory_error;

  jbd_tb_page_memory u_page_memory (
    .clk(clk_core),
    .enable(page_port_enable),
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
  logic write_error;

  jbd_tb_handshake_check #(
    .NAME("pm_rreq"),
    .WIDTH(28)
  ) u_read_request_check (
    .clk(clk_core),
    .enable(page_port_enable),
    .valid(pm_rreq_valid),
    .ready(pm_rreq_ready),
    .payload(pm_rreq_addr),
    .error(read_request_error)
  );

  jbd_tb_handshake_check #(
    .NAME("pm_wr"),
    .WIDTH(156)
  ) u_write_check (
    .clk(clk_core),
    .enable(page_port_enable),
    .valid(pm_wr_valid),
    .ready(pm_wr_ready),
    .payload({pm_wr_addr, pm_wr_data}),
    .error(write_error)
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
    if (!failed) $display("[%t] text_rate: %s", $realtime, message);
  endtask

  // Count core cycles
  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
  end

  // Collect model errors
  always @(posedge clk_core) begin
    if (page_memory_error) fail("page memory protocol error");
    if (register_host_error) fail("register port protocol error");
    if (read_request_error) fail("pm_rreq handshake error");
    if (write_error) fail("pm_wr handshake error");
  end

  // region bookkeeping
  logic [27:0] page_base;
  int page_stride;
  logic region_running = 1'b0;
  int region_index = 0;
  logic [1:0] region_type;
  logic [31:0] region_control;
  longint region_start;
  longint region_last_write;
  longint region_writes;
  longint region_reads;

  // Watch the page traffic
  always @(posedge clk_core) begin
    if (pm_rreq_valid && pm_rreq_ready) region_reads++;
    if (pm_wr_valid && pm_wr_ready) begin
      if (!region_running) fail($sformatf("page write to 0x%07h with no region running", pm_wr_addr));
      region_writes++;
      region_last_write = core_cycle;
    end
  end

  // Transfer one register word
  task automatic register_access(input logic write, input logic [11:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    int status;
    u_register_host.access(write, address, wdata, 1'b0, rdata, status);
    if (status != 0) fail($sformatf("no reg_ack for register 0x%03h", address));
  endtask

  // Write a register
  // A region counts from the cycle in which its START write goes out.
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    if (address == REG_REGION_CONTROL) region_control = data;
    if (address == REG_PAGE_BASE) page_base = data[27:0];
    if (address == REG_PAGE_STRIDE) page_stride = int'(data[15:0]);
    if (address == REG_CONTROL && data[0]) begin
      region_running = 1'b1;
      region_type = region_control[1:0];
      region_start = core_cycle;
      region_last_write = -1;
      region_writes = 0;
      region_reads = 0;
    end
    register_access(1'b1, address, data, unused);
  endtask

  // Read a register and compare
  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    register_access(1'b0, address, '0, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // Wait for the region's irq_done and report its cycles
  task automatic wait_done(input longint timeout);
    logic [31:0] status;
    logic [31:0] cycles;
    string counts;
    while (irq_done !== 1'b1) begin
      @(posedge clk_reg);
      if (irq_error === 1'b1) begin
        register_access(1'b0, REG_STATUS, '0, status);
        fail($sformatf("region %0d raised error 0x%02h", region_index, status[15:8]));
        return;
      end
      if (core_cycle - region_start > timeout * TIMEOUT_SCALE) begin
        fail($sformatf("region %0d: no irq_done within %0d core cycles", region_index,
                       timeout * TIMEOUT_SCALE));
        return;
      end
    end
    register_expect(REG_STATUS, 32'h2);
    region_running = 1'b0;
    register_access(1'b0, REG_REGION_CYCLES, '0, cycles);
    if (region_type == REGION_TEXT) begin
      if (region_writes == 0) fail($sformatf("text region %0d wrote no page word", region_index));
      counts = $sformatf("%0d writes, %0d reads, REGION_CYCLES %0d", region_writes, region_reads,
                         cycles);
      note($sformatf("region %0d (text) %0d cycles from START to the last page write, %s",
                     region_index, region_last_write - region_start, counts));
    end else begin
      note($sformatf("region %0d (type %0d) done, REGION_CYCLES %0d", region_index, region_type,
                     cycles));
    end
    region_index++;
  endtask

  // Compare the page with the expected image
  task automatic check_page();
    int mismatches;
    u_page_memory.compare(page_base, page_stride, mismatches);
    if (mismatches > 0) fail($sformatf("%0d page words differ from the expected page", mismatches));
    note("page matches");
  endtask

  // case program
  logic [63:0] program_words [PROGRAM_DEPTH];

  // Run the program commands
  task automatic run_program();
    logic [63:0] command;
    for (int index = 0; index < PROGRAM_DEPTH && !failed; index++) begin
      command = program_words[index];
      case (command[63:56])
        8'h00: return;
        8'h01: register_write(command[43:32], command[31:0]);
        8'h02: register_expect(command[43:32], command[31:0]);
        8'h03: u_stream_source.send(int'(command[31:0]), command[39:32]);
        8'h04: wait_done(longint'(command[31:0]));
        8'h06: check_page();
        default: fail($sformatf("unexpected command 0x%016h at line %0d", command, index));
      endcase
    end
    if (!failed) fail("program has no END");
  endtask

  // Load a case and run it from reset
  task automatic run_case(input string folder, input int latency_low, input int latency_high);
    for (int i = 0; i < PROGRAM_DEPTH; i++) program_words[i] = '1;
    $readmemh({folder, "/program.hex"}, program_words);
    if (program_words[0] === '1) begin
      fail($sformatf("no program in %s", folder));
      return;
    end
    u_stream_source.load({folder, "/stream.hex"});
    u_page_memory.load({folder, "/page_init.hex"}, {folder, "/page_expect.hex"});

    // answer every read after its latency and never stall a channel
    u_page_memory.configure(latency_low, 0, 0, 0);
    u_page_memory.configure_latency_range(latency_low, latency_high);

    // release the resets
    repeat (24) @(posedge clk_core);
    #0.2;
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.4;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    page_port_enable = 1'b1;
    repeat (8) @(posedge clk_core);

    run_program();
    if (!u_stream_source.idle()) fail("stream beats left untaken");
    note($sformatf("at most %0d reads outstanding", u_page_memory.peak_outstanding));
  endtask

  // Read the settings and run
  initial begin
    string folder;
    int latency_low;
    int latency_high;
    int seed;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("latency=%d", latency_low)) latency_low = 2;
    if (!$value$plusargs("latency_max=%d", latency_high)) latency_high = latency_low;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", folder)) begin
      fail("no +case folder given");
    end else begin
      note($sformatf("case %s, read latency %0d to %0d cycles, seed %0d", folder, latency_low,
                     latency_high, seed));
      run_case(folder, latency_low, latency_high);
    end
    if (!failed) $display("BENCH PASS");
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
