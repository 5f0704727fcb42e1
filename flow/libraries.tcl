# Libraries for every layout stage

# Read the technology, the cells and the memories
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach memory $memory_cells {
  read_lef $platform_dir/lef/$memory.lef
}

# Read the aged slow corner, then the memories' typical view
foreach flavour $lib_flavours {
  foreach family $lib_families {
    read_liberty $aged_lib_dir/asap7sc7p5t_${family}_${flavour}_SS_aged.lib
  }
}
foreach memory $memory_cells {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
