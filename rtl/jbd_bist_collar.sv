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

  logic in_range;

  // registered BIST side
  logic test_ce;
  logic test_we;
  logic [ADDR_BITS-1:0] test_addr;
  logic test_data;
  logic test_check;
  logic test_clear;

  // read compare stage
  logic compare;
  logic expected;

  // Addresses at or above this macro's depth leave it idle.
  assign in_range = {1'b0, bist_addr} < 12'(DEPTH);

  // Register the broadcast. A check without a chip enable marks the start of
  // a run and clears the fail flag.
  always_ff @(posedge clk) begin
    if (reset) begin
      test_ce <= 1'b0;
      test_check <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_ce <= bist_ce & in_range;
      test_check <= bist_ce & bist_check & in_range;
      test_clear <= ~bist_ce & bist_check;
    end
  end

  always_ff @(posedge clk) begin
    test_we <= bist_we;
    test_addr <= bist_addr[ADDR_BITS-1:0];
    test_data <= bist_data;
  end

  // select the macro inputs
  assign ram_ce = collar_select ? test_ce : func_ce;
  assign ram_we = collar_select ? test_we : func_we;
  assign ram_addr = collar_select ? test_addr : func_addr;
  assign ram_wdata = collar_select ? {DATA_BITS{test_data}} : func_wdata;

  // follow the read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      compare <= 1'b0;
    end else begin
      compare <= test_check;
    end
  end

  always_ff @(posedge clk) begin
    expected <= test_data;
  end

  // keep a sticky fail flag
  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= 1'b0;
    end else if (test_clear) begin
      fail <= 1'b0;
    end else if (compare & (expected ? ~(&ram_rdata) : (|ram_rdata))) begin
      fail <= 1'b1;
    end
  end

endmodule
