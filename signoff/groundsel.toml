include = "signoff/groundsel.limits.toml"
design = "design.json"

[files]
synth = "build/groundsel/1_synth.v"
def = "build/groundsel/5_place.def"

[[mode]]
name = "func"
sdc = ["constraints/groundsel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/groundsel_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers"
