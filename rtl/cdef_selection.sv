// Preset selection

module cdef_selection (
  input  logic          clk,
  input  logic          select_clk,
  input  logic          rst_n,
  input  logic          table_write,
  input  logic [9:0]    table_row,
  input  logic [2:0]    table_macro,
  input  logic [255:0]  table_data,
  input  logic          start,
  input  logic [9:0]    sb_count,
  input  logic [15:0]   lambda,
  output logic          preset_valid,
  input  logic          preset_ready,
  output logic          preset_first,
  output logic          preset_last,
  output logic [63:0]   preset_data,
  output logic          done
);

  logic          read_enable;
  logic          read_bank;
  logic [7:0]    read_row;
  logic [1:0]    read_luma_macro;
  logic [3:0]    read_luma_word;
  logic [1:0]    read_chroma_macro;
  logic [15:0]   luma_data;
  logic [255:0]  chroma_data;
  logic          result_start;
  logic [25:0]   result_error;
  logic [27:0]   result_cost;
  logic [1:0]    result_count;
  logic [95:0]   result_presets;
  logic          pair_read;
  logic [7:0]    pair_address;
  logic          pair_valid;
  logic [5:0]    pair_index;

  cdef_error_tables u_error_tables (
    .clk               (clk),
    .table_write       (table_write),
    .table_row         (table_row),
    .table_macro       (table_macro),
    .table_data        (table_data),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_luma_macro   (read_luma_macro),
    .read_luma_word    (read_luma_word),
    .read_chroma_macro (read_chroma_macro),
    .luma_data         (luma_data),
    .chroma_data       (chroma_data)
  );

  cdef_selector u_selector (
    .clk               (select_clk),
    .rst_n             (rst_n),
    .start             (start),
    .sb_count          (sb_count),
    .lambda            (lambda),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_luma_macro   (read_luma_macro),
    .read_luma_word    (read_luma_word),
    .read_chroma_macro (read_chroma_macro),
    .luma_data         (luma_data),
    .chroma_data       (chroma_data),
    .result_start      (result_start),
    .result_error      (result_error),
    .result_cost       (result_cost),
    .result_count      (result_count),
    .result_presets    (result_presets),
    .pair_read         (pair_read),
    .pair_address      (pair_address),
    .pair_valid        (pair_valid),
    .pair_index        (pair_index),
    .finish            (done)
  );

  cdef_preset_out u_preset_out (
    .clk            (select_clk),
    .rst_n          (rst_n),
    .sb_count       (sb_count),
    .result_start   (result_start),
    .result_error   (result_error),
    .result_cost    (result_cost),
    .result_count   (result_count),
    .result_presets (result_presets),
    .pair_read      (pair_read),
    .pair_address   (pair_address),
    .pair_valid     (pair_valid),
    .pair_index     (pair_index),
    .preset_valid   (preset_valid),
    .preset_ready   (preset_ready),
    .preset_first   (preset_first),
    .preset_last    (preset_last),
    .preset_data    (preset_data),
    .done           (done)
  );

endmodule
