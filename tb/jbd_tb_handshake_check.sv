// Valid and ready channel check
`timescale 1ns/1ps

module jbd_tb_handshake_check #(
  parameter string NAME = "channel",
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic valid,
  input  logic ready,
  input  logic [WIDTH-1:0] payload,
  output logic error
);

  logic waiting;
  logic [WIDTH-1:0] held_payload;
  longint transfers;

  initial begin
    waiting = 1'b0;
    held_payload = '0;
    error = 1'b0;
    transfers = 0;
  end

  // Hold valid and payload until ready
  always @(posedge clk) begin
    if (!enable) begin
      waiting = 1'b0;
    end else begin
      if (waiting && !valid) begin
        $display("[%t] %s: valid dropped before ready", $realtime, NAME);
        error = 1'b1;
      end
      if (waiting && valid && payload != held_payload) begin
        $display("[%t] %s: payload changed while waiting for ready", $realtime, NAME);
        error = 1'b1;
      end
      if (valid && ready) transfers++;
      waiting = valid && !ready;
      held_payload = payload;
    end
  end

endmodule
