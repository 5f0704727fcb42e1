# Slack in every scene

set scene_modes {SS_aged func FF func shift_SS_aged shift shift_FF shift}
set summary [open $::env(STAGE_OUT)/scenes_[string map {" " _} $report_label].txt w]
puts $summary [format "%-14s %-6s %10s %12s %10s %12s" scene mode setup_wns setup_tns hold_wns hold_tns]
foreach {scene mode} $scene_modes {
  set line [format "%-14s %-6s %10.1f %12.1f %10.1f %12.1f" $scene $mode \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts "$report_label: $line"
}
close $summary
