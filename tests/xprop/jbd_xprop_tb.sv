// Four-state reset check of jbd_top

`timescale 1ns/1ps

module jbd_xprop_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real REG_HALF_NS = 2.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CORE_CYCLES = 400;

  // Every input except clocks, resets and test controls starts unknown.
  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_reg_n = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [11:0] scan_in;
  reg pm_rreq_ready;
  reg pm_rdata_valid;
  reg [127:0] pm_rdata;
  reg pm_wr_ready;
  reg cs_tvalid;
  reg [63:0] cs_tdata;
  reg [7:0] cs_tkeep;
  reg cs_tlast;
  reg reg_req;
  reg reg_write;
  reg [11:0] reg_addr;
  reg [31:0] reg_wdata;

  wire pm_rreq_valid;
  wire [27:0] pm_rreq_addr;
  wire pm_rdata_ready;
  wire pm_wr_valid;
  wire [27:0] pm_wr_addr;
  wire [127:0] pm_wr_data;
  wire cs_tready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire irq_done;
  wire irq_error;
  wire [11:0] scan_out;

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

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(REG_HALF_NS) clk_reg = ~clk_reg;

  // count unknown samples after reset
  reg checking = 1'b0;
  integer core_misses = 0;
  integer reg_misses = 0;
  integer core_samples = 0;
  integer reg_samples = 0;

  // Sample on the falling edge, away from the zero-delay netlist's updates.
  always @(negedge clk_core) begin
    if (checking) begin
      core_samples = core_samples + 1;
      if ((^{cs_tready, pm_rreq_valid, pm_wr_valid, pm_rdata_ready}) === 1'bx) begin
        if (core_misses < 10) begin
          $display("XPROP MISS %0t: cs_tready=%b pm_rreq_valid=%b pm_wr_valid=%b pm_rdata_ready=%b",
                   $realtime, cs_tready, pm_rreq_valid, pm_wr_valid, pm_rdata_ready);
        end
        core_misses = core_misses + 1;
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      reg_samples = reg_samples + 1;
      if ((^{reg_ack, irq_done, irq_error}) === 1'bx) begin
        if (reg_misses < 10) begin
          $display("XPROP MISS %0t: reg_ack=%b irq_done=%b irq_error=%b",
                   $realtime, reg_ack, irq_done, irq_error);
        end
        reg_misses = reg_misses + 1;
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // hold both resets
    $display("Holding rst_core_n and rst_reg_n low for %0d cycles of clk_reg", RESET_CYCLES);
    @(negedge clk_reg);
    $display("At the first fall of clk_reg: cs_tready=%b pm_rreq_valid=%b pm_wr_valid=%b pm_rdata_ready=%b reg_ack=%b irq_done=%b irq_error=%b",
             cs_tready, pm_rreq_valid, pm_wr_valid, pm_rdata_ready, reg_ack, irq_done, irq_error);
    repeat (RESET_CYCLES - 1) @(posedge clk_reg);

    // release each reset between its clock edges
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    $display("Released both resets at %0t", $realtime);

    // idle the handshakes, leave data unknown
    pm_rreq_ready = 1'b1;
    pm_rdata_valid = 1'b0;
    pm_wr_ready = 1'b1;
    cs_tvalid = 1'b0;
    reg_req = 1'b0;
    checking = 1'b1;

    // check through the read drain window
    $display("Checking control outputs for %0d core cycles", CHECK_CORE_CYCLES);
    repeat (CHECK_CORE_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    // report the result
    $display("Last values: cs_tready=%b pm_rreq_valid=%b pm_wr_valid=%b pm_rdata_ready=%b reg_ack=%b irq_done=%b irq_error=%b",
             cs_tready, pm_rreq_valid, pm_wr_valid, pm_rdata_ready, reg_ack, irq_done, irq_error);
    $display("Samples: %0d on clk_core, %0d on clk_reg; unknown: %0d and %0d",
             core_samples, reg_samples, core_misses, reg_misses);
    if (core_misses == 0 && reg_misses == 0 && core_samples > 0 && reg_samples > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
