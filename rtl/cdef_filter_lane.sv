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
  input  logic [3:0]  primary_next,
  input  logic [2:0]  damping_shift,
  input  logic        primary_zero,
  input  logic [2:0]  secondary_strength,
  input  logic [2:0]  secondary_shift,
  output logic [15:0] error
);

  localparam int TAPS = 12;

  function automatic logic [3:0] larger(input logic [3:0] a, input logic [3:0] b);
    larger = (a > b) ? a : b;
  endfunction

  // Adjust the next pair's primary strength
  // The next pair's strength is 0 whenever it belongs to a new group, so the
  // current group's scale and damping are safe to use a cycle early.
  logic [3:0] adjusted_next;
  logic [1:0] adjusted_log2;
  logic [3:0] shift_difference;
  logic [2:0] primary_shift_next;
  logic [3:0] primary_strength;
  logic [2:0] primary_shift;

  // Give a zero strength without the scale, so that an unloaded staging
  // buffer after reset leaves no unknown in simulation
  assign adjusted_next = (primary_next == 4'd0) ? 4'd0 : 4'((primary_next * scale + 9'd8) >> 4);

  always_comb begin
    if (adjusted_next[3]) begin
      adjusted_log2 = 2'd3;
    end else if (adjusted_next[2]) begin
      adjusted_log2 = 2'd2;
    end else if (adjusted_next[1]) begin
      adjusted_log2 = 2'd1;
    end else begin
      adjusted_log2 = 2'd0;
    end
  end

  assign shift_difference = {1'b0, damping_shift} - {2'b00, adjusted_log2};
  assign primary_shift_next = shift_difference[3] ? 3'd0 : shift_difference[2:0];

  always_ff @(posedge clk) begin
    primary_strength <= adjusted_next;
    primary_shift <= primary_shift_next;
  end

  // Stage 1: constrain each tap difference
  logic [7:0]        tap [TAPS];
  logic [8:0]        difference [TAPS];
  logic              negative [TAPS];
  logic [7:0]        magnitude [TAPS];
  logic [3:0]        strength [TAPS];
  logic [2:0]        shift [TAPS];
  logic [7:0]        shifted [TAPS];
  logic [3:0]        limit [TAPS];
  logic [3:0]        bounded [TAPS];
  logic [3:0]        saturated [TAPS];
  logic [3:0]        upper_side [TAPS];
  logic [3:0]        lower_side [TAPS];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tap[t] = primary_taps[8*t +: 8];
      strength[t] = primary_strength;
      shift[t] = primary_shift;
    end
    for (int t = 0; t < 8; t++) begin
      tap[4+t] = primary_zero ? secondary_zero_taps[8*t +: 8] : secondary_taps[8*t +: 8];
      strength[4+t] = {1'b0, secondary_strength};
      shift[4+t] = secondary_shift;
    end

    for (int t = 0; t < TAPS; t++) begin
      difference[t] = {1'b0, tap[t]} - {1'b0, centre};
      negative[t] = difference[t][8];
      magnitude[t] = negative[t] ? 8'({1'b0, centre} - {1'b0, tap[t]}) : difference[t][7:0];
      shifted[t] = magnitude[t] >> shift[t];
      limit[t] = ({4'h0, strength[t]} > shifted[t]) ? strength[t] - shifted[t][3:0] : 4'h0;
      bounded[t] = ({4'h0, limit[t]} < magnitude[t]) ? limit[t] : magnitude[t][3:0];
      saturated[t] = (magnitude[t][7:4] != 4'h0) ? 4'hf : magnitude[t][3:0];
      upper_side[t] = negative[t] ? 4'h0 : saturated[t];
      lower_side[t] = negative[t] ? saturated[t] : 4'h0;
    end
  end

  // Start the clip range relative to the centre
  // Offsets never exceed 14, so distances saturated at 15 clip exactly.
  logic [3:0] upper_six [6];
  logic [3:0] lower_six [6];
  logic [3:0] upper_three [3];
  logic [3:0] lower_three [3];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      upper_six[i] = larger(upper_side[2*i], upper_side[2*i+1]);
      lower_six[i] = larger(lower_side[2*i], lower_side[2*i+1]);
    end
    for (int i = 0; i < 3; i++) begin
      upper_three[i] = larger(upper_six[2*i], upper_six[2*i+1]);
      lower_three[i] = larger(lower_six[2*i], lower_six[2*i+1]);
    end
  end

  logic              primary_negative_1 [4];
  logic [3:0]        primary_size_1 [4];
  logic              secondary_negative_1 [8];
  logic [2:0]        secondary_size_1 [8];
  logic [3:0]        upper_1 [3];
  logic [3:0]        lower_1 [3];
  logic signed [8:0] delta_1;
  logic              odd_1;
  logic              active_1;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      primary_negative_1[t] <= negative[t];
      primary_size_1[t] <= bounded[t];
    end
    for (int t = 0; t < 8; t++) begin
      secondary_negative_1[t] <= negative[4+t];
      secondary_size_1[t] <= bounded[4+t][2:0];
    end
    upper_1 <= upper_three;
    lower_1 <= lower_three;
    delta_1 <= signed'({1'b0, centre} - {1'b0, source});
    odd_1 <= primary_strength[0];
    active_1 <= active;
  end

  // Stage 2: weighted sum, rounding and clip range
  logic [3:0] upper_distance;
  logic [3:0] lower_distance;

  assign upper_distance = larger(larger(upper_1[0], upper_1[1]), upper_1[2]);
  assign lower_distance = larger(larger(lower_1[0], lower_1[1]), lower_1[2]);

  logic signed [4:0] primary_1 [4];
  logic signed [3:0] secondary_1 [8];
  logic signed [5:0] primary_near;
  logic signed [5:0] primary_far;
  logic signed [8:0] primary_sum;
  logic signed [5:0] secondary_near;
  logic signed [5:0] secondary_far;
  logic signed [7:0] secondary_sum;
  logic signed [9:0] total;
  logic signed [9:0] rounded;
  logic signed [5:0] offset;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      primary_1[t] = primary_negative_1[t] ? -signed'({1'b0, primary_size_1[t]}) : signed'({1'b0, primary_size_1[t]});
    end
    for (int t = 0; t < 8; t++) begin
      secondary_1[t] = secondary_negative_1[t] ? -signed'({1'b0, secondary_size_1[t]}) : signed'({1'b0, secondary_size_1[t]});
    end

    primary_near = 6'(primary_1[0]) + 6'(primary_1[1]);
    primary_far = 6'(primary_1[2]) + 6'(primary_1[3]);
    if (odd_1) begin
      primary_sum = 9'(primary_near) * 9'sd3 + 9'(primary_far) * 9'sd3;
    end else begin
      primary_sum = 9'(primary_near) * 9'sd4 + 9'(primary_far) * 9'sd2;
    end

    secondary_near = 6'(secondary_1[0]) + 6'(secondary_1[1]) + 6'(secondary_1[4]) + 6'(secondary_1[5]);
    secondary_far = 6'(secondary_1[2]) + 6'(secondary_1[3]) + 6'(secondary_1[6]) + 6'(secondary_1[7]);
    secondary_sum = 8'(secondary_near) * 8'sd2 + 8'(secondary_far);

    total = 10'(primary_sum) + 10'(secondary_sum);
    rounded = total + 10'sd8 - (total < 0 ? 10'sd1 : 10'sd0);
    offset = 6'(rounded >>> 4);
  end

  logic signed [5:0] offset_2;
  logic [3:0]        upper_2;
  logic [3:0]        lower_2;
  logic signed [8:0] delta_2;
  logic              active_2;

  always_ff @(posedge clk) begin
    offset_2 <= offset;
    upper_2 <= upper_distance;
    lower_2 <= lower_distance;
    delta_2 <= delta_1;
    active_2 <= active_1;
  end

  // Stage 3: clip and error magnitude
  logic signed [5:0] upper_limit;
  logic signed [5:0] lower_limit;
  logic signed [5:0] clipped;

  always_comb begin
    upper_limit = signed'({2'b00, upper_2});
    lower_limit = -signed'({2'b00, lower_2});
    if (offset_2 > upper_limit) begin
      clipped = upper_limit;
    end else if (offset_2 < lower_limit) begin
      clipped = lower_limit;
    end else begin
      clipped = offset_2;
    end
  end

  logic signed [9:0] difference_error;
  logic [7:0]        error_magnitude;
  logic [7:0]        error_3;

  assign difference_error = 10'(delta_2) + 10'(clipped);
  assign error_magnitude = difference_error[9] ? 8'(-difference_error) : difference_error[7:0];

  always_ff @(posedge clk) begin
    error_3 <= active_2 ? error_magnitude : 8'h00;
  end

  // Stage 4: square
  always_ff @(posedge clk) begin
    error <= error_3 * error_3;
  end

endmodule
