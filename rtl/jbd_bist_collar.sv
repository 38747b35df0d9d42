// BIST collar

module jbd_bist_collar #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32,
  parameter int DEPTH = 256
) (
  input  logic clk,
  input  logic reset,
  input  logic collar_select,

  // BIST broadcast
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [10:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,

  // functional side
  input  logic func_ce,
  input  logic func_we,
  input  logic [ADDR_BITS-1:0] func_addr,
  input  logic [DATA_BITS-1:0] func_wdata,

  // macro side
  output logic ram_ce,
  output logic ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic [DATA_BITS-1:0] ram_wdata,
  input  logic [DATA_BITS-1:0] ram_rdata,

  output logic fail
);

endmodule
