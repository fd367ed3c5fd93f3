# Kumasi-TSQ sign-off configuration
include = "signoff/kumasi_tsq.limits.toml"
design = "design.json"
patience = 4

# The layout run to judge: make signoff passes its RUN, and -D run=NAME picks another
[vars]
run = "release"

[files]
synth = "build/$run/synth/kumasi_tsq.v"
def = "build/$run/final/kumasi_tsq.def"
gds = "build/$run/final/kumasi_tsq.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/kumasi_tsq_func.sdc"]

# Scan shift
[[mode]]
name = "scan"
sdc = ["constraints/kumasi_tsq_scan.sdc"]

# Macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Power measured over the sustained window of the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
