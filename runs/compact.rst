Compact outline: arrangements, candidate layouts and release 3.0
================================================================

The compact outline lays the 1 GHz grade out in a 177.12 by 263.52 um die
(``doc/compact.rst``). Every run here is built from the derivative's own
synthesis of release 2.0's RTL at 1,000 ps (68,286 cells, 9,725.7 um2, a
starting utilization of 60.06% in the 3,200 by 960 core), with scan flops,
clock gates, 5% OCV, 10% on the SRAMs and the grade's uncertainties in.

Arrangements at global route
----------------------------

Three macro arrangements went to global route (``make global-route
RELEASE=3.0``), A with the plan's first arrangement and B and C with the
trial settings named. They share the pins, the channels and the spare grid of
17.28 by 17.28 um that the runs had then (87 groups).

.. list-table::
   :header-rows: 1

   * - Figure
     - A, run ``c_a``
     - B, run ``c_b``
     - C, run ``c_c``
   * - E3, north to south (faces the centre)
     - TAG, LOG2, gap, CNT0, CNT1
     - TAG, RET1, gap, CNT0, CNT1
     - TAG, CNT0, CNT1, gap, LOG2
   * - E2, north to south (faces the east channel)
     - RET0, gap, RET1
     - RET0, gap, LOG2
     - RET0, gap, RET1
   * - Overflow of the first routes (tracks)
     - 39,476
     - 35,764
     - 30,236
   * - Gcell edges over capacity after global routing
     - 2
     - 3
     - 4
   * - Wire length (global routes)
     - 973,632 um
     - 976,130 um
     - 974,504 um
   * - Setup WNS at SS before repair
     - +13.6 ps
     - +0.8 ps
     - +8.0 ps
   * - Setup WNS at SS after repair
     - +61.8 ps (counters)
     - +99.2 ps (counters)
     - +32.3 ps (counters)
   * - Hold WNS at FF after repair
     - +0.6 ps
     - +0.2 ps
     - +3.6 ps
   * - Density: centre / W2's gap / E3's gap
     - 58.9% / 60.0% / 59.8%
     - 50.3% / 58.1% / 54.8%
     - 50.9% / 61.8% / 60.7%
   * - Density: west / east channel
     - 42.5% / 32.5%
     - 38.3% / 44.9%
     - 46.4% / 38.1%

The setup slack by path class after repair at global route
(``route_global_repaired_timing_classes.rpt``):

::

    class          A (c_a)   B (c_b)   C (c_c)
    bounded          88.9     102.4      74.7
    port            156.6     181.5     136.6
    crossing        113.7     147.4     125.4
    counters         61.8      99.2      32.3
    macro_read      632.5     230.4     200.0
    macro_write     115.8     130.1      94.6
    crc              97.1     138.2      53.7
    matcher         104.5     135.3      68.5
    other            86.9     111.4      54.0

Arrangement B was chosen. It had the most setup slack after repair in every
path class but the macro reads, which have over 200 ps in all three, all three request-log macros face the framer in the east
channel, and its congestion and wire length were within the spread of the
other two. The densities come from ``scripts/region_density.py`` on each
run's ``route_global.def``, whose maps show the centre logic spreading into
W2's and E3's gaps in every arrangement. Each run's congestion report lists
its last overflowed edges: A's lay inside W2's gap and beside the clock root
(x 64 to 86 um, y 124 to 133 um).

Review before the first routed layout
-------------------------------------

The plan was reviewed once these runs had reached global route (design
review, rows A5 to A13). The fixes that changed the layout were taken into the
next run together: pins moved by 152 M6 tracks so that every shape stays in
its region and the ring pins move with the middle of the edge, the spare grid
at 17.28 by 14.40 um (106 groups, 848 cells, 1.06% of the cells), the SRAM
clock nets by the macro plan's columns, and the removal of any buffer between
a reset pin and its synchronizer stage (which no later run needed).

Candidate r3a
-------------

Run ``r3a`` took arrangement B to GDS. The floorplan check then failed::

    check: scan chains
      FAIL chain 1 ends on u_clocks\/u_rst_sync\/sync_meta$_DFF_P_, which drives only a flop (a synchronizer's first stage)

The placement had ended chain 1 on ``u_builder/prof_rdata[174]``. The tree
step reorders each chain by clock leaf, and its guard against ending on a
synchronizer's first stage counted the stage's own shift connection as a load
and stopped at its inverter, so it never saw a first stage. The reset
synchronizer's first stage sits next to ``rst_n``, and its leaf came last.
The guard now follows the inverter to the next flop's data input and leaves
shift connections and the scan output gate out. Release 2.0 rebuilds through
the tree step byte for byte with it, since no chain of release 2.0 ended on
a first stage.

The rebuilt ``r3a`` passed the floorplan check, with 0 routing violations.
Sign-off's slack, electrical, clocks and frozen groups (``signoff run
signoff/kumasi_tsq_1000_compact.toml -D run=r3a --only
slack,electrical,clocks,frozen``) all passed: setup +44.6 ps at SS, hold
+3.8 ps at FF (``u_matcher/s4_id[10]`` into the write data of ``u_rob2``),
and ports and pin order the same as release 2.0's. The clock report gave
308.0 ps of core insertion at SS, against 337.8 ps in release 2.0, as the
clock trunks now have one buffer stage.

The ECO stage had seen that hold path at +8.1 ps, 4.3 ps more than
sign-off. The compact settings therefore repair hold at the ECO stage to
12 ps instead of 8 ps.
