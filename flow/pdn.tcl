# Power grid of cdef_search

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts of the strap crossings to the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts, which the default arrays place too close
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via89_cut_pitch

# Memory grid: M5 straps across each macro's M4 supply stripes
define_pdn_grid -name memories -macro -cells [join $memory_cells |] -voltage_domains CORE -halo $memory_grid_halo
add_pdn_stripe -grid memories -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
