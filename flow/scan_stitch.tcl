# Scan chain stitching by location

set block [ord::get_db_block]

source $::env(FLOW_DIR)/scan_common.tcl

# Sort the scan flops into their clock domains
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan_stitch: [$inst getName] is clocked from '$source', neither clk nor ring_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst $x $y]
}
puts "scan_stitch: [llength [dict get $domains clk]] core and [llength [dict get $domains ring_clk]] ring scan flops"

# Give a pin's net, making one if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Free a scan output of its tie in the RTL
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Stitch one chain: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
proc stitch {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$index"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [pin_net [$inst findITerm QN] "scan_net_[$inst getId]"]
  }
  free_output $scan_out
  $scan_out connect $net
  puts "scan_stitch: chain $index, [llength $flops] flops"
}

# Order a set of flops up its west half and down its east half, so both ends stay south
proc up_and_down {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -real -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $flops $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# Core chains: equal stripes west to east, taking the scan ports in order of their place
set core [lsort -real -index 1 [dict get $domains clk]]
set count [llength $core]
set ports {}
for {set index 0} {$index < $core_chains} {incr index} {
  lassign [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin] x
  lappend ports [list $index $x]
}
set ports [lsort -real -index 1 $ports]
for {set stripe 0} {$stripe < $core_chains} {incr stripe} {
  set first [expr {$stripe * $count / $core_chains}]
  set last [expr {($stripe + 1) * $count / $core_chains - 1}]
  stitch [lindex $ports $stripe 0] [up_and_down [lrange $core $first $last]]
}

# Ring chain on the last scan port
stitch $core_chains [up_and_down [dict get $domains ring_clk]]
