// Best so far store

module cdef_best_store (
  input  logic        clk,
  input  logic        read_even,
  input  logic        read_odd,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [8:0]  write_superblock,
  input  logic [22:0] write_word,
  output logic [22:0] even_word,
  output logic [22:0] odd_word
);

  logic        write_even;
  logic        write_odd;
  logic [7:0]  even_address;
  logic [7:0]  odd_address;
  logic [31:0] write_data;
  // The macro is wider than the word
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] even_data;
  logic [31:0] odd_data;
  // verilator lint_on UNUSEDSIGNAL

  // Give a write its macro, the read keeps the other one
  assign write_even = write_enable && !write_superblock[0];
  assign write_odd = write_enable && write_superblock[0];
  assign even_address = write_even ? write_superblock[8:1] : read_address;
  assign odd_address = write_odd ? write_superblock[8:1] : read_address;
  assign write_data = {9'd0, write_word};

  cdef_sram_256x32 u_best_even (
    .clk        (clk),
    .enable     (write_even || read_even),
    .write      (write_even),
    .address    (even_address),
    .write_data (write_data),
    .read_data  (even_data)
  );

  cdef_sram_256x32 u_best_odd (
    .clk        (clk),
    .enable     (write_odd || read_odd),
    .write      (write_odd),
    .address    (odd_address),
    .write_data (write_data),
    .read_data  (odd_data)
  );

  assign even_word = even_data[22:0];
  assign odd_word = odd_data[22:0];

endmodule
