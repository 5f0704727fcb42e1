# Supply connections

# Count supply pins on no net or on a net of the wrong kind
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 10} {
        puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open} {
  error "check_supplies: $open supply pins unconnected"
}
puts "check_supplies: every supply pin connected"

# Check that each supply net is whole
check_power_grid -net VDD
check_power_grid -net VSS
