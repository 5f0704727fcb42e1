// Tap generator

module cdef_tap_gen #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic [9:0]           width8,
  input  logic [9:0]           height8,
  input  logic                 luma_tag,
  input  logic                 chroma_tag,
  input  logic [6:0]           recon_luma_progress,
  input  logic [6:0]           recon_chroma_progress,
  input  logic [6:0]           source_luma_progress,
  input  logic [6:0]           source_chroma_progress,
  output logic                 read_request,
  output logic [9:0]           read_address,
  input  logic [127:0]         read_data,
  output logic                 luma_release,
  output logic                 chroma_release,
  input  logic                 block_parity,
  input  logic [6:0]           block_count,
  output logic                 store_parity,
  output logic [5:0]           store_index,
  input  logic [2:0]           store_direction,
  input  logic [4:0]           store_scale,
  output logic                 group_valid,
  input  logic                 group_take,
  output logic [9:0]           group_sb,
  output logic                 group_chroma,
  output logic                 group_plane_last,
  output logic [LANES-1:0]     group_active,
  output logic [LANES*8-1:0]   tap_centre,
  output logic [LANES*8-1:0]   tap_source,
  output logic [LANES*32-1:0]  tap_primary,
  output logic [LANES*64-1:0]  tap_secondary,
  output logic [LANES*64-1:0]  tap_secondary0,
  output logic [LANES*5-1:0]   strength_scale
);

  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [2:0] {
    ROW_WAIT,
    LOAD,
    DRAIN,
    WALK,
    DONE
  } tap_state_t;

  tap_state_t state;

  logic [9:0]  sb_index;
  logic [3:0]  blocks_wide;
  logic [3:0]  blocks_high;
  logic        sb_first_col;
  logic        sb_first_row;
  logic        sb_last_col;
  logic        sb_last_row;
  logic        sb_advance;

  logic        chroma;
  logic        second_chroma;
  logic [5:0]  pixel_row;
  logic [5:0]  pixel_col;
  logic [5:0]  pixel_row_step;
  logic [5:0]  pixel_col_step;
  logic [5:0]  col_last;
  logic [5:0]  row_last;
  logic [6:0]  recon_row;
  logic [6:0]  source_row;
  logic        region_owned;
  logic        rows_ready;
  logic        two_words;

  logic [3:0]  step;
  logic [3:0]  request_step;
  logic        response_valid;
  logic [3:0]  response_step;
  logic        drain_count;

  logic [7:0]  line [5][32];
  logic [7:0]  source_line [16];

  logic [LANE_BITS-1:0] lane;
  logic        group_pending;
  logic        direction_ready;
  logic        emit;
  logic        row_end;
  logic        plane_end;
  logic        group_end;

  cdef_sb_walker u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .advance       (sb_advance),
    .width8        (width8),
    .height8       (height8),
    .index         (sb_index),
    .blocks_wide   (blocks_wide),
    .blocks_high   (blocks_high),
    .upcoming_wide (),
    .upcoming_high (),
    .first_col     (sb_first_col),
    .first_row     (sb_first_row),
    .last_col      (sb_last_col),
    .last_row      (sb_last_row)
  );

  // Size the current plane
  always_comb begin
    if (chroma) begin
      col_last = {blocks_wide, 2'b00} - 6'd1;
      row_last = {blocks_high, 2'b00} - 6'd1;
    end else begin
      col_last = 6'({blocks_wide, 3'b000} - 7'd1);
      row_last = 6'({blocks_high, 3'b000} - 7'd1);
    end
    two_words = chroma ? (blocks_wide > 4'd3) : (blocks_wide > 4'd1);
    recon_row = {1'b0, pixel_row} + ((chroma && second_chroma) ? 7'd36 : 7'd0);
    source_row = {1'b0, pixel_row} + ((chroma && second_chroma) ? 7'd32 : 7'd0);
  end

  // Wait until the row's reconstruction and source rows have landed
  always_comb begin
    region_owned = chroma ? (chroma_tag == sb_index[0]) : (luma_tag == sb_index[0]);
    if (chroma) begin
      rows_ready = region_owned && (recon_chroma_progress >= recon_row + 7'd5) && (source_chroma_progress >= source_row + 7'd1);
    end else begin
      rows_ready = region_owned && (recon_luma_progress >= recon_row + 7'd5) && (source_luma_progress >= source_row + 7'd1);
    end
  end

  // Address of each load step: 0 to 4 low words, 5 to 9 high words, 10 the source word
  function automatic logic [9:0] step_address(input logic [3:0] s, input logic is_chroma, input logic [6:0] first_recon_row, input logic [6:0] first_source_row, input logic [1:0] word_base);
    logic [6:0] region_row;
    logic [7:0] address;
    logic [2:0] word;
    word = {1'b0, word_base};
    if (s == 4'd10) begin
      region_row = first_source_row;
      if (is_chroma) begin
        address = 8'd203 + (8'(region_row[6:2]) * 8'd2) + {5'd0, word};
      end else begin
        address = 8'd139 + (8'(region_row[6:2]) * 8'd4) + {5'd0, word};
      end
    end else begin
      if (s >= 4'd5) begin
        region_row = first_recon_row + 7'(s - 4'd5);
        word = word + 3'd1;
      end else begin
        region_row = first_recon_row + 7'(s);
      end
      if (is_chroma) begin
        address = 8'd85 + (8'(region_row[6:2]) * 8'd3) + {5'd0, word};
      end else begin
        address = 8'd0 + (8'(region_row[6:2]) * 8'd5) + {5'd0, word};
      end
    end
    return {region_row[1:0], address};
  endfunction

  // Step the pixel position
  assign pixel_row_step = pixel_row + 6'd1;
  assign pixel_col_step = pixel_col + 6'd1;

  // Emit one pixel a cycle once its block direction and a free fill buffer are there
  assign store_parity = sb_index[0];
  assign direction_ready = chroma || ((block_parity == sb_index[0]) && (block_count > {1'b0, store_index}));
  assign emit = (state == WALK) && !group_pending && direction_ready;
  assign row_end = (pixel_col == col_last);
  assign plane_end = row_end && (pixel_row == row_last) && (!chroma || second_chroma);
  assign group_end = plane_end || (lane == LANE_BITS'(LANES - 1));
  assign luma_release = emit && row_end && (pixel_row == row_last) && !chroma;
  assign chroma_release = emit && plane_end && chroma;
  assign sb_advance = chroma_release;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= ROW_WAIT;
      chroma <= 1'b0;
      second_chroma <= 1'b0;
      pixel_row <= '0;
      pixel_col <= '0;
      step <= '0;
      read_request <= 1'b0;
      drain_count <= 1'b0;
      lane <= '0;
      group_pending <= 1'b0;
      store_index <= '0;
    end else begin
      if (group_take) begin
        group_pending <= 1'b0;
      end
      case (state)
        ROW_WAIT: begin
          if (rows_ready) begin
            state <= LOAD;
            step <= 4'd0;
          end
        end
        LOAD: begin
          read_request <= 1'b1;
          read_address <= step_address(step, chroma, recon_row, source_row, pixel_col[5:4]);
          request_step <= step;
          if (step == 4'd10) begin
            state <= DRAIN;
            drain_count <= 1'b0;
          end else if ((step == 4'd4) && !two_words && (pixel_col == 6'd0)) begin
            step <= 4'd10;
          end else begin
            step <= step + 4'd1;
          end
        end
        DRAIN: begin
          read_request <= 1'b0;
          drain_count <= 1'b1;
          if (drain_count) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (emit) begin
            lane <= group_end ? '0 : lane + LANE_BITS'(1);
            if (group_end) begin
              group_pending <= 1'b1;
            end
            if (row_end) begin
              pixel_col <= '0;
              store_index[2:0] <= '0;
              state <= ROW_WAIT;
              if (pixel_row == row_last) begin
                pixel_row <= '0;
                store_index[5:3] <= '0;
                if (!chroma) begin
                  chroma <= 1'b1;
                  second_chroma <= 1'b0;
                end else if (!second_chroma) begin
                  second_chroma <= 1'b1;
                end else begin
                  chroma <= 1'b0;
                  second_chroma <= 1'b0;
                  if (sb_last_col && sb_last_row) begin
                    state <= DONE;
                  end
                end
              end else begin
                pixel_row <= pixel_row_step;
                store_index[5:3] <= chroma ? pixel_row_step[4:2] : pixel_row_step[5:3];
              end
            end else begin
              pixel_col <= pixel_col_step;
              store_index[2:0] <= chroma ? pixel_col_step[4:2] : pixel_col_step[5:3];
              if (pixel_col[3:0] == 4'd15) begin
                state <= LOAD;
                step <= 4'd5;
              end
            end
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // Land read data in the line buffer, and shift it as pixels are emitted
  always_ff @(posedge clk) begin
    response_valid <= read_request;
    response_step <= request_step;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int k = 0; k < 5; k++) begin
        for (int p = 0; p < 31; p++) begin
          line[k][p] <= line[k][p+1];
        end
      end
      for (int p = 0; p < 15; p++) begin
        source_line[p] <= source_line[p+1];
      end
    end else if (response_valid) begin
      for (int k = 0; k < 5; k++) begin
        for (int p = 0; p < 16; p++) begin
          if (response_step == 4'(k)) begin
            line[k][p] <= read_data[8*p +: 8];
          end
          if (response_step == 4'(k + 5)) begin
            line[k][p+16] <= read_data[8*p +: 8];
          end
        end
      end
      if (response_step == 4'd10) begin
        for (int p = 0; p < 16; p++) begin
          source_line[p] <= read_data[8*p +: 8];
        end
      end
    end
  end

  // Mark the window positions that lie inside the frame
  logic [4:0] row_inside;
  logic [4:0] col_inside;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      row_inside[i] = 1'b1;
      col_inside[i] = 1'b1;
      if (sb_first_row && (i < 2) && ({1'b0, pixel_row} < 7'(2 - i))) begin
        row_inside[i] = 1'b0;
      end
      if (sb_last_row && (i > 2) && ({1'b0, pixel_row} + 7'(i - 2) > {1'b0, row_last})) begin
        row_inside[i] = 1'b0;
      end
      if (sb_first_col && (i < 2) && ({1'b0, pixel_col} < 7'(2 - i))) begin
        col_inside[i] = 1'b0;
      end
      if (sb_last_col && (i > 2) && ({1'b0, pixel_col} + 7'(i - 2) > {1'b0, col_last})) begin
        col_inside[i] = 1'b0;
      end
    end
  end

  // Window stage
  logic              window_valid;
  logic [7:0]        window [5][5];
  logic [7:0]        window_source;
  logic [2:0]        window_direction;
  logic [4:0]        window_scale;
  logic [LANE_BITS-1:0] window_lane;
  logic              window_group_end;
  logic              window_plane_end;
  logic              window_chroma;
  logic [9:0]        window_sb;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          window[i][j] <= (row_inside[i] && col_inside[j]) ? line[i][j] : line[2][2];
        end
      end
      window_source <= source_line[0];
      window_direction <= store_direction;
      window_scale <= chroma ? 5'd16 : store_scale;
      window_lane <= lane;
      window_group_end <= group_end;
      window_plane_end <= plane_end;
      window_chroma <= chroma;
      window_sb <= sb_index;
    end
  end

  // Pick the taps of a direction from the window
  function automatic logic [7:0] pick(input logic [7:0] w [5][5], input logic [2:0] d, input logic k, input logic negative);
    int row_offset;
    int col_offset;
    case ({d, k})
      4'b000_0: begin row_offset = -1; col_offset = 1; end
      4'b000_1: begin row_offset = -2; col_offset = 2; end
      4'b001_0: begin row_offset = 0; col_offset = 1; end
      4'b001_1: begin row_offset = -1; col_offset = 2; end
      4'b010_0: begin row_offset = 0; col_offset = 1; end
      4'b010_1: begin row_offset = 0; col_offset = 2; end
      4'b011_0: begin row_offset = 0; col_offset = 1; end
      4'b011_1: begin row_offset = 1; col_offset = 2; end
      4'b100_0: begin row_offset = 1; col_offset = 1; end
      4'b100_1: begin row_offset = 2; col_offset = 2; end
      4'b101_0: begin row_offset = 1; col_offset = 0; end
      4'b101_1: begin row_offset = 2; col_offset = 1; end
      4'b110_0: begin row_offset = 1; col_offset = 0; end
      4'b110_1: begin row_offset = 2; col_offset = 0; end
      4'b111_0: begin row_offset = 1; col_offset = 0; end
      default: begin row_offset = 2; col_offset = -1; end
    endcase
    if (negative) begin
      row_offset = -row_offset;
      col_offset = -col_offset;
    end
    return w[row_offset + 2][col_offset + 2];
  endfunction

  logic [7:0]  pick_primary [4];
  logic [7:0]  pick_secondary [8];
  logic [7:0]  pick_secondary0 [8];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      pick_primary[t] = pick(window, window_direction, t[1], t[0]);
      pick_secondary[t] = pick(window, window_direction + 3'd2, t[1], t[0]);
      pick_secondary[t+4] = pick(window, window_direction + 3'd6, t[1], t[0]);
      pick_secondary0[t] = pick(window, 3'd2, t[1], t[0]);
      pick_secondary0[t+4] = pick(window, 3'd6, t[1], t[0]);
    end
  end

  // Fill buffer, written one lane a cycle
  logic                 fill_complete;
  logic [9:0]           fill_sb;
  logic                 fill_chroma;
  logic                 fill_plane_last;
  logic [LANES-1:0]     fill_active;
  logic [LANES*8-1:0]   fill_centre;
  logic [LANES*8-1:0]   fill_source;
  logic [LANES*32-1:0]  fill_primary;
  logic [LANES*64-1:0]  fill_secondary;
  logic [LANES*64-1:0]  fill_secondary0;
  logic [LANES*5-1:0]   fill_scale;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fill_complete <= 1'b0;
    end else if (window_valid && window_group_end) begin
      fill_complete <= 1'b1;
    end else if (group_take) begin
      fill_complete <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      fill_sb <= window_sb;
      fill_chroma <= window_chroma;
      fill_plane_last <= window_plane_end;
      for (int l = 0; l < LANES; l++) begin
        if (window_lane == LANE_BITS'(l)) begin
          fill_active[l] <= 1'b1;
          fill_centre[8*l +: 8] <= window[2][2];
          fill_source[8*l +: 8] <= window_source;
          fill_scale[5*l +: 5] <= window_scale;
          for (int t = 0; t < 4; t++) begin
            fill_primary[32*l + 8*t +: 8] <= pick_primary[t];
          end
          for (int t = 0; t < 8; t++) begin
            fill_secondary[64*l + 8*t +: 8] <= pick_secondary[t];
            fill_secondary0[64*l + 8*t +: 8] <= pick_secondary0[t];
          end
        end else if (window_lane == '0) begin
          fill_active[l] <= 1'b0;
        end
      end
    end
  end

  assign group_valid = fill_complete;

  // Active buffer, held for the datapath's sweep
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      group_active <= '0;
      group_sb <= '0;
      group_chroma <= 1'b0;
      group_plane_last <= 1'b0;
    end else if (group_take) begin
      group_active <= fill_active;
      group_sb <= fill_sb;
      group_chroma <= fill_chroma;
      group_plane_last <= fill_plane_last;
    end
  end

  always_ff @(posedge clk) begin
    if (group_take) begin
      tap_centre <= fill_centre;
      tap_source <= fill_source;
      tap_primary <= fill_primary;
      tap_secondary <= fill_secondary;
      tap_secondary0 <= fill_secondary0;
      strength_scale <= fill_scale;
    end
  end

endmodule
