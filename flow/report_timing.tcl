# Placed timing report

set reports $::env(STAGE_OUT)

# Fail on an endpoint that no constraint reaches
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set unconstrained [string trim $unconstrained]
if {$unconstrained ne ""} {
  puts $unconstrained
  error "report_timing: check_setup is not clean"
}
puts "report_timing: check_setup clean"

# Summarise setup, hold and utilisation
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr cells
}
set summary [open $reports/summary.txt w]
foreach {label value} [list \
  setup_wns_ps [worst_slack -max] \
  setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] \
  hold_tns_ps [total_negative_slack -min] \
  instances $cells \
  utilisation_pct [expr {100.0 * $used / $core_area}]] {
  puts $summary [format "%-16s %.2f" $label $value]
  puts [format "report_timing: %-16s %.2f" $label $value]
}
close $summary

# List the worst setup paths by the units they join
proc unit {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set path [split [lindex [split $name /] 0] .]
  set top [lindex $path 0]
  if {$top ni {u_front u_datapath u_selection} || [llength $path] < 3} {
    return $top
  }
  if {[string match "*lane*" [lindex $path 1]]} {
    return "$top.lanes"
  }
  return "$top.[lindex $path 1]"
}
set worst [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set key "[unit [get_property $end startpoint]] -> [unit [get_property $end endpoint]]"
  set slack [get_property $end slack]
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack 1 [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  } else {
    dict set worst $key [lreplace [dict get $worst $key] 1 1 [expr {[lindex [dict get $worst $key] 1] + 1}]]
  }
}
set table [open $reports/paths_by_unit.txt w]
puts $table [format "%-60s %10s %6s  %s" "start unit -> end unit" "slack" "ends" "worst path"]
dict for {key entry} $worst {
  lassign $entry slack ends from to
  puts $table [format "%-60s %10.1f %6d  %s -> %s" $key $slack $ends $from $to]
}
close $table

# Write the full reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area
