Kumasi-TSQ floorplan
====================

This is the floorplan of ``kumasi_tsq`` as the flow builds it, with the clock
trees, the power grid and the routing. The figures come from run ``route_6``,
which took the sources of 20 December 2026 from synthesis to GDS with
``make final RUN=route_6``. The plan behind it is in the specification
(sections Floorplan and Clocks and modes).

Outline and macros
------------------

The die is 206.658 x 308.070 um and the core 202.338 x 303.750 um, with a
2.16 um margin on every side. The core was sized for 52.0% utilization from
9,724 um2 of synthesized cells and 22,209 um2 of macros with their halos.

The 14 macros stand in four columns, each centred in height, with a 2 um halo
around every macro and no cell in the gaps between stacked macros. The pins of
each column face the channel beside it.

======  ==========  =====================================================  ==========  ========
Column  Left edge   Macros, top to bottom                                  Pins face   Mirrored
======  ==========  =====================================================  ==========  ========
W1      2.160 um    ``u_rob0``, ``u_rob1``, ``u_rob2``                     east        yes
W2      48.612 um   ``u_rob3``, ``u_counter0``, ``u_counter1``,            west        no
                    ``u_profile0``, ``u_profile1``
E2      131.033 um  ``u_retained0``, ``u_retained1``, ``u_tag_ctx``        east        yes
E1      187.778 um  ``u_log0``, ``u_log1``, ``u_log2``                     west        no
======  ==========  =====================================================  ==========  ========

Between the columns the west channel is 25.7 um wide, the centre 41.2 um and
the east channel 36.0 um. The packet pins (``pkt_*``) sit on M6 within 104 um
of mid-height on the west edge and the link pins (``lnk_*``, ``clk_link_out``)
on M6 within 100 um on the east edge. The ring pins are on the north edge and
the clock, reset, sync and test pins on the south edge, on M5 and M7.

Power grid
----------

==========  ==========  ==========  ==========  =======================================
Layer       Width       Pitch       Offset      Use
==========  ==========  ==========  ==========  =======================================
M1, M2      0.018 um    row         rails       standard-cell rails
M5          0.12 um     10.8 um     2.0 um      straps, also over the macros to their
                                                M4 supply pins
M6          0.288 um    10.8 um     2.0 um      straps
M7          0.544 um    21.6 um     6.0 um      joins M6 to M8
M8, M9      1.6 um      21.6 um     4.0 um      mesh, with the supply pins on M9
==========  ==========  ==========  ==========  =======================================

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
   line to the root, one every 90 um (two stages for the 217 um from the
   ``clk_core`` pin on the south edge, and two from ``clk_ring`` on the north
   edge).
3. Each mux drives one ``BUFx12_ASAP7_75t_SL`` root buffer beside it. The
   four muxes then see the same load, so the core root and the divided roots
   stay matched in both modes.
4. The gates, and a buffer for each group of SRAM clock pins, are taken off
   the roots. The tree builder then makes one tree on each root, each gated
   net and each SRAM net, from ``BUFx12`` and ``BUFx8`` SLVT cells with a
   50 ps slew aim and a 30 ps skew bound. Clock wires are estimated on M5.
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

Signals route on M1 to M7. The W2 macros block M1 to M4 over their whole area,
so every wire between the west channel and the centre crosses them on M6,
where the grid takes its share as well. With the platform's reserve of 25% the
global router left 40 gcell edges one track over, most of them on M6 at the
west pin edge of W2. The reserve is therefore 10% on M6, 20% on M2 to M7
otherwise and 60% on M1 (``route_layer_adjustments``). Where the detailed
router leaves markers, its wires are taken off and the nets routed again from
the global routes with the next seed of ``route_seeds``. The stage stops if
markers remain after the last seed, and keeps that layout as
``route_unclosed.odb``.

The ECO stage times the routed layout on its extracted parasitics, or on those
of a sign-off run if you name their folder, and repairs what still fails:

.. code-block:: sh

   make final RUN=route_6 ECO_SPEF_DIR=build/signoff-slack/parasitics

Remove ``build/route_6/layout/eco.odb`` first, or make keeps the earlier ECO.
Nets that the sign-off parasitics do not hold, such as those that an earlier
ECO added, keep the session's estimates. Where the
incremental route after the repair leaves markers, the ECO routes every net
again with the next seed. The ECO repairs hold to 3 ps, because such a route
moves every wire.

Results
-------

The figures below are those of run ``route_6``. Slack is taken on the
parasitics that the flow extracted after the ECO, in one session with both
modes and both corners. Paths through the SRAMs rest on their typical-only
views and are estimates.

==========  ======================  =====================
Scene       Setup WNS (TNS)         Hold WNS (TNS)
==========  ======================  =====================
func, SS    89.7 ps (0)             29.6 ps (0)
func, FF    439.4 ps (0)            4.4 ps (0)
scan, SS    258.8 ps (0)            26.4 ps (0)
scan, FF    445.1 ps (0)            3.3 ps (0)
==========  ======================  =====================

On sign-off's own extraction this layout passed the slack group (36 items,
both modes at SS, TT and FF, with 99.5 ps of setup slack and 4.7 ps of hold
slack) and the clock group (19 items). Its electrical group passed every item
and failed only on a row of ``signoff/pending`` that no longer has a failure
under it.

===============================  ==========================================
Layout                           ``route_6``
===============================  ==========================================
Placed cells                     75,746 after placement, 81,345 finished
                                 (without 8,204 taps and 979,897 fillers)
Standard-cell area               11,398 um2 after placement, 11,839 um2
                                 finished
Hold cells                       5,796
Clock network cells              623 (trunks, roots, trees, delay cells)
SLVT cells                       622 (0.7% of cells and taps)
Global route overflow            2 gcell edges over the reserve by one
                                 track, none short of tracks
Router markers                   0 after routing (second seed), ECO and fill
===============================  ==========================================

The two gcell edges over the reserve are on M1 at the lower west corner of
``u_profile0``, where the pins of the W2 column face the west channel.

The clock report (``make clock-report``) times each corner in a session of
its own on the same parasitics. Insertion delay is the latest register's
arrival from its clock pin, midway between early and late, and skew is the
spread of those arrivals within a tree.

==============  ===============  ===============  ===============  ===============
Tree            SS func          SS scan          FF func          FF scan
==============  ===============  ===============  ===============  ===============
core            371.4 / 36.2 ps  370.0 / 36.2 ps  241.5 / 24.3 ps  240.4 / 24.3 ps
link            340.7 / 4.8 ps   335.2 / 4.8 ps   221.4 / 1.9 ps   218.9 / 1.9 ps
packet          348.8 / 7.7 ps   342.6 / 7.7 ps   227.6 / 7.5 ps   224.8 / 7.5 ps
ring            298.2 / 3.1 ps   343.9 / 3.1 ps   197.0 / 1.8 ps   225.1 / 1.8 ps
==============  ===============  ===============  ===============  ===============

The worst skew between the two ends of a crossing is 23.3 ps from core to
link, 23.2 ps from link to core, 14.7 ps from core to packet and 29.2 ps from
packet to core at SS in func, and at most 34.0 ps in any mode and corner.

The core tree misses its 350 ps limit at SS by 21 ps (its mean is 353 ps). By
the clock stage's estimate, the trunk from the ``clk_core`` pin (x = 41.0 um on
the south edge, 217 um from the root), the delay chain and the mux take 189 ps
before the root buffer. The latest branches are those of the gates at the root
that drive the tag state (5,616 registers over the north-west quarter, 226 ps
from the mux) and the issue queue (2,048 registers in the east channel,
222 ps), and the tree of the core SRAMs (226 ps). No choice of tree cells or
slew aim brought the tag-state tree under 184 ps from its gate (run
``cts_1``). The remaining ways are a ``clk_core`` pin below the centre, or
gates placed among their registers, and both change the plan.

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
