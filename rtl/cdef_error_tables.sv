// Error tables

module cdef_error_tables (
  input  logic          clk,
  input  logic          table_write,
  // Rows end at 511
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]    table_row,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]    table_macro,
  input  logic [255:0]  table_data,
  input  logic          read_enable,
  input  logic          read_bank,
  input  logic [7:0]    read_row,
  input  logic [1:0]    read_luma_macro,
  input  logic [1:0]    read_chroma_macro,
  input  logic [1:0]    data_luma_macro,
  input  logic [3:0]    data_luma_word,
  input  logic [1:0]    data_chroma_macro,
  output logic [15:0]   bank_a_luma,
  output logic [255:0]  bank_a_chroma,
  output logic [15:0]   bank_b_luma,
  output logic [255:0]  bank_b_chroma
);

  logic [7:0]   write_a;
  logic [7:0]   write_b;
  logic [7:0]   read_select;
  logic [7:0]   enable_a;
  logic [7:0]   enable_b;
  logic [7:0]   address;
  logic [255:0] data_a [8];
  logic [255:0] data_b [8];
  logic [15:0]  word_a [4];
  logic [15:0]  word_b [4];

  // Decode the write port
  always_comb begin
    write_a = '0;
    write_b = '0;
    if (table_write && !table_row[8]) begin
      write_a[table_macro] = 1'b1;
    end
    if (table_write && table_row[8]) begin
      write_b[table_macro] = 1'b1;
    end
  end

  // Enable one luma and one chroma macro of the bank read
  always_comb begin
    read_select = '0;
    read_select[{1'b0, read_luma_macro}] = 1'b1;
    read_select[{1'b1, read_chroma_macro}] = 1'b1;
  end

  assign enable_a = write_a | (read_select & {8{read_enable && !read_bank}});
  assign enable_b = write_b | (read_select & {8{read_enable && read_bank}});

  // Share the address between ports, never both in one cycle
  assign address = table_write ? table_row[7:0] : read_row;

  // Bank A
  cdef_sram_256x256 u_table_a0 (
    .clk        (clk),
    .enable     (enable_a[0]),
    .write      (write_a[0]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_a[0])
  );

  cdef_sram_256x256 u_table_a1 (
    .clk        (clk),
    .enable     (enable_a[1]),
    .write      (write_a[1]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_a[1])
  );

  cdef_sram_256x256 u_table_a2 (
    .clk        (clk),
    .enable     (enable_a[2]),
    .write      (write_a[2]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_a[2])
  );

  cdef_sram_256x256 u_table_a3 (
    .clk        (clk),
    .enable     (enable_a[3]),
    .write      (write_a[3]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_a[3])
  );

  cdef_sram_256x256 u_table_a4 (
    .clk        (clk),
    .enable     (enable_a[4]),
    .write      (write_a[4]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_a[4])
  );

  cdef_sram_256x256 u_table_a5 (
    .clk        (clk),
    .enable     (enable_a[5]),
    .write      (write_a[5]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_a[5])
  );

  cdef_sram_256x256 u_table_a6 (
    .clk        (clk),
    .enable     (enable_a[6]),
    .write      (write_a[6]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_a[6])
  );

  cdef_sram_256x256 u_table_a7 (
    .clk        (clk),
    .enable     (enable_a[7]),
    .write      (write_a[7]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_a[7])
  );

  // Bank B
  cdef_sram_256x256 u_table_b0 (
    .clk        (clk),
    .enable     (enable_b[0]),
    .write      (write_b[0]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_b[0])
  );

  cdef_sram_256x256 u_table_b1 (
    .clk        (clk),
    .enable     (enable_b[1]),
    .write      (write_b[1]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_b[1])
  );

  cdef_sram_256x256 u_table_b2 (
    .clk        (clk),
    .enable     (enable_b[2]),
    .write      (write_b[2]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_b[2])
  );

  cdef_sram_256x256 u_table_b3 (
    .clk        (clk),
    .enable     (enable_b[3]),
    .write      (write_b[3]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_b[3])
  );

  cdef_sram_256x256 u_table_b4 (
    .clk        (clk),
    .enable     (enable_b[4]),
    .write      (write_b[4]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_b[4])
  );

  cdef_sram_256x256 u_table_b5 (
    .clk        (clk),
    .enable     (enable_b[5]),
    .write      (write_b[5]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_b[5])
  );

  cdef_sram_256x256 u_table_b6 (
    .clk        (clk),
    .enable     (enable_b[6]),
    .write      (write_b[6]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_b[6])
  );

  cdef_sram_256x256 u_table_b7 (
    .clk        (clk),
    .enable     (enable_b[7]),
    .write      (write_b[7]),
    .address    (address),
    .write_data (table_data),
    .read_data  (data_b[7])
  );

  // Pick the luma word in each macro, then the macro
  for (genvar m = 0; m < 4; m++) begin : g_luma_word
    assign word_a[m] = data_a[m][16*data_luma_word +: 16];
    assign word_b[m] = data_b[m][16*data_luma_word +: 16];
  end

  assign bank_a_luma = word_a[data_luma_macro];
  assign bank_b_luma = word_b[data_luma_macro];

  // Pick the chroma macro
  assign bank_a_chroma = data_a[{1'b1, data_chroma_macro}];
  assign bank_b_chroma = data_b[{1'b1, data_chroma_macro}];

endmodule
