route_4: buffered outputs and a routing retry
=============================================

Run ``route_4`` took the RTL of ``route_3`` to GDS with every output buffered
by the clock stage (the eight scan outputs were the only ones without a
buffer) and with the routing retry described below.

Routing that did not close
--------------------------

The first build of this run stopped in the routing stage. Global routing was
clean, but detailed routing left seven markers in one knot, an end-of-line
spacing and a cut spacing between nets ``_018458_``, ``net1397`` and
``net8359`` at (82, 212) um on M2 to M4::

    [WARNING DRT-9910] 7 violations are left after 23 rounds; this call does not close the route.
    flow: 7 routing violations left, routing call 2
    [WARNING DRT-9910] 7 violations are left after 22 rounds; this call does not close the route.

Each further call went on from the same wires and kept the knot. A fresh
detailed route of the saved global routes with the router seed 7 closed in
70 s. The routing stage therefore takes the wires off and routes again from
the global routes with the next of ``route_seeds`` (0, 7, 29), and keeps a
layout that still does not close as ``route_unclosed.odb``. In the second
build of the run the first seed left the same seven markers and seed 7 left
none.

Results
-------

=================================  ===================  ================
Figure                             ``route_3``          ``route_4``
=================================  ===================  ================
Setup WNS, func at SS              78.6 ps              63.9 ps
Hold WNS, func at FF               1.8 ps               1.0 ps
Hold WNS, scan at FF               0.2 ps               0.2 ps
Endpoints repaired by the ECO      9 (22 nets)          7 (14 nets)
Router markers                     0                    0
Core insertion at SS (limit 350)   375.3 ps             376.0 ps
Worst crossing skew, any corner    42.8 ps              43.0 ps
Standard-cell area                 11,845 um2           11,852 um2
=================================  ===================  ================

Its stages took 26 s (synthesis), 48 s (floorplan to placement), 169 s (clock
trees and repair), 334 s (routing, two seeds), 156 s (ECO), 11 s (fill) and
38 s (GDS).

After this run the placement stage started to buffer the scan outputs itself.
A later make target in this folder rebuilt it a third time from synthesis with
that change. Its ECO repaired 5 endpoints and one slew limit, routed 14 nets
again, and left seven markers that two further calls did not remove, so the
stage stopped at extraction. The ECO now routes every net again from the
global routes with the next seed when its incremental route does not close,
and stops before extraction. The final folder of this run, and the figures
above, are those of the second build. ``route_5`` takes the current sources.

Sign-off
--------

``signoff run signoff/kumasi_tsq.toml --only slack,electrical,clocks -D run=route_4``
on the second build::

    FAIL  electrical   13 of 14 items passed, 1196 s
            fail pending/*: nothing fails under the pending row kumasi_tsq:electrical: remove the row
    PASS  slack        36 of 36 items passed, 1198 s
    PASS  clocks       19 of 19 items passed, 2857 s
    figures: period_ns=1.25 setup_slack_ns=0.076034 hold_slack_ns=0.002354

Every electrical item passes with the outputs buffered. The one failure is the
open row for the scan output buffers in ``signoff/pending``, which has to go.
