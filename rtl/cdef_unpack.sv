// Stream unpacker

module cdef_unpack #(
  parameter int BORDER = 1,
  parameter int LUMA_BASE = 0,
  parameter int LUMA_STRIDE = 5,
  parameter int CHROMA_BASE = 85,
  parameter int CHROMA_STRIDE = 3,
  parameter int CR_OFFSET = 36
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic [9:0]   width8,
  input  logic [9:0]   height8,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_take,
  input  logic         luma_tag,
  input  logic         chroma_tag,
  input  logic         luma_release,
  input  logic         chroma_release,
  output logic         write_valid,
  output logic [1:0]   write_macro,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  input  logic         write_grant,
  output logic [6:0]   luma_progress,
  output logic [6:0]   chroma_progress
);

  logic [9:0]   sb_index;
  logic [3:0]   blocks_wide;
  logic [3:0]   blocks_high;
  logic [3:0]   upcoming_wide;
  logic [3:0]   upcoming_high;
  logic         sb_advance;

  logic [1:0]   plane;
  logic [6:0]   row;
  logic [4:0]   quad_col;
  logic [1:0]   beat_quad;
  logic [127:0] assembly;

  logic [1:0]   plane_after;
  logic [3:0]   wide_after;
  logic [3:0]   high_after;
  logic [4:0]   quads;
  logic [6:0]   row_offset;
  logic         single_quad;
  logic [4:0]   quads_stay;
  logic [4:0]   quads_after;
  logic [6:0]   row_last_stay;
  logic [6:0]   row_last_after;
  logic [4:0]   quads_left;
  logic [5:0]   quads_left2;
  logic [6:0]   rows_left;

  logic [4:0]   col_at [5];
  logic [6:0]   row_at [5];
  logic [4:0]   quads_left_at [5];
  logic [6:0]   rows_left_at [5];
  logic [3:0]   row_end_at;
  logic [3:0]   plane_end_at;
  logic [3:0]   complete;
  logic         has_first;
  logic         has_second;
  logic [1:0]   first_at;
  logic [1:0]   second_at;
  logic [2:0]   next_at;
  logic [4:0]   word_col;
  logic [6:0]   word_row;
  logic [6:0]   region_row;
  logic         row_end;
  logic         plane_end;

  logic [127:0] rotated_current;
  logic [127:0] rotated_next;
  logic [127:0] merged;
  logic         permitted;
  logic         go;

  logic         pending_row_end;
  logic         pending_chroma;
  logic [6:0]   pending_progress;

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
    .upcoming_wide (upcoming_wide),
    .upcoming_high (upcoming_high),
    .first_col     (),
    .first_row     (),
    .last_col      (),
    .last_row      ()
  );

  // Size a plane in quads and rows
  function automatic logic [4:0] plane_quads(input logic [1:0] which, input logic [3:0] wide);
    if (which == 2'd0) begin
      return {wide, 1'b0} + 5'(BORDER);
    end
    return {1'b0, wide} + 5'(BORDER);
  endfunction

  function automatic logic [6:0] plane_row_last(input logic [1:0] which, input logic [3:0] high);
    if (which == 2'd0) begin
      return {high, 3'b000} + 7'(4 * BORDER) - 7'd1;
    end
    return {1'b0, high, 2'b00} + 7'(4 * BORDER) - 7'd1;
  endfunction

  // Prepare the sizes of the current and the next plane ahead of the step
  assign plane_after = (plane == 2'd2) ? 2'd0 : plane + 2'd1;
  assign wide_after = (plane == 2'd2) ? upcoming_wide : blocks_wide;
  assign high_after = (plane == 2'd2) ? upcoming_high : blocks_high;
  assign quads_stay = plane_quads(plane, blocks_wide);
  assign quads_after = plane_quads(plane_after, wide_after);
  assign row_last_stay = plane_row_last(plane, blocks_high);
  assign row_last_after = plane_row_last(plane_after, high_after);

  // Track the quads left in the row and the rows left in the plane
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      quads <= plane_quads(2'd0, blocks_wide);
      quads_left <= plane_quads(2'd0, blocks_wide);
      rows_left <= plane_row_last(2'd0, blocks_high);
      row_offset <= 7'd0;
      single_quad <= (plane_quads(2'd0, blocks_wide) == 5'd1);
    end else if (go && plane_end) begin
      quads <= quads_after;
      quads_left <= quads_after;
      rows_left <= row_last_after;
      row_offset <= (plane_after == 2'd2) ? 7'(CR_OFFSET) : 7'd0;
      single_quad <= (quads_after == 5'd1);
    end else begin
      quads <= quads_stay;
      row_offset <= (plane == 2'd2) ? 7'(CR_OFFSET) : 7'd0;
      single_quad <= (quads_stay == 5'd1);
      if (go) begin
        quads_left <= quads_left_at[next_at];
        rows_left <= rows_left_at[next_at];
      end else begin
        quads_left <= quads_stay - quad_col;
        rows_left <= row_last_stay - row;
      end
    end
  end

  // Place the quads of the beat on the plane
  assign quads_left2 = {1'b0, quads_left} + {1'b0, quads};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic wrap_once;
      logic wrap_twice;
      wrap_once = (6'(j) >= {1'b0, quads_left});
      wrap_twice = (6'(j) >= quads_left2);
      if (single_quad) begin
        col_at[j] = '0;
        row_at[j] = row + 7'(j);
        quads_left_at[j] = 5'd1;
        rows_left_at[j] = rows_left - 7'(j);
      end else if (wrap_twice) begin
        col_at[j] = 5'(6'(j) - quads_left2);
        row_at[j] = row + 7'd2;
        quads_left_at[j] = 5'(quads_left2 + {1'b0, quads} - 6'(j));
        rows_left_at[j] = rows_left - 7'd2;
      end else if (wrap_once) begin
        col_at[j] = 5'(j) - quads_left;
        row_at[j] = row + 7'd1;
        quads_left_at[j] = 5'(quads_left2 - 6'(j));
        rows_left_at[j] = rows_left - 7'd1;
      end else begin
        col_at[j] = quad_col + 5'(j);
        row_at[j] = row;
        quads_left_at[j] = quads_left - 5'(j);
        rows_left_at[j] = rows_left;
      end
    end
    for (int j = 0; j < 4; j++) begin
      row_end_at[j] = single_quad || (6'(j + 1) == {1'b0, quads_left}) || (6'(j + 1) == quads_left2);
      plane_end_at[j] = row_end_at[j] && (rows_left_at[j] == 7'd0);
      complete[j] = ((3'(j) + {1'b0, beat_quad}) <= 3'd3)
                    && (row_end_at[j] || ((6'(j) < {1'b0, quads_left}) && (2'(j) + quad_col[1:0] == 2'd3)));
    end
  end

  // Find the first two word completions
  always_comb begin
    has_first = 1'b0;
    has_second = 1'b0;
    first_at = '0;
    second_at = '0;
    for (int j = 0; j < 4; j++) begin
      if (complete[j] && has_first && !has_second) begin
        has_second = 1'b1;
        second_at = 2'(j);
      end
      if (complete[j] && !has_first) begin
        has_first = 1'b1;
        first_at = 2'(j);
      end
    end
    word_col = col_at[{1'b0, first_at}];
    word_row = row_at[{1'b0, first_at}];
    region_row = row_offset + word_row;
    row_end = row_end_at[first_at];
    plane_end = has_first && plane_end_at[first_at];
    next_at = (has_first && has_second) ? {1'b0, second_at} : 3'd4 - {1'b0, beat_quad};
  end

  // Rotate the beat onto the word slots
  function automatic logic [127:0] rotate_quads(input logic [127:0] data, input logic [1:0] amount);
    logic [127:0] rotated;
    logic [1:0]   from;
    for (int k = 0; k < 4; k++) begin
      from = 2'(k) - amount;
      rotated[32*k +: 32] = data[32*from +: 32];
    end
    return rotated;
  endfunction

  assign rotated_current = rotate_quads(in_data, quad_col[1:0] - beat_quad);
  assign rotated_next = rotate_quads(in_data, 2'd0 - beat_quad - first_at - 2'd1);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged[32*k +: 32] = (2'(k) < quad_col[1:0]) ? assembly[32*k +: 32] : rotated_current[32*k +: 32];
    end
  end

  // Advance when the region is free and the write slot drains
  assign permitted = (plane == 2'd0) ? (luma_tag == sb_index[0]) : (chroma_tag == sb_index[0]);
  assign go = in_valid && permitted && (!write_valid || write_grant);
  assign in_take = go && (plane_end || !has_first || !has_second);
  assign sb_advance = go && plane_end && (plane == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      plane <= '0;
      row <= '0;
      quad_col <= '0;
      beat_quad <= '0;
    end else if (go) begin
      if (plane_end) begin
        plane <= (plane == 2'd2) ? 2'd0 : plane + 2'd1;
        row <= '0;
        quad_col <= '0;
        beat_quad <= '0;
      end else begin
        beat_quad <= (has_first && has_second) ? beat_quad + second_at : 2'd0;
        row <= row_at[next_at];
        quad_col <= col_at[next_at];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      assembly <= has_first ? rotated_next : merged;
    end
  end

  // Hold one word write until it is granted
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      write_valid <= 1'b0;
    end else if (go && has_first) begin
      write_valid <= 1'b1;
    end else if (write_grant) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go && has_first) begin
      write_macro <= region_row[1:0];
      write_data <= merged;
      pending_row_end <= row_end;
      pending_chroma <= (plane != 2'd0);
      pending_progress <= region_row + 7'd1;
      if (plane == 2'd0) begin
        write_address <= 8'(LUMA_BASE) + (8'(region_row[6:2]) * 8'(LUMA_STRIDE)) + {5'd0, word_col[4:2]};
      end else begin
        write_address <= 8'(CHROMA_BASE) + (8'(region_row[6:2]) * 8'(CHROMA_STRIDE)) + {5'd0, word_col[4:2]};
      end
    end
  end

  // Count the rows that have landed in each region
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      luma_progress <= '0;
      chroma_progress <= '0;
    end else begin
      if (luma_release) begin
        luma_progress <= '0;
      end else if (write_valid && write_grant && pending_row_end && !pending_chroma) begin
        luma_progress <= pending_progress;
      end
      if (chroma_release) begin
        chroma_progress <= '0;
      end else if (write_valid && write_grant && pending_row_end && pending_chroma) begin
        chroma_progress <= pending_progress;
      end
    end
  end

endmodule
