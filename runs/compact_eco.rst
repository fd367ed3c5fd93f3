Release 3.1: the metal-only patch of the compact outline
========================================================

Release 3.1 patches release 3.0's routed layout (DEF c1762c41) onto eight of
its spare gates so that ``TIMEOUT`` loads 64 and ``DRAIN_LIMIT`` 160 in
reset (``doc/compact_eco.rst``). Every run here starts from that database,
takes the synthesis of the patched RTL as the new netlist (68,498 cells) and
runs the one layout stage ``flow/spare_eco.tcl`` at 8 threads, in 35 to 103 s.
The patch script found the same five changed register inputs in every run:
``timeout_ticks[2]``, ``[4]``, ``[5]`` (clear form) and ``[6]`` and
``drain_limit_ticks[5]`` (set form).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Reset copy tapped
     - Routing of the touched nets
     - Result
   * - 1
     - ``net4177`` (INVx2 beside the gates)
     - wires destroyed, layers open
     - routed clean, but ``net4177`` and a new data net climbed to M7, so M5
       to M7 would change
   * - 2
     - ``net4177``
     - wires destroyed, new wires on M2 and M3
     - every touched net within M1 to M3, but the old M4 wires of
       ``net4177`` and ``_067494_`` were gone, and a clock leaf's pin access
       moved
   * - 3
     - ``_067432_``, chosen among copies routed on M1 to M3
     - wires kept, M2 and M3
     - wrong tap: ``_067432_`` is an AO32 output that equals the reset in
       every random state only because a wide decode is ORed in. The patch
       script now takes a tap only from a register's output through buffers
       and inverters.
   * - 4
     - ``net4226`` (INVx1 44 to 75 um away)
     - wires kept, M2 and M3
     - routed clean and timing met, but ``net4226`` went from 2 to 9 pins and
       10 pins saw 335 to 347 ps of slew against the 320 ps limit (review row
       E1). The stage now fails on any slew, capacitance or fanout violation,
       and the tap is chosen by the distance from its driver.
   * - release
     - ``net4177``
     - wires kept, M2 and M3
     - closed (below)

Run release_3_1
---------------

The stage log of the release run::

    flow: the base database is release 3.0's, DEF hash c1762c41
    flow: 18 nets to route again: _067481_ _067494_ _067497_ _067499_ _067500_ eco31_d0 eco31_d1 ...
    flow: 0 routing violations after the patch
    flow: func mode, 0 max_slew violations
    flow: scan mode, 0 max_slew violations

The net comparison and the mask comparison::

    net changes: clknet_leaf_6__016569_ (moved), 4 statements removed, 4 added, on M1 M2 M3 V1 V2
    net changes: 19 nets changed, layers M1 M2 M3 M4 V1 V2 V3
    net changes: PASS, only M1 V1 M2 V2 M3 V3 M4 may change and only they did
    20/0    M2 (M2 drawing)  metal  differs, may change  84   1.3763 um2
    21/0    V1 (V1 drawing)  via    differs, may change  74   0.0240 um2
    25/0    V2 (V2 drawing)  via    differs, may change  136  0.0441 um2
    30/0    M3 (M3 drawing)  metal  differs, may change  68   1.7863 um2
    35/0    V3 (V3 drawing)  via    differs, may change  9    0.0039 um2
    40/0    M4 (M4 drawing)  metal  differs, may change  4    0.0590 um2
    45 layers compared, 6 differ, 0 faults, 155.5 s

The M1 mask is unchanged in the GDS, although the DEF has new VIA12
statements, so the vias' M1 shapes fall on M1 that the cells' pins already
draw (read from the comparison, not checked via by via). The clock leaf ``clknet_leaf_6__016569_`` is the one net outside
the patch that the router moved, 0.144 um of pin access on M1 to M3 beside
group ``spare_4_4``; it is named with its reason in
``compact_eco/moved_nets.txt``, and sign-off's clock tree check passed.

.. image:: patch_release_3_1.png
   :width: 400
   :alt: Close-up of run release_3_1 with the eight used spare gates boxed and the rerouted nets highlighted

Sign-off of the working tree (``signoff run signoff/kumasi_tsq_3_1.toml``,
folder ``build/signoff-r31b``, on the same DEF 72a3ee0d as the release run)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF FAIL kumasi_tsq_3_1 (not signed off): 29 passed; failed: design, record

``design`` failed because the testbench then listed 14 runs, where sign-off
allows 12: the new cases now run inside the ``resets`` run, and ``--only
design,bench,faults`` passed with four planted faults (``build/signoff-r31c``:
design 14 of 14, bench 16 of 16, faults 4 of 4). ``record`` failed because
``runs/signoff.csv`` had no row for ``kumasi_tsq_3_1`` yet.

Figures against release 3.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (``release_3_0``)
     - Release 3.1 (``build/signoff-r31b``)
   * - Worst setup at SS
     - +44.6 ps
     - +44.6 ps (the same counter RMW path)
   * - Worst hold at FF
     - +8.8 ps
     - +8.8 ps (the same scan shift path)
   * - Setup at the five changed D pins, SS func
     - +209.6 to +275.1 ps
     - +131.2 to +214.4 ps
   * - Hold at the five changed D pins, FF func
     - +47.8 to +74.8 ps
     - +61.3 to +101.0 ps
   * - Power on the workload
     - 111.95 mW
     - 111.94 mW
   * - Wire length
     - 789,507 um
     - 789,657 um
   * - Cells placed, added, removed, moved, resized
     - 80,227
     - 80,227, and 0, 0, 0, 0
   * - SLVT share, IR drop
     - 1.44%, 1.09%
     - 1.44%, 1.09%

Own checks on the release run: mask comparison, spare record (8 used, 840
left), patch record (0 cells changed, 8 nets added, 10 reconnected, 19
rerouted), reset values (64 and 160 in the routed netlist; 52 and 128 in
release 3.0's), clock and hold reports (3,065 hold cells, skew within 80 ps),
floorplan check against release 3.0's settings, scan shift, four-state reset,
idle power and SLVT share, bench checks, exception list and port timing all
passed.

Clean clone
-----------

A clean clone of commit ac32422 ran ``make signoff RELEASE=3.0`` (71
minutes, ``SIGNOFF PASS kumasi_tsq_1000_compact: 30 passed``), ``make
handoff-release`` for releases 1.1 and 2.0 (both passed), and ``make signoff
RELEASE=3.1 SIGNOFF_FLAGS=--record`` (61 minutes)::

    kumasi_tsq.def: OK
    spare_patch: the gates tap net4177, driven by INVx2_ASAP7_75t_R rebuffer4177 (16 loads, routed on M1 M2 M3 M4), 40 of 87 cause nets within the layers
    net changes: PASS, only M1 V1 M2 V2 M3 V3 M4 may change and only they did
    PASS  frozen       19 of 19 items passed, 358 s
    PASS  faults       4 of 4 items passed, 328 s
    SIGNOFF PASS kumasi_tsq_3_1: 30 passed; not applicable: antenna, rebuilt, levels, record
    mask compare: PASS, 150.5 s, report in build/release_3_1/final/mask_compare.txt
    signoff: PASS, release 3.1: release 3.0 rebuilt and held to its hash, sign-off command with the frozen table, ...

The clone's DEF of run ``release_3_1`` is 72a3ee0d, the working tree's.

