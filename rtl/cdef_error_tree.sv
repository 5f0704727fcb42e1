// Squared error adder tree

module cdef_error_tree #(
  parameter int LANES = 16,
  parameter int TAG_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES*16-1:0]    errors,
  input  logic [TAG_WIDTH-1:0]   tag_in,
  output logic [20:0]            sum,
  output logic [TAG_WIDTH-1:0]   tag_out
);

  // Add four nodes per registered level
  // A four-input sum maps to carry-save adders and one carry-propagate
  // adder, which is shorter than two adder levels in a row.
  localparam int RADIX = 4;

  function automatic int level_count(input int leaves);
    int count;
    int span;
    count = 0;
    span = 1;
    while (span < leaves) begin
      span = span * RADIX;
      count++;
    end
    return count;
  endfunction

  function automatic int node_count(input int leaves, input int level);
    int count;
    count = leaves;
    for (int i = 0; i < level; i++) begin
      count = (count + RADIX - 1) / RADIX;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(LANES);

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = node_count(LANES, level);
    localparam int WIDTH = 16 + 2 * level;
    logic [WIDTH-1:0] node [COUNT];

    if (level == 0) begin : leaves
      for (genvar i = 0; i < COUNT; i++) begin : leaf
        assign node[i] = errors[16*i +: 16];
      end
    end else begin : adders
      localparam int BELOW = node_count(LANES, level - 1);
      logic [WIDTH-1:0] group_sum [COUNT];

      // Add up to four neighbours
      for (genvar i = 0; i < COUNT; i++) begin : group
        always_comb begin
          group_sum[i] = '0;
          for (int j = 0; j < RADIX; j++) begin
            if (RADIX * i + j < BELOW) begin
              group_sum[i] = group_sum[i] + WIDTH'(tree[level-1].node[RADIX*i+j]);
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        node <= group_sum;
      end
    end
  end

  assign sum = 21'(tree[LEVELS].node[0]);

  // Carry the tag alongside
  logic [TAG_WIDTH-1:0] tag_stage [LEVELS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LEVELS; i++) begin
        tag_stage[i] <= '0;
      end
    end else begin
      tag_stage[0] <= tag_in;
      for (int i = 1; i < LEVELS; i++) begin
        tag_stage[i] <= tag_stage[i-1];
      end
    end
  end

  assign tag_out = tag_stage[LEVELS-1];

endmodule
