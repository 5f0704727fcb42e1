# Timing of a routed cdef_search on extracted wires

source $::env(FLOW_DIR)/settings.tcl
set stage_corners [list $slow_corner TT $fast_corner]
source $::env(FLOW_DIR)/corners.tcl

# Read the design and both modes, clocks propagated
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $stage_corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_files $corner]
}
set_mode func
source $::env(FLOW_DIR)/rc.tcl

# Report every scene on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report_label $::env(REPORT_LABEL)
source $::env(FLOW_DIR)/report_scenes.tcl
report_checks -path_delay max -group_path_count 5 > $::env(STAGE_OUT)/setup_$report_label.txt
