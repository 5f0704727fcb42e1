# Macro legality

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
set track_offset [expr {round([lindex $macro_pin_tracks 0] * [$block getDbUnitsPerMicron])}]
set track_pitch [expr {round([lindex $macro_pin_tracks 1] * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Check each macro: placed, inside the core, on the manufacturing grid, pins on track
set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    puts "check_macros: $name is not placed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_macros: $name lies outside the core"
    incr faults
  }
  if {$x % $grid || $y % $grid} {
    puts "check_macros: $name is off the manufacturing grid"
    incr faults
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $track_offset) % $track_pitch} {
      puts "check_macros: $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
      incr faults
      break
    }
  }
}

# Check that no two macros overlap
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check_macros: [$first getName] overlaps [$second getName]"
      incr faults
    }
  }
}

if {$faults || [llength $macros] != 22} {
  error "check_macros: $faults faults among [llength $macros] macros"
}
puts "check_macros: [llength $macros] macros legal"
