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

  function automatic int level_count(input int leaves);
    int count;
    count = 0;
    while ((1 << count) < leaves) begin
      count++;
    end
    return count;
  endfunction

  function automatic int node_count(input int leaves, input int level);
    int count;
    count = leaves;
    for (int i = 0; i < level; i++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  // Register every second adder level and the root
  function automatic bit registered(input int level, input int levels);
    return (level % 2 == 0) || (level == levels);
  endfunction

  localparam int LEVELS = level_count(LANES);

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = node_count(LANES, level);
    localparam int WIDTH = 16 + level;
    logic [WIDTH-1:0] node [COUNT];

    if (level == 0) begin : leaves
      for (genvar i = 0; i < COUNT; i++) begin : leaf
        assign node[i] = errors[16*i +: 16];
      end
    end else begin : adders
      localparam int BELOW = node_count(LANES, level - 1);
      logic [WIDTH-1:0] pair_sum [COUNT];

      // Add neighbours, passing an odd one through
      for (genvar i = 0; i < COUNT; i++) begin : pair
        if (2*i + 1 < BELOW) begin : both
          assign pair_sum[i] = WIDTH'(tree[level-1].node[2*i]) + WIDTH'(tree[level-1].node[2*i+1]);
        end else begin : single
          assign pair_sum[i] = WIDTH'(tree[level-1].node[2*i]);
        end
      end

      if (registered(level, LEVELS)) begin : stage
        always_ff @(posedge clk) begin
          node <= pair_sum;
        end
      end else begin : direct
        assign node = pair_sum;
      end
    end
  end

  assign sum = 21'(tree[LEVELS].node[0]);

  // Carry the tag alongside
  localparam int STAGES = LEVELS / 2 + LEVELS % 2;

  logic [TAG_WIDTH-1:0] tag_stage [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        tag_stage[i] <= '0;
      end
    end else begin
      tag_stage[0] <= tag_in;
      for (int i = 1; i < STAGES; i++) begin
        tag_stage[i] <= tag_stage[i-1];
      end
    end
  end

  assign tag_out = tag_stage[STAGES-1];

endmodule
