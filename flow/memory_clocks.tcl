# Clock lead of each SRAM over the registers that launch its inputs, on the
# routed and extracted design, func mode at the slow corner. The lead is the
# mean clock arrival at the launching registers less the arrival at the SRAM's
# clock pin; the plan asks for about memory_clock_lead.

source $::env(FLOW_DIR)/settings.tcl
set stage_corners [list $slow_corner]
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

set report [open $::env(REPORT_OUT) w]
puts $report [format "%-56s %9s %9s %9s %9s %6s" SRAM clk_pin launch_min launch_mean lead registers]
set leads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_cells} continue
  set name [$inst getName]
  set launch {}
  foreach pin [get_pins [list $name/addr_in* $name/we_in $name/ce_in $name/wd_in\[0\]]] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property [get_cells -of_objects $start] is_sequential]} {
        lappend launch [get_full_name $start]
      }
    }
  }
  set arrivals {}
  foreach pin [get_pins -quiet [lsort -unique $launch]] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "memory_clocks: no launching register found for $name"
  }
  set clock_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set launch_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lead [expr {$launch_mean - $clock_arrival}]
  lappend leads $lead
  puts $report [format "%-56s %9.1f %9.1f %9.1f %9.1f %6d" $name $clock_arrival \
    [tcl::mathfunc::min {*}$arrivals] $launch_mean $lead [llength $arrivals]]
}
close $report
if {[llength $leads] == 0} {
  error "memory_clocks: no SRAM found"
}
puts [format "memory_clocks: %d SRAMs at %s, lead min %.1f ps, mean %.1f ps, max %.1f ps (plan %s ps)" \
  [llength $leads] $slow_corner [tcl::mathfunc::min {*}$leads] \
  [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] [tcl::mathfunc::max {*}$leads] $memory_clock_lead]
