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
  output logic       first_col,
  output logic       first_row,
  output logic       last_col,
  output logic       last_row
);

  logic [6:0] column;
  logic [6:0] row;
  logic [6:0] column_next;
  logic [6:0] row_next;
  logic [9:0] index_next;
  logic [9:0] width_left;
  logic [9:0] height_left;

  // Step to the next superblock in raster order
  always_comb begin
    column_next = column;
    row_next = row;
    index_next = index;
    if (restart) begin
      column_next = '0;
      row_next = '0;
      index_next = '0;
    end else if (advance) begin
      index_next = index + 10'd1;
      if (last_col) begin
        column_next = '0;
        row_next = row + 7'd1;
      end else begin
        column_next = column + 7'd1;
      end
    end
  end

  // Size the next superblock from the frame
  assign width_left = width8 - {column_next, 3'b000};
  assign height_left = height8 - {row_next, 3'b000};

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
    end else begin
      column <= column_next;
      row <= row_next;
      index <= index_next;
      blocks_wide <= (width_left > 10'd8) ? 4'd8 : width_left[3:0];
      blocks_high <= (height_left > 10'd8) ? 4'd8 : height_left[3:0];
      first_col <= (column_next == 7'd0);
      first_row <= (row_next == 7'd0);
      last_col <= (width_left <= 10'd8);
      last_row <= (height_left <= 10'd8);
    end
  end

endmodule
