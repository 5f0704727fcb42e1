# Floorplan and scan check

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/scan_common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach memory $memory_cells {
  read_lef $platform_dir/lef/$memory.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0
proc fault {text} {
  global faults
  incr faults
  puts "check_floorplan: FAIL $text"
}
proc pass {text} {
  puts "check_floorplan: ok $text"
}

# Check the outline fixed at RTL freeze
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {abs($die_width - 339.984) > 0.0005 || abs($die_height - 350.460) > 0.0005
    || [$die xMin] != 0 || [$die yMin] != 0} {
  fault [format "outline %.3f x %.3f um at (%.3f, %.3f), not the frozen 339.984 x 350.460 um at the origin" \
    $die_width $die_height [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]]
} else {
  pass [format "outline %.3f x %.3f um, as frozen" $die_width $die_height]
}

# Check the settings: utilisation, signal layers, clock trunks, chains
if {$utilisation != 0.56} {
  fault "settings aim at $utilisation utilisation, not 0.56"
}
lassign $signal_layers bottom top
if {$bottom ni {M1 M2} || $top ne "M7"} {
  fault "signals route on $bottom to $top, not within M1 to M7 up to M7"
} else {
  pass "signals route on $bottom to $top"
}
if {$clock_trunk_layers ne {M6 M7}} {
  fault "clock trunks on $clock_trunk_layers, not M6 and M7"
}
if {$core_chains != 16 || $ring_chains != 1} {
  fault "settings give $core_chains core and $ring_chains ring chains, not 16 and 1"
}

# Check utilisation, macros included, against 56%
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set percent [expr {100.0 * $used / $core_area}]
lassign $utilisation_window low high
if {$percent < $low || $percent > $high} {
  fault [format "utilisation %.1f%% lies outside %.0f%% to %.0f%%" $percent $low $high]
} else {
  pass [format "utilisation %.1f%% of %.0f um2, macros included" $percent $core_area]
}

# Check the keep-out around every macro, and that no cell stands in one
set keepout [expr {round($macro_halo * $dbu)}]
set boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL" || [$halo xMin] < $keepout || [$halo yMin] < $keepout || [$halo xMax] < $keepout || [$halo yMax] < $keepout} {
    fault "[$inst getName] has no keep-out of $macro_halo um"
    continue
  }
  lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  foreach keep $boxes {
    lassign $keep x1 y1 x2 y2 name
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} {
        fault "[$inst getName] stands in the keep-out of $name"
      }
    }
  }
}
if {[llength $macros] != 22} {
  fault "[llength $macros] macros, not 22"
} elseif {[llength $boxes] == 22 && !$intruders} {
  pass "keep-outs of $macro_halo um around all 22 macros, free of cells"
}

# Check which side each macro's signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    if {([$pin xMin] + [$pin xMax]) / 2.0 > $middle} {
      incr east
    } else {
      incr west
    }
  }
  if {$east && !$west} {
    return east
  }
  if {$west && !$east} {
    return west
  }
  return mixed
}
set faced 0
foreach inst $macros {
  set path [split [$inst getName] "./"]
  set want ""
  foreach token {u_buffer_ram0 u_buffer_ram1 u_buffer_ram2 u_buffer_ram3 u_table_a0 u_table_a1 u_table_a2 u_table_a3
                 u_table_b0 u_table_b1 u_table_b2 u_table_b3} {
    if {[lsearch -exact $path $token] >= 0} {
      set want east
    }
  }
  foreach token {u_table_a4 u_table_a5 u_table_a6 u_table_a7 u_table_b4 u_table_b5 u_table_b6 u_table_b7} {
    if {[lsearch -exact $path $token] >= 0} {
      set want west
    }
  }
  if {$want eq ""} continue
  set side [pin_side $inst]
  if {$side ne $want} {
    fault "[$inst getName] faces $side, not $want"
  } else {
    incr faced
  }
}
if {$faced == 20} {
  pass "buffer and luma macros face east, chroma macros west"
} else {
  fault "$faced of the 20 buffer and table macros face the planned side"
}

# Check the edge of every pin
proc edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
set misplaced 0
set counted 0
foreach {side patterns} [list west $pins_west east $pins_east south $pins_south] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr counted
        if {[edge $bterm] ne $side} {
          incr misplaced
          if {$misplaced <= 5} {
            fault "pin $name lies on the [edge $bterm] edge, not $side"
          }
        }
        break
      }
    }
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$counted != $signal_pins} {
  fault "$counted of the $signal_pins signal pins are named in the settings' edges"
}
set clk_box [[$block findBTerm clk] getBBox]
set clk_offset [expr {abs(([$clk_box xMin] + [$clk_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
if {$clk_offset > 0.1} {
  fault [format "clk lies %.0f%% of the width off the middle" [expr {100 * $clk_offset}]]
}
if {!$misplaced && $counted == $signal_pins && $clk_offset <= 0.1} {
  pass "$counted pins on their interface edges, clk at the middle of the south edge"
}

# Trace the chains from scan_in to scan_out, through the buffers and
# inverters that repair puts on the scan nets
proc next_in_chain {net index} {
  set found {}
  set ends 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$index\]"] >= 0} {
      incr ends
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return [list $found $ends]
}

set sync_tokens [sync_instances $::env(RTL_FILES) $sync_modules]
set chained [dict create]
set sizes {}
for {set index 0} {$index < $core_chains + $ring_chains} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fault "chain $index has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set count 0
  set clocks {}
  while {1} {
    if {$net eq "NULL"} {
      fault "chain $index breaks after $count flops"
      break
    }
    lassign [next_in_chain $net $index] next ends
    if {$ends && ![llength $next]} {
      break
    }
    if {[llength $next] != 1 || $ends} {
      fault "chain $index reaches [llength $next] SI pins and $ends ends after $count flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      fault "chain $index meets [$flop getName] twice"
      break
    }
    dict set chained [$flop getName] $index
    if {[inside $flop $sync_tokens]} {
      fault "chain $index holds the synchroniser flop [$flop getName]"
    }
    lappend clocks [clock_source [$flop findITerm CLK]]
    incr count
    set net [[$flop findITerm QN] getNet]
  }
  set domain [lsort -unique $clocks]
  set due [expr {$index < $core_chains ? "clk" : "ring_clk"}]
  if {$domain ne $due} {
    fault "chain $index is clocked by [join $domain {, }], not $due"
  }
  lappend sizes $count
  puts "check_floorplan: chain $index, $count flops on $due"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $chained] != $scan_flops} {
  fault "[dict size $chained] of $scan_flops scan flops are in a chain"
} elseif {[llength $sizes] == 17 && [tcl::mathfunc::min {*}$sizes] > 0} {
  pass "17 chains hold all $scan_flops scan flops, none in a synchroniser"
}

if {$faults} {
  puts "check_floorplan: FAIL, $faults faults"
  exit 1
}
puts "check_floorplan: PASS"
