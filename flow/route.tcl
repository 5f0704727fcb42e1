# Routing of cdef_search

source $::env(FLOW_DIR)/settings.tcl
# Time the typical corner too, which sign-off checks for slew
set stage_corners [list $slow_corner TT $fast_corner]
source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_OUT)

# Read the tree and both modes, clocks propagated
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $stage_corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_files $corner]
}
set_mode func
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $dont_use_cells

# Keep signals within M2 to M7 and clock trunks on M6 and M7. The router
# gives the trunk range to clock nets that reach no register or SRAM clock pin,
# so leaf nets route with the signals.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Close the gaps between stacked macros to M2 and M4 beyond 3 um from their
# pin ends. Open, the gaps drew nets that cross the macro columns, and those met the
# pin access of the joint's two macros in the last gcells before their pins.
set macro_gap_open 3.0
set macro_gap_layers {M2 M4}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_open [expr {round($macro_gap_open * $dbu)}]
set closed_gaps 0
foreach lower [$block getInsts] {
  if {![[$lower getMaster] isBlock] || [$lower findITerm clk] eq "NULL"} continue
  set box [$lower getBBox]
  foreach upper [$block getInsts] {
    if {![[$upper getMaster] isBlock] || $upper eq $lower} continue
    set upper_box [$upper getBBox]
    if {[$upper_box xMin] != [$box xMin] || [$upper_box yMin] < [$box yMax]} continue
    if {[$upper_box yMin] - [$box yMax] > round(2 * $macro_halo * $dbu)} continue
    set pin_x [[[$lower findITerm clk] getBBox] xMin]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set x_range [list [expr {[$box xMin] + $gap_open}] [$box xMax]]
    } else {
      set x_range [list [$box xMin] [expr {[$box xMax] - $gap_open}]]
    }
    foreach layer $macro_gap_layers {
      odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
        [lindex $x_range 0] [$box yMax] [lindex $x_range 1] [$upper_box yMin]
    }
    incr closed_gaps
  }
}
puts "route: $closed_gaps gaps between stacked macros closed to [join $macro_gap_layers {, }]"

# Route globally, then stop on any overflow left. The router writes its
# report only when gcells overflow, so an old one must go first.
file delete -force $out/congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose
proc congested_gcells {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set report [open $report_file]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}
puts "route: global route, [congested_gcells $out/congestion.rpt] congested gcells"
write_db $out/5_1_global.odb

# Repair timing on the global routes, rerouting what changes
estimate_parasitics -global_routing
set report_label "global route before repair"
source $::env(FLOW_DIR)/report_scenes.tcl
proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set hold_before [hold_buffers]
file delete -force $out/congestion.rpt
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
puts "route: [expr {[hold_buffers] - $hold_before}] hold buffers added, [hold_buffers] in all"

# Repair slew, load and fanout left by the repairs, with the test ports free
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
set_mode func
repair_design -case_ports
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
detailed_placement
global_route -end_incremental
set overflow [congested_gcells $out/congestion.rpt]
puts "route: global route after repair, $overflow congested gcells"
estimate_parasitics -global_routing
set report_label "global route"
source $::env(FLOW_DIR)/report_scenes.tcl
write_db $out/5_2_repaired.odb
write_def $out/5_2_repaired.def
if {$overflow > 0} {
  error "route: $overflow congested gcells left after global routing"
}

# Route in detail
detailed_route -output_drc $out/drc.rpt -verbose 1
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: detailed route, $violations violations"

# Save before extraction, which drops the router's patches
write_db $out/5_route.odb
write_def $out/5_route.def

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report_label "route"
source $::env(FLOW_DIR)/report_scenes.tcl
report_clock_skew > $out/skew.txt
report_clock_latency > $out/latency.txt
report_checks -path_delay max -group_path_count 20 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 > $out/hold.txt
