// Error accumulators

module cdef_error_acc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [20:0]  sum,
  input  logic         first,
  input  logic         last,
  input  logic [5:0]   pair,
  input  logic [9:0]   group_sb,
  input  logic         group_chroma,
  output logic         table_write,
  output logic [9:0]   table_row,
  output logic [2:0]   table_macro,
  output logic [255:0] table_data,
  output logic         row_done
);

  // Rotate the accumulators, adding at the head
  // The first group of a plane drops the tail, so the entries need no reset
  // and a new plane can start at any rotation.
  logic [27:0] entry [64];
  logic [27:0] head;

  assign head = (first ? 28'd0 : entry[63]) + 28'(sum);

  always_ff @(posedge clk) begin
    entry[0] <= head;
    for (int i = 1; i < 64; i++) begin
      entry[i] <= entry[i-1];
    end
  end

  logic       final_valid;
  logic [5:0] final_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_pair <= 6'd0;
    end else begin
      final_valid <= last;
      final_pair <= pair;
    end
  end

  // Scale and pack the final sums
  logic [15:0] scaled;

  assign scaled = (entry[0][27:22] != 6'd0) ? 16'hffff : entry[0][21:6];

  always_ff @(posedge clk) begin
    table_data <= {scaled, table_data[255:16]};
  end

  // Write every sixteenth pair
  // The group is still the active one when its pair 0 gets here, so its
  // superblock and plane are taken from the staging outputs at that point.
  logic row_chroma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_row <= 10'd0;
      table_macro <= 3'd0;
      row_chroma <= 1'b0;
      row_done <= 1'b0;
    end else begin
      table_write <= final_valid && (final_pair[3:0] == 4'hf);
      if (final_valid && (final_pair == 6'd0)) begin
        table_row <= group_sb;
        row_chroma <= group_chroma;
      end
      if (final_valid && (final_pair[3:0] == 4'hf)) begin
        table_macro <= {row_chroma, final_pair[5:4]};
      end
      row_done <= table_write && (table_macro == 3'd7);
    end
  end

endmodule
