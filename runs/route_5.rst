route_5: current sources, a hold miss after the ECO
===================================================

Run ``route_5`` took the sources as they stood at 10:56, with the scan outputs
buffered by placement, from synthesis to GDS. Both routing retries were used:
the routing stage's first seed left three markers and seed 7 none, and the
ECO's incremental route of 14 nets left seven markers, which a full route with
seed 7 removed::

    flow: 5 endpoints and 1 slew or load limits fail before the ECO
    flow: 14 nets routed again
    flow: 7 routing violations left, routing again with seed 7
    flow: 0 routing violations after the ECO

The full route after the repair moved every wire, and one scan shift path
then missed hold at FF by 0.6 ps on the extracted layout. The ECO repaired
hold to 0 ps, which left nothing for a route that changes all the wires. Its
hold margin is now 3 ps (``route_6``).

===============================  ==================  ==================
Figure                           Routed              After the ECO
===============================  ==================  ==================
Setup WNS, func at SS            89.7 ps             92.1 ps
Hold WNS, func at FF             1.6 ps              3.8 ps
Hold WNS, scan at FF             -1.6 ps (5 ends)    -0.6 ps (1 end)
Global route overflow            2 edges             not run
Router markers                   0 (second seed)     0 (second seed)
Core insertion at SS             not run             372.0 ps
Worst crossing skew at SS        not run             34.2 ps
Standard-cell area               not run             11,838 um2
===============================  ==================  ==================

Its stages took 20 s (synthesis), 35 s (floorplan to placement), 183 s (clock
trees and repair), 486 s (routing, two seeds), 199 s (ECO, two routes), 14 s
(fill) and 37 s (GDS).
