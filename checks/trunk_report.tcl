# Clock trunk layers of a routed design

proc say {text} {
  puts "trunk_report: $text"
  flush stdout
}

proc fail {text} {
  say "FAIL $text"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set input [setting TRUNK_INPUT ""]
set clocks [setting TRUNK_CLOCKS {clk ring_clk}]
set gates [setting TRUNK_GATES ""]
set trunk_layers [setting TRUNK_LAYERS {M6 M7}]
set access_um [setting TRUNK_ACCESS_UM 1.0]
set limit [setting TRUNK_LIMIT 100]
set stage_pattern [setting TRUNK_STAGE_CELLS {^(BUF|CKBUF|HB|INV|CKINV|ICG)}]

# Read the design
if {$input eq "" || ![file isfile $input]} {
  fail "routed design '$input' is missing"
}
say "reading $input"
if {[string match *.odb $input]} {
  # A database from another build of the layout tool may carry a newer schema
  if {[catch {read_db $input} message]} {
    fail "cannot read $input ($message); give its DEF with TRUNK_LEFS instead"
  }
} elseif {[string match *.def $input]} {
  foreach lef [setting TRUNK_LEFS ""] {
    if {![file isfile $lef]} {
      fail "LEF $lef is missing"
    }
    read_lef $lef
  }
  read_def $input
} else {
  fail "$input is neither an .odb nor a .def"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set access [expr {round($access_um * $dbu)}]

# Tell whether a load is a stage of the tree, and give the net it drives
proc stage_output {iterm} {
  global stage_pattern
  set inst [$iterm getInst]
  if {![regexp $stage_pattern [[$inst getMaster] getName]]} {
    return ""
  }
  if {[[$iterm getMTerm] getName] ni {A CLK}} {
    return ""
  }
  foreach other [$inst getITerms] {
    if {![$other isOutputSignal]} continue
    set net [$other getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return $net
      }
    }
    if {[llength [$net getBTerms]]} {
      return $net
    }
  }
  return ""
}

# Walk the trees from the clock ports through buffers, inverters and clock gates
set pending {}
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $clock is missing or unconnected"
  }
  lappend pending [$bterm getNet]
}
set kind [dict create]
set stages {}
set others 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set name [$net getName]
  if {[dict exists $kind $name]} continue
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set out [stage_output $iterm]
    if {$out ne ""} {
      set trunk 1
      lappend stages [[$iterm getInst] getName]
      lappend pending $out
    } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]
              && ![regexp $stage_pattern [[[$iterm getInst] getMaster] getName]]} {
      incr others
    }
  }
  dict set kind $name [expr {$trunk ? "trunk" : "leaf"}]
}
set trunk_count [llength [lsearch -all [dict values $kind] trunk]]
set leaf_count [llength [lsearch -all [dict values $kind] leaf]]
say "[dict size $kind] clock nets from [join $clocks {, }]: $trunk_count trunk, $leaf_count leaf, [llength $stages] tree stages"
if {$others} {
  say "note: $others clock loads are neither clock pins nor tree stages"
}
foreach gate $gates {
  if {![llength [lsearch -all -glob $stages $gate]]} {
    fail "no tree stage matches $gate"
  }
  say "clock gate $gate is in the tree"
}

# Tell whether a shape lies within the access distance of one of the net's pins
proc near_pin {net box} {
  global access
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set pin [$term getBBox]
    if {[$box xMin] >= [$pin xMin] - $access && [$box xMax] <= [$pin xMax] + $access
        && [$box yMin] >= [$pin yMin] - $access && [$box yMax] <= [$pin yMax] + $access} {
      return 1
    }
  }
  return 0
}

# Sum the wire shapes by layer, leaving vias out
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set lengths [dict create]
foreach class {trunk leaf access} {
  foreach layer $layers {
    dict set lengths $class $layer 0
  }
}
set unrouted {}
set off_layer [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name class} $kind {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$class eq "trunk"} {
      lappend unrouted $name
    }
    continue
  }
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [[$path_shape cget -layer] getName]
      set length [$shape getLength]
      dict set lengths $class $layer [expr {[dict get $lengths $class $layer] + $length}]
      if {$class eq "trunk" && $layer ni $trunk_layers} {
        if {[near_pin $net [$shape getBox]]} {
          dict set lengths access $layer [expr {[dict get $lengths access $layer] + $length}]
        } else {
          dict incr off_layer $name $length
        }
      }
    }
  }
}
# Name the trunk nets with the most wire off the trunk layers
set worst [lsort -stride 2 -index 1 -integer -decreasing $off_layer]
foreach {name length} [lrange $worst 0 19] {
  say [format "off the trunk layers: %-40s %8.2f um" $name [expr {$length / double($dbu)}]]
}
# List every such net for the layout's trunk stage, when asked
set list_file [setting TRUNK_LIST ""]
if {$list_file ne ""} {
  set list [open $list_file w]
  foreach {name length} $worst {
    puts $list $name
  }
  close $list
  say "[expr {[llength $worst] / 2}] trunk nets with wire off the trunk layers listed in $list_file"
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] trunk nets have no routing, such as [lindex $unrouted 0]"
}

# Report by layer
say [format "%-6s %12s %12s %12s" layer "trunk um" "access um" "leaf um"]
set trunk_total 0
set access_total 0
set on_layers 0
foreach layer $layers {
  set trunk [expr {[dict get $lengths trunk $layer] / double($dbu)}]
  set near [expr {[dict get $lengths access $layer] / double($dbu)}]
  set leaf [expr {[dict get $lengths leaf $layer] / double($dbu)}]
  if {![regexp {^M\d+$} $layer] && $trunk + $leaf == 0} continue
  say [format "%-6s %12.2f %12.2f %12.2f" $layer $trunk $near $leaf]
  set trunk_total [expr {$trunk_total + $trunk}]
  set access_total [expr {$access_total + $near}]
  if {$layer in $trunk_layers} {
    set on_layers [expr {$on_layers + $trunk}]
  }
}
if {$trunk_total <= 0} {
  fail "the trunk nets carry no wire"
}
set counted [expr {$trunk_total - $access_total}]
set share [expr {100.0 * $on_layers / $counted}]
say [format "trunk wire %.2f um, of which %.2f um is pin access within %.2f um of a pin" \
  $trunk_total $access_total $access_um]
say [format "share on %s: %.2f%% of the trunk wire beyond pin access (%.2f%% of all trunk wire)" \
  [join $trunk_layers {, }] $share [expr {100.0 * $on_layers / $trunk_total}]]
if {$share < $limit - 1e-9} {
  fail [format "trunk share on %s is %.2f%%, below %s%%" [join $trunk_layers {, }] $share $limit]
}
say "PASS"
