// Preset selector

module cdef_selector (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [9:0]    sb_count,
  input  logic [15:0]   lambda,
  output logic          read_enable,
  output logic          read_bank,
  output logic [7:0]    read_row,
  output logic [1:0]    read_luma_macro,
  output logic [3:0]    read_luma_word,
  output logic [1:0]    read_chroma_macro,
  input  logic [15:0]   luma_data,
  input  logic [255:0]  chroma_data,
  output logic          result_start,
  output logic [25:0]   result_error,
  output logic [27:0]   result_cost,
  output logic [1:0]    result_count,
  output logic [95:0]   result_presets,
  input  logic          pair_read,
  input  logic [7:0]    pair_address,
  output logic          pair_valid,
  output logic [5:0]    pair_index,
  input  logic          finish
);

  // Wait 10 cycles after a step's last scoring read, until the winner is
  // final, and 5 after the update pass's last read of the best so far,
  // until its last write-back has landed. Both follow from the stages
  // below. The best so far is read a cycle after the tables, because the
  // luma word takes a registered cycle at its bank. A write-back trails
  // its read by 5 cycles, an odd number, so inside a pass it always meets
  // a read of the other macro.
  localparam logic [3:0] WINNER_WAIT = 4'd9;
  localparam logic [3:0] WRITE_WAIT = 4'd4;

  localparam logic [22:0] INITIAL_WORD = {6'd0, 17'h1ffff};

  typedef enum logic [2:0] {
    IDLE,
    SCORE,
    WINNER,
    UPDATE,
    WRITE,
    OUTPUT
  } state_t;

  state_t      state;
  logic [2:0]  step;
  logic [8:0]  row;
  logic [1:0]  group;
  logic [5:0]  pair;
  logic [3:0]  wait_count;
  logic [8:0]  last_row;
  logic [15:0] frame_lambda;
  logic        issue;
  logic        row_last;
  logic        pass_last;

  logic        r_valid;
  logic        r_update;
  logic        r_first;
  logic        r_last;
  logic [8:0]  r_row;
  logic [5:0]  r_pair;
  logic [1:0]  r_group;

  logic        b_valid;
  logic        b_update;
  logic        b_first;
  logic        b_last;
  logic [8:0]  b_row;
  logic [5:0]  b_pair;
  logic [1:0]  b_group;

  logic        k_valid;
  logic        k_update;
  logic        k_first;
  logic        k_last;
  logic [8:0]  k_row;
  logic [5:0]  k_pair;
  logic [1:0]  k_group;
  logic [15:0] k_luma;
  logic [255:0] k_chroma;
  logic [22:0] k_word;
  logic [22:0] even_word;
  logic [22:0] odd_word;

  logic        x_valid;
  logic        x_update;
  logic        x_first;
  logic        x_last;
  logic [8:0]  x_row;
  logic [5:0]  x_pair;
  logic [1:0]  x_group;
  logic [22:17] x_word;
  logic [16:0] error [16];
  logic [15:0] better;
  logic [25:0] total [16];

  logic        total_valid;
  logic [5:0]  s_pair;
  logic [1:0]  s_group;

  logic        t1_valid;
  logic [5:0]  t1_pair;
  logic [1:0]  t1_group;
  logic [25:0] t1_total [8];
  logic [3:0]  t1_index [8];
  logic [25:0] level1_total [8];
  logic [3:0]  level1_index [8];

  logic        t2_valid;
  logic [5:0]  t2_pair;
  logic [1:0]  t2_group;
  logic [25:0] t2_total [4];
  logic [3:0]  t2_index [4];

  logic        t3_valid;
  logic [5:0]  t3_pair;
  logic [1:0]  t3_group;
  logic [25:0] t3_total [2];
  logic [3:0]  t3_index [2];

  logic        t4_valid;
  logic [5:0]  t4_pair;
  logic [1:0]  t4_group;
  logic [25:0] t4_total;
  logic [3:0]  t4_index;

  logic        winner_final;
  logic [25:0] winner_total;
  logic [5:0]  winner_luma;
  logic [5:0]  winner_chroma;

  logic        u_valid;
  logic [8:0]  u_row;
  logic [16:0] u_error;
  logic        u_better;
  logic [22:17] u_word;
  logic [2:0]  running;

  logic        w_valid;
  logic [8:0]  w_row;
  logic [22:0] w_word;

  logic [10:0] signal_bits;
  logic        cost_step;
  logic [1:0]  preset_code;
  logic        c2_valid;
  logic [25:0] c2_total;
  logic [19:0] product_low;
  logic [19:0] product_middle;
  logic [18:0] product_high;
  logic [26:0] signal_cost;
  logic        c3_valid;
  logic [25:0] c3_total;
  logic [27:0] c3_cost;

  logic [11:0] presets [8];

  logic        p1_valid;
  logic [7:0]  p1_address;
  logic [2:0]  even_index;
  logic [2:0]  odd_index;

  // Step through the passes of each step
  assign row_last = row == last_row;
  assign pass_last = pair == 6'd63 && group == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      result_start <= 1'b0;
    end else begin
      result_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCORE;
          end
        end
        SCORE: begin
          if (row_last && pass_last) begin
            state <= WINNER;
          end
        end
        WINNER: begin
          if (wait_count == 4'd0) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (row_last) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (wait_count == 4'd0 && step == 3'd7) begin
            state <= OUTPUT;
            result_start <= 1'b1;
          end else if (wait_count == 4'd0) begin
            state <= SCORE;
          end
        end
        OUTPUT: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        step <= 3'd0;
        row <= 9'd0;
        group <= 2'd0;
        pair <= 6'd0;
        last_row <= 9'(sb_count - 10'd1);
        frame_lambda <= lambda;
      end
      SCORE: begin
        if (row_last) begin
          row <= 9'd0;
          group <= group + 2'd1;
        end else begin
          row <= row + 9'd1;
        end
        if (row_last && group == 2'd3) begin
          pair <= pair + 6'd1;
        end
        wait_count <= WINNER_WAIT;
      end
      WINNER: begin
        wait_count <= wait_count - 4'd1;
        pair <= winner_luma;
        group <= winner_chroma[5:4];
      end
      UPDATE: begin
        row <= row + 9'd1;
        wait_count <= WRITE_WAIT;
      end
      WRITE: begin
        wait_count <= wait_count - 4'd1;
        row <= 9'd0;
        group <= 2'd0;
        pair <= 6'd0;
        if (wait_count == 4'd0 && step != 3'd7) begin
          step <= step + 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Read one row of the tables and the best so far
  assign issue = state == SCORE || state == UPDATE;
  assign read_enable = issue;
  assign read_bank = row[8];
  assign read_row = row[7:0];
  assign read_luma_macro = pair[5:4];
  assign read_luma_word = pair[3:0];
  assign read_chroma_macro = group;

  cdef_best_store u_best_store (
    .clk              (clk),
    .read_even        (pair_read || (r_valid && step != 3'd0 && !r_row[0])),
    .read_odd         (pair_read || (r_valid && step != 3'd0 && r_row[0])),
    .read_address     (pair_read ? pair_address : r_row[8:1]),
    .write_enable     (w_valid),
    .write_superblock (w_row),
    .write_word       (w_word),
    .even_word        (even_word),
    .odd_word         (odd_word)
  );

  // Follow the read data out of the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    r_update <= state == UPDATE;
    r_first <= row == 9'd0;
    r_last <= row_last;
    r_row <= row;
    r_pair <= pair;
    r_group <= group;
  end

  // Wait for the luma word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_update <= r_update;
    b_first <= r_first;
    b_last <= r_last;
    b_row <= r_row;
    b_pair <= r_pair;
    b_group <= r_group;
  end

  // Capture the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_valid <= 1'b0;
    end else begin
      k_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    k_update <= b_update;
    k_first <= b_first;
    k_last <= b_last;
    k_row <= b_row;
    k_pair <= b_pair;
    k_group <= b_group;
    k_luma <= luma_data;
    k_chroma <= chroma_data;
  end

  // Start the first step from the largest best so far
  always_ff @(posedge clk) begin
    if (step == 3'd0) begin
      k_word <= INITIAL_WORD;
    end else if (b_row[0]) begin
      k_word <= odd_word;
    end else begin
      k_word <= even_word;
    end
  end

  // Score sixteen chroma pairs at once
  for (genvar s = 0; s < 16; s++) begin : g_scorer
    cdef_scorer u_scorer (
      .clk         (clk),
      .luma        (k_luma),
      .chroma      (k_chroma[16*s +: 16]),
      .best        (k_word[16:0]),
      .sum_enable  (x_valid && !x_update),
      .sum_restart (x_first),
      .error       (error[s]),
      .better      (better[s]),
      .total       (total[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= k_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_update <= k_update;
    x_first <= k_first;
    x_last <= k_last;
    x_row <= k_row;
    x_pair <= k_pair;
    x_group <= k_group;
    x_word <= k_word[22:17];
  end

  // Mark the totals of a finished pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= x_valid && !x_update && x_last;
    end
  end

  always_ff @(posedge clk) begin
    s_pair <= x_pair;
    s_group <= x_group;
  end

  // Reduce the totals to the pass minimum, ties to the lower scorer.
  // The first level reads the scorers' sums directly, because they hold
  // the totals for exactly the cycle after a pass's last row.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (total[2*i] <= total[2*i+1]) begin
        level1_total[i] = total[2*i];
        level1_index[i] = 4'(2*i);
      end else begin
        level1_total[i] = total[2*i+1];
        level1_index[i] = 4'(2*i+1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_pair <= s_pair;
    t1_group <= s_group;
    t1_total <= level1_total;
    t1_index <= level1_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      t4_valid <= t3_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_pair <= t1_pair;
    t2_group <= t1_group;
    for (int i = 0; i < 4; i++) begin
      if (t1_total[2*i] <= t1_total[2*i+1]) begin
        t2_total[i] <= t1_total[2*i];
        t2_index[i] <= t1_index[2*i];
      end else begin
        t2_total[i] <= t1_total[2*i+1];
        t2_index[i] <= t1_index[2*i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    t3_pair <= t2_pair;
    t3_group <= t2_group;
    for (int i = 0; i < 2; i++) begin
      if (t2_total[2*i] <= t2_total[2*i+1]) begin
        t3_total[i] <= t2_total[2*i];
        t3_index[i] <= t2_index[2*i];
      end else begin
        t3_total[i] <= t2_total[2*i+1];
        t3_index[i] <= t2_index[2*i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    t4_pair <= t3_pair;
    t4_group <= t3_group;
    if (t3_total[0] <= t3_total[1]) begin
      t4_total <= t3_total[0];
      t4_index <= t3_index[0];
    end else begin
      t4_total <= t3_total[1];
      t4_index <= t3_index[1];
    end
  end

  // Keep the step's winner, replaced only by a smaller total
  always_ff @(posedge clk) begin
    if (t4_valid && ((t4_pair == 6'd0 && t4_group == 2'd0) || t4_total < winner_total)) begin
      winner_total <= t4_total;
      winner_luma <= t4_pair;
      winner_chroma <= {t4_group, t4_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_final <= 1'b0;
    end else begin
      winner_final <= t4_valid && t4_pair == 6'd63 && t4_group == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (winner_final) begin
      presets[step] <= {winner_luma, winner_chroma};
    end
  end

  // Update the best so far with the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      u_valid <= x_valid && x_update;
      w_valid <= u_valid;
    end
  end

  always_ff @(posedge clk) begin
    u_row <= x_row;
    u_error <= error[winner_chroma[3:0]];
    u_better <= better[winner_chroma[3:0]];
    u_word <= x_word;
  end

  assign running = u_better ? step : u_word[19:17];

  always_ff @(posedge clk) begin
    w_row <= u_row;
    w_word[16:0] <= u_error;
    w_word[19:17] <= running;
    w_word[20] <= (step == 3'd1) ? running[0] : u_word[20];
    w_word[22:21] <= (step == 3'd3) ? running[1:0] : u_word[22:21];
  end

  // Cost the set after steps 1, 2, 4 and 8
  always_ff @(posedge clk) begin
    case (step)
      3'd0: signal_bits <= 11'd12;
      3'd1: signal_bits <= 11'(sb_count) + 11'd24;
      3'd3: signal_bits <= 11'({sb_count, 1'b0}) + 11'd48;
      default: signal_bits <= 11'(sb_count) + 11'({sb_count, 1'b0}) + 11'd96;
    endcase
  end

  assign cost_step = step == 3'd0 || step == 3'd1 || step == 3'd3 || step == 3'd7;

  always_comb begin
    case (step)
      3'd0: preset_code = 2'd0;
      3'd1: preset_code = 2'd1;
      3'd3: preset_code = 2'd2;
      default: preset_code = 2'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c2_valid <= winner_final && cost_step;
      c3_valid <= c2_valid;
    end
  end

  // Weigh the signalling in two cycles. The bits change only with the
  // step, long before a winner needs them.
  always_ff @(posedge clk) begin
    product_low <= frame_lambda * signal_bits[3:0];
    product_middle <= frame_lambda * signal_bits[7:4];
    product_high <= frame_lambda * signal_bits[10:8];
    signal_cost <= {7'd0, product_low} + {3'd0, product_middle, 4'd0} + {product_high, 8'd0};
  end

  always_ff @(posedge clk) begin
    c2_total <= winner_total;
    c3_total <= c2_total;
    c3_cost <= {2'd0, c2_total} + {1'b0, signal_cost};
  end

  // Keep the cheapest set, ties to fewer presets
  always_ff @(posedge clk) begin
    if (c3_valid && (step == 3'd0 || c3_cost < result_cost)) begin
      result_cost <= c3_cost;
      result_error <= c3_total;
      result_count <= preset_code;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_preset
    assign result_presets[12*p +: 12] = presets[p];
  end

  // Read two superblock indices for the preset output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      p1_valid <= pair_read;
      pair_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_address <= pair_address;
  end

  always_comb begin
    case (result_count)
      2'd0: begin
        even_index = 3'd0;
        odd_index = 3'd0;
      end
      2'd1: begin
        even_index = {2'd0, even_word[20]};
        odd_index = {2'd0, odd_word[20]};
      end
      2'd2: begin
        even_index = {1'b0, even_word[22:21]};
        odd_index = {1'b0, odd_word[22:21]};
      end
      default: begin
        even_index = even_word[19:17];
        odd_index = odd_word[19:17];
      end
    endcase
  end

  // Give superblocks beyond the frame index zero
  always_ff @(posedge clk) begin
    pair_index[2:0] <= ({1'b0, p1_address, 1'b0} < sb_count) ? even_index : 3'd0;
    pair_index[5:3] <= ({1'b0, p1_address, 1'b1} < sb_count) ? odd_index : 3'd0;
  end

endmodule
