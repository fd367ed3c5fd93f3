Kumasi-TSQ floorplan
====================

This is the floorplan of ``kumasi_tsq`` as the flow builds it, with the clock
trees, the power grid and the routing. The figures come from run ``release``,
which took commit bc94578 from synthesis to GDS with ``make signoff``. The plan behind it is in the specification
(sections Floorplan and Clocks and modes).

Outline and macros
------------------

The die is 190.080 x 282.960 um (53,785 um2) and the core 185.760 x
278.640 um, with a 2.16 um margin on every side. The core was sized for 52.0%
utilization from 9,733 um2 of synthesized cells and 17,177 um2 of macros,
counted without their halos (specification, section Outline).

The 14 macros stand in four columns with a 2 um halo around every macro and
no cell in the gaps between stacked macros. The pins of each column face the
channel beside it. W2 is split: ``u_rob3`` stands at the top of the core, the
two profile tables at the bottom, and the 97.0 um between them (from 99.8 um
to 196.8 um) is open to every layer at the height of the packet pins. The
other columns are centred in height.

======  ==========  =====================================================  ==========  ========
Column  Left edge   Macros, top to bottom                                  Pins face   Mirrored
======  ==========  =====================================================  ==========  ========
W1      2.160 um    ``u_rob0``, ``u_rob1``, ``u_rob2``                     east        yes
W2      44.468 um   ``u_rob3``, gap, ``u_profile0``, ``u_profile1``        west        no
E2      120.257 um  ``u_retained0``, ``u_retained1``, ``u_tag_ctx``,       east        yes
                    ``u_counter0``, ``u_counter1``
E1      171.200 um  ``u_log0``, ``u_log1``, ``u_log2``                     west        no
======  ==========  =====================================================  ==========  ========

Between the halos the west channel is 21.6 um wide, the centre 34.5 um and
the east channel 30.2 um. The packet pins (``pkt_*``) sit on M6 within 104 um
of mid-height on the west edge and the link pins (``lnk_*``, ``clk_link_out``)
on M6 within 100 um on the east edge. The ring pins are on the north edge and
the clock, reset, sync and test pins on the south edge, on M5 and M7. The
``clk_core`` and ``clk_ring`` pins sit within 2 um of the middle of their
edges, straight below and above the clock root, so that their trunks are no
longer than half the die height.

Choice of the column plan
~~~~~~~~~~~~~~~~~~~~~~~~~

Three plans were taken to global routing at this outline, each recorded in
``runs/``:

==========================================  ============  ============  ============
Figure                                      ``fp_a``      ``fp_b1``     ``fp_b2``
==========================================  ============  ============  ============
W2, top to bottom                           ROB3, CNT0,   ROB3, gap     ROB3, gap
                                            CNT1, PRF0,   45.7 um,      97.0 um,
                                            PRF1          PRF0, PRF1,   PRF0, PRF1
                                                          CNT0, CNT1
Setup WNS at placement, SS                  8.3 ps        122.3 ps      95.3 ps
Overflow of the first routes                15,343 edges  14,761 edges  12,670 edges
Edges over the reserve after routing        3             1             0
Global-route wirelength                     1,024 mm      965 mm        967 mm
Setup WNS after the routing stage's repair  47.3 ps       66.2 ps       111.5 ps
==========================================  ============  ============  ============

In ``fp_a``, the old plan made narrower and lower, W2 blocked M1 to M4 over
241 um of the 279 um core height. Every bus between the west channel and the
centre (the descriptor fields into the request builder, the profile read
data, the ROB write data) then crossed it on M6 alone, and the global router
left its overflow at the pin edge of the profile macros. A gap in W2 at the
packet pins lets these buses cross on M2 and M4 as well. With the counters
moved to the foot of E2 the gap is 97 um tall, and the global routes of
``fp_b2`` closed with no edge over the reserve. E2 grows to 273 um of the
core height, which it can afford, since the buses between the centre and the
east channel are narrower. The counters carry one read-modify-write a packet
and the ring's reads, so their place costs no timing.

The final layout's global routes are 963 mm long, with no gcell edge over the
reserve. The router's congestion report puts 1.0% of the die above what
detailed routing can fill, the worst spot at 119% over ``u_retained0`` (126.5
to 128.8 um, 183.5 to 185.8 um), where only M5 to M7 pass over the macro.
Average use of the routing resources is 21.0%, from 12.9% on M2 to 27.8% on
M3.

Power grid
----------

==========  ==========  ==========  ==========  =======================================
Layer       Width       Pitch       Offset      Use
==========  ==========  ==========  ==========  =======================================
M1, M2      0.018 um    row         rails       standard-cell rails
M5          0.12 um     5.4 um      2.0 um      straps, also over the macros
M6          0.288 um    10.8 um     2.0 um      straps
M7          0.544 um    10.8 um     6.0 um      joins M6 to M8, and every macro grid
                                                    to the mesh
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

A macro grid joins M6 to M7 only where a core M7 strap passes over the macro,
so the M7 pitch must be less than the narrowest column (16.72 um). At 21.6 um
no strap crossed E2 at this outline, and the static drop on the retained-key
macros was 9.9% (commit 074171b, ``runs/signoff_release_074171b.rst``).

Clock structure
---------------

The clock stage (``flow/cts.tcl``) builds the structure of the plan around the
root cells that the RTL instantiates:

1. Every clock gate with more than 4,000 registers (``gate_split_sinks``)
   gets a copy for each quadrant of the die around the root, on the same
   clock, enable and test enable, and each quadrant's registers move to
   their copy. Only the tag-state gate has that many (5,616).
2. The root cells (divider flops, delay chain, the four clock muxes) are moved
   to the die centre at (95.04, 141.48) um, and the 22 clock gates onto a ring
   of 5 um radius around them. All are held FIRM from then on.
3. Each clock pin gets a trunk of ``BUFx16f_ASAP7_75t_SL`` cells in a straight
   line to the root, one every 90 um (two stages for the 144 um from the
   ``clk_core`` pin, and two from ``clk_ring``).
4. Each mux drives one ``BUFx24_ASAP7_75t_SL`` root buffer beside it. The
   four muxes then see the same load, so the core root and the divided roots
   stay matched in both modes. Every clock gate is sized to
   ``ICGx4_ASAP7_75t_SL``, because each drives the head of a tree of hundreds
   or thousands of registers.
5. The gates, and a buffer for the SRAM clock pins of each root or gated
   net in each macro column, are taken off the roots. The tree builder then makes one tree on each root, each gated
   net and each SRAM net, from ``BUFx24``, ``BUFx16f``, ``BUFx12`` and
   ``BUFx8`` SLVT cells with a 50 ps slew aim, a 30 ps skew bound and at
   most 30 registers on a leaf buffer. Clock wires are estimated on M5.
6. The gates and SRAM buffers go back onto the top of their roots, and every
   branch is measured from its mux output at SS. Branches that arrive early
   get ``BUFx4_ASAP7_75t_SL`` delay cells at their head until they lie within
   15 ps of their aim. The core branches aim at the latest core register
   branch. The link, packet and ring branches aim at the core aim or at
   410 ps from their own pin, as estimated at this stage, whichever is
   lower. The SRAM branches aim 25 ps ahead of their domain
   (``sram_clock_lead``). In scan mode every tree starts from the delayed
   core clock, so the ring tree then lines up with the core tree too.
7. Every cell of the clock network is then kept under ``set_dont_touch``.
8. Each scan chain is stitched again through its own flops, one clock leaf at
   a time, in the order in which the chain first reached the leaves by
   location. Placement stitched the chains by location alone, before any
   tree stood.

The SRAM clock pins are kept off the register trees on purpose. The builder
would otherwise put all of them on one macro tree, and hold repair would pay
for its arrival at every SRAM input. Each SRAM tree is balanced like a gated
branch instead, a tree for each column, because one tree across all four
columns came out later than every register tree and set the core aim (run
``fp_b2``). The SRAMs are clocked 25 ps ahead of the registers because
every SRAM input needs 50 ps of hold, which cost a delay cell or two at each
input while they were clocked together (runs ``r9`` and ``r10``). The SRAM
inputs had 75.7 ps of setup slack at SS at the least before the change.

A shift path between two flops of one leaf carries no skew and needed no hold
cell in run ``release`` of the old outline, while the 2,190 shift paths that
needed one all ran between two leaves. Stitched by leaf, the eight chains
cross between leaves 835 times in all, and the hold cells on shift paths fell
from 2,304 to 191 (runs ``r9`` and ``r10``).

Clock nets route on M4 to M7 (``clock_layers``), whose resistance is at most
20 ohm/mm, against 46 and 36 ohm/mm on M2 and M3. That took 5 ps off the
core tree's insertion (run ``ct2``).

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
the endpoints that fail, and the ECO stage to 8 ps, so that sign-off's own
extraction finds a few picoseconds in hand.

Routing
-------

Signals route on M2 to M7. M1 is left to the cells, because the router's
M1 jogs over a cell's pin widen the M1 around the cell's own V0 cut, which
the kit's deck flags (``V0.M1.AUX.3``, 5 markers over the whole of run
``r7``). The reserve is 10% on M6 and 20% on M2 to M7 otherwise
(``route_layer_adjustments``). It dates from the old outline, where W2 blocked
M1 to M4 along its whole height and every wire between the west channel and
the centre crossed it on M6. With the platform's reserve of 25% the global
router then left 40 gcell edges one track over, most of them on M6 at the
west pin edge of W2. The gap in W2 now takes most of that traffic, and the
reserve was kept as it was. Global routing is a stage of its own
(``make global-route``), so that a floorplan can be judged there. Where the detailed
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
again with the next seed. The ECO repairs hold to 8 ps, because such a route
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
func, SS    57.4 ps (0)             37.2 ps (0)
func, FF    424.2 ps (0)            8.9 ps (0)
scan, SS    209.0 ps (0)            37.2 ps (0)
scan, FF    425.1 ps (0)            8.9 ps (0)
==========  ======================  =====================

On sign-off's own extraction the same layout passed the slack group (36
items, both modes at SS, TT and FF) with 63.5 ps of setup slack and 7.7 ps
of hold slack, and a static IR drop of 0.80% on VDD and 0.76% on VSS
(``runs/signoff_release.rst``). The worst setup path runs from
the counters' read-modify-write register into ``u_counter0``, which the SRAM
lead clocks 25 ps early.

===============================  ==========================================
Layout                           ``release``
===============================  ==========================================
Standard cells                   79,057 in the finished netlist, 11,725 um2
Hold cells                       3,567 (5,851 in run ``release`` of the
                                 old outline)
Clock network cells              796 held under ``set_dont_touch``
SLVT cells                       795 (1.01% of cells)
Global route overflow            no gcell edge over the reserve
Router markers                   0 after routing (first seed), ECO and fill
===============================  ==========================================

Hold cells by the endpoint class they serve (``make hold-report``), each cell
counted once:

==========================  ===========================  =============
Class                       ``release``, old outline     ``release``
==========================  ===========================  =============
Scan shift                  2,304                        196
SRAM inputs                 1,976                        929
Core to divided or back     486                          956
Functional, one domain      34                           82
Input ports                 1,051                        1,404
Total                       5,851                        3,567
==========================  ===========================  =============

The input ports take most of their cells on ``pkt_desc_fields`` into the skid
buffer of the packet input port, at FF, where the input delay of 0 ps counts
from the packet tree's mean arrival and the port registers are clocked a
little later. The largest group between the core and a divided clock is the
descriptor fields from the packet input port into the request builder
(``clk_pkt`` to ``clk_core``). Both classes move by a few hundred cells from
run to run with the trees (runs ``r9`` to ``ct4``), while the shift paths,
stitched by leaf, stay under 200 cells.

The clock report (``make clock-report``) times each corner in a session of
its own on the same parasitics. Insertion delay is the latest register's
arrival from its clock pin, midway between early and late, and skew is the
spread of those arrivals within a tree.

==============  ===============  ===============  ===============  ===============
Tree            SS func          SS scan          FF func          FF scan
==============  ===============  ===============  ===============  ===============
core            330.7 / 27.7 ps  329.3 / 27.7 ps  218.8 / 22.7 ps  217.6 / 22.7 ps
link            332.1 / 11.7 ps  325.6 / 11.7 ps  215.0 / 3.4 ps   211.9 / 3.4 ps
packet          335.5 / 5.5 ps   329.0 / 5.5 ps   218.2 / 4.0 ps   215.1 / 4.0 ps
ring            274.7 / 18.0 ps  320.2 / 18.0 ps  179.2 / 8.6 ps   207.4 / 8.6 ps
==============  ===============  ===============  ===============  ===============

The worst skew between the two ends of a crossing is 29.1 ps in the func mode
(packet to core, SS) and 24.1 ps in the scan mode. Every tree and crossing is
within its limit in both modes at both corners.

The core tree has 19.3 ps to spare at SS. At this outline the tag-state
gate's single tree of 5,616 registers set the core aim. Its latency from the
gate moved between 164 ps and 174 ps with small changes of placement, which
put the core insertion between 343.0 ps (runs ``r10`` and ``r12``) and
354.6 ps (run ``r13``). Split by quadrant in the clock stage, its four trees
take 101 to 146 ps, and the request path gate now sets the aim (run ``ct4``).
The trunk from the ``clk_core`` pin to the delay chain takes 55 ps at SS
(late), against the 50 ps that the specification's budget gives it. Runs
``r9`` (348.0 ps), ``ct1`` (349.1 ps), ``ct2`` (344.1 ps), ``r10`` (343.0 ps),
``r13`` (354.6 ps) and ``ct4`` (330.7 ps) record the steps at this outline.

Targets and commands
--------------------

=======================  ==========================================================
Target                   Result
=======================  ==========================================================
``make cts``             clock trees and repaired timing (``cts.odb``)
``make global-route``    global routing and its repair (``route_global.odb``)
``make route``           detailed routing (``route.odb``, ``route.spef``)
``make final``           ECO, fill, DEF, netlist and GDS in ``build/final``
``make views``           LEF and netlist in ``build/RUN/views``
``make picture``         ``build/final/kumasi_tsq.png``
``make clock-report``    insertion delay and skew of every tree and crossing
``make hold-report``     hold cells by endpoint class and by the scene that needs
                         them
=======================  ==========================================================

Each target takes ``RUN=name`` and goes on in that run's folder. Note that the
layout settings (``flow/config.tcl``) are a prerequisite of the floorplan, so
a change there rebuilds the run from the floorplan.
