# Last repairs on the routed cdef_search

source $::env(FLOW_DIR)/settings.tcl
set stage_corners [list $slow_corner TT $fast_corner]
source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_OUT)

# Read the routed design and both modes, clocks propagated
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $stage_corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_files $corner]
}
set_mode func
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set block [ord::get_db_block]

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set round $::env(ECO_ROUND)
set report_label "eco $round before"
source $::env(FLOW_DIR)/report_scenes.tcl

# Collect the pins over their slew limit in any scene, with the test ports
# free as sign-off has them
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
set_mode func
set slow_pins {}
foreach scene [list $slow_corner TT $fast_corner] {
  report_check_types -max_slew -violators -scenes $scene > $out/slow_pins_${round}_$scene.txt
  set file [open $out/slow_pins_${round}_$scene.txt]
  set report [read $file]
  close $file
  foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $report] {
    if {$pin ni $slow_pins} {
      lappend slow_pins $pin
    }
  }
}
puts "eco: round $round, [llength $slow_pins] pins over their slew limit"
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func

# Choose the round's repair. Slow edges come first. Once none is left, hold
# is timed again, because a resized or split clock buffer moves the arrival
# at every register below it. Hold is repaired to the stage's margin when
# any scene falls below eco_hold_floor.
set eco_hold_floor 8
set worst_hold 1e30
foreach scene [list $slow_corner TT $fast_corner shift_$slow_corner shift_TT shift_$fast_corner] {
  set worst_hold [expr {min($worst_hold, [worst_slack -min -scene $scene])}]
}
puts "eco: round $round, worst hold slack [format %.1f $worst_hold] ps"
set touched {}
set long_pins {}
if {[llength $slow_pins]} {
  set repair slew
} elseif {$worst_hold < $eco_hold_floor} {
  set repair hold
} else {
  set repair none
}
puts "eco: round $round repairs $repair"

if {$repair eq "slew"} {
  # Size up the driver of each slow pin, a clock buffer to the next in the
  # list and any other cell to its next drive strength
  set sizes [concat $clock_buffers [list $clock_root_buffer]]
  foreach pin $slow_pins {
    set load [$block findITerm $pin]
    if {$load eq "NULL"} {
      error "eco: no pin $pin"
    }
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco: $pin is driven by a port, left as it is"
      continue
    }
    set inst [$driver getInst]
    if {[$inst getName] in $touched && ![$load isInputSignal]} {
      puts "eco: $pin is the output of a cell already sized up"
      continue
    }
    if {[$inst getName] in $touched} {
      lappend long_pins $pin
      continue
    }
    set master [[$inst getMaster] getName]
    set at [lsearch $sizes $master]
    if {$at >= 0 && $at < [llength $sizes] - 1} {
      set bigger [lindex $sizes [expr {$at + 1}]]
    } elseif {[regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem drive fast tail]} {
      set bigger ""
      foreach step {2 3 4 5 6 8 10 12 16} {
        if {$step <= $drive} continue
        set candidate [[ord::get_db] findMaster $stem$step$fast$tail]
        if {$candidate ne "NULL"} {
          set bigger $stem$step$fast$tail
          break
        }
      }
    } else {
      set bigger ""
    }
    if {$bigger eq ""} {
      lappend long_pins $pin
      continue
    }
    replace_cell [$inst getName] $bigger
    lappend touched [$inst getName]
    puts "eco: $pin, [$inst getName] $master -> $bigger"
  }

  # Split the wire to each pin whose driver is already the largest with a
  # buffer half way, since the wire, not the driver, makes its edge slow
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $long_pins {
    set load [$block findITerm $pin]
    set driver [[$load getNet] getFirstOutput]
    lassign [$load getAvgXY] - load_x load_y
    lassign [$driver getAvgXY] - driver_x driver_y
    set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
    set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
    set master [expr {[[$load getNet] getSigType] eq "CLOCK" ? [lindex $clock_buffers end] : $port_buffer}]
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name eco_split \
      -net_name eco_split -location [list $x $y]]
    if {[catch {get_full_name $buffer} name]} {
      set name [$buffer getName]
    }
    [[[$block findInst $name] findITerm Y] getNet] setSigType [[[[$block findInst $name] findITerm A] getNet] getSigType]
    lappend touched $name
    puts "eco: $pin, wire split by $name ($master) at ([format %.1f $x], [format %.1f $y])"
  }
}

# Repair hold with every placed cell locked, so that only the new buffers
# move, and note each cell that is new or has a new master
if {$repair eq "hold"} {
  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set eco_incremental 1
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend touched $name
    }
  }
  puts "eco: round $round, [llength $touched] cells added or resized by hold repair"
}

# Legalise the new and resized cells and route their nets again
if {$touched eq ""} {
  write_db $::env(ECO_OUT)
  puts "eco: round $round, nothing to repair, the routed design stands"
} else {
  if {![info exists eco_incremental]} {
    detailed_placement
  }
  set nets {}
  foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  if {![info exists eco_incremental]} {
    global_route -start_incremental
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc_$round.rpt -verbose 1
  set violations 0
  if {[file exists $out/drc_$round.rpt]} {
    set report [open $out/drc_$round.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  puts "eco: round $round, [llength $touched] cells resized or added, [llength $nets] nets routed again, $violations violations"
  write_db $::env(ECO_OUT)
  if {$violations > 0} {
    error "eco: $violations router violations left"
  }
}
