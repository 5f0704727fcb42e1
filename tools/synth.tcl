# Synthesis of cdef_search

set out $::env(SYNTH_OUT)
set aged $::env(AGED_LIB_DIR)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads $::env(FLOW_THREADS)

# Pin the threads so runs repeat
set_thread_count $threads

# Read the aged libraries, LVT first for its time unit
foreach family {SEQ INVBUF SIMPLE AO OA} {
  read_liberty $aged/asap7sc7p5t_${family}_LVT_SS_aged.lib
}
foreach family {SEQ INVBUF SIMPLE AO OA} {
  read_liberty $aged/asap7sc7p5t_${family}_SLVT_SS_aged.lib
}

# Read RVT buffers for the port driver that the constraints name, unused in the netlist
read_liberty $aged/asap7sc7p5t_INVBUF_RVT_SS_aged.lib

# Read the memories last, since they count in ns
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $kit/$memory.lib
}

# Bar cells that the layout can't take or that scan replaces
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFF*_ASAP7_75t_SL SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design from its file list
set files {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend files $line
  }
}
close $list

# Keep the units apart, so that every cell's name tells its unit
set units {cdef_front cdef_input_port cdef_input_buffer cdef_direction cdef_tap_gen cdef_datapath
  cdef_filter_lane cdef_error_tree cdef_error_acc cdef_selection cdef_error_tables cdef_selector
  cdef_preset_out cdef_ring cdef_frame_ctrl}
set kept {}
foreach file $files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach unit $units {
    if {[regexp "\\mmodule\\s+$unit\\M" $text]} {
      lappend kept $unit
    }
  }
}
set_keep_hierarchy {*}$kept
read_rtl -top cdef_search {*}$files

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, with stages for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages

# Report and write
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_netlist -flat -paths $out/cdef_search.v
