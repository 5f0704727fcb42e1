# Libraries and scenes by corner

# Read the technology, the cells and the memories
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach memory $memory_cells {
  read_lef $platform_dir/lef/$memory.lef
}

# Collect each corner's Liberty, the SRAMs' typical view in every one
proc corner_libraries {corner} {
  global aged_lib_dir kit_lib_dir kit_lib_dates lib_families lib_flavours memory_cells
  set files {}
  foreach flavour $lib_flavours {
    foreach family $lib_families {
      if {$corner eq "SS_aged"} {
        lappend files $aged_lib_dir/asap7sc7p5t_${family}_${flavour}_SS_aged.lib
      } else {
        set stem $kit_lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_[dict get $kit_lib_dates $family]
        lappend files [lindex [glob $stem.lib $stem.lib.gz] 0]
      }
    }
  }
  foreach memory $memory_cells {
    lappend files $kit_lib_dir/$memory.lib
  }
  return $files
}

# Read the corners that the stage asks for, default the slow and the fast one
if {![info exists stage_corners]} {
  set stage_corners [list $slow_corner $fast_corner]
}
define_corners {*}$stage_corners
set corner_files [dict create]
foreach corner $stage_corners {
  dict set corner_files $corner [corner_libraries $corner]
  foreach file [dict get $corner_files $corner] {
    read_liberty -corner $corner $file
  }
}
