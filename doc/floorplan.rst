Kumasi-TSQ floorplan
====================

This is the floorplan of ``kumasi_tsq`` as the flow builds it, with the clock
trees, the power grid and the routing. The figures come from run ``route_3``,
which took the RTL of 20 December 2026 from synthesis to GDS with
``make final RUN=route_3``. The plan behind it is in the specification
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
   line to the root, one every 90 um (two stages for the 213 um from the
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
everything else. The clock stage repairs hold to 5 ps, and the routing and ECO
stages repair only the endpoints that fail.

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

   make final RUN=route_3 ECO_SPEF_DIR=build/signoff-slack/parasitics

Remove ``build/route_3/layout/eco.odb`` first, or make keeps the earlier ECO.

Results
-------

The figures below are those of run ``route_3``. Slack is taken on the
parasitics that the flow extracted after the ECO, in one session with both
modes and both corners. Paths through the SRAMs rest on their typical-only
views and are estimates.

==========  ======================  =====================
Scene       Setup WNS (TNS)         Hold WNS (TNS)
==========  ======================  =====================
func, SS    78.6 ps (0)             30.5 ps (0)
func, FF    447.9 ps (0)            1.8 ps (0)
scan, SS    262.9 ps (0)            26.3 ps (0)
scan, FF    448.3 ps (0)            0.2 ps (0)
==========  ======================  =====================

===============================  ==========================================
Layout                           ``route_3``
===============================  ==========================================
Placed cells                     75,123 after placement, 80,735 finished
                                 (without 8,204 taps and 979,603 fillers)
Standard-cell area               11,367 um2 after placement, 11,845 um2
                                 finished
Hold cells                       5,708
Clock network cells              646 (trunks, roots, trees, delay cells)
SLVT cells                       645 (0.7% of cells and taps)
Global route overflow            0 gcell edges
Router markers                   0 after routing, ECO and fill
===============================  ==========================================

The clock report (``make clock-report``) times each corner in a session of
its own on the same parasitics. Insertion delay is the latest register's
arrival from its clock pin, midway between early and late, and skew is the
spread of those arrivals within a tree.

==============  ===============  ===============  ===============  ===============
Tree            SS func          SS scan          FF func          FF scan
==============  ===============  ===============  ===============  ===============
core            375.3 / 33.8 ps  374.0 / 33.8 ps  244.1 / 24.0 ps  242.9 / 24.0 ps
link            359.7 / 7.7 ps   354.0 / 7.7 ps   232.4 / 2.3 ps   229.8 / 2.3 ps
packet          363.1 / 27.7 ps  357.1 / 27.7 ps  236.3 / 19.6 ps  233.5 / 19.6 ps
ring            315.3 / 2.7 ps   358.9 / 2.7 ps   208.9 / 3.6 ps   235.6 / 3.6 ps
==============  ===============  ===============  ===============  ===============

The worst skew between the two ends of a crossing is 17.3 ps from core to link,
13.9 ps from link to core, 30.8 ps from core to packet and 38.2 ps from packet
to core at SS in func, and at most 42.8 ps in any mode and corner.

The core tree misses its 350 ps limit at SS by 25 ps. By the clock stage's
estimate, the trunk from the ``clk_core`` pin (x = 44.6 um on the south edge,
213 um from the root), the delay chain and the mux take 186 ps before the root
buffer. The latest branches are the gates at the root that drive the issue
queue (2,048 registers in the east channel, 237 ps from the mux) and the tag
state (5,616 registers over the north-west quarter, 227 ps). No choice of tree
cells or slew aim brought the tag-state tree under 184 ps from its gate (run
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
