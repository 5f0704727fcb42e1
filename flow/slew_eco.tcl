# Clock slew ECO of cdef_search
#
# The SDC holds every pin on a clock path to 50 ps of slew and every other
# pin to 90 ps. Some nets high in the clock tree reach loads up to 90 um
# from their driver, and their far pins come close to 50 ps. The ECO's slew
# round counts against the full limit on this flow's extraction, and
# sign-off's extraction gives such pins slightly more slew, so this stage
# holds every clock-path pin to slew_eco_target, the limit less
# slew_eco_margin, and every other pin to the SDC's own limit, at each
# corner and in both modes. It gives the driver of each pin over its limit
# the same cell at the fastest threshold voltage (SLVT), whose layout, pins
# and footprint are those of the cell that it replaces, so no cell moves
# and no wire changes. The stage fails where a pin is still over its limit,
# or where slack falls below zero in any scene, and it writes the final
# layout.

source $::env(FLOW_DIR)/settings.tcl
set stage_corners [list $slow_corner TT $fast_corner]
source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_OUT)

proc say {text} {
  puts "slew_eco: $text"
  flush stdout
}

# The SDC's limit on clock paths, and the margin below it. On the port
# register clock stage's layout of release 1.2, the three pins that
# sign-off's extraction put over the limit at the slow corner (51.0, 50.3
# and 50.1 ps) had 0.5 to 1.2 ps less slew in this flow's extraction.
set slew_eco_limit 50
set slew_eco_margin 3
set slew_eco_target [expr {$slew_eco_limit - $slew_eco_margin}]

# Read the final design and both modes, clocks propagated
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $stage_corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_files $corner]
}
set_mode func
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Give the pins over the target in any scene, each with its worst slew in
# ps, with the test ports free as sign-off has them. Every clock in both
# modes takes the target as its clock path limit for this count, and the
# SDCs are read again after it.
proc slow_pins {label} {
  global slew_eco_target stage_corners out
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_mode scan_en}]
    set_max_transition -clock_path $slew_eco_target [all_clocks]
  }
  set_mode func
  set pins [dict create]
  foreach scene [concat $stage_corners [lmap corner $stage_corners {string cat shift_ $corner}]] {
    set file $out/slow_pins_${label}_$scene.txt
    report_check_types -max_slew -violators -scenes $scene > $file
    set stream [open $file]
    set report [read $stream]
    close $stream
    foreach {- pin limit slew} [regexp -all -inline -line \
      {^(\S+/\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $report] {
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $slew} {
        dict set pins $pin $slew
      }
    }
  }
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode func
  return $pins
}

# Give the worst setup and hold slack over every scene
proc worst_slacks {} {
  global stage_corners
  set setup 1e30
  set hold 1e30
  foreach scene [concat $stage_corners [lmap corner $stage_corners {string cat shift_ $corner}]] {
    set setup [expr {min($setup, [worst_slack -max -scene $scene])}]
    set hold [expr {min($hold, [worst_slack -min -scene $scene])}]
  }
  return [list $setup $hold]
}

lassign [worst_slacks] setup hold
say [format "before: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
set before [slow_pins before]
say "before: [dict size $before] pins over $slew_eco_target ps"

# Give each driver of a pin over the target its SLVT twin
set swapped {}
dict for {pin slew} $before {
  set load [$block findITerm $pin]
  if {$load eq "NULL"} {
    error "slew_eco: no pin $pin"
  }
  set driver [[$load getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "slew_eco: $pin ($slew ps) is driven by a port"
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$name in $swapped} {
    say [format "%s: %.1f ps, its driver %s already swapped" $pin $slew $name]
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
    error "slew_eco: $pin ($slew ps): its driver $name ($master) has no faster twin"
  }
  set twin ${stem}SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    error "slew_eco: no cell $twin"
  }
  replace_cell $name $twin
  lappend swapped $name
  say [format "%s: %.1f ps, driver %s %s -> %s" $pin $slew $name $master $twin]
}

# Count again on the same wires, since no cell moved
set after [slow_pins after]
dict for {pin slew} $after {
  say [format "after: %s still %.1f ps" $pin $slew]
}
lassign [worst_slacks] setup hold
say [format "after: %d drivers swapped, %d pins over %s ps, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [llength $swapped] [dict size $after] $slew_eco_target $setup $hold]
set report_label slew_eco
source $::env(FLOW_DIR)/report_scenes.tcl

# Save the final layout; the fill and taps are left out of the netlist
# for simulation, which has no model of them
set fillers {}
foreach cell $filler_cells {
  foreach flavour {L SL R} {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $out/6_final_logic.v
say "wrote 6_final.odb, 6_final.def, 6_final.v and 6_final_logic.v"
if {[dict size $after] > 0 || $setup < 0 || $hold < 0} {
  error "slew_eco: [dict size $after] pins over $slew_eco_target ps, worst setup slack $setup ps, worst hold slack $hold ps"
}
