# cdef_search sign-off configuration
include = "signoff/cdef_search.limits.toml"
design = "$design"
# At about 120,000 cells every tool needs longer than its default time-out
patience = 3

[vars]
design = "design.json"
layout = "build/flow/slew_eco/6_final.def"

[files]
synth = "build/flow/synth/cdef_search.v"
def = "$layout"
gds = "build/flow/slew_eco/gds/cdef_search.gds"

# The aged slow corner's Liberty, built by flow/aged_lib.py
[[corner]]
name = "SS_aged"
lib = ["build/lib/*_SS_aged.lib"]

# SoC bumps on a 50 um pitch for each rail, VSS offset from VDD by half a
# pitch in y and half a strap pitch in x so that each lands on its own M9
# strap. Each bump feeds its strap at five points under a 16 um pad.
[power]
sources.VDD = [
  ["M9", 18.75, 17.0], ["M9", 18.75, 21.0], ["M9", 18.75, 25.0], ["M9", 18.75, 29.0], ["M9", 18.75, 33.0],
  ["M9", 18.75, 67.0], ["M9", 18.75, 71.0], ["M9", 18.75, 75.0], ["M9", 18.75, 79.0], ["M9", 18.75, 83.0],
  ["M9", 18.75, 117.0], ["M9", 18.75, 121.0], ["M9", 18.75, 125.0], ["M9", 18.75, 129.0], ["M9", 18.75, 133.0],
  ["M9", 18.75, 167.0], ["M9", 18.75, 171.0], ["M9", 18.75, 175.0], ["M9", 18.75, 179.0], ["M9", 18.75, 183.0],
  ["M9", 18.75, 217.0], ["M9", 18.75, 221.0], ["M9", 18.75, 225.0], ["M9", 18.75, 229.0], ["M9", 18.75, 233.0],
  ["M9", 18.75, 267.0], ["M9", 18.75, 271.0], ["M9", 18.75, 275.0], ["M9", 18.75, 279.0], ["M9", 18.75, 283.0],
  ["M9", 18.75, 317.0], ["M9", 18.75, 321.0], ["M9", 18.75, 325.0], ["M9", 18.75, 329.0], ["M9", 18.75, 333.0],
  ["M9", 68.75, 17.0], ["M9", 68.75, 21.0], ["M9", 68.75, 25.0], ["M9", 68.75, 29.0], ["M9", 68.75, 33.0],
  ["M9", 68.75, 67.0], ["M9", 68.75, 71.0], ["M9", 68.75, 75.0], ["M9", 68.75, 79.0], ["M9", 68.75, 83.0],
  ["M9", 68.75, 117.0], ["M9", 68.75, 121.0], ["M9", 68.75, 125.0], ["M9", 68.75, 129.0], ["M9", 68.75, 133.0],
  ["M9", 68.75, 167.0], ["M9", 68.75, 171.0], ["M9", 68.75, 175.0], ["M9", 68.75, 179.0], ["M9", 68.75, 183.0],
  ["M9", 68.75, 217.0], ["M9", 68.75, 221.0], ["M9", 68.75, 225.0], ["M9", 68.75, 229.0], ["M9", 68.75, 233.0],
  ["M9", 68.75, 267.0], ["M9", 68.75, 271.0], ["M9", 68.75, 275.0], ["M9", 68.75, 279.0], ["M9", 68.75, 283.0],
  ["M9", 68.75, 317.0], ["M9", 68.75, 321.0], ["M9", 68.75, 325.0], ["M9", 68.75, 329.0], ["M9", 68.75, 333.0],
  ["M9", 118.75, 17.0], ["M9", 118.75, 21.0], ["M9", 118.75, 25.0], ["M9", 118.75, 29.0], ["M9", 118.75, 33.0],
  ["M9", 118.75, 67.0], ["M9", 118.75, 71.0], ["M9", 118.75, 75.0], ["M9", 118.75, 79.0], ["M9", 118.75, 83.0],
  ["M9", 118.75, 117.0], ["M9", 118.75, 121.0], ["M9", 118.75, 125.0], ["M9", 118.75, 129.0], ["M9", 118.75, 133.0],
  ["M9", 118.75, 167.0], ["M9", 118.75, 171.0], ["M9", 118.75, 175.0], ["M9", 118.75, 179.0], ["M9", 118.75, 183.0],
  ["M9", 118.75, 217.0], ["M9", 118.75, 221.0], ["M9", 118.75, 225.0], ["M9", 118.75, 229.0], ["M9", 118.75, 233.0],
  ["M9", 118.75, 267.0], ["M9", 118.75, 271.0], ["M9", 118.75, 275.0], ["M9", 118.75, 279.0], ["M9", 118.75, 283.0],
  ["M9", 118.75, 317.0], ["M9", 118.75, 321.0], ["M9", 118.75, 325.0], ["M9", 118.75, 329.0], ["M9", 118.75, 333.0],
  ["M9", 168.75, 17.0], ["M9", 168.75, 21.0], ["M9", 168.75, 25.0], ["M9", 168.75, 29.0], ["M9", 168.75, 33.0],
  ["M9", 168.75, 67.0], ["M9", 168.75, 71.0], ["M9", 168.75, 75.0], ["M9", 168.75, 79.0], ["M9", 168.75, 83.0],
  ["M9", 168.75, 117.0], ["M9", 168.75, 121.0], ["M9", 168.75, 125.0], ["M9", 168.75, 129.0], ["M9", 168.75, 133.0],
  ["M9", 168.75, 167.0], ["M9", 168.75, 171.0], ["M9", 168.75, 175.0], ["M9", 168.75, 179.0], ["M9", 168.75, 183.0],
  ["M9", 168.75, 217.0], ["M9", 168.75, 221.0], ["M9", 168.75, 225.0], ["M9", 168.75, 229.0], ["M9", 168.75, 233.0],
  ["M9", 168.75, 267.0], ["M9", 168.75, 271.0], ["M9", 168.75, 275.0], ["M9", 168.75, 279.0], ["M9", 168.75, 283.0],
  ["M9", 168.75, 317.0], ["M9", 168.75, 321.0], ["M9", 168.75, 325.0], ["M9", 168.75, 329.0], ["M9", 168.75, 333.0],
  ["M9", 218.75, 17.0], ["M9", 218.75, 21.0], ["M9", 218.75, 25.0], ["M9", 218.75, 29.0], ["M9", 218.75, 33.0],
  ["M9", 218.75, 67.0], ["M9", 218.75, 71.0], ["M9", 218.75, 75.0], ["M9", 218.75, 79.0], ["M9", 218.75, 83.0],
  ["M9", 218.75, 117.0], ["M9", 218.75, 121.0], ["M9", 218.75, 125.0], ["M9", 218.75, 129.0], ["M9", 218.75, 133.0],
  ["M9", 218.75, 167.0], ["M9", 218.75, 171.0], ["M9", 218.75, 175.0], ["M9", 218.75, 179.0], ["M9", 218.75, 183.0],
  ["M9", 218.75, 217.0], ["M9", 218.75, 221.0], ["M9", 218.75, 225.0], ["M9", 218.75, 229.0], ["M9", 218.75, 233.0],
  ["M9", 218.75, 267.0], ["M9", 218.75, 271.0], ["M9", 218.75, 275.0], ["M9", 218.75, 279.0], ["M9", 218.75, 283.0],
  ["M9", 218.75, 317.0], ["M9", 218.75, 321.0], ["M9", 218.75, 325.0], ["M9", 218.75, 329.0], ["M9", 218.75, 333.0],
  ["M9", 268.75, 17.0], ["M9", 268.75, 21.0], ["M9", 268.75, 25.0], ["M9", 268.75, 29.0], ["M9", 268.75, 33.0],
  ["M9", 268.75, 67.0], ["M9", 268.75, 71.0], ["M9", 268.75, 75.0], ["M9", 268.75, 79.0], ["M9", 268.75, 83.0],
  ["M9", 268.75, 117.0], ["M9", 268.75, 121.0], ["M9", 268.75, 125.0], ["M9", 268.75, 129.0], ["M9", 268.75, 133.0],
  ["M9", 268.75, 167.0], ["M9", 268.75, 171.0], ["M9", 268.75, 175.0], ["M9", 268.75, 179.0], ["M9", 268.75, 183.0],
  ["M9", 268.75, 217.0], ["M9", 268.75, 221.0], ["M9", 268.75, 225.0], ["M9", 268.75, 229.0], ["M9", 268.75, 233.0],
  ["M9", 268.75, 267.0], ["M9", 268.75, 271.0], ["M9", 268.75, 275.0], ["M9", 268.75, 279.0], ["M9", 268.75, 283.0],
  ["M9", 268.75, 317.0], ["M9", 268.75, 321.0], ["M9", 268.75, 325.0], ["M9", 268.75, 329.0], ["M9", 268.75, 333.0],
  ["M9", 318.75, 17.0], ["M9", 318.75, 21.0], ["M9", 318.75, 25.0], ["M9", 318.75, 29.0], ["M9", 318.75, 33.0],
  ["M9", 318.75, 67.0], ["M9", 318.75, 71.0], ["M9", 318.75, 75.0], ["M9", 318.75, 79.0], ["M9", 318.75, 83.0],
  ["M9", 318.75, 117.0], ["M9", 318.75, 121.0], ["M9", 318.75, 125.0], ["M9", 318.75, 129.0], ["M9", 318.75, 133.0],
  ["M9", 318.75, 167.0], ["M9", 318.75, 171.0], ["M9", 318.75, 175.0], ["M9", 318.75, 179.0], ["M9", 318.75, 183.0],
  ["M9", 318.75, 217.0], ["M9", 318.75, 221.0], ["M9", 318.75, 225.0], ["M9", 318.75, 229.0], ["M9", 318.75, 233.0],
  ["M9", 318.75, 267.0], ["M9", 318.75, 271.0], ["M9", 318.75, 275.0], ["M9", 318.75, 279.0], ["M9", 318.75, 283.0],
  ["M9", 318.75, 317.0], ["M9", 318.75, 321.0], ["M9", 318.75, 325.0], ["M9", 318.75, 329.0], ["M9", 318.75, 333.0],
]
sources.VSS = [
  ["M9", 6.25, 42.0], ["M9", 6.25, 46.0], ["M9", 6.25, 50.0], ["M9", 6.25, 54.0], ["M9", 6.25, 58.0],
  ["M9", 6.25, 92.0], ["M9", 6.25, 96.0], ["M9", 6.25, 100.0], ["M9", 6.25, 104.0], ["M9", 6.25, 108.0],
  ["M9", 6.25, 142.0], ["M9", 6.25, 146.0], ["M9", 6.25, 150.0], ["M9", 6.25, 154.0], ["M9", 6.25, 158.0],
  ["M9", 6.25, 192.0], ["M9", 6.25, 196.0], ["M9", 6.25, 200.0], ["M9", 6.25, 204.0], ["M9", 6.25, 208.0],
  ["M9", 6.25, 242.0], ["M9", 6.25, 246.0], ["M9", 6.25, 250.0], ["M9", 6.25, 254.0], ["M9", 6.25, 258.0],
  ["M9", 6.25, 292.0], ["M9", 6.25, 296.0], ["M9", 6.25, 300.0], ["M9", 6.25, 304.0], ["M9", 6.25, 308.0],
  ["M9", 56.25, 42.0], ["M9", 56.25, 46.0], ["M9", 56.25, 50.0], ["M9", 56.25, 54.0], ["M9", 56.25, 58.0],
  ["M9", 56.25, 92.0], ["M9", 56.25, 96.0], ["M9", 56.25, 100.0], ["M9", 56.25, 104.0], ["M9", 56.25, 108.0],
  ["M9", 56.25, 142.0], ["M9", 56.25, 146.0], ["M9", 56.25, 150.0], ["M9", 56.25, 154.0], ["M9", 56.25, 158.0],
  ["M9", 56.25, 192.0], ["M9", 56.25, 196.0], ["M9", 56.25, 200.0], ["M9", 56.25, 204.0], ["M9", 56.25, 208.0],
  ["M9", 56.25, 242.0], ["M9", 56.25, 246.0], ["M9", 56.25, 250.0], ["M9", 56.25, 254.0], ["M9", 56.25, 258.0],
  ["M9", 56.25, 292.0], ["M9", 56.25, 296.0], ["M9", 56.25, 300.0], ["M9", 56.25, 304.0], ["M9", 56.25, 308.0],
  ["M9", 106.25, 42.0], ["M9", 106.25, 46.0], ["M9", 106.25, 50.0], ["M9", 106.25, 54.0], ["M9", 106.25, 58.0],
  ["M9", 106.25, 92.0], ["M9", 106.25, 96.0], ["M9", 106.25, 100.0], ["M9", 106.25, 104.0], ["M9", 106.25, 108.0],
  ["M9", 106.25, 142.0], ["M9", 106.25, 146.0], ["M9", 106.25, 150.0], ["M9", 106.25, 154.0], ["M9", 106.25, 158.0],
  ["M9", 106.25, 192.0], ["M9", 106.25, 196.0], ["M9", 106.25, 200.0], ["M9", 106.25, 204.0], ["M9", 106.25, 208.0],
  ["M9", 106.25, 242.0], ["M9", 106.25, 246.0], ["M9", 106.25, 250.0], ["M9", 106.25, 254.0], ["M9", 106.25, 258.0],
  ["M9", 106.25, 292.0], ["M9", 106.25, 296.0], ["M9", 106.25, 300.0], ["M9", 106.25, 304.0], ["M9", 106.25, 308.0],
  ["M9", 156.25, 42.0], ["M9", 156.25, 46.0], ["M9", 156.25, 50.0], ["M9", 156.25, 54.0], ["M9", 156.25, 58.0],
  ["M9", 156.25, 92.0], ["M9", 156.25, 96.0], ["M9", 156.25, 100.0], ["M9", 156.25, 104.0], ["M9", 156.25, 108.0],
  ["M9", 156.25, 142.0], ["M9", 156.25, 146.0], ["M9", 156.25, 150.0], ["M9", 156.25, 154.0], ["M9", 156.25, 158.0],
  ["M9", 156.25, 192.0], ["M9", 156.25, 196.0], ["M9", 156.25, 200.0], ["M9", 156.25, 204.0], ["M9", 156.25, 208.0],
  ["M9", 156.25, 242.0], ["M9", 156.25, 246.0], ["M9", 156.25, 250.0], ["M9", 156.25, 254.0], ["M9", 156.25, 258.0],
  ["M9", 156.25, 292.0], ["M9", 156.25, 296.0], ["M9", 156.25, 300.0], ["M9", 156.25, 304.0], ["M9", 156.25, 308.0],
  ["M9", 206.25, 42.0], ["M9", 206.25, 46.0], ["M9", 206.25, 50.0], ["M9", 206.25, 54.0], ["M9", 206.25, 58.0],
  ["M9", 206.25, 92.0], ["M9", 206.25, 96.0], ["M9", 206.25, 100.0], ["M9", 206.25, 104.0], ["M9", 206.25, 108.0],
  ["M9", 206.25, 142.0], ["M9", 206.25, 146.0], ["M9", 206.25, 150.0], ["M9", 206.25, 154.0], ["M9", 206.25, 158.0],
  ["M9", 206.25, 192.0], ["M9", 206.25, 196.0], ["M9", 206.25, 200.0], ["M9", 206.25, 204.0], ["M9", 206.25, 208.0],
  ["M9", 206.25, 242.0], ["M9", 206.25, 246.0], ["M9", 206.25, 250.0], ["M9", 206.25, 254.0], ["M9", 206.25, 258.0],
  ["M9", 206.25, 292.0], ["M9", 206.25, 296.0], ["M9", 206.25, 300.0], ["M9", 206.25, 304.0], ["M9", 206.25, 308.0],
  ["M9", 256.25, 42.0], ["M9", 256.25, 46.0], ["M9", 256.25, 50.0], ["M9", 256.25, 54.0], ["M9", 256.25, 58.0],
  ["M9", 256.25, 92.0], ["M9", 256.25, 96.0], ["M9", 256.25, 100.0], ["M9", 256.25, 104.0], ["M9", 256.25, 108.0],
  ["M9", 256.25, 142.0], ["M9", 256.25, 146.0], ["M9", 256.25, 150.0], ["M9", 256.25, 154.0], ["M9", 256.25, 158.0],
  ["M9", 256.25, 192.0], ["M9", 256.25, 196.0], ["M9", 256.25, 200.0], ["M9", 256.25, 204.0], ["M9", 256.25, 208.0],
  ["M9", 256.25, 242.0], ["M9", 256.25, 246.0], ["M9", 256.25, 250.0], ["M9", 256.25, 254.0], ["M9", 256.25, 258.0],
  ["M9", 256.25, 292.0], ["M9", 256.25, 296.0], ["M9", 256.25, 300.0], ["M9", 256.25, 304.0], ["M9", 256.25, 308.0],
  ["M9", 306.25, 42.0], ["M9", 306.25, 46.0], ["M9", 306.25, 50.0], ["M9", 306.25, 54.0], ["M9", 306.25, 58.0],
  ["M9", 306.25, 92.0], ["M9", 306.25, 96.0], ["M9", 306.25, 100.0], ["M9", 306.25, 104.0], ["M9", 306.25, 108.0],
  ["M9", 306.25, 142.0], ["M9", 306.25, 146.0], ["M9", 306.25, 150.0], ["M9", 306.25, 154.0], ["M9", 306.25, 158.0],
  ["M9", 306.25, 192.0], ["M9", 306.25, 196.0], ["M9", 306.25, 200.0], ["M9", 306.25, 204.0], ["M9", 306.25, 208.0],
  ["M9", 306.25, 242.0], ["M9", 306.25, 246.0], ["M9", 306.25, 250.0], ["M9", 306.25, 254.0], ["M9", 306.25, 258.0],
  ["M9", 306.25, 292.0], ["M9", 306.25, 296.0], ["M9", 306.25, 300.0], ["M9", 306.25, 304.0], ["M9", 306.25, 308.0],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the port and enter only their reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_en switches, and both resets still enter only their reset synchronisers, whose outputs scan_mode holds inactive"

# Selector unit bench, on the selection tables of the reference cases
[[extra_bench]]
top = "cdef_selection_tb"
files = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram7_256x32.sv", "tb/cdef_selection_tb.sv"]
plusargs = ["+case=1", "+case=2", "+case=3", "+case=135", "+case=391 +passes=1", "+case=510 +passes=1"]

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.copy_request", "u_ring.copy_ack", "u_ring_reset.u_retime1"]
reason = "the copy request and its acknowledge are the only handshake bits, and each passes a two-stage cdef_sync into the other domain; the ring's synchronised reset passes one into clk to reset the core's request and copy_taken"

[[crossing]]
scheme = "qualified"
from = ["u_ring.set_damping", "u_ring.set_enable", "u_ring.set_height8", "u_ring.set_lambda", "u_ring.set_sb_count", "u_ring.set_valid", "u_ring.set_width8"]
gated_by = ["u_ring.copy_ack"]
reason = "the ring captures the committed set before it raises the acknowledge and holds it while the request is high, and the core copies it only once the acknowledge has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.status_frames", "u_frame_ctrl.status_sb_cycles", "u_frame_ctrl.status_select_cycles", "u_frame_ctrl.copy_taken"]
gated_by = ["u_frame_ctrl.copy_request"]
reason = "the core loads its status only as its request rises and copy_taken only as it falls, neither on the core reset, so both stay stable from the rise of a request until the ring has captured and sampled them on the synchronised request's edges"
