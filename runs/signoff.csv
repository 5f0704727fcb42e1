name,figure,value
cdef_search,bench_lanes,14
cdef_search,bench_sb_cycles,28302
cdef_search,bench_select_cycles,4248
cdef_search,bench_superblocks,2
cdef_search,cell_area_um2,20694.9
cdef_search,core_area_um2,119151
cdef_search,die_area_um2,119151
cdef_search,excepted_endpoints,63592
cdef_search,exceptions,21
cdef_search,hold_slack_ns,0.012959
cdef_search,max_delays_ns,15.462
cdef_search,period_ns,0.962
cdef_search,power_mw,195.129
cdef_search,sb_cycles_at_16_lanes,24764.2
cdef_search,select_cycles_beyond_per_superblock,-152
cdef_search,setup_slack_ns,0.019206
cdef_search,synth_cells,102933
cdef_search,timed_endpoints,114947
cdef_search,wire_length_um,1.3643e+06
cdef_search_eco,bench_lanes,14
cdef_search_eco,bench_sb_cycles,28302
cdef_search_eco,bench_select_cycles,4248
cdef_search_eco,bench_superblocks,2
cdef_search_eco,cell_area_um2,20520
cdef_search_eco,core_area_um2,119151
cdef_search_eco,die_area_um2,119151
cdef_search_eco,excepted_endpoints,452
cdef_search_eco,exceptions,20
cdef_search_eco,hold_slack_ns,0.011295
cdef_search_eco,max_delays_ns,5.462
cdef_search_eco,period_ns,0.962
cdef_search_eco,power_mw,195.123
cdef_search_eco,sb_cycles_at_16_lanes,24764.2
cdef_search_eco,select_cycles_beyond_per_superblock,-152
cdef_search_eco,setup_slack_ns,0.032677
cdef_search_eco,synth_cells,102538
cdef_search_eco,timed_endpoints,93890
cdef_search_eco,wire_length_um,1.34419e+06
