# Kumasi-TSQ release 4.2 sign-off configuration: release 4.1 with three RTL faults mended, with release 4.0's limits
include = "signoff/kumasi_tsq_1000_lp.limits.toml"
design = "mends/design.json"
patience = 4

# The release run, laid out afresh in the compact die from its own synthesis of release 4.1's RTL with the patches in mends/
[vars]
run = "release_4_2"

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

# The power measurement (mode, workload run, window and corner) is the limits' own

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

# Release 4.0's signed-off layout, whose ports, pins, pin order and outline releases 4.1 and 4.2 keep
[frozen]
start = "build/release_4_0/final/kumasi_tsq.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.2 is release 4.1's block with three RTL faults mended and laid out afresh in the same compact slot: like release 4.1 it keeps release 4.0's ports, pin shapes and places, pin order and die, while its cells, trees and wires are new"

# Faults in release 4.0's clock gates, each of which the bench must still catch
[[fault]]
patch = "tests/faults/tag_gate_no_reset.patch"
build = "make mends-sources RELEASE=4.2"
fails = "bench"

[[fault]]
patch = "tests/faults/profile_gate_late.patch"
build = "make mends-sources RELEASE=4.2"
fails = "bench"

[[fault]]
patch = "tests/faults/counter_gate_late.patch"
build = "make mends-sources RELEASE=4.2"
fails = "bench"

[[fault]]
patch = "tests/faults/tag_gate_no_defer.patch"
build = "make mends-sources RELEASE=4.2"
fails = "bench"
