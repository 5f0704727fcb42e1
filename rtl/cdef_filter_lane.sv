// Filter lane

module cdef_filter_lane (
  input  logic        clk,
  input  logic [7:0]  centre,
  input  logic [7:0]  source,
  input  logic [31:0] primary_taps,
  input  logic [63:0] secondary_taps,
  input  logic [63:0] secondary_zero_taps,
  input  logic [4:0]  scale,
  input  logic        active,
  input  logic        delta_load,
  input  logic [3:0]  primary_next,
  input  logic [2:0]  damping_shift,
  input  logic [2:0]  secondary_strength,
  input  logic [1:0]  secondary_log2,
  output logic [15:0] error
);

  localparam int TAPS = 12;

  function automatic logic [3:0] larger(input logic [3:0] a, input logic [3:0] b);
    larger = (a > b) ? a : b;
  endfunction

  // Copy the pair decode and the group's static values
  // A copy of scale or damping is a cycle late after a take. Both strengths
  // are 0 for the new group's first pair, so neither value is used then.
  logic [3:0] primary;
  logic       primary_zero;
  logic [4:0] lane_scale;
  logic [2:0] lane_damping;

  always_ff @(posedge clk) begin
    primary <= primary_next;
    primary_zero <= (primary_next == 4'd0);
    lane_scale <= scale;
    lane_damping <= damping_shift;
  end

  // Adjust the primary strength and derive the shifts
  logic [3:0] adjusted;
  logic [1:0] adjusted_log2;
  logic [3:0] shift_difference;
  logic [3:0] primary_strength;
  logic [2:0] primary_shift;
  logic [2:0] secondary_strength_0;
  logic [2:0] secondary_shift;

  // Give a zero strength without the scale, so that an unloaded staging
  // buffer after reset leaves no unknown in simulation
  assign adjusted = (primary == 4'd0) ? 4'd0 : 4'((primary * lane_scale + 9'd8) >> 4);

  always_comb begin
    if (adjusted[3]) begin
      adjusted_log2 = 2'd3;
    end else if (adjusted[2]) begin
      adjusted_log2 = 2'd2;
    end else if (adjusted[1]) begin
      adjusted_log2 = 2'd1;
    end else begin
      adjusted_log2 = 2'd0;
    end
  end

  assign shift_difference = {1'b0, lane_damping} - {2'b00, adjusted_log2};

  always_ff @(posedge clk) begin
    primary_strength <= adjusted;
    primary_shift <= shift_difference[3] ? 3'd0 : shift_difference[2:0];
    secondary_strength_0 <= secondary_strength;
    secondary_shift <= lane_damping - {1'b0, secondary_log2};
  end

  // Stage 1: tap differences
  // A magnitude held at 127 constrains exactly, because no strength shifted
  // by its damping reaches 128.
  logic [7:0] tap [TAPS];
  logic [8:0] difference [TAPS];
  logic       negative [TAPS];
  logic [7:0] magnitude [TAPS];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tap[t] = primary_taps[8*t +: 8];
    end
    for (int t = 0; t < 8; t++) begin
      tap[4+t] = primary_zero ? secondary_zero_taps[8*t +: 8] : secondary_taps[8*t +: 8];
    end

    for (int t = 0; t < TAPS; t++) begin
      difference[t] = {1'b0, tap[t]} - {1'b0, centre};
      negative[t] = difference[t][8];
      magnitude[t] = negative[t] ? 8'({1'b0, centre} - {1'b0, tap[t]}) : difference[t][7:0];
    end
  end

  logic       negative_1 [TAPS];
  logic [6:0] magnitude_1 [TAPS];
  logic       active_1;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      negative_1[t] <= negative[t];
      magnitude_1[t] <= magnitude[t][7] ? 7'h7f : magnitude[t][6:0];
    end
    active_1 <= active;
  end

  // Stage 2: constrain each tap and find the clip range
  logic [3:0] strength [TAPS];
  logic [2:0] shift [TAPS];
  logic [6:0] shifted [TAPS];
  logic [3:0] limit [TAPS];
  logic [3:0] bounded [TAPS];
  logic [3:0] saturated [TAPS];
  logic [3:0] upper_side [TAPS];
  logic [3:0] lower_side [TAPS];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      strength[t] = primary_strength;
      shift[t] = primary_shift;
    end
    for (int t = 0; t < 8; t++) begin
      strength[4+t] = {1'b0, secondary_strength_0};
      shift[4+t] = secondary_shift;
    end

    for (int t = 0; t < TAPS; t++) begin
      shifted[t] = magnitude_1[t] >> shift[t];
      limit[t] = ({3'h0, strength[t]} > shifted[t]) ? strength[t] - shifted[t][3:0] : 4'h0;
      bounded[t] = ({3'h0, limit[t]} < magnitude_1[t]) ? limit[t] : magnitude_1[t][3:0];
      saturated[t] = (magnitude_1[t][6:4] != 3'h0) ? 4'hf : magnitude_1[t][3:0];
      upper_side[t] = negative_1[t] ? 4'h0 : saturated[t];
      lower_side[t] = negative_1[t] ? saturated[t] : 4'h0;
    end
  end

  // Offsets never exceed 14, so distances saturated at 15 clip exactly
  logic [3:0] upper_six [6];
  logic [3:0] lower_six [6];
  logic [3:0] upper_three [3];
  logic [3:0] lower_three [3];
  logic [3:0] upper_distance;
  logic [3:0] lower_distance;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      upper_six[i] = larger(upper_side[2*i], upper_side[2*i+1]);
      lower_six[i] = larger(lower_side[2*i], lower_side[2*i+1]);
    end
    for (int i = 0; i < 3; i++) begin
      upper_three[i] = larger(upper_six[2*i], upper_six[2*i+1]);
      lower_three[i] = larger(lower_six[2*i], lower_six[2*i+1]);
    end
    upper_distance = larger(larger(upper_three[0], upper_three[1]), upper_three[2]);
    lower_distance = larger(larger(lower_three[0], lower_three[1]), lower_three[2]);
  end

  logic              primary_negative_2 [4];
  logic [3:0]        primary_size_2 [4];
  logic              secondary_negative_2 [8];
  logic [2:0]        secondary_size_2 [8];
  logic [3:0]        upper_2;
  logic [3:0]        lower_2;
  logic              odd_2;
  logic              active_2;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      primary_negative_2[t] <= negative_1[t];
      primary_size_2[t] <= bounded[t];
    end
    for (int t = 0; t < 8; t++) begin
      secondary_negative_2[t] <= negative_1[4+t];
      secondary_size_2[t] <= bounded[4+t][2:0];
    end
    upper_2 <= upper_distance;
    lower_2 <= lower_distance;
    odd_2 <= primary_strength[0];
    active_2 <= active_1;
  end

  // Stage 3: weighted sums
  logic signed [4:0] primary_2 [4];
  logic signed [3:0] secondary_2 [8];
  logic signed [5:0] primary_near;
  logic signed [5:0] primary_far;
  logic signed [8:0] primary_sum;
  logic signed [5:0] secondary_near;
  logic signed [5:0] secondary_far;
  logic signed [7:0] secondary_sum;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      primary_2[t] = primary_negative_2[t] ? -signed'({1'b0, primary_size_2[t]}) : signed'({1'b0, primary_size_2[t]});
    end
    for (int t = 0; t < 8; t++) begin
      secondary_2[t] = secondary_negative_2[t] ? -signed'({1'b0, secondary_size_2[t]}) : signed'({1'b0, secondary_size_2[t]});
    end

    primary_near = 6'(primary_2[0]) + 6'(primary_2[1]);
    primary_far = 6'(primary_2[2]) + 6'(primary_2[3]);
    if (odd_2) begin
      primary_sum = 9'(primary_near) * 9'sd3 + 9'(primary_far) * 9'sd3;
    end else begin
      primary_sum = 9'(primary_near) * 9'sd4 + 9'(primary_far) * 9'sd2;
    end

    secondary_near = 6'(secondary_2[0]) + 6'(secondary_2[1]) + 6'(secondary_2[4]) + 6'(secondary_2[5]);
    secondary_far = 6'(secondary_2[2]) + 6'(secondary_2[3]) + 6'(secondary_2[6]) + 6'(secondary_2[7]);
    secondary_sum = 8'(secondary_near) * 8'sd2 + 8'(secondary_far);
  end

  logic signed [8:0] primary_sum_3;
  logic signed [7:0] secondary_sum_3;
  logic [3:0]        upper_3;
  logic [3:0]        lower_3;
  logic              active_3;

  always_ff @(posedge clk) begin
    primary_sum_3 <= primary_sum;
    secondary_sum_3 <= secondary_sum;
    upper_3 <= upper_2;
    lower_3 <= lower_2;
    active_3 <= active_2;
  end

  // Stage 4: total, rounding and clip
  logic signed [9:0] total;
  logic signed [9:0] rounded;
  logic signed [5:0] offset;
  logic signed [5:0] upper_limit;
  logic signed [5:0] lower_limit;
  logic signed [5:0] clipped;

  always_comb begin
    total = 10'(primary_sum_3) + 10'(secondary_sum_3);
    rounded = total + 10'sd8 - (total < 0 ? 10'sd1 : 10'sd0);
    offset = 6'(rounded >>> 4);

    upper_limit = signed'({2'b00, upper_3});
    lower_limit = -signed'({2'b00, lower_3});
    if (offset > upper_limit) begin
      clipped = upper_limit;
    end else if (offset < lower_limit) begin
      clipped = lower_limit;
    end else begin
      clipped = offset;
    end
  end

  logic signed [5:0] clipped_4;
  logic              active_4;

  always_ff @(posedge clk) begin
    clipped_4 <= clipped;
    active_4 <= active_3;
  end

  // Hold the centre to source difference for stage 5
  // The load stops for the first three pairs of a sweep, while the previous
  // group's last pairs reach stage 5, so the value needs no copy per stage.
  logic signed [8:0] delta_4;

  always_ff @(posedge clk) begin
    if (delta_load) begin
      delta_4 <= signed'({1'b0, centre} - {1'b0, source});
    end
  end

  // Stage 5: error magnitude
  logic signed [9:0] difference_error;
  logic [7:0]        error_magnitude;
  logic [7:0]        error_5;

  assign difference_error = 10'(delta_4) + 10'(clipped_4);
  assign error_magnitude = difference_error[9] ? 8'(-difference_error) : difference_error[7:0];

  always_ff @(posedge clk) begin
    error_5 <= active_4 ? error_magnitude : 8'h00;
  end

  // Stage 6: square
  always_ff @(posedge clk) begin
    error <= error_5 * error_5;
  end

endmodule
