// Register bridge

module jbd_reg_bridge (
  input  logic clk_reg,
  input  logic reg_reset,
  input  logic clk_core,
  input  logic core_reset,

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

endmodule
