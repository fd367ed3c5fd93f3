route_3: current RTL to GDS, sign-off groups
============================================

Run ``route_3`` took the RTL with the gated scan outputs and the pins in bit
order from synthesis to GDS with ``make final RUN=route_3``. It is the run
that ``doc/floorplan.rst`` describes. Its stages took 16 s (synthesis), 28 s
(floorplan to placement), 136 s (clock trees and repair), 114 s (routing),
94 s (ECO), 11 s (fill and checks) and 30 s (GDS).

The first attempt stopped in the routing stage after a clean global route: the
router writes no congestion report when nothing overflows, and the stage
expected one. The stage now counts an absent report as no overflow.

===============================  ================  ================
Figure                           Routed            After the ECO
===============================  ================  ================
Setup WNS, func at SS            78.6 ps           78.6 ps
Hold WNS, func at FF             1.8 ps            1.8 ps
Hold WNS, scan at FF             -3.9 ps (9 ends)  0.2 ps
Global route overflow            0                 not run
Router markers                   0                 0
===============================  ================  ================

The clock report on the extracted layout passed every skew and every divided
tree, and failed the core tree at SS (375.3 ps in func, 374.0 ps in scan,
against 350 ps). It was seen to fail on bad inputs as well: with the corner
``typical``, with a stage that has no database, and on ``place.odb``, where
the core tree reads 7,543 ps at FF.

``signoff run signoff/kumasi_tsq.toml --only slack,electrical,clocks``::

    FAIL  electrical   12 of 13 items passed, 1157 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  slack        36 of 36 items passed, 1159 s
    PASS  clocks       19 of 19 items passed, 2874 s
    figures: period_ns=1.25 setup_slack_ns=0.090336 hold_slack_ns=0.001703

Setup and hold pass in both modes at every corner, with 90 ps of setup slack
and 1.7 ps of hold slack on sign-off's own extraction. Paths through the SRAMs
rest on their typical-only views and are estimates.

The slew failures of ``route_2`` are gone. The scan outputs are now driven by
the ``AND2x2`` gates of the RTL, which placement leaves unbuffered because case
analysis fixes their value in func mode. The clock stage now buffers every
output that placement left driven from logic (``route_4``).
