route_6: the finished layout
============================

Run ``route_6`` took the current sources from synthesis to GDS with the ECO's
hold margin at 3 ps, and ``build/final`` points at it. The routing stage's
first seed left three markers and seed 7 none. The ECO found 23 endpoints
under its margins and one slew limit, and routed 46 nets again without a
marker, so no full route followed the repair.

===============================  ==================  ==================
Figure                           Routed              After the ECO
===============================  ==================  ==================
Setup WNS, func at SS            89.7 ps             89.7 ps
Hold WNS, func at FF             1.6 ps              4.4 ps
Hold WNS, scan at FF             -1.6 ps (5 ends)    3.3 ps
Global route overflow            2 edges             not run
Router markers                   0 (second seed)     0
Core insertion at SS             not run             371.4 ps
Worst crossing skew, any corner  not run             34.0 ps
Standard-cell area               not run             11,839 um2
===============================  ==================  ==================

The two overflowing edges are on M1 at the lower west corner of
``u_profile0``, one track over the 60% reserve each, and the router found
free tracks there. The clock report fails only the core insertion delay at SS
(371.4 ps in func, 370.0 ps in scan, against 350 ps). The hand-off views
(``make views``) and the picture were written from this run.

Its stages took 22 s (synthesis), 36 s (floorplan to placement), 177 s (clock
trees and repair), 497 s (routing, two seeds), 74 s (ECO), 10 s (fill),
33 s (GDS), 62 s (views) and 31 s (clock report).

``signoff run signoff/kumasi_tsq.toml --only slack,electrical,clocks -D run=route_6``
(out folder ``build/signoff-slack-route_6``)::

    FAIL  electrical   13 of 14 items passed, 1238 s
            fail pending/*: nothing fails under the pending row kumasi_tsq:electrical: remove the row
    PASS  slack        36 of 36 items passed, 1241 s
    PASS  clocks       19 of 19 items passed, 2941 s
    figures: period_ns=1.25 setup_slack_ns=0.099545 hold_slack_ns=0.004659

Every timing and clock item passes, with 99.5 ps of setup slack and 4.7 ps of
hold slack on sign-off's own extraction. The electrical failure is the open
row in ``signoff/pending``, which has to go. The other groups were not run.
