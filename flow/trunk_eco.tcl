# Clock trunk stage of cdef_search

source $::env(FLOW_DIR)/settings.tcl
set out $::env(STAGE_OUT)

proc say {text} {
  puts "trunk_eco: $text"
  flush stdout
}

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# Read the trunk nets that the trunk report found off M6 and M7
# The router can leave a trunk net on the signal layers where its pins lie
# close together or where another net holds the M6 track ahead. Each such
# net loses all of its wiring and is routed again, held to M6 and M7 beyond
# the ways into its pins, over the wiring of every other net. No cell is
# added, moved or resized.
set list [open $::env(TRUNK_LIST)]
set eco_nets [regexp -all -inline {\S+} [read $list]]
close $list
say "[llength $eco_nets] trunk nets to route again: [join $eco_nets {, }]"

set nets {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "trunk_eco: no net $name in $::env(FINAL_DB)"
  }
  if {[$net getWire] eq "NULL"} {
    error "trunk_eco: net $name has no wiring in $::env(FINAL_DB)"
  }
  lappend nets $net
}

# Route the listed nets again on the trunk layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[llength $nets]} {
  set_net_routing -layers [join $clock_trunk_layers -] [get_nets $eco_nets]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $out/drc.rpt -verbose 1 -first_nets $eco_nets -no_timing
}
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
say "$violations router violations"
set faults [check_wiring]
say "$faults wiring faults"

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
set fillers {}
foreach cell $filler_cells {
  foreach flavour {L SL R} {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $out/6_final_logic.v
say "wrote 6_final.odb, 6_final.def, 6_final.v and 6_final_logic.v"
if {$violations > 0 || $faults > 0} {
  error "trunk_eco: $violations router violations and $faults wiring faults left"
}
