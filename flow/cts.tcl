# Clock tree of cdef_search

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_OUT)

# Read the placed design, with shift mode as scenes of its own
read_db $::env(PLACED_DB)
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $stage_corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_files $corner]
}
set_mode func
source $::env(FLOW_DIR)/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net up through the tree's buffers to its gate or port
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Name an odb pin for the timer, and place an instance's centre in um
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Note each SRAM's clock source and the registers that launch its inputs,
# then take its clock pin off the net so that the tree balances registers only
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_cells} continue
  set name [$inst getName]
  set clock_pin [$inst findITerm clk]
  set source [clock_source [$clock_pin getNet]]
  set launch {}
  foreach pin [get_pins [list $name/addr_in* $name/we_in $name/ce_in $name/wd_in\[0\]]] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set cell [get_cells -of_objects $start]
      if {[get_property $cell is_sequential]} {
        lappend launch [get_full_name $start]
      }
    }
  }
  set launch [lsort -unique $launch]
  lappend memories [list $name $source $launch]
  $clock_pin disconnect
}
puts "cts: [llength $memories] SRAM clock pins taken off the tree"

# Build the tree, LVT buffers only
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr root_only
report_cts -out_file $out/cts.txt

# Move each tree stage that stands within trunk_stage_near of the stage that
# drives it out to trunk_stage_spacing, away from its driver. Stacked stages
# were joined by the router on M2 to M5, because their via stacks to the
# trunk layers met in the same gcells. Only a buffer between two nets that
# drive buffers alone moves, because the router puts every other clock net on
# the signal layers. The leaf buffers so keep the places that balance their
# registers, and a clock gate keeps its buffer beside it.
set trunk_stage_near 4.0
set trunk_stage_spacing 8.0
proc stage_masters {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

# Tell whether a clock net drives buffers only. The router gives the trunk
# layers only to such nets: a clock gate's input counts as a leaf load.
proc buffer_net {net} {
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set moved 0
set pending {}
foreach port {clk ring_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    set driver [$net getFirstOutput]
    set buffers_only [buffer_net $net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![stage_masters $inst]} continue
      set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      set output_net [[$inst findITerm $output] getNet]
      lappend next $output_net
      if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
      if {!$buffers_only || ![buffer_net $output_net]} continue
      lassign [inst_centre [$driver getInst]] driver_x driver_y
      lassign [inst_centre $inst] load_x load_y
      set dx [expr {$load_x - $driver_x}]
      set dy [expr {$load_y - $driver_y}]
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance >= $trunk_stage_near} continue
      if {$distance < 0.01} {
        set dx 1.0
        set dy 0.0
        set distance 1.0
      }
      set scale [expr {$trunk_stage_spacing / $distance}]
      set box [$inst getBBox]
      set x [expr {round(($driver_x + $dx * $scale) * $dbu - ([$box xMax] - [$box xMin]) / 2.0)}]
      set y [expr {round(($driver_y + $dy * $scale) * $dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
      $inst setLocation $x $y
      incr moved
    }
  }
  set pending $next
}
puts "cts: $moved tree stages moved away from their drivers"
detailed_placement
write_db $out/4_1_tree.odb

# List every net of the tree by its source, through buffers and clock gates,
# with the places of its pins
estimate_parasitics -placement
set tree_nets {}
set pending {}
foreach port {clk ring_clk} {
  lappend pending [list [[$block findBTerm $port] getNet] $port]
}
while {[llength $pending]} {
  set next {}
  foreach entry $pending {
    lassign $entry net source
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
    } else {
      set arrival [get_property [get_pins [iterm_name $driver]] arrival_max_rise]
    }
    set places {}
    set trunk [buffer_net $net]
    foreach iterm [$net getITerms] {
      set tap_arrival $arrival
      if {$iterm ne $driver} {
        set tap_arrival [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
      }
      lappend places [concat [inst_centre [$iterm getInst]] $tap_arrival]
    }
    lappend tree_nets [list $net $source $arrival $places $trunk]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend next [list [[$inst findITerm Y] getNet] $source]
      } elseif {[string match ICG* $master]} {
        lappend next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      }
    }
  }
  set pending $next
}
puts "cts: [llength $tree_nets] clock nets in the tree"

# Weigh a late SRAM clock twice as much as an early one, since routing makes
# the SRAM branches later than estimated and a late clock costs hold
proc miss {arrival target} {
  set late [expr {$arrival - $target}]
  return [expr {$late > 0 ? 2.0 * $late : -$late}]
}

# Pick the tree net of a source whose arrival plus the buffers' delay comes
# nearest the target. Only nets that drive buffers alone are taken, since
# any other clock net routes on the signal layers, and the nets of clock gates are left out, because a
# gate is too weak for another load. A net beyond memory_clock_reach of the buffer is
# reached by repeaters every memory_clock_step, so that an SRAM far from the
# early levels of the tree still gets a branch of its own from there.
proc pick_tree_net {source target delay x y max_stages} {
  global tree_nets memory_clock_reach memory_clock_step memory_clock_stage_delay
  set best ""
  set best_cost 1e30
  foreach entry $tree_nets {
    lassign $entry net net_source arrival places trunk
    if {$net_source ne $source || !$trunk} continue
    if {[$net getFirstOutput] ne "NULL" && [string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
    foreach place $places {
      lassign $place px py tap_arrival
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      set stages [expr {$distance <= $memory_clock_reach ? 0 : int(ceil(($distance - $memory_clock_reach) / $memory_clock_step))}]
      if {$stages > $max_stages} continue
      set estimate [expr {$tap_arrival + $delay + $stages * $memory_clock_stage_delay}]
      set cost [expr {[miss $estimate $target] + 2.0 * $stages}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $tap_arrival $distance $place $stages]
      }
    }
  }
  if {$best eq ""} {
    error "cts: no tree net of $source within reach of ($x, $y)"
  }
  return $best
}

# Add repeaters from an SRAM's clock buffer towards its feed, the last
# within reach of the feed
proc add_repeaters {buffer buffer_x pin_y place distance stages} {
  global memory_clock_step memory_clock_buffer repeaters
  lassign $place feed_x feed_y
  set head $buffer
  set head_x $buffer_x
  set head_y $pin_y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {min(1.0, $stage * $memory_clock_step / $distance)}]
    set head_x [expr {$buffer_x + ($feed_x - $buffer_x) * $fraction}]
    set head_y [expr {$pin_y + ($feed_y - $pin_y) * $fraction}]
    set repeater [insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $head/A] \
      -buffer_name memory_branch -net_name memory_branch -location [list $head_x $head_y]]
    if {[catch {get_full_name $repeater} head]} {
      set head [$repeater getName]
    }
    incr repeaters
  }
  return [list $head $head_x $head_y]
}

# Take an SRAM's clock buffer off its feed, removing its repeaters
proc remove_repeaters {buffer} {
  set block [ord::get_db_block]
  set input [[$block findInst $buffer] findITerm A]
  set net [$input getNet]
  $input disconnect
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match memory_branch* [$inst getName]]} break
    set upstream [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Hang each SRAM clock pin on a buffer of its own, fed from the tree net of
# its own source that brings it about memory_clock_lead ahead of its
# launching registers. The buffer keeps that net a trunk and its own net a
# leaf. A second pass corrects the delay by the measured one. The target
# leads by memory_clock_route_allowance more, because in the routed layout
# the SRAM clocks came 3 to 34 ps later than this stage's estimate while
# the registers' clocks stayed within a few ps.
set memory_clock_route_allowance 10
set hung {}
set repeaters 0
foreach memory $memories {
  lassign $memory name source launch
  set arrivals {}
  foreach pin [get_pins -quiet $launch] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set launch_arrival [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]
  set target [expr {$launch_arrival - $memory_clock_lead - $memory_clock_route_allowance}]
  set macro [$block findInst $name]
  set pin_box [[$macro findITerm clk] getBBox]
  # Keep the buffer 6 um below the pin and beside the joint blockages
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu - 6.0}]
  set macro_box [$macro getBBox]
  set offset [expr {$joint_keepout_width + 1.0}]
  if {abs([$pin_box xMin] - [$macro_box xMin]) < abs([$pin_box xMin] - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] / double($dbu) - $offset}]
  } else {
    set buffer_x [expr {[$macro_box xMax] / double($dbu) + $offset}]
  }
  lassign [pick_tree_net $source $target $memory_clock_buffer_delay $buffer_x $pin_y $memory_clock_max_stages] \
    net arrival distance place stages
  connect_pin [$net getName] $name/clk
  set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $name/clk] \
    -buffer_name memory_clock -net_name memory_clock -location [list $buffer_x $pin_y]]
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }

  lassign [add_repeaters $buffer_name $buffer_x $pin_y $place $distance $stages] head head_x head_y
  lappend hung [list $name $source $target $buffer_x $pin_y $buffer_name $head $stages $place $distance]
}
puts "cts: [llength $hung] SRAM clock buffers, $repeaters repeaters on their branches"
detailed_placement
estimate_parasitics -placement

# Hang again each SRAM whose clock missed its target by over 10 ps, with the
# measured delay of its buffer in place of the estimate
set final_stages [dict create]
set first_arrival [dict create]
set rehung {}
foreach entry $hung {
  lassign $entry name source target buffer_x pin_y buffer head stages place distance
  dict set final_stages $name $stages
  set first [get_property [get_pins $buffer/Y] arrival_max_rise]
  dict set first_arrival $name $first
  set error [expr {$first - $target}]
  if {[miss $first $target] <= 10} continue
  set delay [expr {$memory_clock_buffer_delay + $error}]
  lassign [pick_tree_net $source $target $delay $buffer_x $pin_y $memory_clock_max_stages] \
    net arrival new_distance new_place new_stages
  set feed [[[$block findInst $head] findITerm A] getNet]
  if {[$net getName] eq [$feed getName] && $new_stages == $stages} continue
  remove_repeaters $buffer
  [[$block findInst $buffer] findITerm A] connect $net
  add_repeaters $buffer $buffer_x $pin_y $new_place $new_distance $new_stages
  dict set final_stages $name $new_stages
  lappend rehung [list $name $target $buffer_x $pin_y $buffer $first $feed $place $distance $stages]
}
puts "cts: [llength $rehung] SRAM clocks hung again"
detailed_placement
estimate_parasitics -placement

# Put back the first feed of each SRAM that the second came out worse for
set restored 0
foreach entry $rehung {
  lassign $entry name target buffer_x pin_y buffer first feed place distance stages
  set second [get_property [get_pins $buffer/Y] arrival_max_rise]
  if {[miss $second $target] <= [miss $first $target]} continue
  remove_repeaters $buffer
  [[$block findInst $buffer] findITerm A] connect $feed
  add_repeaters $buffer $buffer_x $pin_y $place $distance $stages
  dict set final_stages $name $stages
  incr restored
}
puts "cts: $restored SRAM clocks put back on their first feed"
detailed_placement
estimate_parasitics -placement
set memory_report [open $out/memory_clocks.txt w]
puts $memory_report [format "%-56s %-22s %8s %8s %8s %7s" SRAM source target first final stages]
foreach entry $hung {
  lassign $entry name source target buffer_x pin_y buffer
  puts $memory_report [format "%-56s %-22s %8.1f %8.1f %8.1f %7d" $name $source $target \
    [dict get $first_arrival $name] [get_property [get_pins $buffer/Y] arrival_max_rise] [dict get $final_stages $name]]
}
close $memory_report
write_db $out/4_2_memories.odb

# Time both modes with the built tree, then repair setup and hold
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
estimate_parasitics -placement
set report_label "cts before repair"
source $::env(FLOW_DIR)/report_scenes.tcl

# Repair slew, load and fanout behind the tree, with the test ports free in
# both modes. Case analysis hides the slew of their nets, which sign-off checks.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
set_mode func
repair_design -case_ports
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func

# Repair setup and hold, counting the hold buffers
proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set hold_before [hold_buffers]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
puts "cts: [expr {[hold_buffers] - $hold_before}] hold buffers added, [hold_buffers] in all"
detailed_placement
check_placement
global_connect

# Save
write_db $out/4_cts.odb
write_def $out/4_cts.def
write_verilog $out/4_cts.v

# Report timing and the tree in every scene
estimate_parasitics -placement
set report_label "cts"
source $::env(FLOW_DIR)/report_scenes.tcl
report_clock_skew > $out/skew.txt
report_clock_latency > $out/latency.txt
