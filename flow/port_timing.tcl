# Port timing of the final layout

source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set stage_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl

# Read the final design with the SDC and parasitics of the timing model
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_DIR)/rc.tcl
read_spef $::env(VIEW_SPEF)
puts "port_timing: $corner setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

# Write arrival and slack of each port and edge, INF where no path is timed
set properties {}
foreach kind {arrival slack} {
  foreach delay {max min} {
    foreach edge {rise fall} {
      lappend properties ${kind}_${delay}_${edge}
    }
  }
}
set report [open $::env(REPORT_OUT) w]
puts $report "port direction $properties"
set count 0
foreach object [get_ports *] {
  set values [list [get_full_name $object] [get_property $object direction]]
  foreach property $properties {
    lappend values [get_property $object $property]
  }
  puts $report [join $values " "]
  incr count
}
close $report
puts "port_timing: wrote $count ports to $::env(REPORT_OUT)"

# Write the constraints that timed them, for the view check
write_sdc [file rootname $::env(REPORT_OUT)].sdc
puts "port_timing: wrote [file rootname $::env(REPORT_OUT)].sdc"
