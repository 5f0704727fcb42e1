# Floorplan of cdef_search

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set out $::env(STAGE_OUT)

# Read the synthesized netlist and the functional constraints
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $dont_use_cells

# Sum the cell area with every plain flop at the scan flop's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match $plain_flop_pattern [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Lay out the frozen outline and report its starting utilisation
set core_height [expr {$core_rows * $row_height}]
set start_utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 (%d flops at scan area), macros %.1f um2, outline %.3f x %.3f um, %.2f%% utilisation" \
  $cell_area $flops $macro_area $core_width $core_height $start_utilisation]
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Share the width left by the macro columns among the logic bands
set macro_columns [expr {$band_buffer + 2 * $band_pair}]
set logic_plan [expr {$band_west + $band_datapath + $band_selector + $band_east}]
set scale [expr {($core_width - $macro_columns) / $logic_plan}]
set west_width [expr {$band_west * $scale}]
set datapath_width [expr {$band_datapath * $scale}]
set selector_width [expr {$band_selector * $scale}]
set east_width [expr {$band_east * $scale}]
set buffer_x $west_width
set pair_a_x [expr {$buffer_x + $band_buffer + $datapath_width}]
set selector_x [expr {$pair_a_x + $band_pair}]
set pair_b_x [expr {$selector_x + $selector_width}]
puts [format "floorplan: bands west %.2f, buffer %.2f, datapath %.2f, pair A %.2f, selector %.2f, pair B %.2f, east %.2f um" \
  $west_width $band_buffer $datapath_width $band_pair $selector_width $band_pair $east_width]

# Find each macro by its master and the token of its instance name
proc find_macro {master token} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [lsearch -exact [split [$inst getName] "./"] $token] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master named $token"
  }
  return [lindex $found 0]
}

# Snap to the sites in x and to rows and M4 tracks in y
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Stack the table and buffer macros, centred in the height
set table_master [[ord::get_db] findMaster fakeram7_256x256]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set stack_y [snap [expr {($core_height - ($macro_stack - 1) * $macro_stack_pitch - $table_height) / 2}] $macro_grid_y]
proc place_stack {master tokens x orientation} {
  global stack_y macro_stack_pitch site_width
  set x [snap $x $site_width]
  foreach token $tokens {
    set inst [find_macro $master $token]
    place_macro -macro_name [$inst getName] -location [list $x $stack_y] -orientation $orientation -exact
    set stack_y [expr {$stack_y + $macro_stack_pitch}]
  }
  set stack_y [expr {$stack_y - [llength $tokens] * $macro_stack_pitch}]
}

# Place the input buffer, pins east
place_stack fakeram_256x128 {u_buffer_ram0 u_buffer_ram1 u_buffer_ram2 u_buffer_ram3} $buffer_x MY

# Place table pair A: luma pins east, chroma pins west, facing the channel
place_stack fakeram7_256x256 {u_table_a0 u_table_a1 u_table_a2 u_table_a3} $pair_a_x MY
place_stack fakeram7_256x256 {u_table_a4 u_table_a5 u_table_a6 u_table_a7} \
  [expr {$pair_a_x + $table_width + $band_channel}] R0

# Place table pair B alike
place_stack fakeram7_256x256 {u_table_b0 u_table_b1 u_table_b2 u_table_b3} $pair_b_x MY
place_stack fakeram7_256x256 {u_table_b4 u_table_b5 u_table_b6 u_table_b7} \
  [expr {$pair_b_x + $table_width + $band_channel}] R0

# Place best so far against the west side of the selector band, pins east, so
# that its rows stay whole on the east side. Both stand on the grid of rows and
# M4 tracks, one above the other at the middle of the height.
set best_master [[ord::get_db] findMaster fakeram7_256x32]
set best_pitch [expr {ceil([$best_master getHeight] / double($dbu) / $macro_grid_y) * $macro_grid_y}]
set best_x [snap [expr {$selector_x + 2 * $macro_halo}] $site_width]
set best_y [snap [expr {$core_height / 2 - $best_pitch}] $macro_grid_y]
foreach token {u_best_even u_best_odd} {
  set inst [find_macro fakeram7_256x32 $token]
  place_macro -macro_name [$inst getName] -location [list $best_x $best_y] -orientation MY -exact
  set best_y [expr {$best_y + $best_pitch}]
}

# Fix the macros and give each its keep-out
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Keep cells off the pin edges where two stacked macros meet. Global routing
# overflowed there, at the table B column's joints, because the pins of both
# macros and the cells beside them all draw on the same few gcells. The
# blockages are soft because the row ends' fixed taps lie under them.
set joint_blockages 0
foreach lower [$block getInsts] {
  if {![[$lower getMaster] isBlock] || [$lower findITerm clk] eq "NULL"} continue
  set box [$lower getBBox]
  foreach upper [$block getInsts] {
    if {![[$upper getMaster] isBlock] || $upper eq $lower} continue
    set upper_box [$upper getBBox]
    if {[$upper_box xMin] != [$box xMin] || [$upper_box yMin] < [$box yMax]} continue
    if {[$upper_box yMin] - [$box yMax] > 2 * $halo} continue
    set pin_x [[[$lower findITerm clk] getBBox] xMin]
    set joint [expr {([$box yMax] + [$upper_box yMin]) / 2.0 / $dbu}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set edge [expr {[$box xMin] / double($dbu)}]
      set x_range [list [expr {$edge - $joint_keepout_width}] $edge]
    } else {
      set edge [expr {[$box xMax] / double($dbu)}]
      set x_range [list $edge [expr {$edge + $joint_keepout_width}]]
    }
    create_blockage -soft -region [list [lindex $x_range 0] [expr {$joint - $joint_keepout_below}] \
      [lindex $x_range 1] [expr {$joint + $joint_keepout_above}]]
    incr joint_blockages
  }
}
puts "floorplan: $joint_blockages placement blockages at the pin edges of stacked macros"

# Cut the rows at the keep-outs and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source $::env(FLOW_DIR)/pdn.tcl

# Close the south edge to pins over the M5 straps. A pin there on M5 touched
# the VSS strap beside it (rst_n), and the router cannot move pins.
set pin_clearance [expr {$m5_width / 2 + 0.1}]
set strap_exclusions {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $pin_layer_vertical || [$wire yMin] > 2 * $dbu} continue
      set low [expr {[$wire xMin] / double($dbu) - $pin_clearance}]
      set high [expr {[$wire xMax] / double($dbu) + $pin_clearance}]
      lappend strap_exclusions -exclude [format "bottom:%.3f-%.3f" $low $high]
    }
  }
}
puts "floorplan: [expr {[llength $strap_exclusions] / 2}] M5 straps kept clear of pins"

# Place the pins by interface edge, clk at the middle of the south edge
set clock_x [expr {$core_width / 2}]
foreach {flag region} $strap_exclusions {
  lassign [split [lindex [split $region :] 1] -] low high
  if {$clock_x > $low && $clock_x < $high} {
    set clock_x [expr {$high + $site_width}]
  }
}
set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:*
set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:*
set_io_pin_constraint -pin_names [get_ports $pins_south] -region bottom:*
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10 \
  {*}$strap_exclusions

# Swap the flops for scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Connect the supplies of every cell
global_connect

# Check the macros and the supplies
source $::env(FLOW_DIR)/check_macros.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
write_verilog $out/2_floorplan.v
