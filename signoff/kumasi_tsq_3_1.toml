# Kumasi-TSQ release 3.1 sign-off configuration: a metal-only ECO of the compact outline (release 3.0)
include = "signoff/kumasi_tsq_1000_compact.limits.toml"
design = "compact_eco/design.json"
patience = 4

# The ECO run of release 3.1 on the routed layout of release 3.0
[vars]
run = "release_3_1"

# The resynthesized netlist of the 3.1 RTL, which the patch is proved against
[files]
synth = "build/$run/synth/kumasi_tsq.v"
def = "build/$run/final/kumasi_tsq.def"
gds = "build/$run/final/kumasi_tsq.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/kumasi_tsq_func.sdc"]
# The grade's core period, which the constraints and the build read
vars = { CORE_PERIOD_PS = "1000" }

# Scan shift
[[mode]]
name = "scan"
sdc = ["constraints/kumasi_tsq_scan.sdc"]
# The grade's core period, which bounds the reset inputs in shift too
vars = { CORE_PERIOD_PS = "1000" }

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

# Ring handshake: four-phase request and acknowledge through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cmd_req", "u_config.cmd_ack"]
reason = "four-phase request from the ring node and acknowledge from the core, each through a two-flop synchronizer"

# Command words, held stable while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cmd_opcode", "u_ring_node.cmd_addr", "u_ring_node.cmd_wdata"]
reason = "the ring node holds the command stable from before it raises the request until the acknowledge; the core loads it on the synchronized rising request"

# Reply words, held stable while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_config.cmd_status", "u_config.cmd_rdata"]
reason = "the core holds the status and read data stable from before it raises the acknowledge until the request falls; the ring node loads them on the synchronized acknowledge"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_rst_sync.sync_meta"]
reason = "asynchronous block reset, synchronized once on the core clock"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_clocks.u_link_sync.sync_meta"]
reason = "asynchronous link reset, synchronized on the core clock that also times the link domain's release"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_clocks.u_ring_sync.sync_meta"]
reason = "asynchronous ring reset, synchronized on the ring clock"

# Release 3.0's signed-off layout, which the ECO starts from. The metal-only change may redraw
# M1, V1, M2, V2, M3, V3 and M4; every layer above them keeps its wires and vias.
[frozen]
start = "build/release_3_0/final/kumasi_tsq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 3.1 changes two register defaults by rewiring spare gates that release 3.0 placed; no cell is added, removed, moved or resized, and only M1 to M4 and their vias change"

# Release 3.0's reset values planted in release 3.1's package, each of which the bench must catch
[[fault]]
patch = "tests/faults/timeout_52.patch"
build = "make compact-eco-sources RELEASE=3.1"
fails = "bench"

[[fault]]
patch = "tests/faults/drain_limit_128.patch"
build = "make compact-eco-sources RELEASE=3.1"
fails = "bench"

# One tick off each default, which the resend case catches by its timing alone
[[fault]]
patch = "tests/faults/timeout_63.patch"
build = "make compact-eco-sources RELEASE=3.1"
fails = "bench"

[[fault]]
patch = "tests/faults/drain_limit_159.patch"
build = "make compact-eco-sources RELEASE=3.1"
fails = "bench"
