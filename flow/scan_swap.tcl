# Scan flop swap

# Find the synchronisers, since no scan flop may stand in one
source $::env(FLOW_DIR)/scan_common.tcl
set sync_tokens [sync_instances $::env(RTL_FILES) $sync_modules]
puts "scan_swap: synchronisers [join $sync_tokens {, }]"

# Replace each plain flop outside them by the scan flop, SE on scan_en
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match $plain_flop_pattern [[$inst getMaster] getName]]} continue
  if {[inside $inst $sync_tokens]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept kept in synchronisers"
