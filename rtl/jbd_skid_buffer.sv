// Port skid buffer

module jbd_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,

  // internal side
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  // port side
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic output_free;
  logic [WIDTH-1:0] next_data;
  logic [WIDTH-1:0] held_data;

  // The port ready reaches only the output registers, through a buffer tree
  // and the last multiplexer in front of each register.
  assign output_free = out_ready | ~out_valid;
  assign in_ready = ~skid_valid;

  // move data forward
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid & ~skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // hold data
  assign next_data = skid_valid ? skid_data : in_data;
  assign held_data = out_valid ? out_data : next_data;

  always_ff @(posedge clk) begin
    out_data <= out_ready ? next_data : held_data;
    // The skid register loads in every cycle that it is empty, because its
    // data is used only once skid_valid is set. This keeps out_ready and
    // in_valid off its enable.
    if (~skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
