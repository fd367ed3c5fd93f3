r7: clock pins at the edge centres and a stronger grid
=====================================================

Run ``r7`` took the sources with three changes from synthesis to GDS. The
``clk_core`` and ``clk_ring`` pins moved to the middle of the south and north
edges, the tree builder got ``BUFx24`` and ``BUFx16f`` cells beside
``BUFx12`` and ``BUFx8``, and the power grid got its own M5 and M6 straps
over the macros and denser core straps on M5, M8 and M9.

The ``clk_core`` trunk shrank from 217 um to 157 um, and the clock stage's
estimate put the divider clock pins at 83 ps from the port. The core tree
still missed its limit, at 365.6 ps. The latest branch was the tag-state
gate's, whose 5,616 registers stand in a column 216 um tall through the
centre (235 ps from the mux before balancing, 15 ps behind the next).

A placement-stage estimate of the grid (the layout tool's static analysis,
typical corner, the specification's macro powers, default activity for the
cells) showed where the drop of run ``route_3`` came from. One M5 strap pair
crossed each counter macro, and the macro's current ran along 0.12 um of M5
to it. Macro straps at 2.16 um on M5 cut the counter macro's drop from
15.4 mV to 1.8 mV, and M6 macro straps at 5.4 um in place of 2.16 um left
3.2 mV, which keeps more M6 tracks over the W2 column for signals.

A run of the kit deck's ``V0.M1.AUX.3`` rule over the whole GDS of this run
(KLayout, 18 minutes) found 5 markers. Each lies under a router M1 segment
between two VIA12 cuts on a cell pin, where the via's M1 enclosure widens
the M1 around the cell's V0.

===============================  ==================  ==================
Figure                           ``route_6``         ``r7``
===============================  ==================  ==================
Setup WNS, func at SS            89.7 ps             117.9 ps
Hold WNS at FF, after the ECO    3.3 ps              3.9 ps
Global route overflow            2 edges             2 edges
Router markers                   0                   0 (first seed)
Core insertion at SS             371.4 ps            365.6 ps
Standard-cell area               11,839 um2          12,054 um2
===============================  ==================  ==================

The sign-off command was not run on this layout.
