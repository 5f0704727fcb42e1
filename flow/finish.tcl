# Fill and final views of cdef_search

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_OUT)

# Read the routed design
read_db $::env(ROUTED_DB)

# Fill the gaps in the rows and join every supply pin. Each row takes the
# filler of its cells' threshold voltage, so every flavour is offered.
set fillers {}
foreach cell $filler_cells {
  foreach flavour {L SL R} {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement
set filled 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    incr filled
  }
}
puts "finish: $filled filler cells"

# Save the database, the DEF and the netlists. The simulation netlist leaves
# out fill and taps, which have no model.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $out/6_final_logic.v
puts "finish: wrote 6_final.odb, 6_final.def, 6_final.v and 6_final_logic.v"
