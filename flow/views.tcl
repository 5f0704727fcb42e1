# Hand-off views of cdef_search

source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set stage_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_OUT)

# Read the final design with its tree
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_DIR)/rc.tcl

# Extract the routed wires and hand them to the timer
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/cdef_search_$corner.spef
read_spef $out/cdef_search_$corner.spef
puts "views: $corner setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

# Write this corner's timing model
write_timing_model -library_name cdef_search_$corner $out/cdef_search_$corner.lib
puts "views: wrote cdef_search_$corner.lib and cdef_search_$corner.spef"

# Write the views that no corner changes once, from the slow corner. The
# abstract is cut down to the SoC's view by a script after this session.
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $out/cdef_search_abstract.lef
  write_verilog $out/cdef_search.v
  read_sdc -mode func $::env(FUNC_SDC)
  write_sdc -mode func $out/cdef_search_func.sdc
  read_sdc -mode shift $::env(SHIFT_SDC)
  write_sdc -mode shift $out/cdef_search_shift.sdc
  puts "views: wrote cdef_search_abstract.lef, cdef_search.v and the SDC of both modes"
}
