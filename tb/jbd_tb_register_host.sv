// Register port host
`timescale 1ns/1ps

module jbd_tb_register_host (
  input  logic clk,
  input  logic rst_n,
  output logic reg_req,
  output logic reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata,
  output logic error
);

  int timeout_cycles = 4000;
  longint cycle;
  realtime last_edge;
  logic previous_ack;
  logic busy;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    error = 1'b0;
    cycle = 0;
    last_edge = -1.0;
    previous_ack = 1'b0;
    busy = 1'b0;
  end

  // Flag a protocol error
  task automatic report(input string message);
    $display("[%t] register host: %s", $realtime, message);
    error = 1'b1;
  endtask

  // Run one transfer
  // The host drives and samples on the falling edge, away from the edge on which the
  // port registers change. The request goes out at once when the caller is on a falling
  // edge or asks for it, and is dropped when rst_n falls before reg_ack.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic immediate, output logic [31:0] rdata, output int status);
    longint start;
    if (busy) begin
      report("overlapping transfers from the bench");
    end
    busy = 1'b1;
    if (!immediate && $realtime != last_edge) begin
      @(negedge clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    start = cycle;
    status = 0;
    rdata = '0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        status = 2;
        break;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        break;
      end
      if (cycle - start > longint'(timeout_cycles)) begin
        status = 1;
        break;
      end
    end

    // hold the request through the acknowledge cycle
    if (status == 0) begin
      @(negedge clk);
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    busy = 1'b0;
  endtask

  // Mark the falling edges
  always @(negedge clk) begin
    last_edge = $realtime;
  end

  // Check the acknowledge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      if (reg_ack && !reg_req) begin
        report($sformatf("reg_ack without a request (req %b ack %b)", reg_req, reg_ack));
      end
      if (reg_ack && previous_ack) begin
        report("reg_ack high for more than one cycle");
      end
    end
    previous_ack = reg_ack;
  end

endmodule
