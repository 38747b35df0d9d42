// Register bridge

module jbd_reg_bridge (
  input  logic clk_reg,
  input  logic reg_reset,
  input  logic clk_core,
  input  logic core_reset,
  input  logic port_reset,

  // register port, clk_reg
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic irq_done,
  output logic irq_error,

  // register access, clk_core
  output logic csr_req,
  output logic csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic irq_done_level,
  input  logic irq_error_level
);

  // clk_reg side
  logic request;
  logic request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic acknowledge_reg;
  logic request_accept;

  // clk_core side
  logic request_core;
  logic request_capture;
  logic acknowledge;
  logic request_dropped;
  logic [1:0] answered_write;
  logic replay;
  logic [31:0] response_rdata;

  // interrupts, clk_reg
  logic irq_done_reg;
  logic irq_error_reg;

  // synchronize the acknowledge level
  jbd_sync u_acknowledge_sync (
    .clk(clk_reg),
    .d(acknowledge),
    .q(acknowledge_reg)
  );

  // accept a transfer once both levels are low
  assign request_accept = reg_req & ~reg_reset & ~request & ~acknowledge_reg & ~reg_ack;

  // raise and drop the request level
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      request <= 1'b0;
    end else if (request_accept) begin
      request <= 1'b1;
    end else if (acknowledge_reg) begin
      request <= 1'b0;
    end
  end

  // Hold the transfer without a reset. The core can still be capturing these
  // bits when a clk_reg reset drops the request, and a cleared address would
  // turn that capture into an access that the host never asked for.
  always_ff @(posedge clk_reg) begin
    if (request_accept) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // complete the transfer
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request & acknowledge_reg;
      if (request & acknowledge_reg) begin
        reg_rdata <= response_rdata;
      end
    end
  end

  // synchronize the request level
  jbd_sync u_request_sync (
    .clk(clk_core),
    .d(request),
    .q(request_core)
  );

  // Capture the held transfer and run one access. Nothing is captured while
  // the core is in reset, so the fields of a write that waits to be applied
  // again stay in place.
  assign request_capture = ~core_reset & ~csr_req & ~acknowledge & ~replay & request_core;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      csr_req <= 1'b0;
    end else if (~csr_req & (request_capture | replay)) begin
      csr_req <= 1'b1;
    end else if (csr_ack) begin
      csr_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_capture) begin
      csr_write <= request_write;
      csr_addr <= request_addr;
      csr_wdata <= request_wdata;
    end
  end

  // Note a request that drops during the access. Only a clk_reg reset does
  // that, and the host can raise its next request before a slow access ends,
  // so the old access must finish without an acknowledge.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      request_dropped <= 1'b0;
    end else if (~csr_req) begin
      request_dropped <= 1'b0;
    end else if (~request_core) begin
      request_dropped <= 1'b1;
    end
  end

  // A core reset leaves the acknowledge and the answer alone, so that an
  // answer already crossing to clk_reg completes with the data that it was
  // given, and the read data never change while the acknowledge is high. The
  // acknowledge falls only when the request drops.
  always_ff @(posedge clk_core) begin
    if (~core_reset & csr_req & csr_ack & ~replay) begin
      acknowledge <= request_core & ~request_dropped;
    end else if (~request_core) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (~core_reset & csr_req & csr_ack & ~replay) begin
      response_rdata <= csr_rdata;
    end
  end

  // A write answered before a core reset was undone by it, and the host can
  // take its reg_ack during the reset. A write whose acknowledge is high in
  // reset, or was high in the two cycles before, is marked and applied again as
  // soon as the core leaves reset, ahead of any later request and without an
  // acknowledge of its own. The two cycles cover a reg_ack just after
  // rst_core_n falls, whose acknowledge drops before the reset synchronizer
  // gives the reset. The mark needs the register port's reset to start clear.
  always_ff @(posedge clk_core) begin
    answered_write <= {answered_write[0], acknowledge & csr_write};
  end

  always_ff @(posedge clk_core) begin
    if (port_reset) begin
      replay <= 1'b0;
    end else if (core_reset) begin
      if ((acknowledge & csr_write) | (|answered_write)) begin
        replay <= 1'b1;
      end
    end else if (csr_req & csr_ack) begin
      replay <= 1'b0;
    end
  end

  // interrupt levels
  jbd_sync u_irq_done_sync (
    .clk(clk_reg),
    .d(irq_done_level),
    .q(irq_done_reg)
  );

  jbd_sync u_irq_error_sync (
    .clk(clk_reg),
    .d(irq_error_level),
    .q(irq_error_reg)
  );

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      irq_done <= 1'b0;
      irq_error <= 1'b0;
    end else begin
      irq_done <= irq_done_reg;
      irq_error <= irq_error_reg;
    end
  end

endmodule
