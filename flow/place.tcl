# Placement of cdef_search

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set out $::env(STAGE_OUT)

# Read the floorplan and the functional constraints
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place once to learn where the flops lie
global_placement -density $place_density -random_seed $place_seed
write_db $out/3_1_first_place.odb
write_def $out/3_1_first_place.def

# Stitch the chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl
write_db $out/3_2_stitched.odb
write_def $out/3_2_stitched.def

# Place again from there, now for timing
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# Buffer every port that switches, so that no port meets logic directly.
# The port registers stay where timing-driven placement put them.
buffer_ports -inputs
buffer_ports -outputs

# Buffer the test ports by hand, since buffer_ports leaves out inputs under
# case analysis. Keep the buffers, which the repairs would otherwise remove.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_mode scan_en} {
  set pin_box [[$block findBTerm $port] getBBox]
  set location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) + 1.0}]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net $port -location $location -buffer_name ${port}_port]
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }
  set_dont_touch [get_cells $buffer_name]
}

# Repair slew, load and fanout with the test ports free. Case analysis hides
# the slew of their nets, which sign-off checks in every mode.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -case_ports
read_sdc $::env(FUNC_SDC)
detailed_placement

# Report the scan_en buffer tree
set loads 0
set buffers 0
set depth 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr loads
      }
    }
  }
  set nets $next
  incr depth
}
puts "place: scan_en reaches $loads pins through $buffers buffers, $depth levels"

# Report what placement alone reaches, then repair setup at the aged corner
estimate_parasitics -placement
puts [format "place: before repair, setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# Check the macros and the supplies
source $::env(FLOW_DIR)/check_macros.tcl
source $::env(FLOW_DIR)/check_supplies.tcl

# Save
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
write_verilog -remove_cells [list $tap_cell] $out/3_place_logic.v

# Report timing at the aged slow corner
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
