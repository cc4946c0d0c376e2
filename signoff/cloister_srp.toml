include = "signoff/cloister_srp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/cloister_srp/base/1_synth.v"
odb = "build/flow/results/asap7/cloister_srp/base/6_final.odb"
gds = "build/flow/results/asap7/cloister_srp/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
