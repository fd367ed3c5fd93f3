Power recovery of the compact block
===================================

Release 4.0 is the compact 1 GHz block of release 3.1 with its power lowered to at most 90 mW on
the sign-off workload, at the same function in core cycles, the same timing targets, the same die
and pins and the same macros. Its sign-off configuration is ``kumasi_tsq_1000_lp``. The RTL changes
are patches in ``low_power/``, applied by their own rule to a copy of release 3.1's sources at
``build/low_power/src``, and the block is synthesized and laid out afresh in release 3.1's
floorplan: macro arrangement B, the three channels, the spare grid and release 3.1's pins.

Where the power goes
--------------------

The figures below are release 3.1's sign-off run (``kumasi_tsq_3_1``, the recording run of the
clean clone of ac32422). The workload is the ``workload`` run with every profile dependent, over
its sustained window of 16,000 ns at the typical corner.

.. list-table:: Release 3.1 by group
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Macros, the limits' power for the IR check (3.75 mW per 256x128, 1.875 mW per smaller macro)
     - 43.13
     - 38.5%
   * - Macros, their own Liberty power (clock edges, pins, leakage)
     - 40.51
     - 36.2%
   * - Sequential cells
     - 12.87
     - 11.5%
   * - Combinational cells
     - 7.77
     - 6.9%
   * - Clock network (buffers, inverters and gates of the trees)
     - 7.67
     - 6.9%
   * - Total
     - 111.94
     -

By kind, the 68.81 mW that the instance table holds are 55.68 mW internal, 11.28 mW switching and
1.85 mW leakage. The limits' macro power is added by sign-off to every macro whatever it does, so
no change can lower it, and 90 mW needs about 22 mW out of the 68.81 mW that can move.

Each fakeram macro's Liberty charges 1.345 pJ on each rising and each falling clock edge, whether
``ce_in`` is high or not, so a macro clocked every cycle takes 2.69 mW at 1 GHz, plus 0.129 mW of
leakage and a little for its pins. The fourteen macros' own part is 40.51 mW at full load and
almost as much when the block is idle. The share of cycles in which each macro is accessed is its
``ce_in`` duty in the workload's activity:

.. list-table:: Macro access in the sustained window
   :header-rows: 1

   * - Macros
     - Count
     - Access duty
     - Clock power that gating removes, mW
   * - Request log (``u_log0`` to ``u_log2``)
     - 3
     - 0.72
     - 2.27
   * - Tag context (``u_tag_ctx``)
     - 1
     - 0.72
     - 0.76
   * - Retained keys (``u_retained0``, ``u_retained1``)
     - 2
     - 0.50
     - 2.69
   * - Counters (``u_counters/u_counter0``, ``u_counter1``)
     - 2
     - 0.50
     - 2.69
   * - Profile tables (``u_profile0``, ``u_profile1``)
     - 2
     - 0.25
     - 4.04
   * - Reorder buffer (``u_rob0`` to ``u_rob3``)
     - 4
     - 0.25
     - 8.07
   * - Total
     - 14
     -
     - 20.5

The standard cells take 28.31 mW. ``make power-breakdown`` (``scripts/power_breakdown.py``) splits
sign-off's instance table by unit. A cell keeps the unit in its name where it has one, a cell that
the tools named takes the unit of the cells it drives (or else of those that drive it), and a cell
whose neighbours lie in several units is counted as shared. Each macro's unit holds the macro and
the logic that its wrapper's nets reach.

.. list-table:: Release 3.1 by unit, Liberty power (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Macros
     - mW
   * - ``u_tag_alloc``
     - 32,464
     - 5,986
     - 0
     - 11.16
   * - ``u_counters``
     - 1,265
     - 225
     - 2
     - 6.37
   * - ``u_builder``
     - 7,568
     - 1,559
     - 0
     - 3.60
   * - ``u_issue``
     - 10,669
     - 2,769
     - 0
     - 2.57
   * - ``u_matcher``
     - 3,774
     - 624
     - 0
     - 2.27
   * - ``u_framer``
     - 5,975
     - 385
     - 0
     - 1.83
   * - The other twelve macros' units (request log, tag context, retained keys, reorder buffer, profile tables)
     - 1,972
     - 0
     - 12
     - 35.86
   * - Every other unit (reorder buffer control, ports, chainer, clocks, gates)
     - 12,001
     - 3,165
     - 0
     - 3.37
   * - Shared logic and shared clock network
     - 3,713
     - 0
     - 0
     - 1.79
   * - Total (the 840 unused spare gates and ties take no power)
     - 79,401
     - 14,713
     - 14
     - 68.81

The clock network is 7.67 mW (sign-off's clock class: 817 buffers, inverters and gates). By branch,
the ungated core branch carries 207 registers, 18 gates and 12 of the 14 macros, whose 35.1 mW of
sink power is the largest single share. The tag state's gate and its three quadrant copies carry
5,616 registers, with 3.18 mW in their clock cells and 6.60 mW in their registers, and stay open
whenever a tag is busy. The counters' gate carries the other two macros and is open almost every
cycle at full load.

The per-tag state of ``u_tag_alloc`` is 5,120 flops: the send stamps (2,048 bits, 2.27 mW), the
generations (1,024 bits, 1.14 mW), the attempt counts (512 bits, 0.62 mW) and six flags of 256 bits
each (0.31 mW apiece). They all hang on the tag clock gate, which opens whenever any tag is busy, so
at full load every one of them is clocked every cycle, although a tag's state changes only a few
times in its life and once in sixteen cycles at its group's sweep. The issue queue (2,048 bits,
0.57 mW), the reorder buffer's push data, the builder's profile read data and the packet input's
head fields (about 1.1 mW together) are the next registers that load rarely and are clocked every
cycle.

The project's macro models drive the read data unknown after every clock edge without a read, and
sign-off's simulation counts each change to and from unknown as activity in the logic that the read
data reaches (the project's own simulator does not, as the runs of release 4.0 showed:
``runs/low_power.rst``, section Power). A gated macro sees no such edge, so part of any saving measured on the models is a
modelling effect. Release 3.1 is therefore also measured by the project's own window power run
with macro models whose read data holds (``make power-model-effect``), and the power report gives
the difference.

Measures
--------

The measures are tried in this order, each judged at placement with the project's own window
power run before the next is added.

.. list-table::
   :header-rows: 1

   * - Measure
     - Reason in the breakdown
     - Expected saving, mW
   * - 1. A clock gate for each macro, enabled by its ``ce_in``
     - 40.5 mW of macro clock power at 0.25 to 0.72 access duty
     - 20.5, less about 0.3 for the 14 gates
   * - 2. The per-tag state gated by group of 16 tags at its own updates
     - 5.9 mW of per-tag flops clocked every cycle, and their share of the tree
     - 4.5 in the flops and 1.5 in the tree's leaves, less about 0.2 for the 16 gates
   * - 3. Wide data held when unused (issue queue, push data, read data registers)
     - about 1.7 mW of rarely loaded registers clocked every cycle
     - up to 1.2, only if 1 and 2 leave the goal short
   * - 4. Clock trees: fewer levels where the gates allow
     - 7.27 mW in the trees
     - not estimated; only if needed
   * - 5. Hold buffers and threshold voltages
     - leakage is 1.85 mW in all
     - under 0.5; not planned

Measures 1 and 2 together are expected to bring the block from 111.94 mW to about 85.9 mW
(111.94 - 20.2 - 5.8), which leaves 4.1 mW under the goal for any hold cells and larger clock tree
that the gates bring, and for the error of the estimate.

Measures 1 and 2 were enough. Run ``release_4_0`` takes 83.66 mW: the macros'
own power fell by 20.84 mW, the registers' by 5.11 mW and the clock network's
by 2.36 mW, 28.28 mW in all against the 26.0 mW expected (``runs/low_power.rst``).
Measures 3 to 5 were not tried.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each SRAM wrapper (``tsq_sram_256x64``, ``tsq_sram_256x128``, ``tsq_sram_64x256``,
``tsq_sram_128x64``) holds a gate of the project's kind (``tsq_clock_gate``, an ICGx2 with its test
enable tied to ``scan_en``) between its clock and the macro, enabled by the wrapper's ``ce``, which
is exactly the macro's ``ce_in``. The macro does nothing in a cycle with ``ce_in`` low, so the gate
changes no state. In a held cycle (``phase_valid`` low) the repeat read of the held address raises
``ce_in`` and so opens the gate, as before. The counter macros are gated from the core clock
itself, not from the counters' own gate, because their ``ce_in`` is high only in cycles in which
that gate is open.

The gate checks its enable against the rising edge at its own clock pin. It sits at the macro's
branch of the tree, so that edge reaches it about 75 ps (the gate's delay at SS into a macro clock
pin) before the macro's pin, and the gate's setup is about 40 ps against the macro's 50 ps. An
access path with 95 ps of setup slack in release 3.0 keeps about 30 ps before routing, and one with
130 ps about 65 ps. The enable paths are timed by class at placement. Where one cannot meet, its
access decode is registered one cycle earlier, with the same cycle-for-cycle behaviour at the
ports. The gate takes the place of the buffer that the tree builder gave each macro branch, and
its delay adds about 20 ps to that branch, so core insertion stays within 350 ps and skew within
80 ps.

Per-tag state gated by group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tsq_tag_alloc`` gets sixteen gates, one for each group of 16 tags, on the core clock. A group's
gate opens in a cycle in which the tag clock would run and the group is hit: an allocation, a send,
a deferral or a matcher update of one of its tags, the sweep of the group (which brings timeouts,
retries and drain releases), or a clear by the expired or resend picker. Every write of the per-tag
state is conditioned on one of these hits, so a closed group would not have changed. The enable is
``phase_valid & (rst | (tag_busy & hit))``, so every group's gate opens in every reset cycle and
every tag takes its reset value at each ``rst_n`` and after power-up, busy or not. At full load a
group is hit by its sweep once in 16 cycles and by about 1.3 events a cycle spread over the 16
groups, so a group's clock runs in about 15% of cycles.

The timeouts and drain limits still run, because the sweep that applies them is itself a hit on
the group that it visits.

Scan and test
~~~~~~~~~~~~~

In scan shift every new gate is opened by its test enable, as the other gates are, so the chains
shift through the per-tag flops as before. The macros see the shift clock as they did in release
3.1.

What the bench adds
~~~~~~~~~~~~~~~~~~~

A gated macro's read data holds instead of going unknown, so a late capture of read data could
pass unseen in a cycle with no access after it. Release 3.1's bench runs whole and unchanged, and
release 4.0's own bench patch (``low_power/tb.patch``) adds:

* a mid-traffic ``rst_n`` with tags busy, checked through the drain and the first packets after it,
* reads of the profile tables, the counters and the reorder buffer followed by an idle cycle and
  then by another access.

The sign-off configuration plants three faults that the bench must catch: the per-tag gates without
the reset term, and the gates of the profile tables and of the counter macros enabled one cycle
late.

Layout
------

The layout starts afresh from release 4.0's synthesis in release 3.1's floorplan. Each idea is
judged at placement or global route by the gate enable paths by class, insertion and skew with the
gates, density by region (the new gates add cells to the centre and beside the macros), and the
project's window power. The router runs only with no overflow and timing nearly met, and the last
violations are fixed by the scripted ECO stage.

Targets
-------

Every target of release 3.0 stands: 1,000 ps at SS with 5% OCV (10% on the macros) in both modes,
hold at FF, 350 and 420 ps insertion, 80 ps skew, 28% SLVT, idle standard-cell power at most 15% of
the sustained window, 3% IR drop, routing to M7, throughput 1,000, turnaround at most 14, the
round-trip bound of the grade, mutants, coverage and cells within the limit. The goal is at most
90 mW on the sign-off workload. The idle figure with the macros included is reported beside the
standard-cell idle ratio.
