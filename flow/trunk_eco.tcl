# Trunk-layer ECO on the released layout of cdef_search
#
# Release 1.0 leaves 4.0 um of clock trunk wire on M2 to M5 in four nets.
# This stage takes the released final database, cuts those nets' wiring
# where it leaves the trunk layers, and has the router join what is left
# on M6 and M7 beyond the ways into their pins. No cell is added, moved or
# resized; the router may move neighbouring wires to make way, and the
# stage's compare lists every net whose wiring changed.

source $::env(FLOW_DIR)/settings.tcl
set out $::env(STAGE_OUT)

proc say {text} {
  puts "trunk_eco: $text"
  flush stdout
}

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# The four trunk nets and why each left the trunk layers in route_10, the
# released layout, as read from its wiring:
#   clknet_13_21__f_clk  1.21 um on M3: a leaf buffer (clkbuf_leaf_382_clk)
#                        0.7 um from its driver, reached on M3 from the
#                        driver's via stack, although the net's M7 trunk
#                        passes over the leaf's pin
#   _0002_               1.19 um on M2: the selection clock gate and its
#                        first buffer in adjacent sites, joined on M2
#   memory_branch71594   0.79 um on M4 and M5: a staircase of M5 and M4 steps
#                        between M6 segments, 2 to 4 um from any pin, where
#                        other nets held the M6 track ahead
#   memory_branch71531   0.80 um on M4 and M5: two such staircases
# The gcells are 0.57 um, and both pins of the two short nets lie in
# gcells whose guides hold every layer down to the pins; the guides of the
# two SRAM feeds are on M6 and M7 alone, and the router left them for the
# steps. Each net's wiring is cut where it leaves the trunk layers: a
# window (x1 y1 x2 y2 in um) takes away every wire, patch and via of the
# net whose points all lie inside it, and a net without windows loses all
# its wiring. The router then joins what is left with the net held to M6
# and M7 beyond the ways into its pins. Cutting only the staircases keeps
# the rest of each SRAM feed where it was, so that the router moves as
# few neighbouring wires as it can.
set eco_cuts {
  clknet_13_21__f_clk {}
  _0002_ {}
  memory_branch71594 {{226.256 178.832 227.984 179.344}}
  memory_branch71531 {{256.524 188.624 257.772 188.752} {259.984 180.108 261.008 180.432}}
}
if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
  set eco_cuts [dict filter $eco_cuts script {name -} {expr {$name in $::env(ECO_NETS)}}]
}
set eco_nets [dict keys $eco_cuts]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The routing of a net in the start DEF, one DEF wiring segment an item
set def_file [open $::env(FINAL_DEF)]
set def_text [read $def_file]
close $def_file
proc def_segments {name} {
  global def_text
  set at [string first "\n    - $name " $def_text]
  if {$at < 0} {
    error "trunk_eco: net $name is not in $::env(FINAL_DEF)"
  }
  set record [string range $def_text $at [string first ";" $def_text $at]]
  set routed [string first "+ ROUTED" $record]
  if {$routed < 0} {
    error "trunk_eco: net $name has no wiring in $::env(FINAL_DEF)"
  }
  set segments {}
  foreach part [regexp -all -inline {(?:^|NEW)\s+[^N;]+} [string range $record [expr {$routed + 8}] end-1]] {
    lappend segments [string trim [regsub {^NEW} [string trim $part] ""]]
  }
  return $segments
}

# The points of a segment in database units
proc segment_points {segment} {
  set points {}
  foreach {- x y} [regexp -all -inline {\( (\S+) (\S+) \)} $segment] {
    if {$x eq "*"} { set x [lindex $points end-1] }
    if {$y eq "*"} { set y [lindex $points end] }
    lappend points $x $y
  }
  return $points
}

# Write a net's wiring again from DEF segments, as the DEF reader does
proc encode_segments {net segments} {
  global tech
  odb::dbWire_destroy [$net getWire]
  if {![llength $segments]} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach segment $segments {
    set tokens [regexp -all -inline {\S+} $segment]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "trunk_eco: no layer in '$segment'"
    }
    $encoder newPath $layer ROUTED
    set rest [lrange $tokens 1 end]
    set last_x ""
    set last_y ""
    while {[llength $rest]} {
      set token [lindex $rest 0]
      if {$token eq "("} {
        if {[lindex $rest 3] ne ")"} {
          error "trunk_eco: unread point in '$segment'"
        }
        set x [lindex $rest 1]
        set y [lindex $rest 2]
        if {$x eq "*"} { set x $last_x }
        if {$y eq "*"} { set y $last_y }
        $encoder addPoint $x $y
        set last_x $x
        set last_y $y
        set rest [lrange $rest 4 end]
      } elseif {$token eq "RECT"} {
        $encoder addRect {*}[lrange $rest 2 5]
        set rest [lrange $rest 7 end]
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          error "trunk_eco: unread item '$token' in '$segment'"
        }
        $encoder addTechVia $via
        set rest [lrange $rest 1 end]
      }
    }
  }
  $encoder end
}

set nets {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "trunk_eco: no net $name in $::env(FINAL_DB)"
  }
  if {[$net getWire] eq "NULL"} {
    error "trunk_eco: net $name has no wiring in $::env(FINAL_DB)"
  }
  lappend nets $net
}

# The routing layers of the released flow, and the trunk layers alone for
# the four nets (ways into their pins may go below them)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_net_routing -layers [join $clock_trunk_layers -] [get_nets $eco_nets]

# Cut each net's wiring and let the router join the rest, the four nets
# first, over the wiring of every other net
foreach net $nets {
  set name [$net getName]
  set windows [dict get $eco_cuts $name]
  set segments [def_segments $name]
  if {![llength $windows]} {
    say "$name: all [llength $segments] segments cut"
    encode_segments $net {}
    continue
  }
  set kept {}
  set cut 0
  foreach window $windows {
    set inside($window) 0
  }
  foreach segment $segments {
    set taken 0
    foreach window $windows {
      lassign [lmap value $window {expr {round($value * $dbu)}}] x1 y1 x2 y2
      set all 1
      foreach {x y} [segment_points $segment] {
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
          set all 0
          break
        }
      }
      if {$all} {
        set taken 1
        incr inside($window)
        break
      }
    }
    if {$taken} {
      incr cut
    } else {
      lappend kept $segment
    }
  }
  foreach window $windows {
    if {$inside($window) == 0} {
      error "trunk_eco: window {$window} of $name cuts nothing"
    }
    say "$name: window {$window} cuts $inside($window) segments"
  }
  unset inside
  encode_segments $net $kept
  say "$name: $cut of [llength $segments] segments cut"
}
detailed_route -output_drc $out/drc.rpt -verbose 1 -first_nets $eco_nets -no_timing
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
say "$violations router violations"
set faults [check_wiring]
say "$faults wiring faults"

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
set fillers {}
foreach cell $filler_cells {
  foreach flavour {L SL R} {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $out/6_final_logic.v
say "wrote 6_final.odb, 6_final.def, 6_final.v and 6_final_logic.v"
if {$violations > 0 || $faults > 0} {
  error "trunk_eco: $violations router violations and $faults wiring faults left"
}
