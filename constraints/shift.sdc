# cdef_search scan shift mode

# Times in ps and loads in fF, as the kit's Liberty gives them
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks, both at 100 MHz for shifting
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode holds the synchronised resets inactive throughout shifting
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so that its paths to the scan flops' SE pins and the
# clock gates' test enables are timed against its 4.5 ns budget below, and
# both the shift (SI) and the capture (D) paths are timed at 100 MHz

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Transition limits
set_max_transition 90 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the cells' derate
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
# Their setup and hold checks grow by the same 10%, so hold into them counts 55 ps
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core ports and chains 0 to 15, 4.5 ns in and out
set core_inputs [get_ports {recon_valid recon_first recon_data[*] source_valid source_first source_data[*]
  preset_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15]}]
set core_outputs [get_ports {recon_ready source_ready preset_valid preset_first preset_last preset_data[*] scan_out[0]
  scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 4500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
# scan_en also enables the ring's chain, so it has the same budget against
# ring_clk. A path from the budget of one clock to a register of the other
# would fall under the crossings' one-core-period bound below, which the
# 4.5 ns budget alone breaks. It is bounded by a shift period instead, since
# the budget of its own clock times the same path as a register path.
set_input_delay {*}$ring_outside -max 4500 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay 10000 -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_output_delay {*}$outside -max 4500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Register ring ports and the ring's chain 16, 4.5 ns in and out
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# rst_n is asynchronous at the port and feeds only the core reset
# synchroniser, so it gets the shift port bound instead of a budget
set_max_delay 4500 -ignore_clock_latency -from [get_ports rst_n]
# The synchroniser stages settle any hold miss of the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous at the port and feeds only the ring reset
# synchroniser, so it gets the shift port bound instead of a budget
set_max_delay 4500 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchroniser stages settle any hold miss of the asynchronous ring_rst_n
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Ring to core: copy_ack and the ring's synchronised reset pass two-stage
# synchronisers and the transfer register stays stable while copy_request is
# high, so the functional one-period bound is kept in shift too
set_max_delay 962 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: a hold check across unrelated clocks has no meaning, and the
# chains never cross domains, so no shift path is lost
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: copy_request passes a two-stage synchroniser, and the core
# loads its status only as the request rises and copy_taken only as it falls,
# outside the core reset, so the same bound holds
set_max_delay 962 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: a hold check across unrelated clocks has no meaning, and the
# chains never cross domains, so no shift path is lost
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
