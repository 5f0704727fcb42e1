// Superblock walker

module cdef_sb_walker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       advance,
  input  logic [9:0] width8,
  input  logic [9:0] height8,
  output logic [9:0] index,
  output logic [3:0] blocks_wide,
  output logic [3:0] blocks_high,
  output logic [3:0] upcoming_wide,
  output logic [3:0] upcoming_high,
  output logic       first_col,
  output logic       first_row,
  output logic       last_col,
  output logic       last_row
);

  logic [6:0] column;
  logic [6:0] row;
  logic [6:0] column_after;
  logic [6:0] row_after;
  logic [9:0] width_left;
  logic [9:0] height_left;
  logic [9:0] width_left_after;
  logic [9:0] height_left_after;

  // Find the superblock after the current one in raster order
  assign column_after = last_col ? 7'd0 : column + 7'd1;
  assign row_after = last_col ? row + 7'd1 : row;

  // Size the current and the following superblock from the frame
  assign width_left = width8 - {column, 3'b000};
  assign height_left = height8 - {row, 3'b000};
  assign width_left_after = width8 - {column_after, 3'b000};
  assign height_left_after = height8 - {row_after, 3'b000};
  assign upcoming_wide = (width_left_after > 10'd8) ? 4'd8 : width_left_after[3:0];
  assign upcoming_high = (height_left_after > 10'd8) ? 4'd8 : height_left_after[3:0];

  // Step on an advance, otherwise follow the frame size
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      index <= '0;
      blocks_wide <= 4'd8;
      blocks_high <= 4'd8;
      first_col <= 1'b1;
      first_row <= 1'b1;
      last_col <= 1'b0;
      last_row <= 1'b0;
    end else if (restart) begin
      column <= '0;
      row <= '0;
      index <= '0;
      blocks_wide <= (width8 > 10'd8) ? 4'd8 : width8[3:0];
      blocks_high <= (height8 > 10'd8) ? 4'd8 : height8[3:0];
      first_col <= 1'b1;
      first_row <= 1'b1;
      last_col <= (width8 <= 10'd8);
      last_row <= (height8 <= 10'd8);
    end else if (advance) begin
      column <= column_after;
      row <= row_after;
      index <= index + 10'd1;
      blocks_wide <= upcoming_wide;
      blocks_high <= upcoming_high;
      first_col <= last_col;
      first_row <= first_row && !last_col;
      last_col <= (width_left_after <= 10'd8);
      last_row <= (height_left_after <= 10'd8);
    end else begin
      blocks_wide <= (width_left > 10'd8) ? 4'd8 : width_left[3:0];
      blocks_high <= (height_left > 10'd8) ? 4'd8 : height_left[3:0];
      last_col <= (width_left <= 10'd8);
      last_row <= (height_left <= 10'd8);
    end
  end

endmodule
