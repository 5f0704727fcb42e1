# SRAM clock ECO of cdef_search

source $::env(FLOW_DIR)/settings.tcl
set stage_corners [list $slow_corner]
source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_OUT)

proc say {text} {
  puts "memory_eco: $text"
  flush stdout
}

# Read the final design, timed on its extracted wires
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Give the lead of an SRAM's clock over the registers that launch its inputs
proc memory_lead {name} {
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
  if {![llength $arrivals]} {
    error "memory_eco: no launching register found for $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$mean - [get_property [get_pins $name/clk] arrival_max_rise]}]
}

# Give the buffers of an SRAM's own branch, from the SRAM up to the tree
proc branch_buffers {name} {
  set block [ord::get_db_block]
  set buffers {}
  set net [[[$block findInst $name] findITerm clk] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(memory_clock|memory_branch|eco_split)} [$inst getName]]} break
    if {[llength [$net getITerms]] != 2} break
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

# Give the distance in um between two instances' pins
proc pin_distance {from to} {
  global dbu
  lassign [$from getAvgXY] - x1 y1
  lassign [$to getAvgXY] - x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
}

# Choose a buffer to take out of each late SRAM's branch
# The slew round of the ECO splits long clock wires, and a branch that
# cannot reach a tree net near the SRAM gets repeaters, so a late SRAM
# clock has a stage to spare. The SRAM's own buffer stays, and so does the
# top of the branch, whose input is a tree net with registers on it. Of the
# rest, the buffer whose removal leaves the shortest wire goes, within
# memory_eco_reach of its driver.
set memory_eco_floor 20
set memory_eco_reach 85
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $memory_cells} {
    lappend memories [$inst getName]
  }
}
set bypassed {}
foreach name [lsort $memories] {
  set lead [memory_lead $name]
  if {$lead >= $memory_eco_floor} continue
  set buffers [branch_buffers $name]
  set best ""
  set best_length 1e30
  foreach inst [lrange $buffers 1 end-1] {
    set upstream [[[$inst findITerm A] getNet] getFirstOutput]
    set downstream [lindex [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]] 0]
    set length [pin_distance $upstream $downstream]
    if {$length < $best_length && $length <= $memory_eco_reach} {
      set best_length $length
      set best $inst
    }
  }
  if {$best eq ""} {
    say [format "%s: lead %.1f ps, no buffer of its branch can go" $name $lead]
    continue
  }
  lappend bypassed [list $name $lead [$best getName] $best_length]
}

# Take the chosen buffers out, joining their loads to their input nets
remove_fillers
global_route -start_incremental
set nets {}
foreach entry $bypassed {
  lassign $entry name lead buffer length
  set inst [$block findInst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend nets $input
  say [format "%s: lead %.1f ps, %s taken out, its driver now reaches %.1f um" $name $lead $buffer $length]
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $nets]} {
  detailed_route -output_drc $out/drc.rpt -verbose 1 -no_timing
}
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
say "[llength $bypassed] buffers taken out, $violations router violations"

# Fill the sites left empty and join the supplies
set fillers {}
foreach cell $filler_cells {
  foreach flavour {L SL R} {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement
set faults [check_wiring]
say "$faults wiring faults"

# Time the new wires and give each SRAM's lead
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach name [lsort $memories] {
  say [format "%-56s lead %6.1f ps" $name [memory_lead $name]]
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $out/6_final_logic.v
say "wrote 6_final.odb, 6_final.def, 6_final.v and 6_final_logic.v"
if {$violations > 0 || $faults > 0} {
  error "memory_eco: $violations router violations and $faults wiring faults left"
}
