route_1: global route overflow and the first GDS
================================================

Run ``route_1`` took the same RTL as ``cts_1`` from synthesis to GDS with
``make final RUN=route_1``. Its routing settings were decided on the clock
tree database of ``cts_1``.

Overflow at global route
------------------------

With the platform's reserve of 25% on M2 to M7 (and 50% on M1), global
routing ended with 40 gcell edges one track over the reserved capacity, 24 of
them on M6. Detailed routing of that database then stopped after 30 rounds
with one marker, an M1 corner spacing at x = 22.8 um beside the ROB column::

    Total          7967539       1425619           17.89%             3 /  3 / 40
    [WARNING DRT-9910] 1 violations are left after 30 rounds; this layout does not close.

The congestion report put the overflow on the west pin edge of the W2 column
(x = 48.5 um, y = 86 um to 145 um) and in the centre (x = 112 um,
y = 124 um to 131 um). The W2 macros block M1 to M4 over their whole area, so
every wire from the west channel to the centre crosses them on M6, where the
supply straps take their share as well. The attempts judged at global route:

=======================================================  ==================
Change                                                   Edges over reserve
=======================================================  ==================
Platform reserve (M1 0.5, M2 to M7 0.25)                 40
Keep cells 2 um clear of every macro pin edge            44
Keep cells 3 um clear of every macro pin edge            29
100 congestion rounds instead of the default             40
M4 reserve 0.1                                           38
M2 to M7 reserve 0.2                                     4
M1 0.6, M2 to M7 0.2, M6 0.1                             0
=======================================================  ==================

The last setting went into ``route_layer_adjustments``. This run then routed
with no overflow and no marker, in 248 s.

Hold cells after global route
-----------------------------

The repair after global routing inserted 3,013 hold cells for 49 failing
endpoints, because it also pads endpoints that meet hold narrowly. With
``-hold_missed_only`` it inserted 15.

ECO and fill
------------

On the extracted parasitics of the routed layout, 5 endpoints failed hold (the
worst by 15.6 ps, scan mode at FF). The ECO stage added 4 hold cells, routed 10
nets again and left no marker. Fill placement first stopped with
``DPL-0050 No fillers found for SLVTN``, so the filler cells of all three
threshold flavours are now given.

=========================  ==================  ===================
Figure                     Before (``cts_1``)  After (``route_1``)
=========================  ==================  ===================
Global route overflow      40 edges            0
Router markers             1                   0
Setup WNS, func at SS      109.2 ps            102.7 ps
Hold WNS, scan at FF       5.1 ps              1.7 ps
=========================  ==================  ===================

The clock report on the extracted layout gave a core insertion delay of
394.2 ps at SS (limit 350), divided trees of 346 ps and 350 ps, and 52 ps to
64 ps of skew at the crossings at SS. The divided trees were then aimed 20 ps
later to close that gap. That change of the settings rebuilt this run's folder
with them, so its area was not kept, and ``route_2`` repeats that build.
