Release 4.2: three RTL faults of release 4.1 mended
===================================================

Release 4.2 is release 4.1's RTL with three faults mended (``mends/``), laid
out afresh in release 4.1's floorplan with its settings and signed off with
release 4.0's limits. Each fault departs from the interface document, and each
has a bench case that fails on release 4.1 and passes on release 4.2
(``tb/README.rst``, section Release 4.2 cases).

.. image:: layout_release_4_2.png
   :width: 300
   :alt: Layout of run release_4_2 in the compact die, with the macros, the placed cells and the clock wires

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - A ``div_sync`` pulse two cycles after the edge that samples ``rst_n``
       low, in a phase 2 cycle, keeps the packet ports open one packet cycle
       too long, and a slot assertion fails
     - ``phase_reset`` rises in the cycle after ``rst_n`` is seen, the logic
       enters reset only after the ports close, and ``port_open`` changed at
       the ends of phases 0 and 2 alone. The pulse made a packet edge at the
       end of the phase 2 cycle, where ``port_open`` fell, so that edge saw it
       high, and the logic ran on through the skipped phase 3
     - ``port_open`` follows the synchronized ``rst_n`` at every core edge but
       a packet edge, and the logic's ``phase_valid`` requires the phase after
       its last valid one (``expect_phase``) until it has been in reset for
       eight cycles
   * - With ``TIMEOUT`` = ``DRAIN_LIMIT`` = 255, a tag whose fourth send is its
       first to time out is held 256 ticks too long
     - The drained mark needed the quarantine bit of the snapshot, and the
       same step that saw age 255 set the quarantine, so the next sweep saw
       age 0
     - Every tag is marked drained when the age of its last send reaches
       ``DRAIN_LIMIT``, held or not
   * - With ``TIMEOUT`` 255, a link reset over the one sweep at age 255 delays
       the timeout by 256 ticks
     - The timeout is masked while the link is down, and the lagged tick count
       moves on once more, so the age wraps
     - A drained send that is still waiting times out, since ``TIMEOUT`` is at
       most ``DRAIN_LIMIT``

With the drained mark on every tag, a send in the two cycles before its
group's sweep step is applied would be marked from the old stamp's age, so
such a tag is left out of that step (``fresh``). By reading, release 4.1 has
the same hazard for a resend of a held tag when ``TIMEOUT`` equals
``DRAIN_LIMIT``. No case shows it in simulation.

Reading the trial with the clock rule in hand showed that the logic's hold
leaves ``issue_valid`` standing, so where the pulse makes an extra
``clk_link_out`` edge before the ports close, a request word can be launched
twice. Both answers fall in the drain. It is listed in the release notes and
the interface document, and was not counted in simulation.

Runs
----

Run ``try42a`` (``make final RUN=try42a RELEASE=4.2`` in the working tree)
laid the mended RTL out in 7 minutes. The floorplan check gave

.. code-block:: text

   floorplan utilization 60.92% (cells 10107 um2, macros 17177 um2)

within the compact outline's 59% to 61%, about 14 um2 of cells from the upper
limit. The slack, electrical, power and frozen groups of sign-off passed on it
(``--only``), and the clock report gave 333.6 ps of core insertion at SS. Its
DEF is 219a7414.

Run ``release_4_2`` is the release. ``make signoff RELEASE=4.2
SIGNOFF_FLAGS=--record`` in a clean clone of commit 74f614f, with an empty
build folder and ``HOME``, rebuilt release 4.0 (DEF cd438910), laid out
``release_4_2`` (DEF 219a7414, the same as ``try42a``) and ran uninterrupted
in 81 minutes to ``SIGNOFF PASS kumasi_tsq_4_2: 30 passed`` (record written,
not compared) and ``signoff: PASS``. That commit's bench did not yet hold the
three new cases, which change no figure of the runs that hold them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1
     - ``release_4_2``
   * - Synthesized cells, area
     - 71,771, 10,089 um2
     - 72,110, 10,106.9 um2
   * - Starting utilization (limit 59% to 61%)
     - 60.88%
     - 60.92%
   * - Setup at SS, hold at FF (sign-off)
     - +89.1 ps, +5.9 ps
     - +97.6 ps, +0.9 ps
   * - Core insertion and skew at SS (limits 350 ps, 80 ps)
     - 343.9 ps, 33.8 ps
     - 333.6 ps, 29.0 ps
   * - Hold cells
     - 1,953
     - 1,079
   * - Power, sign-off workload (limit 90 mW)
     - 83.82 mW
     - 83.94 mW

The worst hold path at FF runs from ``u_builder`` into the write data of
``u_retained0``, whose clock comes through its gate 38 ps after the
register's, against the macro's typical-only hold time of 50 ps:

.. code-block:: text

   0.2720   data required time
  -0.2729   data arrival time
   0.0009   slack (MET)

Bench cases
-----------

On release 4.1 the three host runs fail, in the simulator of the own checks:

.. code-block:: text

   turnaround  [31920 ns] BENCH FAIL: request word at the link edge C + 9, launched after the last packet edge C + 3
   replay      [54327 ns] BENCH FAIL: tag 1 not taken again within 16 x 255 + 100 core cycles of the fourth send, which timed out
   bursts      [73744 ns] BENCH FAIL: resend on tag 0 at 16 x 255 + 4108 core cycles after its send, limit 16 x 255 + 63,
               with rst_link_n low for 11 core cycles from 16 x 255 + 0

and before the first of these the design's own assertion fails in
``turnaround`` (``kumasi_tsq.sv:881``, no reorder-buffer write in phase 1). On
release 4.2 all twelve runs pass, and so do the cases alone. Release 4.2 takes
the tag of ``fourth_timeout`` 16 x 255 + 34 to 16 x 255 + 44 core cycles after
the fourth send, where release 4.1 took it at 16 x 255 + 4,120.

Sign-off of the recording run
-----------------------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 341 s
   PASS  slack        36 of 36 items passed, 383 s
   PASS  bench        16 of 16 items passed, 941 s
   PASS  coverage     3 of 3 items passed, 1297 s
   PASS  power        4 of 4 items passed, 1724 s
   PASS  mutants      2 of 2 items passed, 1850 s
   PASS  faults       4 of 4 items passed, 1053 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kumasi_tsq_4_2: 30 passed; not applicable: antenna, rebuilt, levels, record

Mutants without the new cases: 27 of 30 and 15 of 20 caught, with the control
survivors 110 and 112 in the drained flags' update, as in release 4.1.

Mutants and the second version of ``fourth_timeout``
----------------------------------------------------

With the first version of the cases (commit c97605b), CI's sign-off groups of
release 4.2 still left 110 and 112. Each freezes the drained flag of one tag
of group 9, and ``fourth_timeout`` watched the first descriptor's tag alone,
so it passed with the mutant on:

.. code-block:: text

   [54270 ns] fourth_timeout: first request at 16 x 255 + 44 core cycles after the fourth send, limit + 100

The case now offers 512 descriptors and requires each of the 256 tags to be
taken again within 16 x 255 + 116 core cycles of its fourth send (commit
5141ba1). A copy of the RTL with tag 150's flag frozen fails ``replay`` with
``tag 150 not taken again within 16 x 255 + 116 core cycles of its fourth
send``, and so does one with tag 3's. CI on a clean clone of 5141ba1 caught
both mutants in ``replay``: 27 of 30 and 17 of 20.

Sign-off of the release
-----------------------

``make signoff RELEASE=4.2`` in a clean clone of commit 5141ba1 ran
uninterrupted in 66 minutes, on DEF 219a7414:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1428 s
   PASS  faults       4 of 4 items passed, 771 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kumasi_tsq_4_2: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: PASS, release 4.2: release 4.0 rebuilt and held to its hash, ...

Survivors left: 5, 10 and 11 of all mutants and 92, 105 and 111 of control
mutants, the same as in release 4.1 apart from 110 and 112.

