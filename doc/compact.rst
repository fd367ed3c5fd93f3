Kumasi-TSQ compact outline: plan and budgets
============================================

The compact outline is the 1 GHz grade (release 2.0) laid out afresh in a slot
13% smaller than the 52% outline, so that four blocks fit the next floorplan of
the packet processor. It keeps the RTL, the function, the ports, the 14
macros, the clocks, the port budgets and every timing, clock-tree, power and
bench target of the grade, and the edges, layers and order of its pins. Its
sign-off configuration is ``signoff/kumasi_tsq_1000_compact.toml``, which
includes the limits ``signoff/kumasi_tsq_1000_compact.limits.toml``. Its first
release is release 3.0, built by ``make signoff RELEASE=3.0`` into run
``release_3_0``. The layout settings are ``compact/flow.tcl``, which sources
the grade's ``grade_1000/flow.tcl`` and changes the core, the pins, the macro
plan and the spare cells.

This page is the plan: the outline, the pins, the macro arrangement and its
channels, the density of each region, the grid, the clock trunks and the spare
cells. Its review is in the design review (rows A1 to A4, and the findings
that follow them). Figures named after a run (``c_a``, ``c_b``, ``c_c``,
``r3a``) come from its layout stages, with the records in
``runs/compact.rst``.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Compact outline
   * - Die
     - 190.08 by 282.96 um (53,785 um2)
     - 177.12 by 263.52 um (46,675 um2)
   * - Core, with a 2.16 um margin
     - 185.76 by 278.64 um, 3,440 sites by 1,032 rows
     - 172.80 by 259.20 um, 3,200 sites by 960 rows
   * - Height over width of the core
     - 1.5
     - 1.5
   * - Starting utilization
     - 52.0%
     - 60.1%

The core is 3,200 sites of 0.054 um by 960 rows of 0.27 um, 44,789.8 um2. The
derivative's synthesis gives 9,725.7 um2 of standard cells and the macros take
17,177.1 um2, so the starting utilization (cells and macros over the core,
halos not counted) is 60.1%. This is a changed requirement of the compact
outline: its starting utilization is 60%, within 59% to 61%, where the 800 MHz
and 1 GHz grades keep 52%. The floorplan check holds 60% for this outline and
52% for the others.

Pins
----

The pins keep release 2.0's edges, layers and shapes, and their order along
every edge. They are not placed by the pin placer, whose answer would follow
the die, but moved from release 2.0's DEF by ``scripts/move_pins.py`` into
``compact/pins.def``, which the pin stage copies shape for shape. The moved
file is committed, so that the compact layout builds without release 2.0's
layout, and ``make compact-pins-check`` regenerates it from release 2.0's DEF
and fails on any difference.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Move
   * - Packet pins (770)
     - West, M6
     - Down by 9.728 um (152 M6 tracks), which keeps every pin shape inside
       the 104 um region centred at mid-height
   * - Link pins and ``clk_link_out`` (515)
     - East, M6
     - Down by 9.728 um and onto the new east edge, inside the 100 um region
   * - Ring pins, ``clk_ring``, ``rst_ring_n`` (36)
     - North, M5 and M7
     - Left by 6.336 um (33 steps of 192 nm, a whole number of M5 and M7
       tracks) and onto the new north edge
   * - Clock, reset, sync and test pins (22)
     - South, M5 and M7
     - Left by 6.336 um, except the scan pins within 10 um of a corner, which
       keep their distance from the west corner or move 12.864 um left with
       the east corner

The middle of the die moves 6.48 um, so ``clk_core`` and ``clk_ring`` end
1.824 um west of the middle of their edges (1.968 um in release 2.0), inside
the 2 um target.

Macro arrangement
-----------------

A 256x128 macro is 16.72 by 84.0 um, 88.0 um tall with its halos. A column of
three needs 260 um even with its end halos outside the core, and the core is
259.2 um tall, so no column holds three. The nine 256x128 macros go two to a
column, or side by side in a double column whose two macros face opposite
ways. That takes five columns: an edge column is 18.72 um wide with its inner
halo, an inner column 20.72 um and a double column 41.44 um, 120.32 um in all.
That leaves 52.48 um for three channels, so E3 stands back to back with E2 and
faces the centre. The channels are set as widths, not as shares of the free
width.

.. list-table::
   :header-rows: 1

   * - Column, x with halos (um)
     - Pins face
     - Macros, top to bottom
     - Gap between the macros (um)
   * - W1, 0.16 to 20.88 (flush with the west core edge)
     - West channel
     - ROB0, the gap, ROB1
     - 88.16 to 175.36, 87.2 tall
   * - West channel, 20.88 to 35.88
     - 
     - Packet port registers, ROB read, packet output
     - 
   * - W2 (double), 35.88 to 77.32
     - ROB2 the west channel, ROB3 and the profile tables the centre
     - ROB2 beside ROB3, the gap, PRF0, PRF1
     - 101.79 to 175.36, 73.6 tall
   * - Centre, 77.32 to 99.80
     - 
     - Field select, per-tag state, tag allocator, ROB control,
       configuration, clock root
     - 
   * - E3, 99.80 to 120.52 (back to back with E2)
     - Centre
     - Tag context, RET1, the gap, CNT0, CNT1
     - 51.39 to 129.33, 77.9 tall
   * - E2, 120.52 to 141.24
     - East channel
     - RET0, the gap, LOG2
     - 88.16 to 175.36, 87.2 tall
   * - East channel, 141.24 to 156.24
     - 
     - Receiver, matcher, chainer, framer
     - 
   * - E1, 156.24 to 176.96 (flush with the east core edge)
     - East channel
     - LOG0, the gap, LOG1
     - 88.16 to 175.36, 87.2 tall

The coordinates are die coordinates from the macro stage. The channels are
15.0, 22.48 and 15.0 um. In release 2.0 the west channel was 21.6 um, the
centre 38.5 um beside the profile tables and 55.1 um above them, and the east
channel 30.2 um. W1's, E2's and E1's gaps are centred at mid-height (131.76
um). The packet region runs from 79.76 to 183.76 um. W2's gap is 73.6 um tall
against 97.0 um in release 2.0, so 30.4 um of the packet region faces W2's
macros (22.0 um below the gap and 8.4 um above it), and the packet buses that
go on to the centre cross PRF0 and ROB2 on M6, the only horizontal layer over
a macro. At W1, 16.8 um of the region faces ROB0 and ROB1. The link pins fill
the upper part of their region, centred at about 148.8 um, so about 50 of them
face LOG0 and RET0 and reach the east channel over them on M6.

Three arrangements were taken to global route on the derivative's synthesis
at 1,000 ps, with scan flops, clock gates, OCV and uncertainty in, and
compared on overflow, setup slack by path class, wire length and region
density (``runs/compact.rst``):

- A (``compact/arrangements/a.tcl``, run ``c_a``), the first arrangement:
  E3 holds the tag context, LOG2, the gap and the counters, all facing the
  centre, and E2 holds RET0, the gap and RET1.
- B (``compact/flow.tcl``, run ``c_b``): RET1 faces the centre from E3, and
  LOG2 faces the east channel from E2, below E2's gap.
- C (``compact/arrangements/c.tcl``, run ``c_c``): as A, with E3's gap moved
  to mid-height beside E2's, the tag context and the counters above it and
  LOG2 below.

Arrangement B is the release's. After the repair at global route it had the
most setup slack (+99.2 ps, against +61.8 ps for A and +32.3 ps for C), every
path class at +99 ps or more, and hold met. It puts all three request-log
macros beside the framer in the east channel, where A and C send LOG2's data
from the centre through E2's gap. Its first routes overflowed
35,764 tracks, between C's 30,236 and A's 39,476, and like the others it
ended global routing with 2 to 4 gcell edges over the reserved capacity. Its
wire length was within 0.3% of theirs.

Density by region
-----------------

Density is budgeted by region, not over the whole core. The per-tag state and
the field select are about half of the finished cell area (about 5,650 um2 of
11,711 um2 in release 2.0), which nearly fills a 22.5 um centre channel alone
(5,830 um2 of rows). They must spread into W2's and E3's gaps, which with the
centre give about 10,460 um2 of rows. No cell is placed in a gap between
stacked macros: each macro's halo and the space between stacked rows are
placement blockages.

``scripts/region_density.py`` reads a stage's DEF, maps cell area over row
area in bins of 4.32 um (a PNG beside the table), and gives the density of the
standard-cell area, of each channel and of each column's gap. For arrangement
B (run ``r3a``, the release candidate):

.. list-table::
   :header-rows: 1

   * - Region
     - Row area (um2)
     - Density at placement
     - Density at global route
   * - Standard-cell area
     - 23,698
     - 49.0%
     - 50.5%
   * - West channel
     - 3,883
     - 37.9%
     - 38.7%
   * - Centre
     - 5,824
     - 49.2%
     - 51.5%
   * - East channel
     - 3,881
     - 43.1%
     - 44.0%
   * - W1's gap
     - 1,628
     - 63.5%
     - 68.2%
   * - W2's gap
     - 3,033
     - 56.1%
     - 57.1%
   * - E3's gap
     - 1,604
     - 54.8%
     - 55.3%
   * - E2's gap
     - 1,801
     - 61.3%
     - 62.9%
   * - E1's gap
     - 1,628
     - 45.4%
     - 45.8%

The centre logic spreads west into W2's gap and through W1's gap to the
packet pins, and east through E3's and E2's gaps, so no region goes past
70%. The run record gives the same table for arrangements A and C.

The placer's target density stays at 0.62. The trees, the hold cells and the
repair after placement add cell area, and the run record gives each region's
density at global route too. Where a region goes past about 70%, or global
route overflows at a channel's mouth, the levers are, in order: the placement
density, padding on the per-tag state's cells, and partial blockages over the
mouths.

Power grid
----------

The grid keeps its layers, widths and 10.8 um pitch (16 pitches across the
172.8 um core), so that a core M7 strap still crosses every macro column. The
static drop was 0.99% on VDD and 1.19% on VSS in release 2.0, with the supply
on the M9 straps, and the smaller core shortens every strap.

Clock trunks
------------

The clock root stays at the die centre (88.56, 131.76 um), inside the centre
channel, and the structure of the trees is unchanged. The clock pins are
9.7 um nearer the root than in release 2.0, so the trunks from ``clk_core``
and ``clk_ring`` are 134.8 and 133.8 um against 144.4 and 143.7 um (run
``r3a``). The trunk gets one buffer stage for each 90 um, rounded, so it has
one stage where release 2.0 has two. The clock report gives the insertion
delay that results, against the 350 ps target. The reset synchronizers' first
stages stay in the row next to their pins.

Spare cells
-----------

Spare gates are placed for later metal-only changes. After global placement a
group is put at each point of a grid of 17.28 um by 14.40 um over the core
(10 by 18 points) whose group clears every macro and halo. A group is one tie
cell (TIELOx1) and seven gates side by side in one row: INVx2, BUFx2, NAND2x1,
NOR2x1, AOI21x1, OAI21x1 and AO22x1, all RVT. The kit has no 2-input
multiplexer cell, so an AO22 with the group's inverter on its select serves as
one. Every gate input is tied to the group's tie net, the outputs are open,
and the cells and the tie net are marked dont_touch, so timing repair and the
tree builder leave them alone. There is no spare flop. The spares count in
the utilization and the cell count. In run ``r3a``, 106 of the 180 grid points
have a group: 848 cells, 1.06% of the 79,942 placed cells (742 gates and 106
tie cells). ``spares.rpt`` in the layout folder lists each group's place, and
the floorplan check holds the kinds, the grid, the tied inputs and a share of
0.8% to 1.5%.

To use a spare in a metal-only change, reconnect its inputs from the tie net
to the new drivers and its output to the new loads, then route the touched
nets again. The integration notes give the steps.

Hand-off constraints
--------------------

The hand-off set of this release, and of releases 1.1 and 2.0 as their
``make signoff`` writes them, carries constraints that stand alone. Each
mode's SDC is written by the static timer from the finished layout with every
value resolved, and a check loads it into a plain timer session with the
hand-off netlist, parasitics and Liberty files and compares its worst slacks
with sign-off's. The set also has Liberty models of the scan mode at SS and FF.

Checks
------

- The floorplan check (``make check-floorplan RELEASE=3.0``) holds the die,
  the 60% starting utilization, the channel widths, the halos, the pin sides,
  the pin order against release 2.0 and the spare grid. CI runs it on the
  placement of the derivative.
- ``signoff run --early`` on the derivative's placement in CI, and the whole
  sign-off with the frozen table (ports and pin order against release 2.0's
  DEF) in ``make signoff RELEASE=3.0``.
- The own checks of release 2.0 on the finished layout: clock and hold
  reports, SLVT share, idle power, scan shift through all eight chains,
  four-state reset, port timing and its comparison with sign-off, and the
  exception list.
