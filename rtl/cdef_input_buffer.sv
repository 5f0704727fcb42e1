// Input buffer

module cdef_input_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic [9:0]   width8,
  input  logic [9:0]   height8,
  input  logic         recon_valid,
  input  logic [127:0] recon_data,
  output logic         recon_take,
  input  logic         source_valid,
  input  logic [127:0] source_data,
  output logic         source_take,
  input  logic         tap_read,
  input  logic [9:0]   tap_address,
  output logic [127:0] tap_read_data,
  input  logic         direction_read,
  input  logic [9:0]   direction_address,
  output logic         direction_grant,
  output logic [127:0] direction_read_data,
  input  logic         luma_release,
  input  logic         chroma_release,
  output logic         luma_tag,
  output logic         chroma_tag,
  output logic [6:0]   recon_luma_progress,
  output logic [6:0]   recon_chroma_progress,
  output logic [6:0]   source_luma_progress,
  output logic [6:0]   source_chroma_progress
);

  logic         recon_write;
  logic [1:0]   recon_macro;
  logic [7:0]   recon_address;
  logic [127:0] recon_word;
  logic         recon_grant;
  logic         source_write;
  logic [1:0]   source_macro;
  logic [7:0]   source_address;
  logic [127:0] source_word;
  logic         source_grant;

  logic [3:0]   tap_hit;
  logic [3:0]   direction_hit;
  logic [3:0]   recon_hit;
  logic [3:0]   source_hit;
  logic [3:0]   ram_enable;
  logic [3:0]   ram_write;
  logic [7:0]   ram_address [4];
  logic [127:0] ram_write_data [4];
  logic [127:0] ram_read_data [4];
  logic [1:0]   tap_macro_late;
  logic [1:0]   direction_macro_late;

  // Unpack both streams into rows
  cdef_unpack #(
    .BORDER        (1),
    .LUMA_BASE     (0),
    .LUMA_STRIDE   (5),
    .CHROMA_BASE   (85),
    .CHROMA_STRIDE (3),
    .CR_OFFSET     (36)
  ) u_recon_unpack (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .width8          (width8),
    .height8         (height8),
    .in_valid        (recon_valid),
    .in_data         (recon_data),
    .in_take         (recon_take),
    .luma_tag        (luma_tag),
    .chroma_tag      (chroma_tag),
    .luma_release    (luma_release),
    .chroma_release  (chroma_release),
    .write_valid     (recon_write),
    .write_macro     (recon_macro),
    .write_address   (recon_address),
    .write_data      (recon_word),
    .write_grant     (recon_grant),
    .luma_progress   (recon_luma_progress),
    .chroma_progress (recon_chroma_progress)
  );

  cdef_unpack #(
    .BORDER        (0),
    .LUMA_BASE     (139),
    .LUMA_STRIDE   (4),
    .CHROMA_BASE   (203),
    .CHROMA_STRIDE (2),
    .CR_OFFSET     (32)
  ) u_source_unpack (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .width8          (width8),
    .height8         (height8),
    .in_valid        (source_valid),
    .in_data         (source_data),
    .in_take         (source_take),
    .luma_tag        (luma_tag),
    .chroma_tag      (chroma_tag),
    .luma_release    (luma_release),
    .chroma_release  (chroma_release),
    .write_valid     (source_write),
    .write_macro     (source_macro),
    .write_address   (source_address),
    .write_data      (source_word),
    .write_grant     (source_grant),
    .luma_progress   (source_luma_progress),
    .chroma_progress (source_chroma_progress)
  );

  // Flip a region's owner when the tap generator releases it
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      luma_tag <= 1'b0;
      chroma_tag <= 1'b0;
    end else begin
      if (luma_release) begin
        luma_tag <= !luma_tag;
      end
      if (chroma_release) begin
        chroma_tag <= !chroma_tag;
      end
    end
  end

  // Arbitrate each macro: tap read, direction read, reconstruction write, source write
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tap_hit[m] = tap_read && (tap_address[9:8] == 2'(m));
      direction_hit[m] = direction_read && (direction_address[9:8] == 2'(m));
      recon_hit[m] = recon_write && (recon_macro == 2'(m));
      source_hit[m] = source_write && (source_macro == 2'(m));
      ram_enable[m] = tap_hit[m] || direction_hit[m] || recon_hit[m] || source_hit[m];
      ram_write[m] = !tap_hit[m] && !direction_hit[m] && (recon_hit[m] || source_hit[m]);
      if (tap_hit[m]) begin
        ram_address[m] = tap_address[7:0];
      end else if (direction_hit[m]) begin
        ram_address[m] = direction_address[7:0];
      end else if (recon_hit[m]) begin
        ram_address[m] = recon_address;
      end else begin
        ram_address[m] = source_address;
      end
      ram_write_data[m] = recon_hit[m] ? recon_word : source_word;
    end
  end

  assign direction_grant = direction_read && !tap_hit[direction_address[9:8]];
  assign recon_grant = recon_write && !tap_hit[recon_macro] && !direction_hit[recon_macro];
  assign source_grant = source_write && !tap_hit[source_macro] && !direction_hit[source_macro] && !recon_hit[source_macro];

  // Macros
  cdef_sram_256x128 u_buffer_ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  cdef_sram_256x128 u_buffer_ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  cdef_sram_256x128 u_buffer_ram2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2]),
    .read_data  (ram_read_data[2])
  );

  cdef_sram_256x128 u_buffer_ram3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data[3]),
    .read_data  (ram_read_data[3])
  );

  // Return read data from the macro each reader used
  always_ff @(posedge clk) begin
    tap_macro_late <= tap_address[9:8];
    direction_macro_late <= direction_address[9:8];
  end

  assign tap_read_data = ram_read_data[tap_macro_late];
  assign direction_read_data = ram_read_data[direction_macro_late];

endmodule
