// Front end

module cdef_front #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 recon_valid,
  output logic                 recon_ready,
  input  logic                 recon_first,
  input  logic [127:0]         recon_data,
  input  logic                 source_valid,
  output logic                 source_ready,
  input  logic                 source_first,
  input  logic [127:0]         source_data,
  input  logic                 frame_enable,
  output logic                 frame_start,
  input  logic                 frame_end,
  input  logic [9:0]           width8,
  input  logic [9:0]           height8,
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

  logic         pair_first;
  logic         recon_opened;
  logic         source_opened;
  logic [17:0]  recon_total;
  logic [17:0]  source_total;

  logic         recon_buffered;
  logic [127:0] recon_beat;
  logic         recon_take;
  logic         source_buffered;
  logic [127:0] source_beat;
  logic         source_take;

  logic         tap_read;
  logic [9:0]   tap_address;
  logic [127:0] tap_read_data;
  logic         direction_read;
  logic [9:0]   direction_address;
  logic         direction_grant;
  logic [127:0] direction_read_data;
  logic         luma_release;
  logic         chroma_release;
  logic         luma_tag;
  logic         chroma_tag;
  logic [6:0]   recon_luma_progress;
  logic [6:0]   recon_chroma_progress;
  logic [6:0]   source_luma_progress;
  logic [6:0]   source_chroma_progress;

  logic         block_parity;
  logic [6:0]   block_count;
  logic         store_parity;
  logic [5:0]   store_index;
  logic [2:0]   store_direction;
  logic [4:0]   store_scale;
  logic         direction_clock_request;
  logic         direction_clock_enable;
  logic         direction_clk;

  // Count the beats of a frame from its geometry
  logic [9:0]   total_width8;
  logic [9:0]   total_height8;
  logic [7:0]   sb_cols;
  logic [7:0]   sb_rows;
  logic [19:0]  area8;
  logic [16:0]  row_widths;
  logic [16:0]  col_heights;
  logic [13:0]  sb_count;
  logic [17:0]  edge_beats;
  logic [17:0]  corner_beats;

  // Take a cycle per stage, so the totals settle four cycles after the size changes
  always_ff @(posedge clk) begin
    total_width8 <= width8;
    total_height8 <= height8;
    sb_cols <= 8'(({1'b0, width8} + 11'd7) >> 3);
    sb_rows <= 8'(({1'b0, height8} + 11'd7) >> 3);
    area8 <= total_width8 * total_height8;
    row_widths <= 17'(sb_rows) * 17'(total_width8);
    col_heights <= 17'(sb_cols) * 17'(total_height8);
    sb_count <= 14'(sb_rows) * 14'(sb_cols);
    source_total <= 18'(area8 * 20'd6);
    edge_beats <= 18'({row_widths + col_heights, 2'b00});
    corner_beats <= 18'(sb_count * 14'd3);
    recon_total <= source_total + edge_beats + corner_beats;
  end

  // Open the frame when both ports take their first beats
  assign pair_first = recon_valid && recon_first && source_valid && source_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= recon_opened || source_opened;
    end
  end

  cdef_input_port u_recon_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (recon_valid),
    .in_ready     (recon_ready),
    .in_first     (recon_first),
    .in_data      (recon_data),
    .pair_first   (pair_first),
    .frame_enable (frame_enable),
    .frame_end    (frame_end),
    .beat_total   (recon_total),
    .opened       (recon_opened),
    .out_valid    (recon_buffered),
    .out_take     (recon_take),
    .out_data     (recon_beat)
  );

  cdef_input_port u_source_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (source_valid),
    .in_ready     (source_ready),
    .in_first     (source_first),
    .in_data      (source_data),
    .pair_first   (pair_first),
    .frame_enable (frame_enable),
    .frame_end    (frame_end),
    .beat_total   (source_total),
    .opened       (source_opened),
    .out_valid    (source_buffered),
    .out_take     (source_take),
    .out_data     (source_beat)
  );

  cdef_input_buffer u_input_buffer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .restart                (frame_end),
    .width8                 (width8),
    .height8                (height8),
    .recon_valid            (recon_buffered),
    .recon_data             (recon_beat),
    .recon_take             (recon_take),
    .source_valid           (source_buffered),
    .source_data            (source_beat),
    .source_take            (source_take),
    .tap_read               (tap_read),
    .tap_address            (tap_address),
    .tap_read_data          (tap_read_data),
    .direction_read         (direction_read),
    .direction_address      (direction_address),
    .direction_grant        (direction_grant),
    .direction_read_data    (direction_read_data),
    .luma_release           (luma_release),
    .chroma_release         (chroma_release),
    .luma_tag               (luma_tag),
    .chroma_tag             (chroma_tag),
    .recon_luma_progress    (recon_luma_progress),
    .recon_chroma_progress  (recon_chroma_progress),
    .source_luma_progress   (source_luma_progress),
    .source_chroma_progress (source_chroma_progress)
  );

  // Run the direction search only while it has work, and in reset
  assign direction_clock_enable = direction_clock_request || !rst_n || frame_end;

  cdef_clock_gate u_direction_gate (
    .clk         (clk),
    .enable      (direction_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (direction_clk)
  );

  cdef_direction u_direction (
    .clk             (direction_clk),
    .rst_n           (rst_n),
    .restart         (frame_end),
    .width8          (width8),
    .height8         (height8),
    .luma_tag        (luma_tag),
    .luma_progress   (recon_luma_progress),
    .read_request    (direction_read),
    .read_address    (direction_address),
    .read_grant      (direction_grant),
    .read_data       (direction_read_data),
    .store_parity    (store_parity),
    .store_index     (store_index),
    .store_direction (store_direction),
    .store_scale     (store_scale),
    .block_parity    (block_parity),
    .block_count     (block_count),
    .clock_request   (direction_clock_request)
  );

  cdef_tap_gen #(
    .LANES (LANES)
  ) u_tap_gen (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .restart                (frame_end),
    .width8                 (width8),
    .height8                (height8),
    .luma_tag               (luma_tag),
    .chroma_tag             (chroma_tag),
    .recon_luma_progress    (recon_luma_progress),
    .recon_chroma_progress  (recon_chroma_progress),
    .source_luma_progress   (source_luma_progress),
    .source_chroma_progress (source_chroma_progress),
    .read_request           (tap_read),
    .read_address           (tap_address),
    .read_data              (tap_read_data),
    .luma_release           (luma_release),
    .chroma_release         (chroma_release),
    .block_parity           (block_parity),
    .block_count            (block_count),
    .store_parity           (store_parity),
    .store_index            (store_index),
    .store_direction        (store_direction),
    .store_scale            (store_scale),
    .group_valid            (group_valid),
    .group_take             (group_take),
    .group_sb               (group_sb),
    .group_chroma           (group_chroma),
    .group_plane_last       (group_plane_last),
    .group_active           (group_active),
    .tap_centre             (tap_centre),
    .tap_source             (tap_source),
    .tap_primary            (tap_primary),
    .tap_secondary          (tap_secondary),
    .tap_secondary0         (tap_secondary0),
    .strength_scale         (strength_scale)
  );

endmodule
