Kumasi-TSQ floorplan
====================

This is the floorplan of ``kumasi_tsq`` as the flow builds it, with the clock
trees, the power grid and the routing. The figures come from run ``release``,
which took commit f53deb8 from synthesis to GDS with ``make signoff``. The plan behind it is in the specification
(sections Floorplan and Clocks and modes).

Outline and macros
------------------

The die is 206.712 x 308.070 um and the core 202.392 x 303.750 um, with a
2.16 um margin on every side. The core was sized for 52.0% utilization from
9,733 um2 of synthesized cells and 22,209 um2 of macros with their halos.

The 14 macros stand in four columns, each centred in height, with a 2 um halo
around every macro and no cell in the gaps between stacked macros. The pins of
each column face the channel beside it.

======  ==========  =====================================================  ==========  ========
Column  Left edge   Macros, top to bottom                                  Pins face   Mirrored
======  ==========  =====================================================  ==========  ========
W1      2.160 um    ``u_rob0``, ``u_rob1``, ``u_rob2``                     east        yes
W2      48.626 um   ``u_rob3``, ``u_counter0``, ``u_counter1``,            west        no
                    ``u_profile0``, ``u_profile1``
E2      131.068 um  ``u_retained0``, ``u_retained1``, ``u_tag_ctx``        east        yes
E1      187.832 um  ``u_log0``, ``u_log1``, ``u_log2``                     west        no
======  ==========  =====================================================  ==========  ========

Between the columns the west channel is 25.7 um wide, the centre 41.2 um and
the east channel 36.0 um. The packet pins (``pkt_*``) sit on M6 within 104 um
of mid-height on the west edge and the link pins (``lnk_*``, ``clk_link_out``)
on M6 within 100 um on the east edge. The ring pins are on the north edge and
the clock, reset, sync and test pins on the south edge, on M5 and M7. The
``clk_core`` and ``clk_ring`` pins sit within 2 um of the middle of their
edges, straight below and above the clock root, so that their trunks are no
longer than half the die height.

Power grid
----------

==========  ==========  ==========  ==========  =======================================
Layer       Width       Pitch       Offset      Use
==========  ==========  ==========  ==========  =======================================
M1, M2      0.018 um    row         rails       standard-cell rails
M5          0.12 um     5.4 um      2.0 um      straps, also over the macros
M6          0.288 um    10.8 um     2.0 um      straps
M7          0.544 um    21.6 um     6.0 um      joins M6 to M8
M8, M9      1.6 um      10.8 um     4.0 um      mesh; every M9 strap is a supply pin
==========  ==========  ==========  ==========  =======================================

Each macro also has a grid of its own, which drops to its M4 supply pins:

==========  ==========  ==========  ==========
Layer       Width       Pitch       Offset
==========  ==========  ==========  ==========
M5          0.12 um     2.16 um     0.5 um
M6          0.288 um    5.4 um      0.5 um
==========  ==========  ==========  ==========

A macro draws several times the current of the same area of cells. With the
core straps alone, one M5 strap pair crossed each 16.7 um wide counter
macro, and the static drop peaked there (3.97% in run ``route_3``). The M6
macro straps are kept at 5.4 um, because M6 is the only horizontal routing
layer over the W2 column.

The vias from M6 up are spaced 0.078 um (0.114 um between M8 and M9), because
the default arrays break the cut spacing rules there.

Clock structure
---------------

The clock stage (``flow/cts.tcl``) builds the structure of the plan around the
root cells that the RTL instantiates:

1. The root cells (divider flops, delay chain, the four clock muxes) are moved
   to the die centre at (103.33, 154.03) um, and the 19 clock gates onto a ring
   of 5 um radius around them. All are held FIRM from then on.
2. Each clock pin gets a trunk of ``BUFx16f_ASAP7_75t_SL`` cells in a straight
   line to the root, one every 90 um (two stages for the 157 um from the
   ``clk_core`` pin, and two from ``clk_ring``).
3. Each mux drives one ``BUFx24_ASAP7_75t_SL`` root buffer beside it. The
   four muxes then see the same load, so the core root and the divided roots
   stay matched in both modes. Every clock gate is sized to
   ``ICGx4_ASAP7_75t_SL``, because each drives the head of a tree of hundreds
   or thousands of registers.
4. The gates, and a buffer for each group of SRAM clock pins, are taken off
   the roots. The tree builder then makes one tree on each root, each gated
   net and each SRAM net, from ``BUFx24``, ``BUFx16f``, ``BUFx12`` and
   ``BUFx8`` SLVT cells with a 50 ps slew aim, a 30 ps skew bound and at
   most 30 registers on a leaf buffer. Clock wires are estimated on M5.
5. The gates and SRAM buffers go back onto the top of their roots, and every
   branch is measured from its mux output at SS. Branches that arrive early
   get ``BUFx4_ASAP7_75t_SL`` delay cells at their head until they lie within
   15 ps of their aim. The core branches aim at the latest core branch. The
   link, packet and ring branches aim at the core aim or at 410 ps from
   their own pin, as estimated at this stage, whichever is lower. In scan mode
   every tree starts from the delayed core clock, so the ring tree then lines
   up with the core tree too.
6. Every cell of the clock network is then kept under ``set_dont_touch``.

The SRAM clock pins are kept off the register trees on purpose. The builder
would otherwise put all of them on one macro tree that runs well ahead of the
registers, and hold repair would pay for that at every SRAM input. Each SRAM
tree is balanced like a gated branch instead.

Note that placement resizes the divider flops, which breaks their match with
the delay chain. The clock stage puts back ``DFFHQNx2_ASAP7_75t_SL`` and says
so in its log.

Timing repair
-------------

From the clock stage on, every stage loads both modes (``func`` and ``scan``),
each at SS and at FF, in one session, and repairs setup and hold in all four
at once. The scan mode therefore gets hold repair on its shift paths at FF. The
mean-arrival helper that the constraints call sees only the scenes of the mode
whose file is being read. After the trees are built the constraints are read
again, so that the port delays count from the mean arrival of the trees.

Hold repair may use the kit's ``HB*`` delay cells, which the kit bars for
everything else. The clock stage repairs hold to 5 ps, the routing stage only
the endpoints that fail, and the ECO stage to 3 ps.

Routing
-------

Signals route on M2 to M7. M1 is left to the cells, because the router's
M1 jogs over a cell's pin widen the M1 around the cell's own V0 cut, which
the kit's deck flags (``V0.M1.AUX.3``, 5 markers over the whole of run
``r7``). The W2 macros block M1 to M4 over their whole area, so every wire
between the west channel and the centre crosses them on M6, where the grid
takes its share as well. With the platform's reserve of 25% the global router
left 40 gcell edges one track over, most of them on M6 at the west pin edge
of W2. The reserve is therefore 10% on M6 and 20% on M2 to M7 otherwise
(``route_layer_adjustments``). Where the detailed
router leaves markers, its wires are taken off and the nets routed again from
the global routes with the next seed of ``route_seeds``. The stage stops if
markers remain after the last seed, and keeps that layout as
``route_unclosed.odb``.

The ECO stage times the routed layout on its extracted parasitics, or on those
of a sign-off run if you name their folder, and repairs what still fails:

.. code-block:: sh

   make final RUN=release ECO_SPEF_DIR=build/signoff-slack/parasitics

Remove ``build/release/layout/eco.odb`` first, or make keeps the earlier ECO.
Nets that the sign-off parasitics do not hold, such as those that an earlier
ECO added, keep the session's estimates. Where the
incremental route after the repair leaves markers, the ECO routes every net
again with the next seed. The ECO repairs hold to 3 ps, because such a route
moves every wire.

Results
-------

The figures below are those of run ``release``. Slack is taken on the
parasitics that the flow extracted after the ECO, in one session with both
modes and both corners. Paths through the SRAMs rest on their typical-only
views and are estimates.

==========  ======================  =====================
Scene       Setup WNS (TNS)         Hold WNS (TNS)
==========  ======================  =====================
func, SS    72.0 ps (0)             31.9 ps (0)
func, FF    423.3 ps (0)            5.5 ps (0)
scan, SS    227.4 ps (0)            31.9 ps (0)
scan, FF    438.1 ps (0)            5.5 ps (0)
==========  ======================  =====================

On sign-off's own extraction the same layout passed the slack group (36
items, both modes at SS, TT and FF, with 78.4 ps of setup slack and 4.3 ps
of hold slack), the clock, electrical and routing groups, and a static IR drop
of 1.02% on VDD and 1.20% on VSS (``runs/signoff_release.rst``).

===============================  ==========================================
Layout                           ``release``
===============================  ==========================================
Placed cells                     81,646 finished (without 8,204 taps and
                                 977,580 fillers)
Standard-cell area               11,906 um2 finished
Hold cells                       5,304
Clock network cells              759 (trunks, roots, trees, delay cells)
SLVT cells                       758 (0.93% of cells)
Global route overflow            1 gcell edge over the reserve by one
                                 track, none short of tracks
Router markers                   0 after routing (first seed), ECO and fill
===============================  ==========================================

The clock report (``make clock-report``) times each corner in a session of
its own on the same parasitics. Insertion delay is the latest register's
arrival from its clock pin, midway between early and late, and skew is the
spread of those arrivals within a tree.

==============  ===============  ===============  ===============  ===============
Tree            SS func          SS scan          FF func          FF scan
==============  ===============  ===============  ===============  ===============
core            346.9 / 27.0 ps  345.5 / 27.0 ps  227.2 / 17.9 ps  226.1 / 17.9 ps
link            343.9 / 12.9 ps  337.6 / 12.9 ps  222.6 / 8.5 ps   219.7 / 8.5 ps
packet          343.7 / 6.1 ps   336.6 / 6.1 ps   223.6 / 7.1 ps   220.4 / 7.1 ps
ring            277.3 / 2.1 ps   324.7 / 2.1 ps   182.3 / 1.9 ps   212.2 / 1.9 ps
==============  ===============  ===============  ===============  ===============

The worst skew between the two ends of a crossing is 20.6 ps (packet to core,
SS, func). Every tree and crossing is within its limit in both modes at both
corners.

The core tree has 3.1 ps to spare at SS. Its latest branches are those of the
tag-state gate (5,616 registers in a column 216 um tall through the centre),
the issue queue gate and the core SRAM tree, all within 15 ps of each other
after balancing. The trunk from the ``clk_core`` pin to the divider clock pins
takes about 83 ps by the clock stage's estimate, against the 50 ps that the
specification's budget gives it, and the distribution below the muxes makes up
for it. Runs ``route_6`` (371.4 ps), ``r7`` (365.6 ps) and ``r8`` (346.9 ps)
record the steps.

Targets and commands
--------------------

=======================  ==========================================================
Target                   Result
=======================  ==========================================================
``make cts``             clock trees and repaired timing (``cts.odb``)
``make route``           global and detailed routing (``route.odb``, ``route.spef``)
``make final``           ECO, fill, DEF, netlist and GDS in ``build/final``
``make views``           LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in
                         ``build/RUN/views``
``make picture``         ``build/final/kumasi_tsq.png``
``make clock-report``    insertion delay and skew of every tree and crossing
=======================  ==========================================================

Each target takes ``RUN=name`` and goes on in that run's folder. Note that the
layout settings (``flow/config.tcl``) are a prerequisite of the floorplan, so
a change there rebuilds the run from the floorplan.
