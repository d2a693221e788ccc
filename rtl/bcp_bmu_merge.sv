// Joins two packed bit groups so that the right group starts above the valid bits of the left one.
module bcp_bmu_merge #(
  parameter int WIDTH       = 3,
  parameter int LENGTH_BITS = 2
) (
  input  logic [WIDTH-1:0]       left,
  input  logic [LENGTH_BITS-1:0] left_length,
  input  logic [WIDTH-1:0]       right,
  input  logic [LENGTH_BITS-1:0] right_length,
  output logic [2*WIDTH-1:0]     merged,
  output logic [LENGTH_BITS:0]   merged_length
);

  // Both groups hold zeros above their lengths, so an OR joins them.
  logic [2*WIDTH-1:0] shifted [LENGTH_BITS+1];

  assign shifted[0] = {{WIDTH{1'b0}}, right};

  for (genvar s = 0; s < LENGTH_BITS; s++) begin : g_stage
    assign shifted[s+1] = left_length[s] ? shifted[s] << (1 << s) : shifted[s];
  end

  assign merged        = {{WIDTH{1'b0}}, left} | shifted[LENGTH_BITS];
  assign merged_length = {1'b0, left_length} + {1'b0, right_length};

endmodule
