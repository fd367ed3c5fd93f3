# Kumasi-TSQ low-power derivative sign-off limits, from the specification's power recovery release
# The compact 1 GHz block's clocks, port budgets, outline and goals, with a ceiling on full-load power.
# Port budgets keep their absolute values, because the neighbours' delays and the PHY's interface
# timing do not change. The workload run and its window are fixed here, so that power is measured
# as for every earlier release.
kind = "block"
kit = "asap7"
cells = 100000                      # twice the estimate of 50,000 instances, as for the other grades

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signal routing M1 to M7

[power]
mode = "func"                       # power on the functional mode's workload run
workload = "test=workload"          # every profile dependent, at full rate
from_ns = "sustained_start_ns"      # the sustained window that the bench prints
to_ns = "sustained_end_ns"
corner = "TT"                       # the typical corner, as for every earlier release
macro_mw.fakeram_256x128 = 3.75     # each active 256x128 macro: 3.0 mW at 800 MHz, scaled to 1 GHz
macro_mw.fakeram_256x64 = 1.875     # each smaller macro: 1.5 mW at 800 MHz, scaled to 1 GHz
macro_mw.fakeram7_64x256 = 1.875
macro_mw.fakeram7_128x64 = 1.875

[timing]
max_delay_ns = 1.0                  # ring handshakes and reset inputs: one core period

# Functional mode clocks: setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_link_fwd"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift at 100 MHz on the core clock pin
[[timing.clock]]
name = "clk_core"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Any other clock in either mode
[[timing.clock]]
name = "*"
modes = ["func", "scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Link edge (east): referenced to the forwarded clock at its pin
[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Packet edge (west): clk_pkt at its mean arrival
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Ring (north)
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Divider sync and test pins (south), and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "scan"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: one packet per packet cycle
[[goal]]
figure = "bench_packets_per_kcycle"
min = 1000

# Dependent turnaround without contention, in core cycles
[[goal]]
figure = "bench_turnaround_cycles"
max = 14

# The compact slot, 177.12 x 263.52 um: a core of 172.80 x 259.20 um with a 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 46700

[[goal]]
figure = "die_width_um"
min = 177.11
max = 177.13

[[goal]]
figure = "die_height_um"
min = 263.51
max = 263.53

# Full-load power on the sustained window, about 20% below the compact block's 111.94 mW
[[goal]]
figure = "power_mw"
max = 90
