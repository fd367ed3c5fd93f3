Release 4.0: power recovery of the compact block
================================================

Release 4.0 adds a clock gate to each of the 14 SRAM macros, enabled by the
macro's ``ce_in``, and clocks the per-tag state by group of 16 tags
(``doc/low_power.rst``). The RTL is release 3.1's with the patches in
``low_power/``, synthesized at 1,000 ps (69,602 cells, 14,713 flops) and laid
out afresh in release 3.1's floorplan. The plan and its breakdown of release
3.1's power were reviewed before the first layout (design review rows L1 to
L8). Finding L1 changed the tree stage before any layout: an SRAM net that
feeds only SRAM gates gets no tree, so the gate stands in for the leaf buffer.

The first layout, run ``lp_t1``, met the power goal at the first attempt
(83.64 mW), so no second power measure was tried. Its whole sign-off (a
recording run of the release recipe, on the same DEF 703b0184 built again as
``release_4_0``) failed one check, the clock slew at TT: the two divider flops
at the root saw 62.94 ps against 60 ps. Release 3.1 had 58.44 ps at the same
pins. Both layouts drive the core clock from a single trunk buffer at the
south pin over 134 um of M7 to the root, because the trunk spacing of 90 um
gave one stage for 134 um. Run ``lp_t2`` builds each trunk in two stages
(``trunk_spacing`` of 70 um in ``low_power/flow.tcl``) from the same placement.
Sign-off's clocks, slack and electrical checks then passed, with 37.39 ps of
worst clock slew, setup +74.9 ps and hold +6.0 ps. The release run is
``lp_t2``'s layout built again by the recipe as ``release_4_0``.

.. image:: layout_release_4_0.png
   :width: 300
   :alt: Layout of run release_4_0 in the compact die, with arrangement B of the macros and the placed cells

Judged at placement and global route
------------------------------------

.. list-table:: Enable paths by class, setup at SS (ps), after the tree and after the ECO stage
   :header-rows: 1

   * - Class
     - Endpoints
     - ``lp_t1`` tree
     - ``lp_t1`` ECO
     - Release 4.0 tree
     - Release 4.0 ECO
   * - SRAM gate enables (``macro_gate``)
     - 14
     - +137.1
     - +98.3
     - +113.3
     - +143.5
   * - Tag group gate enables (``tag_gate``)
     - 16
     - +71.0
     - +67.1
     - +94.9
     - +117.9
   * - Other gate enables
     - 15
     - +114.1
     - +137.9
     - +87.3
     - +145.0
   * - Every class
     - 32,112
     - +4.7
     - +43.7
     - +38.2
     - +63.5

The tree stage's class report lists 12 of the 14 SRAM gate enables and 13
of the other 15 gate enables, and the ECO stage's all of them. The table
counts each endpoint once, in the class of its worst path, and every stage of
run ``release_4_0`` counts 32,112 endpoints (read from the stage reports
``cts``, ``route_global`` and ``eco``): after the tree, the worst path into
those four enables was a divided-clock crossing, so they are counted under
``crossing``, whose worst slack there is +96.0 ps. Which four they are was not
listed. The worst SRAM gate enable of release
4.0 runs from ``u_clocks/link_rst`` to ``u_log1/u_gate``, and the worst group
enable from ``u_tag_alloc/defer_pending`` to ``g_group[14]``. No enable needed
the registered decode.

The tree stage reported the SRAM branches at 168 to 185 ps from the mux,
against an aim of 174 ps for the SRAMs (the registers' 199 ps less the 25 ps
lead), and the 16 group branches at 176 to 199 ps before balancing. The
group gates sit with the other gates on the ring around the root, and the
latest of them set the core aim, 13 ps later than release 3.0's. Global
routing left 7 tracks of overflow on 7 edges in ``lp_t1`` and one in release
4.0 (one track each, in the centre region), which detailed routing cleared.

.. list-table:: Placement density by region (``scripts/region_density.py``)
   :header-rows: 1

   * - Region
     - Release 3.0
     - Release 4.0
   * - Whole standard-cell area
     - 49.0%
     - 49.3%
   * - Centre channel
     - 49.2%
     - 51.9%
   * - West channel
     - 37.9%
     - 48.1%
   * - East channel
     - 43.1%
     - 43.0%
   * - Bins over 90%
     - 0
     - 0

Clock report of the finished layout at SS (``make clock-report``, layout
extraction). The second trunk stage of run ``lp_t2`` added 13.5 ps to every
insertion figure, which leaves 4.1 ps under the core limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - ``lp_t1``
     - Release 4.0
     - Limit
   * - Core insertion
     - 308.0 ps
     - 332.4 ps
     - 345.9 ps
     - 350 ps
   * - Core skew
     - 26.4 ps
     - 33.0 ps
     - 35.3 ps
     - 80 ps
   * - SRAM insertion
     - not reported
     - 307.3 ps
     - 317.9 ps
     - 350 ps
   * - SRAM lead on the core registers' mean
     - not reported
     - 20.1 ps
     - 20.7 ps
     -
   * - Hold cells (``make hold-report``)
     - 3,065
     - 2,175
     - 1,787
     -

Power
-----

Sign-off's power group on ``lp_t1`` (``signoff run ... --only power``, 935 s)
gave 83.64 mW against the goal of 90 mW, and the whole sign-off of release
4.0 gave 83.66 mW. The power report (``make power-report``) sets it beside
release 3.1's sign-off:

.. list-table:: Sign-off power by class (mW)
   :header-rows: 1

   * - Class
     - Release 3.1
     - Release 4.0
     - Change
   * - Macros, own Liberty power
     - 40.51
     - 19.68
     - -20.83
   * - Sequential
     - 12.87
     - 7.76
     - -5.10
   * - Clock network
     - 7.67
     - 5.31
     - -2.36
   * - Combinational
     - 7.77
     - 7.79
     - +0.02
   * - Macros, the limits' addition
     - 43.13
     - 43.13
     - 0
   * - Total
     - 111.94
     - 83.66
     - -28.28

By kind, internal power fell from 55.68 to 28.97 mW, switching from 11.28 to
9.69 mW, and leakage rose from 1.85 to 1.87 mW. The plan expected 20.2 mW
from the SRAM gates and 5.8 mW from the group gates, 26.0 mW in all; the
layout gave 28.3 mW, of which 20.8 mW in the macros. ``u_tag_alloc`` fell from
11.16 to 4.21 mW.

The macro models' part, from the project's own window power run on the same
netlists and extractions with the locked models and with copies whose read
data holds (``make power-model-effect``):

.. list-table:: Own window power, sustained window, with the macros (mW)
   :header-rows: 1

   * - Release
     - Locked models
     - Held models
   * - 3.1
     - 110.74
     - 111.13
   * - 4.0
     - 82.88
     - 83.12
   * - Saving
     - 27.86
     - 28.01

The project's simulator does not count a change to or from unknown as a
toggle, so the held models show slightly more activity than the locked ones
in both releases, and the saving is 0.15 mW larger with the held models.
Sign-off's own simulation does count the unknown read data as switching: its
macro output switching is 0.882 mW in release 3.1 and 0.562 mW in release 4.0,
against 0.237 and 0.229 mW with the held models, so about 0.31 mW of
sign-off's 28.28 mW saving is the models' effect at the macro outputs. The
logic behind the read data is not separated in that estimate.

Sign-off of the release commit
------------------------------

Excerpt of ``make signoff RELEASE=4.0`` on a clean clone of commit 4ba9333,
with an empty build folder and ``HOME`` (80 minutes; the sign-off command
took 1,299 s for its checks and 528 s for its four faults)::

    signoff 1.6d: kumasi_tsq_1000_lp (block, asap7)
    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       28 of 28 items passed
    SIGNOFF PASS kumasi_tsq_1000_lp: 31 passed; not applicable: antenna, rebuilt, levels
    power_report: PASS
    signoff: PASS, release 4.0: releases 3.0 and 3.1 rebuilt and held to their
    hashes, sign-off command with the frozen table and faults, clock and hold
    reports, floorplan check, own checks, bench checks with the read watch,
    exception list, port timing against sign-off, hand-off set and its check,
    and the power report beside release 3.1

Eighteen further groups passed and are left out of the excerpt (size,
placement, structure, design, equiv, grid, crossings, macros, lvs,
electrical, parasitics, corners, routing, rtl, gatesim, exceptions,
constrained, sdc). The same clone then ran ``make signoff RELEASE=3.1``,
which ended with ``SIGNOFF PASS kumasi_tsq_3_1: 31 passed`` and ``signoff:
PASS`` (52 minutes).
