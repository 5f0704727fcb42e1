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

# Make one SRAM's clock buffer take 150 ps, to show that the check fails
if {[info exists ::env(MEMORY_CLOCK_FAULT)] && $::env(MEMORY_CLOCK_FAULT) ne ""} {
  set driver [[[[$block findInst $::env(MEMORY_CLOCK_FAULT)] findITerm clk] getNet] getFirstOutput]
  set late_buffer [[$driver getInst] getName]
  set_assigned_delay -cell -from $late_buffer/A -to $late_buffer/Y 150
  puts "memory_clocks: fault, $late_buffer takes 150 ps"
}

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
set lead_min [tcl::mathfunc::min {*}$leads]
set lead_mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
puts [format "memory_clocks: %d SRAMs at %s, lead min %.1f ps, mean %.1f ps, max %.1f ps (plan %s ps)" \
  [llength $leads] $slow_corner $lead_min $lead_mean [tcl::mathfunc::max {*}$leads] $memory_clock_lead]

# Pass when no SRAM is clocked after its launching registers and the mean
# lead lies within memory_lead_spread of the plan's
set memory_lead_spread 15
if {$lead_min <= 0} {
  puts "memory_clocks: FAIL an SRAM is clocked [format %.1f [expr {-$lead_min}]] ps after its launching registers"
  exit 1
}
if {abs($lead_mean - $memory_clock_lead) > $memory_lead_spread} {
  puts "memory_clocks: FAIL mean lead [format %.1f $lead_mean] ps is more than $memory_lead_spread ps from $memory_clock_lead ps"
  exit 1
}
puts "memory_clocks: PASS"
