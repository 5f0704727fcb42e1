# Flow checks on planted faults

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PLACED_DB)
read_sdc $::env(FUNC_SDC)
set ::env(STAGE_OUT) $::env(FAULT_OUT)
set block [ord::get_db_block]
set missed 0

# Run a check that must stop with an error
proc expect_failure {label script} {
  global missed
  if {[catch {uplevel #0 $script} message]} {
    puts "fault_checks: $label caught: $message"
  } else {
    puts "fault_checks: FAIL $label passed unnoticed"
    incr missed
  }
}

# Check the clean design first
source $::env(FLOW_DIR)/check_macros.tcl
source $::env(FLOW_DIR)/check_supplies.tcl

# Plant an unconstrained endpoint: an output without its delay
unset_output_delay -clock clk [get_ports {preset_data[0]}]
expect_failure "unconstrained endpoint" {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  if {[string trim $text] ne ""} {
    error [lindex [split [string trim $text] "\n"] 0]
  }
}

# Plant a macro 1 nm off its pins' tracks. The manufacturing grid of 1 nm
# equals the database unit, so no placement can leave that grid.
set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 1}]
expect_failure "macro off its tracks" {source $::env(FLOW_DIR)/check_macros.tcl}

# Plant two overlapping macros
set other [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 1]
lassign [$other getLocation] other_x other_y
$macro setLocation $other_x $other_y
expect_failure "overlapping macros" {source $::env(FLOW_DIR)/check_macros.tcl}
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# Plant an unconnected supply pin
set cell [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}] 0]
[$cell findITerm VDD] disconnect
expect_failure "unconnected supply pin" {source $::env(FLOW_DIR)/check_supplies.tcl}

if {$missed} {
  puts "fault_checks: FAIL, $missed planted faults passed"
  exit 1
}
puts "fault_checks: PASS, every planted fault was caught"
