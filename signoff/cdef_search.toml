# cdef_search sign-off configuration
include = "signoff/cdef_search.limits.toml"
design = "$design"

[vars]
design = "design.json"

[files]
synth = "build/flow/synth/cdef_search.v"
def = "build/flow/place/3_place.def"

# The aged slow corner's Liberty, built by flow/aged_lib.py
[[corner]]
name = "SS_aged"
lib = ["build/lib/*_SS_aged.lib"]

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
