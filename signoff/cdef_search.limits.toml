# CDEF strength search engine, flat, ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 50,000 cells
cells = 100000

# aged slow corner, built by the project from the kit's SS Liberty
[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.5
clock_slew_ps = 50

[routing]
top_layer = "M7"

# full-access power of each memory for the drop analysis
[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.5

[timing]
max_slew_ns = 0.090

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.962
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# functional interfaces
[[timing.port]]
name = ["recon_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["source_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["preset_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# throughput of the sustained workload, a 128x64 frame
[[goal]]
figure = "bench_superblocks"
min = 2
max = 2

[[goal]]
figure = "bench_lanes"
min = 14
max = 20

[[goal]]
figure = "sb_cycles_at_16_lanes"
value = "bench_sb_cycles * bench_lanes / 16"
max = 26000

[[goal]]
figure = "select_cycles_beyond_per_superblock"
value = "bench_select_cycles - 2200 * bench_superblocks"
max = 16000

# outline fixed at RTL freeze: 339.984 x 350.460 um, 56% utilisation with the SRAMs
# (119,150.8 um2; one site column more or less is 18.9 um2)
[[goal]]
figure = "die_area_um2"
min = 119150
max = 119151
