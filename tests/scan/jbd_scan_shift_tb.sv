// Scan shift bench of jbd_top

`timescale 1ns/1ps

module jbd_scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_WINDOW = 64;
  localparam real HALF_PERIOD_NS = 5.0;

  // Shift holds both resets inactive and every functional input at 0.
  reg clk = 1'b0;
  reg [11:0] scan_in = 12'b0;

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

  // Both clocks run in phase at the shift rate, so a lockup latch on clk_reg
  // holds its bit through the clk_core edge that follows it.
  jbd_top dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .clk_reg(clk),
    .rst_reg_n(1'b1),
    .pm_rreq_valid(pm_rreq_valid),
    .pm_rreq_ready(1'b0),
    .pm_rreq_addr(pm_rreq_addr),
    .pm_rdata_valid(1'b0),
    .pm_rdata_ready(pm_rdata_ready),
    .pm_rdata(128'b0),
    .pm_wr_valid(pm_wr_valid),
    .pm_wr_ready(1'b0),
    .pm_wr_addr(pm_wr_addr),
    .pm_wr_data(pm_wr_data),
    .cs_tvalid(1'b0),
    .cs_tready(cs_tready),
    .cs_tdata(64'b0),
    .cs_tkeep(8'b0),
    .cs_tlast(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_done(irq_done),
    .irq_error(irq_error),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  reg [11:0] sent [0:MAX_CYCLES-1];
  reg [11:0] seen [0:MAX_CYCLES-1];
  reg [15:0] lfsr [0:CHAINS-1];
  integer cycles;
  integer chain;
  integer cycle;
  integer delay;
  integer index;
  integer length;
  integer inverted;
  integer matched;
  integer failures;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < MIN_WINDOW || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: give +cycles=N, %0d to %0d", MIN_WINDOW, MAX_CYCLES);
      $finish;
    end

    // Draw a pseudo-random stream for each chain from its own seed, so that
    // a crossed, shortened or stuck chain cannot match by chance.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 16'hACE1 ^ (chain * 16'h1357);
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    // shift, sampling before each new bit
    $display("Shifting %0d cycles with test_mode and scan_en high", cycles);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
      if (cycle % 256 == 255) begin
        $display("  shifted %0d cycles", cycle + 1);
      end
    end

    // Find the shortest delay at which each output repeats its input. The
    // flops start unknown, so no shorter delay can match.
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = -1;
      for (delay = 1; delay <= cycles - MIN_WINDOW && length < 0; delay = delay + 1) begin
        for (inverted = 0; inverted < 2 && length < 0; inverted = inverted + 1) begin
          matched = 1;
          for (index = delay; index < cycles && matched; index = index + 1) begin
            if (seen[index][chain] !== (sent[index - delay][chain] ^ inverted[0])) begin
              matched = 0;
            end
          end
          if (matched) begin
            length = delay;
            $display("CHAIN %0d LENGTH %0d INVERTED %0d", chain, length, inverted);
          end
        end
      end
      if (length < 0) begin
        $display("CHAIN %0d NO MATCH (last output %b)", chain, seen[cycles - 1][chain]);
        failures = failures + 1;
      end
    end

    if (failures == 0) begin
      $display("SCAN DONE");
    end else begin
      $display("SCAN FAIL: %0d chains show no pattern", failures);
    end
    $finish;
  end

endmodule
