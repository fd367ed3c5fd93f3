Release 4.1: five RTL faults mended
===================================

Release 4.1 is release 4.0's RTL with five faults mended (``corrections/``),
laid out afresh in release 4.0's floorplan and signed off with release 4.0's
limits. Each fault departs from the interface document, and each has a bench
case that fails on release 4.0 and passes on release 4.1 (``tb/README.rst``,
section Release 4.1 cases).

.. image:: layout_release_4_1.png
   :width: 300
   :alt: Layout of run release_4_1 in the compact die, with the macros, the placed cells and the clock wires

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - A buffered descriptor builds from a profile row written after it was
       accepted
     - ``tsq_builder`` reads both profile tables when it takes the head of
       the input buffer, which can be long after acceptance while tags or
       reorder-buffer entries run out
     - A profile write is served only once the descriptors buffered when it
       arrived have been taken (``write_ahead``), so its completion reply
       waits for them
   * - A send made just before ``rst_link_n`` is seen times out at the release
     - The stamp predicts one tick at the next wrap of the sweep position,
       and the tick count stopped at that wrap when the link went down in
       between, so the age read 255
     - The tick count stops and restarts one sweep lap after the link state
       changes (``tick_run``), so the wrap before a send's first sweep always
       counts as predicted
   * - Held tags return hundreds of ticks late with ``DRAIN_LIMIT`` near 255
     - The 8-bit age counts as drained only in a window of 256 -
       ``DRAIN_LIMIT`` ticks a lap, and the sweep freed one held tag of a
       group a step
     - A held tag is marked drained when its age first reaches the limit
       (``drained``), and the sweep frees every drained tag of the group
   * - The reset assertion fires when ``rst_link_n`` is released just after
       ``rst_n``
     - It allowed the link to stay in reset only while ``rst_link_n`` was
       still low after the core's release, one cycle too late
     - It allows it when ``rst_link_n`` was low in the release slot, which is
       what the release logic does
   * - A descriptor is transferred while the packet logic is in reset
     - ``pkt_rst`` reached the registered ready only at the packet edge that
       already applied the reset
     - The ports close at the packet edge that first sees ``rst_n`` low
       (``port_open``), and the logic enters reset at the end of the next core
       cycle (``port_shut``)

CI did not run early sign-off on release 4.0's placement, and ``make early``
took release 1.0's configuration for every release but 3.0. Early sign-off now
takes each release's own configuration, and CI runs it on release 4.1's
placement.

Runs
----

Run ``fix_t1`` (built as ``release_4_1`` in a clone of commit 0bf9120) wrote
the stamp of a send at the first sweep whose snapshot held it, with a flag per
tag, and fed the packet ports straight from the ``rst_n`` synchronizer. Its
whole recording sign-off ended in ``SIGNOFF PASS kumasi_tsq_4_1: 30 passed``
(record written, not compared), with 84.49 mW, setup +58.6 ps and hold
+5.9 ps, but two own checks of the release recipe failed:

.. code-block:: text

   FAIL clock_slow_func_core_insertion_ps 350.7 ps against 350 ps
     FAIL utilization at the floorplan is 61.57%, target 60% +- 1

Trial syntheses without each kind of flag put the send flags at 231 um2 of
cells and the drained flags at 208 um2, where the compact core takes 10,146 um2
of cells at 61%. The send flags were replaced by the lagged tick count, which needs one
flop, and release 4.1 synthesizes at high effort, which gave 10,089 um2 where
medium effort gave 10,163 um2 on the same sources. A reading of the interface
figures also showed that the synchronizer output could change at a packet
edge, where a zero-delay simulation closed the ports a packet cycle early, so
``port_open`` is now taken at the ends of phases 0 and 2 like every other
core signal that the packet domain reads. Run ``fix_t2`` (the registered
``port_open`` at medium effort, setup +33.6 ps and hold +12.1 ps after the ECO
stage) was not signed off, because its utilization was that of ``fix_t1``.
Run ``release_4_1`` is the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - ``fix_t1``
     - ``release_4_1``
   * - Synthesized cells, area
     - 69,602, 9,774 um2
     - 75,073, 10,400 um2
     - 71,771, 10,089 um2
   * - Starting utilization (limit 59% to 61%)
     - 60.17%
     - 61.57%
     - 60.88%
   * - Setup at SS, hold at FF (sign-off)
     - +74.9 ps, +6.0 ps
     - +58.6 ps, +5.9 ps
     - +89.1 ps, +5.9 ps
   * - Core insertion at SS (limit 350 ps)
     - 345.9 ps
     - 350.7 ps
     - 343.9 ps
   * - Power, sign-off workload (limit 90 mW)
     - 83.66 mW
     - 84.49 mW
     - 83.82 mW

The ``release_4_1`` figures are from the release recipe's sign-off in a
clean clone of commit f9d4b03, on DEF 6931cc90, which the working tree's
layout and the recording run of commit a31ad1f also gave.

Sign-off of the release
-----------------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 308 s
   PASS  mutants      2 of 2 items passed, 1367 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kumasi_tsq_4_1: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: PASS, release 4.1: release 4.0 rebuilt and held to its hash, sign-off command with the frozen table and faults, ...

Mutants: 27 of 30 and 15 of 20 caught. Survivors 110 and 112 (control) are
``phase_valid`` stuck at 0 and inverted in the condition of the drained
flags' update. No bench case makes a held tag complete after its age has
passed 255 ticks, the case that the drained flag serves (``TIMEOUT`` equal
to ``DRAIN_LIMIT`` with every send of a search unanswered), so these survive.
A case for it was drafted but not built and run in time, and is not in the
bench.
