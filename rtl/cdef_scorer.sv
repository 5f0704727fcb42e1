// Scorer

module cdef_scorer (
  input  logic        clk,
  input  logic [15:0] luma,
  input  logic [15:0] chroma,
  input  logic [16:0] best,
  input  logic        sum_enable,
  input  logic        sum_restart,
  output logic [16:0] error,
  output logic        better,
  output logic [25:0] total
);

  logic [16:0] candidate;
  logic        smaller;
  logic [26:0] sum;

  // Take the smaller of the best so far and this candidate
  assign candidate = {1'b0, luma} + {1'b0, chroma};
  assign smaller = candidate < best;

  always_ff @(posedge clk) begin
    error <= smaller ? candidate : best;
    better <= smaller;
  end

  // Accumulate with saturation, restarting on a pass's first row
  assign sum = {1'b0, sum_restart ? 26'd0 : total} + {10'd0, error};

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      total <= sum[26] ? {26{1'b1}} : sum[25:0];
    end
  end

endmodule
