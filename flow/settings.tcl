# Layout settings of cdef_search

# Kit
set design cdef_search
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set memory_cells {fakeram7_256x256 fakeram_256x128 fakeram7_256x32}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Aged slow corner, the corner that placement times
set aged_lib_dir [expr {[info exists ::env(AGED_LIB_DIR)] ? $::env(AGED_LIB_DIR) : "build/lib"}]
set lib_families {SEQ INVBUF SIMPLE AO OA}
set lib_flavours {LVT SLVT RVT}

# Cells
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop_pattern {DFFHQNx*_ASAP7_75t_*}
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFF*_ASAP7_75t_SL SDF* ICG* *_ASAP7_75t_R}

# Floorplan: the outline, fixed at RTL freeze at 56% starting utilisation
# with the SRAMs. It is given as numbers, so a netlist that differs by a few
# cells keeps its east edge and pins.
set utilisation 0.56
set utilisation_window {52 62}
set core_rows 1298
set core_width 339.984

# Floorplan: macros stand in y on multiples of 2.16 um, where the rows
# (0.27 um) and the M4 tracks of their pins (0.048 um from 0.012) meet. The
# pitch leaves 2.4 um between stacked macros, because with 0.24 um the gcell
# at each joint's clk pin corner overflowed on horizontal tracks.
set macro_stack 4
set macro_stack_pitch 86.4
set macro_grid_y 2.16
set macro_pin_tracks {0.012 0.048}

# Floorplan: bands west to east, in um, of the plan's 305.5 um outline.
# Logic bands take up what the outline gives beyond the macro columns. The
# channel of each table pair is 3 um wider than the plan's 22 um, because
# global routing overflowed by a track or two beside the joints of table
# pair B, where the pins of both columns and the SRAM clock feeds meet.
set band_west 14.0
set band_buffer 17.0
set band_datapath 49.0
set band_pair 91.5
set band_channel 25.0
set band_selector 31.5
set band_east 17.0

# Floorplan: keep-outs around every macro
set macro_halo 2.0
set memory_grid_halo 1.0

# Floorplan: placement blockages in um beside the pin edge of each joint
# between stacked macros, reaching below and above the joint
set joint_keepout_width 6.0
set joint_keepout_below 10.0
set joint_keepout_above 24.0

# Floorplan: taps
set tap_distance 20

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {recon_* source_*}
set pins_east {preset_*}
set pins_south {ring_* clk rst_n scan_*}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 25.0
set mesh_width 1.6
set mesh_pitch 25.0
set via67_cut_pitch 0.078
set via89_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set core_chains 16
set ring_chains 1
set sync_modules {cdef_sync cdef_reset_sync}

# Placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L
set place_seed 1

# Routing. Signals stay within M1 to M7; the router starts at M2 because M1
# holds the cells' pins
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set clock_trunk_layers {M6 M7}

# Corners from the clock tree on: the aged slow library, and the kit's fast
# and typical ones. Every scene gets the SRAMs' typical view.
set slow_corner SS_aged
set fast_corner FF
set kit_lib_dir $platform_dir/lib/NLDM
set kit_lib_dates {INVBUF 220122 SEQ 220123 SIMPLE 211120 AO 211120 OA 211120}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
# The routed tree's edges came out 1.3 to 1.8 times the builder's estimate,
# so it aims at 28 ps for the 50 ps limit
set clock_max_slew 28
set clock_max_skew 30
set memory_clock_lead 50
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_clock_buffer_delay 35
set memory_clock_reach 20
set memory_clock_step 40
set memory_clock_stage_delay 30
set memory_clock_max_stages 6
set hold_margin 12

# Global and detailed routing
set route_layer_adjustment {M2 0.3 M3 0.25 M4 0.1 M5 0.1 M6 0.0 M7 0.0}

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
