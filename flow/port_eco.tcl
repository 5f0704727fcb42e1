# Port register clock ECO of cdef_search
#
# The port budgets count from the mean clock arrival at the registers on
# port paths, and those registers must lie within 5% of the period of that
# mean. The tree builder balances levels with buffers of a single load, and
# the ECO's slew round splits long branch wires, so a branch far from its
# level's centre can carry stages that it does not need. For each port
# register of clk later than the mean by more than port_eco_floor at the slow
# corner, this stage takes single-load level buffers out of its branch, from
# the register up, until the stages taken out sum to the lateness less
# port_eco_target. A buffer stays where the joined wire would be longer than
# port_eco_reach, and the walk stops at the first buffer whose subtree holds
# a port register no later than the mean, so no port register is pulled
# early. The stage then routes the joined nets again and gives the port
# registers' spread, which steers and checks nothing. Registers pulled early
# launch earlier, so an ECO round then repairs hold, and the finish script
# fills the rows.

source $::env(FLOW_DIR)/settings.tcl
set stage_corners [list $slow_corner]
source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_OUT)

proc say {text} {
  puts "port_eco: $text"
  flush stdout
}

set port_eco_floor 30
set port_eco_target 20
set port_eco_reach 85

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

# Give the registers of clk on port paths, each with its clock pin's arrival:
# the registers that the inputs other than the clocks reach, and those that
# reach the outputs
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend names [get_full_name $cell]
    }
  }
  set registers [dict create]
  foreach name [lsort -unique $names] {
    set cell [get_cells $name]
    if {![get_property $cell is_sequential]} continue
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} continue
    if {[get_full_name [get_property $clock_pin clocks]] ne "clk"} continue
    dict set registers $name [get_property $clock_pin arrival_max_rise]
  }
  if {[dict size $registers] == 0} {
    error "port_eco: no register of clk on a port path"
  }
  return $registers
}

proc mean_arrival {registers} {
  set sum 0.0
  dict for {name arrival} $registers {
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [dict size $registers]}]
}

proc spread {registers} {
  set mean [mean_arrival $registers]
  set early 0.0
  set late 0.0
  set worst ""
  dict for {name arrival} $registers {
    set early [expr {min($early, $arrival - $mean)}]
    if {$arrival - $mean > $late} {
      set late [expr {$arrival - $mean}]
      set worst $name
    }
  }
  return [format "%d port registers of clk, mean %.1f ps, earliest %+.1f ps, latest %+.1f ps (%s)" \
    [dict size $registers] $mean $early $late $worst]
}

# Give the registers below a clock net, through buffers and clock gates
proc subtree_registers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set names [concat $names [subtree_registers [$output getNet]]]
    } else {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Give the distance in um between two instances' pins
proc pin_distance {from to} {
  global dbu
  lassign [$from getAvgXY] - x1 y1
  lassign [$to getAvgXY] - x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
}

set registers [port_registers]
set mean [mean_arrival $registers]
say "before: [spread $registers]"
set port_names [dict create]
dict for {name arrival} $registers {
  dict set port_names [[sta::sta_to_db_inst [get_cells $name]] getName] $arrival
}

# Choose the buffers to take out
set chosen [dict create]
dict for {name arrival} $registers {
  set lateness [expr {$arrival - $mean}]
  if {$lateness <= $port_eco_floor} continue
  set needed [expr {$lateness - $port_eco_target}]
  set gained 0.0
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set net [[$inst findITerm CLK] getNet]
  while {$gained < $needed} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || ![string match clkbuf_* [$buffer getName]]} break
    set earliest 1e30
    foreach below [subtree_registers $net] {
      if {[dict exists $port_names $below]} {
        set earliest [expr {min($earliest, [dict get $port_names $below])}]
      }
    }
    if {$earliest <= $mean} break
    set loads [lsearch -all -inline -not [$net getITerms] $driver]
    if {[llength $loads] == 1 && ![string match clkbuf_leaf_* [$buffer getName]]} {
      set upstream [[$input getNet] getFirstOutput]
      set length [pin_distance $upstream [lindex $loads 0]]
      if {$length <= $port_eco_reach} {
        set stage [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
          - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
        if {![dict exists $chosen [$buffer getName]]} {
          dict set chosen [$buffer getName] [list $name $lateness $stage $length]
        }
        set gained [expr {$gained + $stage}]
      }
    }
    set net [$input getNet]
  }
}

# Take the chosen buffers out, joining their loads to their input nets
remove_fillers
global_route -start_incremental
set nets {}
dict for {buffer entry} $chosen {
  lassign $entry name lateness stage length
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
  set output_name [$output getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set nets [lsearch -all -inline -not $nets $output_name]
  lappend nets [$input getName]
  set reach 0.0
  foreach iterm $loads {
    set reach [expr {max($reach, [pin_distance [$input getFirstOutput] $iterm])}]
  }
  say [format "%s: %+.1f ps late, %s (a stage of %.1f ps) taken out, its driver now reaches %.1f um" \
    $name $lateness $buffer $stage $reach]
}
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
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
say "[dict size $chosen] buffers taken out, $violations router violations"

# Time the new wires and give the spread again
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
say "after: [spread [port_registers]]"

write_db $::env(ECO_OUT)
say "wrote [file tail $::env(ECO_OUT)]"
if {$violations > 0} {
  error "port_eco: $violations router violations left"
}
