route_2: first sign-off groups
==============================

Run ``route_2`` built the RTL of ``route_1`` to GDS with the divided trees
aimed 20 ps later, and ``signoff run signoff/kumasi_tsq.toml --only
slack,electrical,clocks`` was run on it::

    FAIL  electrical   11 of 13 items passed, 1089 s
            fail slew/func/SS: 3 pins over; worst rebuffer1543/Y 0.4053 ns (at most 0.32), rebuffer1540/Y 0.4021 ns (at most 0.32)
            fail slew/scan/SS: 3 pins over; worst rebuffer1543/Y 0.4053 ns (at most 0.32), rebuffer1540/Y 0.4021 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1092 s

The clock group was still running after 27 minutes and was stopped, to run the
groups again on ``route_3``. The timer
also warned, for 112 nodes, that it could not find pins such as
``sram_clock_1:6`` in the extracted parasitics. The SRAM clock buffer and its
net had the same name, which a SPEF node name cannot tell apart, so the buffer
is now named ``sram_clock_N_buffer``.

Three pins drove their nets above the 320 ps slew limit of the Liberty at SS
on the extracted wires, where the estimates of the earlier stages had kept
them under it. The ECO stage now counts slew and load limits with the failing
endpoints, and repairs them with a 10% margin before timing.

While this run was in sign-off, the RTL gained a gate on each scan output and
the pin placement put the link and packet buses in bit order. A make target
in this folder then rebuilt it from synthesis, and detailed routing of the new
netlist stopped with three end-of-line markers on M3 at (87.2, 193.2) um::

    [WARNING DRT-9910] 3 violations are left after 29 rounds; this call does not close the route.

The router says that a further call goes on from its wires, so the routing
stage now makes up to two more calls before it gives up. ``route_3`` takes the
new RTL from the start.

============================  ===========  ================
Figure                        ``route_2``  Limit
============================  ===========  ================
Setup WNS, func at SS         106.8 ps     0
Hold WNS, scan at FF          2.3 ps       0
Global route overflow         1 edge       0
Router markers                0            0
Pins over the slew limit      3            0
============================  ===========  ================
