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

Release run release_3_0
-----------------------

Run ``release_3_0`` is built by ``make signoff RELEASE=3.0`` from the settings
of ``r3b``, and its DEF is ``r3b``'s byte for byte (c1762c41). The same
command first rebuilt releases 1.0, 1.1 and 2.0 with the changed flow scripts,
and their DEFs came out as before (5216e38f, ccf8695a, d8de63c2). The sign-off
run with ``SIGNOFF_FLAGS=--record`` ended::

    PASS  frozen       2 of 2 items passed, 346 s
    PASS  slack        36 of 36 items passed, 413 s
    PASS  drc          3 of 3 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 1595 s
    PASS  clocks       19 of 19 items passed, 1717 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kumasi_tsq_1000_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with these worst paths::

    setup/func/SS  0.044578 ns  u_counters/rmw_data[1][1]$_DFFE_PP_/QN to u_counters/u_counter1/u_macro/wd_in[62]
    hold/func/FF   0.008758 ns  u_chainer/chain_word[300]$_DFF_P_/QN to u_builder/first_table[3]$_DFF_P_/SI
    drop/VDD       1.0854 %     drop/VSS 1.0106 %

.. image:: layout_release_3_0.png
   :width: 300
   :alt: Layout of run release_3_0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r3a`` (first candidate)
     - ``release_3_0``
   * - Setup WNS at SS (sign-off)
     - +44.6 ps
     - +44.6 ps
   * - Hold WNS at FF (sign-off)
     - +3.8 ps
     - +8.8 ps
   * - Hold cells
     - 
     - 3,065
   * - Core insertion at SS
     - 308.0 ps
     - 308.0 ps
   * - Density at the finish: centre / W2's gap / E3's gap
     - 51.5% / 57.2% / 55.3%
     - the same placement
   * - Cell area, final utilization
     - 11,985 um2 (the density script)
     - 11,829 um2 (sign-off), 65.1%

The own checks on the same layout: the clock report (308.0 ps core
insertion, 306.7 ps on the divided trees, 26.4 ps of skew in a domain and
23.0 ps at a crossing, all at SS), the hold report (3,065 hold cells, 1,087
of them on SRAM inputs), the floorplan check (die, 60.06%, channels 15.000,
22.480 and 15.000 um, pin order against release 2.0, 106 spare groups,
1.06%), the SLVT share (1.44%), idle power (6.4%), scan shift through all
eight chains and the four-state reset check passed. Not run on this layout:
the extra bench runs of release 2.0, whose RTL and bench this release shares.

The port timing, the port comparison and the hand-off check failed in that
run on faults of their own, which this layout was the first to show. Chain 3
of the layout starts on ``u_pkt_out/pkt_res_data[23]``, a flop of the packet
clock, so the scan inputs' path with the least setup slack in the functional
mode launches on the core clock's edge at 3,000 ps. The timer prints the
reference register's clock path of that path from 0, and the windows took
their reference arrival from there::

    port timing: FAIL 1 windows miss their limit: scan_in[*] func setup needed at SS
    port compare: FAIL 16 of 8370 pins differ from sign-off by more than 1 ps, largest -3000.000 ps (scan_in[7] func setup at FF)

The windows now take the reference arrival from the external delay's own
line. The hand-off check had refused every session on the warnings that the
timer printed for the spare gates' open outputs, and now takes such an output
as a driver without a net. On the same layout, after the fix (commit
c865051)::

    port timing: PASS every window of run release_3_0 within its limit
    port compare: PASS, 8370 pins within 1 ps

Release 2.0's window pages come out byte for byte the same with the fixed
script.

The hand-off check of run ``release_3_0`` after the fix (worst slack of the
written SDC against sign-off, in ps)::

    mode  corner check  sign-off hand-off SPEF     diff sign-off SPEF     diff
    func  SS     setup    44.578        37.486   -7.092        44.578   +0.000
    func  FF     hold      8.758        12.184   +3.426         8.758   +0.000
    scan  SS     setup   117.149       117.101   -0.048       114.321   -2.828
    scan  FF     hold      8.758        12.131   +3.373         8.758   +0.000
    handoff check: PASS, both modes at SS, TT, FF: worst slack within 4 ps of sign-off on its SPEF and 10 ps on the hand-off SPEF, every port and path group within 0.01 ps of the project's SDC, and no reference register more than 1 ps further from its clock's mean arrival than the helper's own

The set's parasitics are the layout tool's extraction, which puts the worst
setup path 7.1 ps below sign-off's and the worst hold path 3.4 ps above it.

Clean clone
-----------

A clean clone beside the lock folder, with an empty build folder and
``HOME``, built releases 1.0, 1.1, 2.0 and 3.0 at commit 16744c2 with the
DEFs of the working tree (5216e38f, ccf8695a, d8de63c2, c1762c41). Moved on
to commit de105bc, which adds the recorded figures, ``make signoff
RELEASE=3.0`` ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kumasi_tsq_1000_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the compact pin check, the clock and hold reports, the floorplan check,
the own checks, the bench checks and the exception list passed. The run was
stopped at the port timing, the clone moved on to commit c865051, and the
port timing, the port comparison (8,370 pins within 1 ps), the hand-off set
and its check passed on the same layout. The port timing pages that it wrote
equal the committed ones.
