// Direction search

module cdef_direction (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic [9:0]   width8,
  input  logic [9:0]   height8,
  input  logic         luma_tag,
  input  logic [6:0]   luma_progress,
  output logic         read_request,
  output logic [9:0]   read_address,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  input  logic         store_parity,
  input  logic [5:0]   store_index,
  output logic [2:0]   store_direction,
  output logic [4:0]   store_scale,
  output logic         block_parity,
  output logic [6:0]   block_count,
  output logic         clock_request
);

  typedef enum logic [2:0] {
    WAIT_ROWS,
    READ,
    ACCUMULATE,
    COST,
    NEXT_SB
  } direction_state_t;

  direction_state_t state;

  logic [3:0]   blocks_wide;
  logic [3:0]   blocks_high;
  logic         sb_advance;
  logic [2:0]   block_x;
  logic [2:0]   block_y;
  logic [6:0]   rows_needed;
  logic         rows_ready;
  logic         sb_released;

  logic [2:0]   request_row;
  logic         request_half;
  logic [2:0]   request_row_next;
  logic         request_half_next;
  logic         request_last;
  logic         response_valid;
  logic         response_first;
  logic [47:0]  response_hold;
  logic         row_valid;
  logic [63:0]  row_pixels;
  logic [2:0]   accumulate_row;
  logic [3:0]   cost_step;

  logic signed [7:0] centred [8];
  logic signed [11:0] line_head [8];
  logic         accumulate;
  logic         cost_active;
  logic         rotate_odd_row;

  cdef_sb_walker u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .advance       (sb_advance),
    .width8        (width8),
    .height8       (height8),
    .index         (),
    .blocks_wide   (blocks_wide),
    .blocks_high   (blocks_high),
    .upcoming_wide (),
    .upcoming_high (),
    .first_col     (),
    .first_row     (),
    .last_col      (),
    .last_row      ()
  );

  // Wait for the block row's pixel rows and for the next superblock
  assign rows_needed = {1'b0, block_y, 3'b000} + 7'd10;
  assign rows_ready = (luma_tag == block_parity) && (luma_progress >= rows_needed);
  assign sb_released = (luma_tag != block_parity);
  assign sb_advance = (state == NEXT_SB) && sb_released;

  // Sequence the row reads of a block
  always_comb begin
    request_last = 1'b0;
    request_row_next = request_row;
    request_half_next = 1'b0;
    if (block_x[0] && !request_half) begin
      request_half_next = 1'b1;
    end else if (request_row == 3'd7) begin
      request_last = 1'b1;
    end else begin
      request_row_next = request_row + 3'd1;
    end
  end

  function automatic logic [9:0] row_address(input logic [2:0] y, input logic [1:0] pair, input logic [2:0] row, input logic half);
    logic [6:0] region_row;
    logic [7:0] word;
    region_row = {1'b0, y, 3'b000} + 7'd2 + {4'd0, row};
    word = (8'(region_row[6:2]) * 8'd5) + {6'd0, pair} + {7'd0, half};
    return {region_row[1:0], word};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= WAIT_ROWS;
      block_x <= '0;
      block_y <= '0;
      block_parity <= 1'b0;
      read_request <= 1'b0;
      request_row <= '0;
      request_half <= 1'b0;
      cost_step <= '0;
    end else begin
      case (state)
        WAIT_ROWS: begin
          if (rows_ready) begin
            state <= READ;
            read_request <= 1'b1;
            request_row <= '0;
            request_half <= 1'b0;
            read_address <= row_address(block_y, block_x[2:1], 3'd0, 1'b0);
          end
        end
        READ: begin
          if (read_grant) begin
            if (request_last) begin
              state <= ACCUMULATE;
              read_request <= 1'b0;
            end else begin
              request_row <= request_row_next;
              request_half <= request_half_next;
              read_address <= row_address(block_y, block_x[2:1], request_row_next, request_half_next);
            end
          end
        end
        ACCUMULATE: begin
          if (row_valid && (accumulate_row == 3'd7)) begin
            state <= COST;
            cost_step <= '0;
          end
        end
        COST: begin
          cost_step <= cost_step + 4'd1;
          if (cost_step == 4'd14) begin
            if ({1'b0, block_x} + 4'd1 < blocks_wide) begin
              block_x <= block_x + 3'd1;
              state <= READ;
              read_request <= 1'b1;
              request_row <= '0;
              request_half <= 1'b0;
              read_address <= row_address(block_y, 2'((block_x + 3'd1) >> 1), 3'd0, 1'b0);
            end else if ({1'b0, block_y} + 4'd1 < blocks_high) begin
              block_x <= '0;
              block_y <= block_y + 3'd1;
              state <= WAIT_ROWS;
            end else begin
              state <= NEXT_SB;
            end
          end
        end
        NEXT_SB: begin
          if (sb_released) begin
            block_x <= '0;
            block_y <= '0;
            block_parity <= !block_parity;
            state <= WAIT_ROWS;
          end
        end
        default: begin
          state <= WAIT_ROWS;
        end
      endcase
    end
  end

  // Gather the eight pixels of a block row
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      response_valid <= 1'b0;
      row_valid <= 1'b0;
      accumulate_row <= '0;
    end else begin
      response_valid <= read_request && read_grant;
      response_first <= block_x[0] && !request_half;
      row_valid <= response_valid && !response_first;
      if (row_valid) begin
        accumulate_row <= accumulate_row + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      if (response_first) begin
        response_hold <= read_data[127:80];
      end else if (block_x[0]) begin
        row_pixels <= {read_data[15:0], response_hold};
      end else begin
        row_pixels <= read_data[79:16];
      end
    end
  end

  // Centre the pixels on zero
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      centred[j] = {!row_pixels[8*j+7], row_pixels[8*j +: 7]};
    end
  end

  assign accumulate = row_valid;
  assign cost_active = (state == COST);
  assign rotate_odd_row = accumulate_row[0];

  // Line sums of the eight directions
  generate
    for (genvar d = 0; d < 8; d++) begin : g_lines
      localparam int N = ((d == 0) || (d == 4)) ? 15 : (((d == 2) || (d == 6)) ? 8 : 11);
      logic signed [11:0] lines [N];
      logic signed [11:0] contribution [N];

      always_comb begin
        for (int q = 0; q < N; q++) begin
          contribution[q] = '0;
        end
        case (d)
          0: begin
            for (int q = 0; q < 8; q++) begin
              contribution[q] = 12'(centred[q]);
            end
          end
          1: begin
            for (int q = 0; q < 4; q++) begin
              contribution[q] = 12'(centred[2*q]) + 12'(centred[2*q+1]);
            end
          end
          2: begin
            for (int q = 0; q < 8; q++) begin
              contribution[0] = contribution[0] + 12'(centred[q]);
            end
          end
          3: begin
            for (int q = 0; q < 4; q++) begin
              contribution[q] = 12'(centred[6-2*q]) + 12'(centred[7-2*q]);
            end
          end
          4: begin
            for (int q = 0; q < 8; q++) begin
              contribution[q] = 12'(centred[7-q]);
            end
          end
          5: begin
            for (int q = 3; q < 11; q++) begin
              contribution[q] = 12'(centred[q-3]);
            end
          end
          default: begin
            for (int q = 0; q < 8; q++) begin
              contribution[q] = 12'(centred[q]);
            end
          end
        endcase
      end

      // Add the row, then rotate so each pixel column always meets the same register
      always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
          for (int q = 0; q < N; q++) begin
            lines[q] <= '0;
          end
        end else if (accumulate) begin
          for (int q = 0; q < N; q++) begin
            if ((d <= 4) || ((d == 7) && rotate_odd_row)) begin
              lines[q] <= lines[(q + 1) % N] + contribution[(q + 1) % N];
            end else if ((d == 5) && rotate_odd_row) begin
              lines[q] <= lines[(q + N - 1) % N] + contribution[(q + N - 1) % N];
            end else begin
              lines[q] <= lines[q] + contribution[q];
            end
          end
        end else if (cost_active) begin
          for (int q = 0; q < N - 1; q++) begin
            lines[q] <= lines[q + 1];
          end
          lines[N-1] <= '0;
        end
      end

      assign line_head[d] = lines[0];
    end
  endgenerate

  // Weight of the line read out at each cost step
  function automatic int line_weight(input int d, input int t);
    int divisors [15];
    int weight;
    weight = 0;
    if ((d == 0) || (d == 4)) begin
      divisors = '{120, 140, 168, 210, 280, 420, 840, 840, 420, 280, 210, 168, 140, 120, 105};
      weight = divisors[t];
    end else if ((d == 1) || (d == 3)) begin
      divisors = '{140, 210, 420, 420, 210, 140, 105, 105, 105, 105, 105, 0, 0, 0, 0};
      weight = divisors[t];
    end else if (d == 5) begin
      divisors = '{105, 140, 210, 420, 420, 210, 140, 105, 105, 105, 105, 0, 0, 0, 0};
      weight = divisors[t];
    end else if (d == 7) begin
      divisors = '{105, 105, 105, 105, 140, 210, 420, 420, 210, 140, 105, 0, 0, 0, 0};
      weight = divisors[t];
    end else begin
      weight = (t < 8) ? 105 : 0;
    end
    return weight;
  endfunction

  // Encode a weight as base times a power of two: base 0 is 105, 1 is 35, 2 is 21, 3 is 15
  function automatic logic [4:0] weight_code(input int weight);
    logic [4:0] code;
    case (weight)
      840: code = {1'b1, 2'd0, 2'd3};
      420: code = {1'b1, 2'd0, 2'd2};
      280: code = {1'b1, 2'd1, 2'd3};
      210: code = {1'b1, 2'd0, 2'd1};
      168: code = {1'b1, 2'd2, 2'd3};
      140: code = {1'b1, 2'd1, 2'd2};
      120: code = {1'b1, 2'd3, 2'd3};
      105: code = {1'b1, 2'd0, 2'd0};
      default: code = '0;
    endcase
    return code;
  endfunction

  // Cost pipeline flags
  logic        stage_valid [5];
  logic        stage_first [5];
  logic        stage_last [5];
  logic [3:0]  stage_step [4];
  logic [5:0]  cost_index;
  logic        cost_parity;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      for (int s = 0; s < 5; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= cost_active;
      for (int s = 1; s < 5; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_step[0] <= cost_step;
    for (int s = 1; s < 4; s++) begin
      stage_step[s] <= stage_step[s-1];
    end
    stage_first[0] <= (cost_step == 4'd0);
    stage_last[0] <= (cost_step == 4'd14);
    for (int s = 1; s < 5; s++) begin
      stage_first[s] <= stage_first[s-1];
      stage_last[s] <= stage_last[s-1];
    end
    if (cost_active && (cost_step == 4'd0)) begin
      cost_index <= {block_y, block_x};
      cost_parity <= block_parity;
    end
  end

  // Square, weight and accumulate each direction's line sums
  logic [29:0] cost [8];

  generate
    for (genvar d = 0; d < 8; d++) begin : g_cost
      logic [10:0] magnitude;
      logic [4:0]  code_1;
      logic [4:0]  code_3;
      logic [20:0] square;
      logic [25:0] multiple_high;
      logic [25:0] multiple_low;
      logic [25:0] multiple;
      logic [29:0] term;

      // Decode the weight from the step each stage carries
      always_comb begin
        code_1 = '0;
        code_3 = '0;
        for (int t = 0; t < 15; t++) begin
          if (stage_step[1] == 4'(t)) begin
            code_1 = weight_code(line_weight(d, t));
          end
          if (stage_step[3] == 4'(t)) begin
            code_3 = weight_code(line_weight(d, t));
          end
        end
      end

      always_ff @(posedge clk) begin
        magnitude <= line_head[d][11] ? 11'(-line_head[d]) : line_head[d][10:0];
        square <= 21'(magnitude) * 21'(magnitude);
        case (code_1[3:2])
          2'd0: begin
            multiple_high <= 26'({square, 5'd0});
            multiple_low <= 26'({square, 1'b0}) + 26'(square);
          end
          2'd1: begin
            multiple_high <= 26'({square, 5'd0});
            multiple_low <= 26'({square, 1'b0}) + 26'(square);
          end
          2'd2: begin
            multiple_high <= 26'({square, 4'd0});
            multiple_low <= 26'({square, 2'd0}) + 26'(square);
          end
          default: begin
            multiple_high <= 26'({square, 4'd0});
            multiple_low <= 26'(0) - 26'(square);
          end
        endcase
        multiple <= multiple_high + multiple_low;
        if (!code_3[4]) begin
          term <= '0;
        end else if (code_3[3:2] == 2'd0) begin
          term <= (30'(multiple) + 30'({multiple, 1'b0})) << code_3[1:0];
        end else begin
          term <= 30'(multiple) << code_3[1:0];
        end
        if (stage_valid[4]) begin
          cost[d] <= stage_first[4] ? term : cost[d] + term;
        end
      end
    end
  endgenerate

  // Pick the largest cost, ties to the lower direction
  logic        winner_valid [5];
  logic [29:0] pair_cost [4];
  logic [2:0]  pair_direction [4];
  logic [29:0] quad_cost [2];
  logic [2:0]  quad_direction [2];
  logic [29:0] best_cost;
  logic [2:0]  best_direction;
  logic [19:0] variance;
  logic [2:0]  variance_direction;
  logic [5:0]  winner_index [4];
  logic        winner_parity [4];
  logic [13:0] variance_scaled;
  logic [4:0]  scale;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      for (int s = 0; s < 5; s++) begin
        winner_valid[s] <= 1'b0;
      end
    end else begin
      winner_valid[0] <= stage_valid[4] && stage_last[4];
      for (int s = 1; s < 5; s++) begin
        winner_valid[s] <= winner_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (cost[2*k+1] > cost[2*k]) begin
        pair_cost[k] <= cost[2*k+1];
        pair_direction[k] <= 3'(2*k+1);
      end else begin
        pair_cost[k] <= cost[2*k];
        pair_direction[k] <= 3'(2*k);
      end
    end
    winner_index[0] <= cost_index;
    winner_parity[0] <= cost_parity;
    for (int k = 0; k < 2; k++) begin
      if (pair_cost[2*k+1] > pair_cost[2*k]) begin
        quad_cost[k] <= pair_cost[2*k+1];
        quad_direction[k] <= pair_direction[2*k+1];
      end else begin
        quad_cost[k] <= pair_cost[2*k];
        quad_direction[k] <= pair_direction[2*k];
      end
    end
    if (quad_cost[1] > quad_cost[0]) begin
      best_cost <= quad_cost[1];
      best_direction <= quad_direction[1];
    end else begin
      best_cost <= quad_cost[0];
      best_direction <= quad_direction[0];
    end
    variance <= 20'((best_cost - cost[best_direction ^ 3'd4]) >> 10);
    variance_direction <= best_direction;
    for (int s = 1; s < 4; s++) begin
      winner_index[s] <= winner_index[s-1];
      winner_parity[s] <= winner_parity[s-1];
    end
  end

  // Strength scale from the variance
  assign variance_scaled = variance[19:6];

  always_comb begin
    scale = 5'd4;
    for (int b = 0; b < 14; b++) begin
      if (variance_scaled[b]) begin
        scale = (b > 12) ? 5'd16 : 5'(4 + b);
      end
    end
    if (variance == '0) begin
      scale = '0;
    end
  end

  // Two stores of direction and scale, chosen by superblock parity
  logic [7:0] store_even [64];
  logic [7:0] store_odd [64];

  always_ff @(posedge clk) begin
    if (winner_valid[4]) begin
      if (winner_parity[3]) begin
        store_odd[winner_index[3]] <= {variance_direction, scale};
      end else begin
        store_even[winner_index[3]] <= {variance_direction, scale};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      block_count <= '0;
    end else if (sb_advance) begin
      block_count <= '0;
    end else if (winner_valid[4]) begin
      block_count <= {1'b0, winner_index[3]} + 7'd1;
    end
  end

  assign {store_direction, store_scale} = store_parity ? store_odd[store_index] : store_even[store_index];

  // Ask for the clock while work is pending or about to start
  always_comb begin
    clock_request = 1'b0;
    if ((state == READ) || (state == ACCUMULATE) || (state == COST)) begin
      clock_request = 1'b1;
    end
    if ((state == WAIT_ROWS) && rows_ready) begin
      clock_request = 1'b1;
    end
    if ((state == NEXT_SB) && sb_released) begin
      clock_request = 1'b1;
    end
    if (response_valid || row_valid) begin
      clock_request = 1'b1;
    end
    for (int s = 0; s < 5; s++) begin
      if (stage_valid[s]) begin
        clock_request = 1'b1;
      end
    end
    for (int s = 0; s < 5; s++) begin
      if (winner_valid[s]) begin
        clock_request = 1'b1;
      end
    end
  end

endmodule
