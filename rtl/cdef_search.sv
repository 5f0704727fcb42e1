// CDEF strength search engine

module cdef_search #(
  parameter int LANES = 14
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         recon_valid,
  output logic         recon_ready,
  input  logic         recon_first,
  input  logic [127:0] recon_data,
  input  logic         source_valid,
  output logic         source_ready,
  input  logic         source_first,
  input  logic [127:0] source_data,
  output logic         preset_valid,
  input  logic         preset_ready,
  output logic         preset_first,
  output logic         preset_last,
  output logic [63:0]  preset_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic                core_rst_n;
  logic                west_rst_n;
  logic                east_rst_n;
  logic                ring_sync_rst_n;
  logic                clk_datapath;
  logic                clk_select;
  logic                datapath_enable;
  logic                select_enable;

  logic                copy_request;
  logic                copy_ack;
  logic                set_valid;
  logic [9:0]          set_width8;
  logic [9:0]          set_height8;
  logic [15:0]         set_lambda;
  logic [1:0]          set_damping;
  logic                set_enable;
  logic [9:0]          set_sb_count;
  logic                copy_taken;
  logic [7:0]          status_frames;
  logic [15:0]         status_sb_cycles;
  logic [23:0]         status_select_cycles;

  logic                frame_enable;
  logic                frame_start;
  logic                frame_end;
  logic [9:0]          width8;
  logic [9:0]          height8;
  logic [15:0]         lambda;
  logic [1:0]          damping;
  logic [9:0]          sb_count;
  logic                select_start;
  logic                select_done;

  logic                front_recon_ready;
  logic                front_source_ready;
  logic                selection_preset_valid;
  logic                ring_node_valid;

  logic                group_valid;
  logic                group_take;
  logic [9:0]          group_sb;
  logic                group_chroma;
  logic                group_plane_last;
  logic [LANES-1:0]    group_active;
  logic [LANES*8-1:0]  tap_centre;
  logic [LANES*8-1:0]  tap_source;
  logic [LANES*32-1:0] tap_primary;
  logic [LANES*64-1:0] tap_secondary;
  logic [LANES*64-1:0] tap_secondary0;
  logic [LANES*5-1:0]  strength_scale;

  logic                table_write;
  logic [9:0]          table_row;
  logic [2:0]          table_macro;
  logic [255:0]        table_data;
  logic                row_done;

  // Synchronise the resets
  cdef_reset_sync #(
    .STAGES (2)
  ) u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  // Gate the port handshakes from synchronisers of their own
  // The core reset fans out to every register, so the ready and valid gates
  // take copies that are placed at their edges. Each asserts and releases at
  // the same edge as the core's, and the handshakes behind them are low for
  // many cycles after a release.
  cdef_reset_sync #(
    .STAGES (2)
  ) u_west_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (west_rst_n)
  );

  cdef_reset_sync #(
    .STAGES (2)
  ) u_east_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (east_rst_n)
  );

  // Hold the ring in reset for three ring_clk edges after the release
  // One stage and the two retiming flops give the ring master's quiet time
  // of three cycles, and the retiming flops settle a metastable release at
  // 100 MHz.
  cdef_reset_sync #(
    .STAGES (1)
  ) u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // Gate the datapath and selector clocks
  cdef_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  cdef_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  // Register ring
  cdef_ring u_ring (
    .clk                (ring_clk),
    .rst_n              (ring_sync_rst_n),
    .in_valid           (ring_in_valid),
    .in_data            (ring_in_data),
    .out_valid          (ring_node_valid),
    .out_data           (ring_out_data),
    .copy_request       (copy_request),
    .copy_ack           (copy_ack),
    .set_valid          (set_valid),
    .set_width8         (set_width8),
    .set_height8        (set_height8),
    .set_lambda         (set_lambda),
    .set_damping        (set_damping),
    .set_enable         (set_enable),
    .set_sb_count       (set_sb_count),
    .copy_taken         (copy_taken),
    .core_frames        (status_frames),
    .core_sb_cycles     (status_sb_cycles),
    .core_select_cycles (status_select_cycles)
  );

  // Frame control
  cdef_frame_ctrl u_frame_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ring_rst_n           (ring_sync_rst_n),
    .copy_request         (copy_request),
    .copy_ack             (copy_ack),
    .set_valid            (set_valid),
    .set_width8           (set_width8),
    .set_height8          (set_height8),
    .set_lambda           (set_lambda),
    .set_damping          (set_damping),
    .set_enable           (set_enable),
    .set_sb_count         (set_sb_count),
    .copy_taken           (copy_taken),
    .status_frames        (status_frames),
    .status_sb_cycles     (status_sb_cycles),
    .status_select_cycles (status_select_cycles),
    .frame_enable         (frame_enable),
    .frame_start          (frame_start),
    .frame_end            (frame_end),
    .row_done             (row_done),
    .select_start         (select_start),
    .select_done          (select_done),
    .width8               (width8),
    .height8              (height8),
    .lambda               (lambda),
    .damping              (damping),
    .sb_count             (sb_count),
    .datapath_enable      (datapath_enable),
    .select_enable        (select_enable)
  );

  // Front end
  cdef_front #(
    .LANES (LANES)
  ) u_front (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .recon_valid      (recon_valid),
    .recon_ready      (front_recon_ready),
    .recon_first      (recon_first),
    .recon_data       (recon_data),
    .source_valid     (source_valid),
    .source_ready     (front_source_ready),
    .source_first     (source_first),
    .source_data      (source_data),
    .frame_enable     (frame_enable),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .width8           (width8),
    .height8          (height8),
    .group_valid      (group_valid),
    .group_take       (group_take),
    .group_sb         (group_sb),
    .group_chroma     (group_chroma),
    .group_plane_last (group_plane_last),
    .group_active     (group_active),
    .tap_centre       (tap_centre),
    .tap_source       (tap_source),
    .tap_primary      (tap_primary),
    .tap_secondary    (tap_secondary),
    .tap_secondary0   (tap_secondary0),
    .strength_scale   (strength_scale)
  );

  // Lanes, error tree and accumulators
  cdef_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk              (clk_datapath),
    .rst_n            (core_rst_n),
    .damping          (damping),
    .group_valid      (group_valid),
    .group_take       (group_take),
    .group_sb         (group_sb),
    .group_chroma     (group_chroma),
    .group_plane_last (group_plane_last),
    .group_active     (group_active),
    .tap_centre       (tap_centre),
    .tap_source       (tap_source),
    .tap_primary      (tap_primary),
    .tap_secondary    (tap_secondary),
    .tap_secondary0   (tap_secondary0),
    .strength_scale   (strength_scale),
    .table_write      (table_write),
    .table_row        (table_row),
    .table_macro      (table_macro),
    .table_data       (table_data),
    .row_done         (row_done)
  );

  // Error tables, selector and preset output
  cdef_selection u_selection (
    .clk          (clk),
    .select_clk   (clk_select),
    .rst_n        (core_rst_n),
    .table_write  (table_write),
    .table_row    (table_row),
    .table_macro  (table_macro),
    .table_data   (table_data),
    .start        (select_start),
    .sb_count     (sb_count),
    .lambda       (lambda),
    .preset_valid (selection_preset_valid),
    .preset_ready (preset_ready),
    .preset_first (preset_first),
    .preset_last  (preset_last),
    .preset_data  (preset_data),
    .done         (select_done)
  );

  // Drop readies and valids with their reset
  assign recon_ready    = front_recon_ready && west_rst_n;
  assign source_ready   = front_source_ready && west_rst_n;
  assign preset_valid   = selection_preset_valid && east_rst_n;
  assign ring_out_valid = ring_node_valid && ring_sync_rst_n;

  // Scan chains are stitched in the layout
  assign scan_out = 17'd0;

endmodule
