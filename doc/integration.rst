Kumasi-TSQ integration notes
============================

Kumasi-TSQ is handed over as one routed, flat block with its constraints for
the functional and scan modes. This page is for the chip team that places
four copies beside the packet processor, and for the PHY team that connects
the link edge. Figures on this page come from the layout run ``release``
(``make signoff`` of commit bc94578, release 1.0), unless a row names another
run. Release 1.1 (run ``release_1_1``) moved one register of the core to an
ungated clock leaf and changed no cell and no other net, and its clock report
gave the same insertion delays and skews (mean arrivals within 0.1 ps), so the
tables hold for both
releases. Hand over the set of run ``release_1_1`` (``make handoff
RUN=release_1_1``). Timing and power figures
that pass through an SRAM rest on the typical-only fakeram views and are
estimates.

Hand-off views
--------------

The block is handed over as the files of one finished layout run, gathered
in one folder with a manifest. The parasitics of the set are the ones that
sign-off extracted and timed, so you write the set once the sign-off run of
the same layout has finished. You write the set of run ``NAME`` with
``make handoff RUN=NAME`` and check it with ``make handoff-check RUN=NAME``
(section Checking the set). For every release but 1.1, give the release too
(``RELEASE=2.0`` for run ``release_2_0``).

The sign-off run is taken from ``build/signoff-NAME``, or from the folder
that ``HANDOFF_SIGNOFF_DIR`` names. Before anything is written, the target
checks that this run read its layout from the run's final DEF
(``build/NAME/final/kumasi_tsq.def``) with the SHA-256 that the run
recorded, and that its parasitics were extracted from that layout. The
report of a run lists every DEF that the run read, and release 3.0's also
lists release 2.0's DEF for its frozen table, so the DEF that the run's
layout script read is the one that counts. If the folder, its report or one
of its SPEF files is missing, or the run judged another layout, the target
fails and writes nothing.

The target then writes the timing models and the SDC files from the
finished layout as it stands, in layout sessions of four threads on the
sign-off run's parasitics, and never starts a new layout. They are written
again whenever the sign-off run or its parasitics change. The target copies
the files of the set from ``build/NAME/final/``, ``build/NAME/views/`` and the
sign-off run's ``parasitics/`` into ``build/NAME/handoff/``. If a file is
missing, or a file written from the layout is older than the layout, the
target names it and copies nothing. In that case, remove ``build/NAME/views/``
and run the target again.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``kumasi_tsq.gds``
     - Layout with the SRAM macros merged
     - Chip GDS merge, DRC and LVS
   * - ``kumasi_tsq.lef``
     - Abstract with the outline, pins and routing blockages
     - Placing the four copies and routing over them
   * - ``kumasi_tsq.v``
     - Routed netlist without fill and tap cells
     - Flat timing and LVS at the chip level
   * - ``kumasi_tsq_slow.lib``, ``kumasi_tsq_typical.lib``,
       ``kumasi_tsq_fast.lib``
     - Timing models at SS, TT and FF in the functional mode, each written in
       a session with one corner on the set's SPEF
     - Chip timing with the block as one cell
   * - ``kumasi_tsq_scan_slow.lib``, ``kumasi_tsq_scan_fast.lib``
     - Timing models at SS and FF in the scan shift mode, written in the same
       way
     - Chip timing of scan shift with the block as one cell
   * - ``kumasi_tsq_slow.spef``, ``kumasi_tsq_typical.spef``,
       ``kumasi_tsq_fast.spef``
     - Parasitics that sign-off extracted from the final DEF and timed
       (``SS.spef``, ``TT.spef`` and ``FF.spef`` of the sign-off run)
     - Flat timing with the netlist, one file read at each corner
   * - ``kumasi_tsq_func.sdc``, ``kumasi_tsq_scan.sdc``
     - Constraints of the functional and scan shift modes, written by the
       static timer with every value resolved
     - Chip timing in both modes
   * - ``MANIFEST``
     - Run name, commit, state of the working tree, the sign-off run with its
       verdict and the SHA-256 of the DEF and SPEF files that it read and
       wrote, and the size, SHA-256 and contents of each file
     - Checking that the set is complete and unchanged

The kit's extraction rules hold one RC model, so the three SPEF files are the
same extraction, and you read one at each corner. Sign-off extracts the
layout as it reads it back from the final DEF, with the kit's rules and the
via resistance of the kit's wire values. The layout tool's own extraction,
which the ECO stage writes, gives about 7% more wire capacitance on the same
layout. It is not part of the set.

.. list-table:: Wire capacitance of the two extractions, summed over every net
   :header-rows: 1

   * - Run
     - Sign-off (pF)
     - Layout tool (pF)
   * - ``release_1_1``
     - 136.1
     - 145.8
   * - ``release_2_0``
     - 133.0
     - 142.7
   * - ``release_3_0``
     - 135.8
     - 146.3

The earlier sets of releases 1.1, 2.0 and 3.0 carried the layout tool's
extraction, and their timing models were timed on it. On that SPEF the worst
hold slack read up to 1.2 ps above sign-off's (release 1.1 in func at FF,
8.8 ps against 7.6 ps), so those sets were optimistic in hold. Their models
were too, most at the ring inputs: in release 2.0's model at SS, the hold
constraint of ``ring_in_data[0]`` at the smallest slews went from -62.4 ps to
-42.5 ps, so the pin needs 20 ps more hold time than the earlier model said.
Take every file from one set, and do not mix an earlier set's SPEF or models
with a later one.

The timing models are timed on the set's own SPEF, so that the block timed
as one cell and the block timed flat rest on one extraction. They are
written without the driving cell of the input ports, which would otherwise
be counted into every arc from an input. The functional mode has a model at
each of the three corners and the scan shift mode at SS and FF. You can also
time either mode flat, with the netlist and the SPEF files. ``make views``
writes only the abstract and the netlist, because the models need sign-off's
parasitics.

The DEF of the run (``final/kumasi_tsq.def``) is not part of the set and
stays in the run folder. The manifest names the commit of the checkout that
wrote the set, which may be later than the commit that built the layout.

Constraints of the set
~~~~~~~~~~~~~~~~~~~~~~

The SDC files of the set are not copies of ``constraints/``. The project's
constraints take the core period from the environment variable
``CORE_PERIOD_PS`` and count most port delays from the mean clock arrival at
the registers, through a helper of the sign-off machine. The set's files are
written by the layout tool's timer instead, once it has read the project's
constraints of both modes on the finished layout and sign-off's parasitics
at SS and FF, with the trees built. Each file holds what the timer holds for
its mode: the clocks with their periods as numbers, the generated clocks,
uncertainties, case analysis, exceptions, port delays, drivers, loads and
derates. It sources no file and reads no variable, so you read it alone with
``read_sdc``. The period is that of the set's grade (1,250 ps for releases
1.0 and 1.1, 1,000 ps for releases 2.0 and 3.0), and the manifest repeats it.

Each port delay that the project counts from the mean arrival names one
register of its clock with ``-reference_pin``, the register whose arrival,
midway between early and late, lies nearest the mean of all the clock's
registers at both SS and FF. The timer then counts the delay from that
register's clock arrival at whichever corner you time, which follows the
tree as the project's constraints do. The link ports count from
``clk_link_out`` as before. The timer names the fast library in each
``set_driving_cell`` when both corners are loaded, so the views step drops
the library from those lines, and the buffer is taken from the corner being
timed.

Time the set as sign-off does:

* Read the SDC before the SPEF, or read the SPEF again after it, because
  loads set after the parasitics are otherwise timed wrongly.
* Use on-chip variation, and turn on the recovery and removal checks and the
  clock gating checks (in OpenSTA, ``sta_recovery_removal_checks_enabled``
  and ``sta_gated_clock_checks_enabled``).
* Use the kit's clock gate views without the ``when`` condition of their
  falling ``CLK`` to ``GCLK`` arc. With ``scan_en`` held high in scan,
  OpenSTA evaluates that condition and disables the gate's rising arc, and
  every register behind the gate loses its clock, the reference register of
  the scan file among them. With the views as the kit ships them, release
  2.0 showed a worst setup slack of 8,833 ps in scan at SS instead of
  89.9 ps. Sign-off times on views mended in the same way.

Note that ``test_mode`` selects the clock ahead of its own reference
register, so OpenSTA's search from it never ends. Leave it out of
``report_checks -from``. The port is held by case analysis in both modes and
has no timed path.

Checking the set
~~~~~~~~~~~~~~~~

``make handoff-check RUN=NAME`` times the set alone in plain OpenSTA
sessions, in both modes at SS, TT and FF, and compares the result with the
sign-off run that the set was written from and with the project's
constraints. Give the release and ``HANDOFF_SIGNOFF_DIR`` as for ``make
handoff``. The check holds the sign-off run to the run's final DEF as ``make
handoff`` does, and fails unless each SPEF file of the set is byte for byte
the sign-off run's file. It then runs three sessions for each mode and
corner:

* the set's netlist, SPEF and SDC, with the kit's Liberty files of the corner
  (clock gates mended as above) and the SRAM views,
* the same with the project's SDC read as sign-off reads it, with
  ``CORE_PERIOD_PS`` set, and with each port delay counted from the register
  that the set's SDC names,
* the set's SDC on the sign-off run's own SPEF files.

The first and third sessions read the same parasitics, so they give the same
slack. The sessions run two at a time with four threads each, and
``HANDOFF_CHECK_JOBS`` and ``HANDOFF_CHECK_THREADS`` change that. With two
threads each, on a machine shared with layout runs, the check took 13 to 16
minutes.

The check fails if a session is missing, stops, prints a warning or writes a
line that cannot be read, if an SDC of the set sources a file or reads a
variable, or if a comparison exceeds its tolerance:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Tolerance (ps)
   * - Set's SDC against the project's, worst slack, worst slack of each path
       group, and the setup and hold slack through each of the 1,343 ports
     - 0.01
   * - Reference register's distance from the mean arrival of its clock,
       beyond that of the register that the helper picks
     - 1
   * - Worst setup and hold slack against sign-off's, on the set's SPEF and
       on sign-off's
     - 4

The first comparison is exact up to rounding, because both sessions count
from the same registers. A port delay changed by 1 ps in the set's SDC fails
it. The register check holds the one register that the set names for each
clock to the mean arrival that the project's helper aims at, in each corner.
The register may lie no more than 1 ps further from that mean than the
register that the helper picks in the same session. The set's registers came
at most 0.51 ps further than the helper's on releases 1.1, 2.0 and 3.0, and
the helper's own pick was up to 1.08 ps from the mean (``clk_ring`` at SS in
release 1.1, with few registers).

The set's parasitics are sign-off's, so the differences to sign-off come from
the registers alone. Sign-off picks the register nearest the mean again in
each corner, and two registers at the same mean arrival can differ by 3 ps in
their early or late arrival alone. On release 2.0's earlier set, the set's SDC
with sign-off's registers put in gave sign-off's worst slack exactly in scan
at SS and in func at FF, where the set's own registers gave -2.8 ps and -1.0
ps. The tolerance of 4 ps covers the largest of these gaps, 2.8 ps, and holds
the set's SPEF and sign-off's alike. The layout tool's extraction, which
earlier sets carried, moved the worst setup slack by up to 7.1 ps and would
fail it.

The check writes ``build/NAME/handoff_check/handoff_check.tsv`` with the
worst slack against sign-off, ``handoff_check_ports.tsv`` with each port's
slack in both sessions, and each session's table, log and SDC as the timer
held it under ``sessions/``. The sign-off targets of releases 1.0, 1.1, 2.0
and 3.0 run the check after the hand-off set.

Releases 1.1, 2.0 and 3.0 passed the check, each against the sign-off run of
its final DEF, with every port and path group equal to 0.000 ps in both
sessions. Release 1.1 was checked against a sign-off run of its DEF kept
under another folder name (``HANDOFF_SIGNOFF_DIR=build/signoff-rec11``). The
largest gap was 2.8 ps in setup (release 2.0, scan at SS), and hold came
within 0.7 ps of sign-off everywhere. The set's column is the same on the
set's SPEF and on sign-off's.

.. list-table:: Worst slack of the set against sign-off (ps), runs ``release_3_0``, ``release_2_0`` and ``release_1_1``
   :header-rows: 1

   * - Release
     - Mode
     - Corner
     - Setup, sign-off
     - Setup, set
     - Hold, sign-off
     - Hold, set
   * - 3.0
     - func
     - SS
     - 44.6
     - 44.6
     - 32.5
     - 32.5
   * - 3.0
     - func
     - TT
     - 205.1
     - 205.9
     - 20.1
     - 20.1
   * - 3.0
     - func
     - FF
     - 255.2
     - 255.8
     - 8.8
     - 8.8
   * - 3.0
     - scan
     - SS
     - 117.1
     - 115.6
     - 32.5
     - 32.5
   * - 3.0
     - scan
     - TT
     - 206.7
     - 207.5
     - 20.1
     - 20.1
   * - 3.0
     - scan
     - FF
     - 257.0
     - 257.3
     - 8.8
     - 8.8
   * - 2.0
     - func
     - SS
     - 54.1
     - 54.1
     - 25.5
     - 25.5
   * - 2.0
     - func
     - TT
     - 183.2
     - 183.4
     - 14.6
     - 14.6
   * - 2.0
     - func
     - FF
     - 237.2
     - 236.1
     - 8.7
     - 8.2
   * - 2.0
     - scan
     - SS
     - 89.7
     - 86.9
     - 25.5
     - 25.5
   * - 2.0
     - scan
     - TT
     - 184.7
     - 184.6
     - 14.6
     - 14.6
   * - 2.0
     - scan
     - FF
     - 236.8
     - 237.2
     - 6.9
     - 7.5
   * - 1.1
     - func
     - SS
     - 63.5
     - 63.5
     - 37.3
     - 37.3
   * - 1.1
     - func
     - TT
     - 346.4
     - 346.5
     - 20.2
     - 20.2
   * - 1.1
     - func
     - FF
     - 419.1
     - 419.5
     - 7.6
     - 7.6
   * - 1.1
     - scan
     - SS
     - 204.2
     - 206.4
     - 37.3
     - 37.3
   * - 1.1
     - scan
     - TT
     - 346.7
     - 347.4
     - 19.6
     - 20.2
   * - 1.1
     - scan
     - FF
     - 419.3
     - 420.3
     - 7.6
     - 7.6

Hand-off without a sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clone that holds the finished layout of a release but no sign-off run of
it can hand the release over with ``make handoff-release RELEASE=R``. The
target takes the release's run (``release_2_0`` for 2.0), and the sign-off
run in ``build/signoff-RUN`` or in the folder that ``HANDOFF_SIGNOFF_DIR``
names. If that run read the release's final DEF, it is taken as it stands.
Otherwise the target runs sign-off's slack check alone (``signoff run CONFIG
--only slack``). That check reads the layout back from the final DEF,
extracts it and times both modes at SS, TT and FF, which gives the set's
SPEF and the worst slacks that the check compares with. No smaller part of
sign-off gives both. The target then writes the set and checks it, and stops
at the first step that fails, a slack check that fails included.

A sign-off run empties its folder first. The target therefore runs sign-off
only into a folder that does not exist or holds a partial run (verdict
``PARTIAL``), and refuses any other. Name a new folder with
``HANDOFF_SIGNOFF_DIR`` to hand over a release whose folder holds a whole
sign-off run of another layout.

The slack check is not a sign-off of the release, because it leaves every
other check out. It serves the hand-off of a layout that was signed off in
full elsewhere.

.. list-table:: Time of ``make handoff-release RELEASE=2.0`` into a new folder
   :header-rows: 1

   * - Step
     - Time (s)
   * - Sign-off's slack check
     - 620
   * - Hand-off set, with the seven layout sessions of the timing views
     - 86
   * - Check of the set, two sessions of two threads at a time
     - 944
   * - Total
     - 1,650

Sign-off chose its own threads: all cores for reading the DEF back, one
thread for the extraction, and up to four timing sessions of one thread at
once. The machine was shared with other layout and sign-off runs at the
time. The set came out the same as the one written from release 2.0's whole
sign-off run, file for file but the SPEF files, whose date line differs, and
the check gave the same slack to the last digit.

Clocks at the block edge
------------------------

You feed ``clk_core`` at the middle of the south edge and ``clk_ring`` at the
middle of the north edge.
The link and packet clocks are made inside the block from ``clk_core``. The
packet neighbour runs its own divide-by-4 of the same ``clk_core`` and aligns
it with the shared ``div_sync`` pulse, as the interface document describes.
``div_sync`` must be pulsed while ``rst_n`` is low.

.. list-table:: Insertion delay and skew in the functional mode, run ``release``
   :header-rows: 1

   * - Tree
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
     - Limit (ps)
   * - ``clk_core``
     - 330.7
     - 27.7
     - 218.8
     - 22.7
     - 350, skew 80
   * - ``clk_link``
     - 332.1
     - 11.7
     - 215.0
     - 3.4
     - 420, skew 80
   * - ``clk_pkt``
     - 335.5
     - 5.5
     - 218.2
     - 4.0
     - 420, skew 80
   * - ``clk_ring``
     - 274.7
     - 18.0
     - 179.2
     - 8.6
     - skew 80

.. list-table:: Insertion delay and skew in the scan mode, run ``release``
   :header-rows: 1

   * - Tree
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
     - Limit (ps)
   * - ``clk_core``
     - 329.3
     - 27.7
     - 217.6
     - 22.7
     - 350, skew 80
   * - ``clk_link``
     - 325.6
     - 11.7
     - 211.9
     - 3.4
     - 420, skew 80
   * - ``clk_pkt``
     - 329.0
     - 5.5
     - 215.1
     - 4.0
     - 420, skew 80
   * - ``clk_ring``
     - 320.2
     - 18.0
     - 207.4
     - 8.6
     - skew 80

In the scan mode every tree starts from the delayed core clock, the ring tree
too. Insertion is the latest register's arrival from the clock pin, midway
between early and late, and skew is the spread of the arrivals in one tree.
The core tree has 19.3 ps to spare at SS.

.. list-table:: Skew at the synchronous crossings, worst register pair, run ``release``
   :header-rows: 1

   * - Crossing
     - func, SS (ps)
     - scan, SS (ps)
     - func, FF (ps)
     - scan, FF (ps)
   * - core to link
     - 21.8
     - 16.8
     - 12.5
     - 10.6
   * - link to core
     - 24.9
     - 19.8
     - 13.0
     - 11.1
   * - core to packet
     - 28.2
     - 23.1
     - 18.7
     - 16.7
   * - packet to core
     - 29.1
     - 24.1
     - 17.2
     - 15.3

The limit at every crossing is 80 ps. No register pair crosses between the
link and packet clocks directly; their transfers pass through core registers.

The port delays of the constraints count from the mean arrival of each tree
at its registers, so the chip's clock tree must bring ``clk_core`` and
``clk_ring`` to the pins early by that latency. In the functional mode the
core tree's mean arrival is 316.4 ps at SS and 207.7 ps at FF after the edge
at ``clk_core``, and the ring tree's 260.3 ps at SS and 172.7 ps at FF after
the edge at ``clk_ring``. The figures come from ``make clock-report`` on the
routed layout, one corner a session.

Link edge for the PHY team
--------------------------

The link ports are timed against the forwarded clock ``clk_link_out`` at its
pin, with a budget of 1,000 ps each way in the 2,500 ps link cycle. The PHY
sees each request word settled at least 1,000 ps before the next rising edge.
It must present each response word at most 1,000 ps after a rising edge, which
is 1,500 ps before the edge at which the block samples it. Both buses hold
their bit order from south to north, with the forwarded clock between them.
All link pins are on M6.

.. include:: link_timing.rst

.. include:: link_pins.rst

Packet edge
-----------

The packet ports are timed against the packet clock at its mean arrival at the
port registers: inputs 2,250 ps and outputs 2,500 ps, both of the 5 ns packet
cycle. The ring ports have 5,000 ps each way of the 10 ns ring cycle, and the
south ports 500 ps of the core cycle.

.. include:: edge_timing.rst

.. include:: packet_pins.rst

Timing exceptions
-----------------

Every exception stands in the SDC with its reason above it. No multicycle
path is used, because every crossing between the core, link and packet clocks
is a plain one-cycle path at a fixed phase (see the specification). The list
below matches the SDC of both modes line for line, which ``make
check-exceptions`` checks (``scripts/check_exceptions.py``, run on commit
bc94578 with 8 exceptions in func and 4 in scan).

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
     - Backed by
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - func
     - The clock muxes select the functional clocks and the scan flops capture.
     - The functional mode's definition; every bench run holds both at 0
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - scan
     - Every clock mux selects the delayed core clock and the chains shift.
     - The scan mode's definition; ``make scan-shift`` shifts every chain of
       the routed netlist with both at 1
   * - ``set_max_delay $core_period -ignore_clock_latency`` from ``rst_n``,
       ``rst_link_n`` and ``rst_ring_n``, with ``set_false_path -hold``
     - func, scan
     - Each reset input is asynchronous and feeds only the first stage of a
       two-flop synchronizer, so its path is bounded to one core period.
     - Two-flop synchronizers, named in the sign-off's reset crossings and
       checked there for structure
   * - ``set_max_delay $core_period -ignore_clock_latency`` between ``clk_ring`` and
       ``clk_core`` both ways, with ``set_false_path -hold``
     - func
     - The ring node and the core exchange commands by a four-phase request
       and acknowledge through two-flop synchronizers, and the command and
       reply are held stable while the request or acknowledge is high.
     - Two-flop synchronizers on the request and acknowledge, the qualified
       command and reply words of the sign-off's crossings, and the bench's
       ring runs

Power
-----

With idle link words, no descriptors and the ring idle, standard-cell power
is 1.417 mW against 21.191 mW in the sustained window of the workload run, a
ratio of 6.7% (limit 15%). This was measured on the routed netlist of run
``release`` at the typical corner by ``make idle-power``, with the switching
activity of each window simulated on that netlist. The windows are those of
the testbench's ``FIGURE`` lines in the ``workload`` run: sustained from
27,950 ns to 47,950 ns and idle from 49,305 ns to 50,305 ns. The idle window is
in a steady state. The clock gate watch (``make bench-checks``) saw none of
the 19 gates pass a clock edge in its 800 core cycles, so only the trunks, the
roots, the ungated registers and the dividers switch there. The static IR drop
of that layout is 0.80% on VDD and 0.76% on VSS (sign-off ir). The static IR-drop
limit of 3% per rail is the block's whole share; a chip grid above it must
leave its own drop out of that figure.

1 GHz grade
-----------

The 1 GHz grade (release 2.0, commit 9701144, run ``release_2_0``) drops into the same place on the chip as the 800
MHz grade. It has the same die (190.08 x 282.96 um), the same ports and the
same 14 macros, and its pins are copied shape for shape and in the same order
from release 1.1's layout. Release 2.0 is laid out afresh from its own
synthesis, so you must take its views as a whole and not mix them with release
1.1's. Hand over the set of run ``release_2_0`` (``make handoff
RUN=release_2_0 RELEASE=2.0``), which ``make signoff RELEASE=2.0`` also
writes. The clock, skew and power figures earlier on this page are those of
the 800 MHz grade's layout and do not apply to release 2.0.

What differs from the 800 MHz grade:

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz grade
     - 1 GHz grade
   * - ``clk_core``
     - 1,250 ps
     - 1,000 ps
   * - ``clk_link`` and ``clk_link_fwd`` (``clk_link_out``)
     - 2,500 ps
     - 2,000 ps
   * - Packet clock, the neighbour's divide-by-4
     - 5,000 ps
     - 4,000 ps
   * - ``clk_ring`` and scan shift
     - 10 ns
     - 10 ns
   * - Tick of 16 core cycles
     - 20 ns
     - 16 ns
   * - ``TIMEOUT`` and ``DRAIN_LIMIT`` defaults (52 and 128 ticks)
     - 1,040 ns and 2,560 ns
     - 832 ns and 2,048 ns
   * - Longest answer time of the PHY (``DRAIN_LIMIT`` of 255 ticks)
     - 5,100 ns
     - 4,080 ns
   * - Drain after ``rst_n`` (256 ticks)
     - 5,120 ns
     - 4,096 ns
   * - Full rate with every profile dependent
     - 200 Mpps, constant round trip up to 620 ns, R + 2S up to 610 ns
     - 250 Mpps, up to 480 ns with no spread, R + 2S up to 488 ns
   * - Rate at a constant round trip of 600 ns
     - full rate
     - 832 per 1,000 packet cycles, about 208 Mpps
   * - ``set_max_delay`` of reset inputs and ring crossings
     - 1,250 ps
     - 1,000 ps
   * - SLVT cells
     - clock structure only
     - clock structure and data logic, within 28% of all cells
   * - Hand-off set
     - run ``release_1_1``
     - run ``release_2_0``
   * - Port timing tables
     - "Link edge timing" and "Packet, ring and south edge timing" on this
       page
     - the same tables of run ``release_2_0``, written into
       ``doc/grade_1000/`` by ``make signoff RELEASE=2.0``

The port budgets are the same in ps in both grades, and so are the port
drivers, loads and the list of timing exceptions. The SDC files of each set
hold the core period of their grade as a number, so you must not mix the
files of the two sets.

Round-trip bound
~~~~~~~~~~~~~~~~

The round trip of the TCAM is the neighbour's delay and does not shrink with
this block's clock. With every profile dependent, the grade holds full rate
(250 Mpps) up to a round trip of 480 ns with no spread, and for R + 2S up to
488 ns where round trips vary from R - S to R. A constant round trip of
496 ns was measured at full rate (run ``tag_limit``). At 600 ns the block
accepts 832 descriptors per 1,000 packet cycles, about 208 Mpps, and every
result is delivered and correct (run ``spread_limit +rtt_short=600
+rtt_long=600``). Full rate at 600 ns would need about 310 tags and a ninth
tag bit, for which the response word has no spare bit, so it is not possible
within this link interface. If your TCAM's round trip is 600 ns, plan for
about 208 Mpps on each channel. With default ``TIMEOUT`` a resend at the head
of the reorder buffer can lower the rate further for a while at 600 ns, and a
``TIMEOUT`` of 49 ticks (784 ns) or less avoids that. The interface document
gives the bound (section "Full-rate bound of the 1 GHz grade"), and the
specification its derivation (section "Speed grade 1000").

Link edge at 500 MHz
~~~~~~~~~~~~~~~~~~~~

``clk_link_out`` runs at 500 MHz, and the link ports are timed against it at
its pin with 1,000 ps each way, as in the 800 MHz grade. The PHY sees each
request word settled at least 1,000 ps before the next rising edge. It must
present each response word at most 1,000 ps after a rising edge, which is now
2,000 - 1,000 = 1,000 ps before the edge at which the block samples it
(1,500 ps in the 800 MHz grade). The PHY's own share therefore stays the same
in ps while the cycle shrinks from 2,500 ps to 2,000 ps, and the 500 ps that
the cycle loses come out of the block's share. The pins, layers and bit order
of the link edge are unchanged.

The PHY must answer every request within ``DRAIN_LIMIT`` ticks, at most
4,080 ns in this grade. A PHY that takes up to 4,500 ns is allowed at 800 MHz
but not here, because after ``rst_n`` its late answer could arrive after the
drain of 4,096 ns and be taken for a new packet's result.

Compact outline
---------------

The compact outline (release 3.0, run ``release_3_0``) is the 1 GHz grade in
the slot of the next floorplan of the packet processor, 177.12 by 263.52 um,
13% smaller than the 52% outline. Its function, ports, clocks, port budgets,
round-trip bound, timing exceptions and SDC are those of release 2.0, and its
RTL is release 2.0's with no change. Its layout is new, so take its views as a
whole from the set of run ``release_3_0`` (``make handoff RUN=release_3_0
RELEASE=3.0``, also written by ``make signoff RELEASE=3.0``), and do not mix
them with release 2.0's.

Slot and pins
~~~~~~~~~~~~~

The die is 177.12 by 263.52 um, with the core 2.16 um inside it on every side.
The pins keep release 2.0's edges, layers and shapes and their order along
every edge, so a neighbour that routes to release 2.0's pin order routes to
this block the same way. Only their places move with the smaller die: the
west and east pins down by 9.728 um, so that they stay centred at mid-height
(131.76 um), the north and south pins 6.336 um towards the west, so that
``clk_core`` and ``clk_ring`` stay 1.824 um from the middle of their edges,
and the scan pins at the south corners with their corner. The interface
document (section Outline and pin places) gives the first and last pin of
each edge, and the LEF of the set gives every shape.

What differs from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 3.0
   * - Die
     - 190.08 x 282.96 um
     - 177.12 x 263.52 um
   * - Starting utilization
     - 52%
     - 60%, a changed requirement of the compact outline
   * - Macro columns
     - four, with channels of 21.6, 38.5 and 30.2 um
     - five, with channels of 15.0, 22.48 and 15.0 um
   * - Clock trunks from ``clk_core`` and ``clk_ring``
     - two buffer stages
     - one buffer stage
   * - Spare cells
     - none
     - 106 groups of eight cells
   * - Hand-off set
     - run ``release_2_0``
     - run ``release_3_0``
   * - Port timing tables
     - ``doc/grade_1000/``
     - ``doc/compact/``

Using the spare cells
~~~~~~~~~~~~~~~~~~~~~

The spare gates serve a later change that touches metal only. Each group is
named ``spare_<column>_<row>_<kind>`` after its place on a grid of 17.28 by
14.40 um from the core's south-west corner, and holds a tie cell
(``spare_<column>_<row>_TIELOx1``) and one each of INVx2, BUFx2, NAND2x1,
NOR2x1, AOI21x1, OAI21x1 and AO22x1. The group's inputs are on the net
``spare_<column>_<row>_tie``, and its outputs are open. ``spares.rpt`` in the
layout folder lists every group's place. To use a gate:

1. Choose the group nearest the logic that you change, and take its gates'
   inputs off the tie net and onto the new drivers.
2. Connect the gate's output to its new loads, and leave the tie cell on the
   gates that stay spare.
3. Route the touched nets again on the finished database (incremental
   global routing, the touched nets' wires destroyed, detailed routing), and
   run sign-off and the floorplan check, which counts the gates now in use.

The gates and the tie nets are marked dont_touch, so a timing repair leaves
them alone. Clear the mark on the cells that you use. There is no spare flop.
An AO22 with the group's inverter on its select serves as a 2-input
multiplexer, because the kit has none.

Release 3.1
-----------

Release 3.1 (run ``release_3_1``) is release 3.0 with two new reset values,
``TIMEOUT`` 64 ticks (1,024 ns) and ``DRAIN_LIMIT`` 160 ticks (2,560 ns). The
change is metal-only: no cell is added, removed, moved or resized, the fill is
release 3.0's, and the base layers of the GDS are release 3.0's. Take the
whole set of run ``release_3_1`` (``make handoff RUN=release_3_1
RELEASE=3.1``, also written by ``make signoff RELEASE=3.1``), since its
netlist, SPEF and timing models differ from release 3.0's at the patched nets.

What changes for you
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 3.1
   * - ``TIMEOUT`` after ``rst_n``
     - 52 ticks (832 ns)
     - 64 ticks (1,024 ns)
   * - ``DRAIN_LIMIT`` after ``rst_n``
     - 128 ticks (2,048 ns)
     - 160 ticks (2,560 ns), the PHY's answer lifetime of the 800 MHz grade
   * - Masks that differ from release 3.0
     - none
     - M1, V1, M2, V2, M3, V3 and M4
   * - Spare gates used
     - none
     - 8 of 742, in groups ``spare_5_4``, ``spare_5_5``, ``spare_5_3`` and
       ``spare_4_4``
   * - ``ID``
     - 0x74530001
     - 0x74530001

Software that sets ``DRAIN_LIMIT`` below 64 ticks must write ``TIMEOUT``
first, and must repeat both writes after each ``rst_n`` and its drain,
``TIMEOUT`` first (interface document, section Defaults by release). Test
patterns for scan capture that were made for release 3.0 expect the old
defaults in the five changed flops when the core reset is high in capture,
and do not cover the eight gates now in use: make them again from release
3.1's netlist.

Masks
~~~~~

The new wires run on M2 and M3, with M1 for pin access. Where an old route of
a touched net ran on M4 (the data net of ``timeout_ticks[2]`` and the reset
copy ``net4177``), the router redrew it, so M4 and V3 differ too. Every layer
from V4 up, and every base layer, is release 3.0's, which ``make
mask-compare`` shows on the two GDS files and the sign-off's ``[frozen]``
table holds on the DEF. A mask shop can therefore reuse release 3.0's base
masks and cut new ones for M1 to M4 and V1 to V3 alone.

Spares left
~~~~~~~~~~~

The patch used two AO22x1, three INVx2 and three NOR2x1. The spare record
(``make spare-record RELEASE=3.1``, ``spare_record.txt`` in the final folder
of run ``release_3_1``) lists every gate used and left by kind and region. The
tie cells stay in every group, so the gates left in the four used groups stay
tied. For a later change, use the groups in the order of their distance from
the logic, as in section Using the spare cells.


Release 4.0
-----------

Release 4.0 (run ``release_4_0``) is the compact block of release 3.1 at lower
power. Its ports, pins, pin order, die, macros, defaults and timing at the
ports are release 3.1's, so the block drops into the same slot with the same
constraints, and you see no change at the ports. Its cells and wires are new,
so take the whole set of run ``release_4_0`` (``make handoff RUN=release_4_0
RELEASE=4.0``, also written by ``make signoff RELEASE=4.0``).

Power
~~~~~

Power is sign-off's figure on the ``workload`` run's sustained window
(16,000 ns at full rate, every profile dependent) at the typical corner. It
includes the power that the limits give each macro for the IR check
(3.75 mW for each 256x128 macro and 1.875 mW for each smaller one, 43.125 mW
in all), which does not depend on what the block does.

.. list-table:: Power at full load (mW)
   :header-rows: 1

   * - Part
     - Release 3.1
     - Release 4.0
   * - Macros' own power (clock edges, pins, leakage)
     - 40.51
     - 19.68
   * - Registers
     - 12.87
     - 7.76
   * - Clock trees and gates
     - 7.67
     - 5.31
   * - Logic
     - 7.77
     - 7.79
   * - Macros, the limits' power for the IR check
     - 43.13
     - 43.13
   * - Total
     - 111.94
     - 83.66

A macro now sees a clock edge only in a cycle that accesses it, so its power
follows its access rate: about 72% of cycles for the request log and the tag
context, 50% for the retained keys and the counters, and 25% for the profile
tables and the reorder buffer at full load. The per-tag state of the 256 tags
is clocked only in the cycles that update its group of 16 tags.

.. list-table:: Power by clock branch at full load, release 4.0 (mW)
   :header-rows: 1

   * - Branch
     - Gated by
     - Clock cells
     - Registers and macros
   * - 14 SRAM gates, one for each macro
     - the macro's access
     - 0.12
     - 19.67
   * - 16 tag group gates
     - an update of the group, or reset
     - 0.86
     - 0.77
   * - The 19 other gated branches (ports, builder, issue, matcher, reorder
       buffer, counters, configuration, the rest of the tag state)
     - their own activity
     - 3.59
     - 6.51
   * - Ungated roots and trunks
     - none
     - 0.74
     - 0.48

The figures come from ``make power-breakdown`` on sign-off's instance table of
release 4.0's layout (run ``release_4_0``). When the block is idle, after the
workload, its standard cells take 1.36 mW (7.1% of full load, against a limit
of 15%), and 3.17 mW with the macros' leakage included, without the limits'
macro power (``make idle-power`` on release 4.0's routed netlist).

What changes for you
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.1
     - Release 4.0
   * - Power on the sign-off workload
     - 111.94 mW
     - 83.66 mW
   * - Clock gates
     - 19 in the RTL, three copies of the tag-state gate
     - 49 in the RTL (a gate in each SRAM wrapper and 16 for the per-tag
       state added). The tag-state gate now drives 496 registers and is no
       longer copied.
   * - Function, ports, defaults, ``ID``
     - release 3.1's
     - release 3.1's
   * - Masks
     - release 3.0's base layers
     - all new

Test patterns for scan capture must be made again from release 4.0's netlist.
In scan shift every clock gate is open, as before, and the eight chains keep
their lengths within one flop. A macro's read data now holds until the macro's
next access instead of going unknown in the models, which a gate-level
simulation of your own will show.


Release 4.1
-----------

Release 4.1 (run ``release_4_1``) is release 4.0 with five RTL faults mended.
Its ports, pins, pin order, die, macros, defaults and port constraints are
release 4.0's, so it drops into the same slot. Its cells and wires are new, so
take the whole set of run ``release_4_1`` (``make handoff RUN=release_4_1
RELEASE=4.1``, also written by ``make signoff RELEASE=4.1``), and make test
patterns for scan capture again from its netlist.

What changes for you
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.0
     - Release 4.1
   * - Completion reply of a profile row write
     - at once, and a descriptor waiting in the input buffer could build from
       the new row
     - after the descriptors buffered when the write arrived have been taken,
       which waits while tags or reorder-buffer entries are short
   * - ``rst_n`` at the packet ports
     - a descriptor could be taken at the packet edge that applied the reset
     - the ports close at the packet edge 3 to 6 core cycles after the first
       core edge that samples ``rst_n`` low, before the logic enters reset
   * - A send made just before ``rst_link_n``
     - could time out at the release, to be resent or abandoned
     - ages from its send; the ages stop and go on one tick after the link
       state changes
   * - Tags held after a timeout, with ``DRAIN_LIMIT`` above about 240 ticks
     - could return to the free list hundreds of ticks late
     - return at the first sweep after their limit
   * - Simulation with assertions, ``rst_link_n`` released just after ``rst_n``
     - the reset assertion failed
     - passes


Release 4.2
-----------

Release 4.2 (run ``release_4_2``) is release 4.1 with three RTL faults
mended. Its ports, pins, pin order, die, macros, defaults and port constraints
are those of releases 4.0 and 4.1, so it drops into the same slot. Its cells
and wires are new, so take the whole set of run ``release_4_2`` (``make
handoff RUN=release_4_2 RELEASE=4.2``, also written by ``make signoff
RELEASE=4.2``), and make test patterns for scan capture again from its
netlist.

What changes for you
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.1
     - Release 4.2
   * - ``div_sync`` pulse in the cycles after ``rst_n`` is sampled low
     - could keep the packet ports open, and a request word launched, one
       packet cycle past the last edge that the interface gives, and failed
       a slot assertion in simulation
     - the ports close at the first packet edge at least three core cycles
       after the edge that samples ``rst_n`` low, up to 8 core cycles after it
       when the pulse keeps the packet clock high
   * - ``TIMEOUT`` and ``DRAIN_LIMIT`` at 255, a fourth send that is the first
       of its search to time out
     - its tag returned to the free list 256 ticks late
     - its tag returns at the first sweep after the search completes
   * - ``TIMEOUT`` at 255, a link reset over the sweep at which a send's age
       reaches 255
     - the timeout came 256 ticks late
     - the send times out at the first sweep after the reset
