# Slack and limits in every scene

set scene_modes {}
foreach corner $stage_corners {
  lappend scene_modes $corner func
}
foreach corner $stage_corners {
  lappend scene_modes shift_$corner shift
}
set label [string map {" " _} $report_label]
set summary [open $::env(STAGE_OUT)/scenes_$label.txt w]
puts $summary [format "%-14s %-6s %10s %12s %10s %12s" scene mode setup_wns setup_tns hold_wns hold_tns]
foreach {scene mode} $scene_modes {
  set line [format "%-14s %-6s %10.1f %12.1f %10.1f %12.1f" $scene $mode \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts "$report_label: $line"
}
close $summary

# Count the slew and load misses with the test ports free. Case analysis
# hides the slew of their nets, which sign-off checks in every mode.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
set_mode func
set limits [open $::env(STAGE_OUT)/limits_$label.txt w]
puts $limits [format "%-14s %10s %10s" scene slew capacitance]
foreach {scene mode} $scene_modes {
  set counts {}
  foreach check {max_slew max_capacitance} {
    set file $::env(STAGE_OUT)/${check}_${label}_$scene.txt
    report_check_types -$check -violators -scenes $scene > $file
    set report [open $file]
    lappend counts [regexp -all -line {VIOLATED} [read $report]]
    close $report
  }
  set line [format "%-14s %10d %10d" $scene {*}$counts]
  puts $limits $line
  puts "$report_label limits: $line"
}
close $limits
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
