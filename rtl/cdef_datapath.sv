// Filter datapath

module cdef_datapath #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           damping,
  input  logic                 group_valid,
  output logic                 group_take,
  input  logic [9:0]           group_sb,
  input  logic                 group_chroma,
  input  logic                 group_plane_last,
  input  logic [LANES-1:0]     group_active,
  input  logic [LANES*8-1:0]   tap_centre,
  input  logic [LANES*8-1:0]   tap_source,
  input  logic [LANES*32-1:0]  tap_primary,
  input  logic [LANES*64-1:0]  tap_secondary,
  input  logic [LANES*64-1:0]  tap_secondary0,
  input  logic [LANES*5-1:0]   strength_scale,
  output logic                 table_write,
  output logic [9:0]           table_row,
  output logic [2:0]           table_macro,
  output logic [255:0]         table_data,
  output logic                 row_done
);

  localparam int LANE_STAGES = 6;
  localparam int TAG_WIDTH = 8;

  // Sweep the pairs
  // A group is taken in the sweep's last cycle (pair 63). With no plane open
  // the count waits at 63, so a new plane starts at once; its first pass
  // restarts every accumulator. Otherwise the count runs on with the
  // rotation, and a group that continues the plane waits for pair 63.
  logic [5:0] sweep_pair;
  logic       sweep_active;
  logic       plane_open;
  logic       plane_closing;
  logic       group_first;
  logic       sweep_end;
  logic [5:0] pair_next;

  assign sweep_end = (sweep_pair == 6'd63);
  assign plane_closing = sweep_active ? group_plane_last : !plane_open;
  assign group_take = group_valid && sweep_end;

  always_comb begin
    if (group_take) begin
      pair_next = 6'd0;
    end else if (sweep_end && plane_closing) begin
      pair_next = 6'd63;
    end else begin
      pair_next = sweep_pair + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pair <= 6'd63;
      sweep_active <= 1'b0;
      plane_open <= 1'b0;
      group_first <= 1'b0;
    end else begin
      sweep_pair <= pair_next;
      if (group_take) begin
        sweep_active <= 1'b1;
      end else if (sweep_end) begin
        sweep_active <= 1'b0;
      end
      if (sweep_end) begin
        plane_open <= !plane_closing;
      end
      if (group_take) begin
        group_first <= plane_closing;
      end
    end
  end

  // Decode the pair for the lanes
  // Every lane copies the primary strength into a register of its own, so it
  // is decoded two pairs on. That is the right pair in every case that
  // filters, and gives 0 across a take.
  logic [3:0] primary_next;
  logic [2:0] secondary_strength;
  logic [1:0] secondary_log2;
  logic [2:0] damping_shift;
  logic       delta_load;
  always_ff @(posedge clk) begin
    primary_next <= 4'((sweep_pair + 6'd2) >> 2);
    delta_load <= (pair_next > 6'd2);
    case (pair_next[1:0])
      2'd0: begin
        secondary_strength <= 3'd0;
        secondary_log2 <= 2'd0;
      end
      2'd1: begin
        secondary_strength <= 3'd1;
        secondary_log2 <= 2'd0;
      end
      2'd2: begin
        secondary_strength <= 3'd2;
        secondary_log2 <= 2'd1;
      end
      default: begin
        secondary_strength <= 3'd4;
        secondary_log2 <= 2'd2;
      end
    endcase
  end

  // Qualify the plane with the sweep, so that the staging buffer's unknown
  // state before the first group stays out of the lanes' strength registers
  assign damping_shift = 3'd3 + {1'b0, damping} - {2'b00, sweep_active && group_chroma};

  // Filter lanes
  logic [LANES*16-1:0] errors;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    cdef_filter_lane u_lane (
      .clk                 (clk),
      .centre              (tap_centre[8*lane +: 8]),
      .source              (tap_source[8*lane +: 8]),
      .primary_taps        (tap_primary[32*lane +: 32]),
      .secondary_taps      (tap_secondary[64*lane +: 64]),
      .secondary_zero_taps (tap_secondary0[64*lane +: 64]),
      .scale               (strength_scale[5*lane +: 5]),
      .active              (sweep_active && group_active[lane]),
      .delta_load          (delta_load),
      .primary_next        (primary_next),
      .damping_shift       (damping_shift),
      .secondary_strength  (secondary_strength),
      .secondary_log2      (secondary_log2),
      .error               (errors[16*lane +: 16])
    );
  end

  // Delay the pair's tag over the lanes
  logic [TAG_WIDTH-1:0] tag_stage [LANE_STAGES];
  logic [TAG_WIDTH-1:0] tag_tree;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LANE_STAGES; i++) begin
        tag_stage[i] <= '0;
      end
    end else begin
      tag_stage[0] <= {sweep_active && group_first, sweep_active && group_plane_last, sweep_pair};
      for (int i = 1; i < LANE_STAGES; i++) begin
        tag_stage[i] <= tag_stage[i-1];
      end
    end
  end

  // Sum and accumulate
  logic [20:0] error_sum;

  cdef_error_tree #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_error_tree (
    .clk     (clk),
    .rst_n   (rst_n),
    .errors  (errors),
    .tag_in  (tag_stage[LANE_STAGES-1]),
    .sum     (error_sum),
    .tag_out (tag_tree)
  );

  cdef_error_acc u_error_acc (
    .clk          (clk),
    .rst_n        (rst_n),
    .sum          (error_sum),
    .first        (tag_tree[7]),
    .last         (tag_tree[6]),
    .pair         (tag_tree[5:0]),
    .group_sb     (group_sb),
    .group_chroma (group_chroma),
    .table_write  (table_write),
    .table_row    (table_row),
    .table_macro  (table_macro),
    .table_data   (table_data),
    .row_done     (row_done)
  );

endmodule
