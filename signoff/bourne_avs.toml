include = "signoff/bourne_avs.limits.toml"
name = "bourne_avs"
design = "design.json"

[files]
synth = "build/flow/synth/bourne_avs.v"
def = "build/flow/handoff/bourne_avs.def"
gds = "build/flow/handoff/bourne_avs.gds"

[[mode]]
name = "func"
sdc = ["constraints/bourne_avs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bourne_avs_shift.sdc"]

# scan chain ends keep a budget in the functional mode too
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
