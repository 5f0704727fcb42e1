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
  input  logic [3:0]    read_luma_word,
  input  logic [1:0]    read_chroma_macro,
  output logic [15:0]   luma_data,
  output logic [255:0]  chroma_data
);

  logic [7:0]   write_a;
  logic [7:0]   write_b;
  logic [3:0]   luma_read;
  logic [3:0]   chroma_read;
  logic [7:0]   enable_a;
  logic [7:0]   enable_b;
  logic [7:0]   luma_address;
  logic [7:0]   chroma_address;
  logic [3:0]   luma_select_a;
  logic [3:0]   luma_select_b;
  logic [15:0]  word_select_a;
  logic [15:0]  word_select_b;
  logic         chroma_enable;
  logic         chroma_bank;
  logic [7:0]   chroma_row;
  logic [1:0]   chroma_macro;
  logic [3:0]   chroma_select_a;
  logic [3:0]   chroma_select_b;
  logic [255:0] data_a [8];
  logic [255:0] data_b [8];
  logic [15:0]  word_a;
  logic [15:0]  word_b;
  logic [15:0]  luma_a;
  logic [15:0]  luma_b;
  logic [255:0] chroma_a;
  logic [255:0] chroma_b;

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

  // Read the chroma macro one cycle after the luma macro. The luma word
  // takes a cycle of its own to be picked and registered at its bank, and
  // the chroma read lags to meet it.
  always_ff @(posedge clk) begin
    chroma_enable <= read_enable;
    chroma_bank <= read_bank;
    chroma_row <= read_row;
    chroma_macro <= read_chroma_macro;
  end

  // Enable one luma and one chroma macro of the bank read
  always_comb begin
    luma_read = '0;
    chroma_read = '0;
    luma_read[read_luma_macro] = 1'b1;
    chroma_read[chroma_macro] = 1'b1;
  end

  assign enable_a[3:0] = write_a[3:0] | (luma_read & {4{read_enable && !read_bank}});
  assign enable_b[3:0] = write_b[3:0] | (luma_read & {4{read_enable && read_bank}});
  assign enable_a[7:4] = write_a[7:4] | (chroma_read & {4{chroma_enable && !chroma_bank}});
  assign enable_b[7:4] = write_b[7:4] | (chroma_read & {4{chroma_enable && chroma_bank}});

  // Share each address between ports, never both in one cycle
  assign luma_address = table_write ? table_row[7:0] : read_row;
  assign chroma_address = table_write ? table_row[7:0] : chroma_row;

  // Bank A
  cdef_sram_256x256 u_table_a0 (
    .clk        (clk),
    .enable     (enable_a[0]),
    .write      (write_a[0]),
    .address    (luma_address),
    .write_data (table_data),
    .read_data  (data_a[0])
  );

  cdef_sram_256x256 u_table_a1 (
    .clk        (clk),
    .enable     (enable_a[1]),
    .write      (write_a[1]),
    .address    (luma_address),
    .write_data (table_data),
    .read_data  (data_a[1])
  );

  cdef_sram_256x256 u_table_a2 (
    .clk        (clk),
    .enable     (enable_a[2]),
    .write      (write_a[2]),
    .address    (luma_address),
    .write_data (table_data),
    .read_data  (data_a[2])
  );

  cdef_sram_256x256 u_table_a3 (
    .clk        (clk),
    .enable     (enable_a[3]),
    .write      (write_a[3]),
    .address    (luma_address),
    .write_data (table_data),
    .read_data  (data_a[3])
  );

  cdef_sram_256x256 u_table_a4 (
    .clk        (clk),
    .enable     (enable_a[4]),
    .write      (write_a[4]),
    .address    (chroma_address),
    .write_data (table_data),
    .read_data  (data_a[4])
  );

  cdef_sram_256x256 u_table_a5 (
    .clk        (clk),
    .enable     (enable_a[5]),
    .write      (write_a[5]),
    .address    (chroma_address),
    .write_data (table_data),
    .read_data  (data_a[5])
  );

  cdef_sram_256x256 u_table_a6 (
    .clk        (clk),
    .enable     (enable_a[6]),
    .write      (write_a[6]),
    .address    (chroma_address),
    .write_data (table_data),
    .read_data  (data_a[6])
  );

  cdef_sram_256x256 u_table_a7 (
    .clk        (clk),
    .enable     (enable_a[7]),
    .write      (write_a[7]),
    .address    (chroma_address),
    .write_data (table_data),
    .read_data  (data_a[7])
  );

  // Bank B
  cdef_sram_256x256 u_table_b0 (
    .clk        (clk),
    .enable     (enable_b[0]),
    .write      (write_b[0]),
    .address    (luma_address),
    .write_data (table_data),
    .read_data  (data_b[0])
  );

  cdef_sram_256x256 u_table_b1 (
    .clk        (clk),
    .enable     (enable_b[1]),
    .write      (write_b[1]),
    .address    (luma_address),
    .write_data (table_data),
    .read_data  (data_b[1])
  );

  cdef_sram_256x256 u_table_b2 (
    .clk        (clk),
    .enable     (enable_b[2]),
    .write      (write_b[2]),
    .address    (luma_address),
    .write_data (table_data),
    .read_data  (data_b[2])
  );

  cdef_sram_256x256 u_table_b3 (
    .clk        (clk),
    .enable     (enable_b[3]),
    .write      (write_b[3]),
    .address    (luma_address),
    .write_data (table_data),
    .read_data  (data_b[3])
  );

  cdef_sram_256x256 u_table_b4 (
    .clk        (clk),
    .enable     (enable_b[4]),
    .write      (write_b[4]),
    .address    (chroma_address),
    .write_data (table_data),
    .read_data  (data_b[4])
  );

  cdef_sram_256x256 u_table_b5 (
    .clk        (clk),
    .enable     (enable_b[5]),
    .write      (write_b[5]),
    .address    (chroma_address),
    .write_data (table_data),
    .read_data  (data_b[5])
  );

  cdef_sram_256x256 u_table_b6 (
    .clk        (clk),
    .enable     (enable_b[6]),
    .write      (write_b[6]),
    .address    (chroma_address),
    .write_data (table_data),
    .read_data  (data_b[6])
  );

  cdef_sram_256x256 u_table_b7 (
    .clk        (clk),
    .enable     (enable_b[7]),
    .write      (write_b[7]),
    .address    (chroma_address),
    .write_data (table_data),
    .read_data  (data_b[7])
  );

  // Register one-hot selects for each bank. A bank not read selects
  // nothing and gives zero, so the banks merge with an OR.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      luma_select_a[m] <= read_enable && !read_bank && read_luma_macro == 2'(m);
      luma_select_b[m] <= read_enable && read_bank && read_luma_macro == 2'(m);
      chroma_select_a[m] <= chroma_enable && !chroma_bank && chroma_macro == 2'(m);
      chroma_select_b[m] <= chroma_enable && chroma_bank && chroma_macro == 2'(m);
    end
    for (int w = 0; w < 16; w++) begin
      word_select_a[w] <= read_enable && !read_bank && read_luma_word == 4'(w);
      word_select_b[w] <= read_enable && read_bank && read_luma_word == 4'(w);
    end
  end

  // Pick the luma word at its bank
  always_comb begin
    word_a = '0;
    word_b = '0;
    for (int m = 0; m < 4; m++) begin
      for (int w = 0; w < 16; w++) begin
        word_a = word_a | (data_a[m][16*w +: 16] & {16{luma_select_a[m] && word_select_a[w]}});
        word_b = word_b | (data_b[m][16*w +: 16] & {16{luma_select_b[m] && word_select_b[w]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    luma_a <= word_a;
    luma_b <= word_b;
  end

  // Pick the chroma macro
  always_comb begin
    chroma_a = '0;
    chroma_b = '0;
    for (int m = 0; m < 4; m++) begin
      chroma_a = chroma_a | (data_a[4+m] & {256{chroma_select_a[m]}});
      chroma_b = chroma_b | (data_b[4+m] & {256{chroma_select_b[m]}});
    end
  end

  // Merge the banks
  assign luma_data = luma_a | luma_b;
  assign chroma_data = chroma_a | chroma_b;

endmodule
