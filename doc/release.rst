Kumasi-TSQ releases
===================

Each release is named by the commit that builds it. Release 4.2 is release
4.1 with three RTL faults mended. Release 4.1 is release
4.0 with five RTL faults mended. Release 4.0 is the
compact outline at lower power, with a clock gate for each macro and for each
group of 16 tags. Release 3.1 is the
compact outline with the defaults of ``TIMEOUT`` and ``DRAIN_LIMIT`` set from
the times in ns, made by a metal-only change of release 3.0. Release 3.0 is
the 1 GHz grade in the compact outline. Release 2.0 is the first release of
the 1 GHz grade. Release 1.1 is the current release of the 800 MHz grade, and
releases 1.0 to 3.0 can still be built from the same checkout.

Release 4.2
-----------

Release 4.2 (run ``release_4_2``) is release 4.1 with three faults of its RTL
mended, each against the interface document. The RTL change is the patch
``mends/1_rtl.patch`` on a copy of release 4.1's sources, the bench cases are
``mends/2_bench.patch``, and the layout is new, in the floorplan and with the
layout and synthesis settings of release 4.1. The sign-off configuration
``signoff/kumasi_tsq_4_2.toml`` takes release 4.0's limits and holds the
ports, pins, pin order and die to release 4.0's DEF, which release 4.1 keeps
too. Build it with ``make signoff RELEASE=4.2``. The runs are recorded in
``runs/mends.rst``. No ECO or metal-only change was made, so the release
leaves no patch script behind.

The mends:

* ``port_open``, which closes the packet ports, follows the synchronized
  ``rst_n`` at every core edge that is not a packet edge, where release 4.1
  took it at the ends of phases 0 and 2 only. It is then low before any
  packet edge that a ``div_sync`` pulse can bring, so the ports close at the
  first packet edge at least three core cycles after the edge that samples
  ``rst_n`` low, whenever the pulse comes.
* The logic holds, as in a held cycle, in any cycle whose phase is not the
  one after its last valid phase, until it has been in reset for eight cycles.
  A pulse in reset that comes before the logic has entered reset moves the
  clocks as the phase rule states, but no unit runs a phase out of order.
* Every tag is marked drained when the age of its last send reaches
  ``DRAIN_LIMIT``, held or not, and a drained send that is still waiting times
  out. At 255 ticks the one sweep that sees the 8-bit age there no longer
  loses its event to the wrap, whether the same step sets the quarantine or a
  link reset masks the timeout. A tag sent in the two cycles before its
  group's sweep step is applied is left out of that step.

What came with it:

* The bench adds three cases, each failing on release 4.1:
  ``reset_sync_pulse``, ``fourth_timeout`` and ``link_reset_timeout``
  (``tb/README.rst``, section Release 4.2 cases).
* The interface document times the ``div_sync`` pulse against the reset
  synchronizer and gives the last packet edge for a pulse that keeps the
  packet clock high, up to 8 core cycles after the edge that samples
  ``rst_n`` low.
* CI takes release 4.2 through placement, early sign-off and equivalence in
  place of release 4.1, and runs release 4.2's sign-off groups and bench
  checks beside those of the other releases.

Verdict of release 4.2
~~~~~~~~~~~~~~~~~~~~~~

Release 4.2's sources, layout and recipe are those of commit 5141ba1. Clean
clones beside the lock folder, each with an empty build folder and ``HOME``,
ran:

* At commit 74f614f (before the bench cases),
  ``make signoff RELEASE=4.2 SIGNOFF_FLAGS=--record``, uninterrupted in 81
  minutes: release 4.0 rebuilt (DEF cd438910, held to its hash), run
  ``release_4_2`` laid out (DEF 219a7414), ``SIGNOFF PASS kumasi_tsq_4_2: 30
  passed`` (record written, not compared) and ``signoff: PASS``.
* At commit c97605b (the first version of the cases), ``make signoff
  RELEASE=4.2``, uninterrupted in 89 minutes beside CI: the same DEFs,
  ``SIGNOFF PASS kumasi_tsq_4_2: 31 passed`` with record 28 of 28, and
  ``signoff: PASS``.
* At commit 5141ba1, ``make signoff RELEASE=4.2``, uninterrupted in 66
  minutes: the same DEFs, ``SIGNOFF PASS kumasi_tsq_4_2: 31 passed`` (not
  applicable: antenna, rebuilt, levels), with the lock, frozen (4 of 4),
  faults (4 of 4), goals (8 of 8) and record (28 of 28 figures) checks, and
  ``signoff: PASS`` for the clock and hold reports, floorplan check, own
  checks, bench checks with the read, tag and port reset watches, exception
  list, port timing and its comparison with sign-off, and the hand-off set
  with its check.

``.ci/run`` passed 34 of 34 steps on a clean clone of commit 5141ba1. The
whole sign-off of releases 1.0 to 4.1 was not run again; their sources and
layout settings are unchanged, and release 4.0's DEF was rebuilt byte for
byte in every clone.

Known limitations of release 4.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The worst hold path at FF has +0.9 ps at sign-off (write data into the
  ``u_retained0`` macro, whose timing view is typical only), against +5.9 ps
  in release 4.1. It meets the limit, with the 10 ps of clock uncertainty.
* A request word launched in the last cycles before the ports close can be
  launched again at the next ``clk_link_out`` edge, when a pulse in reset
  makes a link edge while the logic holds. Both answers fall in the drain and
  are dropped. This follows from reading the design and was not counted in
  simulation.
* A pulse whose ``S`` comes in the core cycle that starts at the edge that
  samples ``rst_n`` low, or in the next one, is taken by the phase rule
  outside reset, except one in a phase 2 cycle that is the next one: the
  phase then steps back to 1 for one cycle, and the packet clock and
  ``clk_link_out`` each rise once more than that rule gives (interface
  document, section Clocks and phase). The logic holds through those cycles,
  and the packet ports close at the packet edge that the interface document's
  section Resets gives. The bench's cases leave such pulses out.
* The limitations of release 4.1 other than its three faults stand.

Release 4.1
-----------

Release 4.1 (run ``release_4_1``) is release 4.0 with five faults of its RTL
mended, each against the interface document. The RTL change is the patch
``corrections/1_rtl.patch`` on a copy of release 4.0's sources, the bench
cases are ``corrections/2_bench.patch``, and the layout is new, in release
4.0's floorplan with its layout settings, from a synthesis at high effort
(``tools/synth_4_1.tcl``). The sign-off configuration
``signoff/kumasi_tsq_4_1.toml`` takes release 4.0's limits and holds the
ports, pins, pin order and die to release 4.0's DEF. Build it with ``make
signoff RELEASE=4.1``. The runs are recorded in ``runs/corrections.rst``.

The mends:

* A profile write is served only once the descriptors that were buffered when
  it arrived have been taken, so each builds from the rows it was accepted
  with. The completion reply of a write can therefore wait while tags or
  reorder-buffer entries are short.
* The tick count that ages sends and held tags stops one sweep lap after
  ``rst_link_n`` is seen low and goes on one lap after it is seen high. A
  send's stamp, which predicts the tick of its first sweep, then stays right
  across a link reset, so a send made in the last cycles before the reset no
  longer times out at the release.
* A held tag is marked drained when its age first reaches ``DRAIN_LIMIT``,
  and the sweep frees every drained tag of a group at once, so no hold
  outlasts its limit at any ``DRAIN_LIMIT``.
* The reset assertion in ``tsq_clocks`` allows the link to stay in reset when
  the core leaves it only if ``rst_link_n`` was low in the release slot, which
  holds for every order and spacing of the two releases.
* ``pkt_desc_ready`` and ``pkt_res_valid`` fall at the packet edge that first
  sees ``rst_n`` low, and the core, packet and link logic enter reset at the
  end of the next core cycle, so no packet port transfers while the logic
  behind it is in reset. The last transfer comes 3 to 6 core cycles after the
  first core edge that samples ``rst_n`` low.

What came with it:

* The bench adds five cases, each failing on release 4.0: ``profile_hold``,
  ``longest_hold``, ``reset_spacing``, ``link_reset_send`` and
  ``port_reset``, the last with the port reset watch (``make
  port-reset-watch``), which reads the resets behind the packet ports and so
  stays out of sign-off (``tb/README.rst``, section Release 4.1 cases).
* ``make early`` takes each release's own sign-off configuration, where it
  took release 1.0's for every release but 3.0, and CI runs it on release
  4.1's placement and fails when it fails.
* The interface document gives the reset lags, the timeout window, the lost
  requests at a link reset, the type 2 resend and the abandoned result from
  the port edges, and the defaults of releases 4.0 and 4.1.

Verdict of release 4.1
~~~~~~~~~~~~~~~~~~~~~~

Release 4.1's sources, layout and recipe are those of commit a31ad1f, and
commit f9d4b03 adds its 26 recorded sign-off figures. Two clean clones beside
the lock folder, each with an empty build folder and ``HOME``, ran:

* At commit a31ad1f, ``make signoff RELEASE=4.1 SIGNOFF_FLAGS=--record``,
  uninterrupted in about 80 minutes while CI ran on the same machine. It
  rebuilt release 4.0 (DEF cd438910, held to
  ``corrections/release_4_0.sha256``), laid out run ``release_4_1`` (DEF
  6931cc90, the same as the working tree's) and ended with ``SIGNOFF PASS
  kumasi_tsq_4_1: 30 passed`` (record written, not compared) and
  ``signoff: PASS``.
* At commit f9d4b03, ``make signoff RELEASE=4.1``, uninterrupted in 66
  minutes, with testbench builds of its own running beside it: the same
  DEFs, ``SIGNOFF PASS kumasi_tsq_4_1: 31 passed`` (not applicable: antenna,
  rebuilt, levels), with the lock, frozen (4 of 4 items), faults (4 of 4),
  goals (8 of 8) and record (28 of 28 figures) checks, and ``signoff: PASS``
  for the clock and hold reports, floorplan check, own checks, bench checks
  with the read and port reset watches, exception list, port timing and its
  comparison with sign-off, and the hand-off set with its check.

``.ci/run`` passed 31 of 31 steps on a clean clone of commit a31ad1f. The
whole sign-off of releases 1.0 to 4.0 was not run again; their sources and
layout settings are unchanged, and release 4.0's DEF was rebuilt byte for
byte in both clones.

Known limitations of release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Three RTL faults, mended in release 4.2 (section Release 4.2), are in this
  release. A ``div_sync`` pulse in the few core cycles after ``rst_n`` is
  sampled low, before the logic has entered reset, moves the phase under
  logic that still runs: with the pulse in a phase 2 cycle two cycles after
  the edge that samples ``rst_n`` low, the reorder-buffer slot assertion
  fails, and without assertions ``pkt_desc_ready`` and ``pkt_res_valid`` stay
  high and a request word is launched one packet cycle after the last edge
  that the interface gives. With ``TIMEOUT`` and ``DRAIN_LIMIT`` at 255 ticks,
  a tag whose fourth send is its first to time out is held 256 ticks past its
  limit, and a link reset over the one sweep that sees a send's age at 255
  delays its timeout by 256 ticks. No result is lost or corrupted by them.
* By reading only, not in simulation: with ``TIMEOUT`` equal to
  ``DRAIN_LIMIT``, a resend of a held tag made in the two cycles before its
  group's sweep step is applied can be marked drained from the previous send's
  age, so the tag returns to the free list before ``DRAIN_LIMIT`` ticks from
  that resend. The generation still tells a late answer from the tag's next
  use. Release 4.2 leaves such a tag out of that sweep step.
* A send or held tag whose time runs out during a link reset, or in the tick
  after it, can time out or return up to one tick earlier, counted in time out
  of reset, because the tick count stops and restarts one tick late.
* The completion reply of a profile write waits while the descriptors
  buffered before it wait for tags or entries, which can be as long as the PHY
  holds its answers.
* Two control mutants survive in the drained flags' update, and no bench case
  makes a held tag complete after its age has passed 255 ticks, which is what
  the drained flag is for (``TIMEOUT`` equal to ``DRAIN_LIMIT``). The mend was
  checked by reading and by the sign-off runs, not by a case of its own.
* The limitations of release 4.0 other than the five faults stand.

Release 4.0
-----------

Release 4.0 (run ``release_4_0``) lowers the compact block's power on the
sign-off workload from 111.94 mW to 83.66 mW, against a goal of 90 mW, at the
same function in core cycles, timing targets, die, pins and macros. Each SRAM
wrapper gates its macro's clock by the macro's ``ce_in``, and the per-tag
state of ``tsq_tag_alloc`` is clocked by group of 16 tags at its own updates
and in every reset cycle. The RTL and testbench changes are the patches in
``low_power/``, applied to a copy of release 3.1's sources, and the layout is
new, in release 3.1's floorplan. The plan and the breakdown of release 3.1's
power are ``doc/low_power.rst``, its review rows P1 to P4 and L1 to L8 of the
design review, and the runs ``runs/low_power.rst``. Build it with ``make
signoff RELEASE=4.0``.

What came with it:

* The tree stage hangs each SRAM gate beside its macro in the macro's place
  on the SRAM branch, without a tree below it, and the clock report gives the
  SRAMs' arrival and lead on the registers.
* Release 4.0 builds each clock trunk in two stages, since one stage left the
  dividers' clock pins at 62.9 ps of slew at TT against sign-off's 60 ps.
* The testbench adds a mid-traffic ``rst_n`` with tags busy, link resets that
  defer second requests, and reads with idle cycles between them. Sign-off
  plants four gate faults. The read watch (``make read-watch``) runs the
  testbench with strict copies of the macro models, and the clock gate watch
  covers the new gates.
* New scripts with tests: the power breakdown (``make power-breakdown``), the
  window power with held macro models (``make power-model-effect``) and the
  power report (``make power-report``).
* Release 3.1's findings: its plan page names the tap that it uses
  (``net4177``), ``make reset-values`` and a GDS hash check are in its
  recipe, its patch picture lists the used spares in a table, and every GDS
  is written with fixed dates, so that the GDS of releases 3.0 and 3.1 are
  held to hashes (``compact_eco/release_3_0_gds.sha256`` and
  ``release_3_1_gds.sha256``).

Verdict of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is commit 4ba9333. A clean clone of that commit beside the lock
folder, with an empty build folder and ``HOME``, ran these in turn:

* ``make signoff RELEASE=4.0``, uninterrupted in 80 minutes: it rebuilt
  release 3.0 (DEF c1762c41) and release 3.1 (DEF 72a3ee0d), held both to
  their hashes, made release 4.0's sources and laid out run ``release_4_0``
  (DEF cd438910, the same as the working tree's recording run), and ended
  with ``SIGNOFF PASS kumasi_tsq_1000_lp: 31 passed`` (not applicable:
  antenna, rebuilt, levels) and ``signoff: PASS``. The lock, frozen (4 of 4
  items), faults (4 of 4), goals and record (28 of 28 figures against
  ``runs/signoff.csv``) checks passed, and so did the clock and hold reports,
  floorplan check, own checks, bench checks with the read watch, exception
  list, port timing, port comparison (8,087 pins within 1 ps), the hand-off
  set with its check, sign-off's power group on release 3.1 (111.94 mW) and
  the power report (83.66 mW, saving 28.28 mW, of which about 0.31 mW is the
  macro models' effect at the macro outputs).
* ``make signoff RELEASE=3.1``, uninterrupted in 52 minutes, on the layouts
  just built: it ended with ``SIGNOFF PASS kumasi_tsq_3_1: 31 passed`` (not
  applicable: antenna, rebuilt, levels) and ``signoff: PASS``, with both GDS
  files held to their hashes and the reset values 64 and 160 read from the
  routed netlist in the recipe.

A second clean clone of the same commit built releases 1.0, 1.1 and 2.0
(``make eco RELEASE=1.1`` and ``make final RUN=release_2_0 RELEASE=2.0``):
their DEFs are 5216e38f, ccf8695a and d8de63c2, as before. Their whole
sign-off was not run again. ``.ci/run`` passed on a third clean clone of the
same commit, 27 of 27 steps in 1,488 s, with nothing else running.

In the working tree, the whole recording run of the same DEF had passed
sign-off and every step but the floorplan check, whose scan-chain trace
stopped at a clock-class inverter (``CKINVDCx16``) that timing repair had put
on a hop of chain 4; the chains shift intact in the own scan check. The check
was mended, with a test, in the release commit.

Known limitations of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Five RTL faults, mended in release 4.1 (section Release 4.1), are in this
  release. A descriptor that waits in the input buffer for a tag or a
  reorder-buffer entry builds from profile rows written after it was
  accepted. A send made in the last core cycles before ``rst_link_n`` is seen
  low can time out at the release, so the search is sent again and its
  answer counted stale, or abandoned if it was the fourth send. With
  ``DRAIN_LIMIT`` above about 240 ticks, held tags can return to the free list
  hundreds of ticks late. The reset assertion in ``tsq_clocks`` fails in
  simulation when ``rst_link_n`` is released a few ns after ``rst_n``. A
  descriptor can be transferred at the packet edge at which the packet logic
  already applies ``rst_n``, and is dropped.
* The limitations of release 3.0 below stand.

Release 3.1
-----------

Release 3.1 (run ``release_3_1``) changes two reset values of release 3.0,
``TIMEOUT`` from 52 to 64 ticks (1,024 ns) and ``DRAIN_LIMIT`` from 128 to
160 ticks (2,560 ns), so that a PHY set up for the 800 MHz grade's answer
lifetime keeps it at reset. Nothing else in the function changes. The RTL,
model and testbench changes are the patches in ``compact_eco/``, applied to
a copy of release 3.0's sources. The layout is release 3.0's routed database,
held to its DEF hash, with eight spare gates rewired and 18 nets routed
again: no cell is added, removed, moved or resized, the fill stays, and the
GDS differs from release 3.0's on V1, M2, V2, M3, V3 and M4 alone. The plan is
``doc/compact_eco.rst``, its review rows M1 to M5 and E1 to E9 of the design
review, and the runs ``runs/compact_eco.rst``. Build it with ``make signoff
RELEASE=3.1``.

What came with it:

* The patch is found by ``scripts/spare_patch.py`` from the two syntheses and
  the routed netlist, and wired and routed by one layout stage
  (``flow/spare_eco.tcl``) that fails on any routing, antenna, slew,
  capacitance or fanout fault.
* New checks: the net comparison of the two DEFs (``scripts/net_changes.py``,
  in the layout rule), the reset values of the routed netlist (``make
  reset-values``), the mask comparison of the two GDS files (``make
  mask-compare``), the spare record (``make spare-record``) and the patch
  picture (``make patch-picture-3.1``). Each has tests that fail on bad
  inputs.
* The testbench of release 3.1 states 64 and 160 itself, and its ``resets``
  run goes on to the ``resend_default`` and ``rob_cover`` cases. Sign-off
  plants 52, 128, 63 and 159 as faults.
* Every release's hand-off set now carries sign-off's own extraction and
  timing models timed on it, with one tolerance of 4 ps, and ``make
  handoff-release RELEASE=R`` writes a release's set where a clone has no
  sign-off run of it.
* CI runs its steps side by side within the machine's cores, and covers
  release 3.1's sources.

Verdict of release 3.1
~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is commit ac32422. A clean clone of that commit beside the lock
folder, with an empty build folder and ``HOME``, ran these in turn:

* ``make signoff RELEASE=3.0``, uninterrupted in 71 minutes: it rebuilt
  releases 1.0, 1.1, 2.0 and 3.0 with DEFs 5216e38f, ccf8695a, d8de63c2 and
  c1762c41, as before, and ended with ``SIGNOFF PASS kumasi_tsq_1000_compact:
  30 passed`` (not applicable: antenna, rebuilt, levels, faults) and
  ``signoff: PASS``, the compact pin check, clock and hold reports, floorplan
  check, own checks, bench checks, exception list, port timing (every window
  within its limit), port comparison (8,370 pins within 1 ps) and the hand-off
  set with its check included.
* ``make handoff-release RELEASE=1.1`` and ``RELEASE=2.0``: with no whole
  sign-off of those releases in the clone, each ran sign-off's slack check
  (670 s and 597 s), wrote the hand-off set on its extraction and passed the
  hand-off check (worst difference to the slack check 2.2 ps for release 1.1
  and 2.8 ps for release 2.0, both scan setup at SS).
  Their whole sign-off was not run again.
* ``make signoff RELEASE=3.1 SIGNOFF_FLAGS=--record``, uninterrupted in 61
  minutes, on the release 3.0 layout just built: the DEF was held to its hash,
  the patch found the same five registers and taps as in the working tree and
  gave DEF 72a3ee0d, the same as the working tree's, and the run ended with
  ``SIGNOFF PASS kumasi_tsq_3_1: 30 passed`` (not applicable: antenna,
  rebuilt, levels, and record in the recording run, which wrote the 26
  figures of ``runs/signoff.csv``) and ``signoff: PASS``. The lock, frozen (19
  of 19 items) and faults (4 of 4) checks passed, and so did the mask
  comparison, spare record, patch picture, clock and hold reports, floorplan
  check, own checks, bench checks, exception list, port timing, port
  comparison (8,370 pins within 1 ps) and the hand-off set with its check.
  ``make reset-values RELEASE=3.1``, which the recipe of this commit does not
  run, was run by hand in the same clone and passed (64 and 160).

In the working tree the whole sign-off of the same DEF had failed only its
design check (the testbench then listed 14 runs, and sign-off takes 12) and
its record (no row yet). Both were mended before the release commit.

Release 3.0
-----------

Release 3.0 is commit c865051, run ``release_3_0``. Later commits change only
documents and run records. It is the 1 GHz grade laid out afresh in the
compact slot of 177.12 by 263.52 um, 13% smaller than the 52% outline. It has
release 2.0's RTL and testbench with no change, and the same function,
ports, macros, clocks, port budgets and targets. Its pins keep release 2.0's
edges, layers, shapes and order. Its own synthesis of release 2.0's sources
gives the same netlist as release 2.0's (68,286 cells, 9,725.7 um2), and the
layout settings of ``compact/flow.tcl`` change these:

* The core is 3,200 sites by 960 rows (172.80 by 259.20 um), a starting
  utilization of 60.06%. The 60% starting utilization is a changed
  requirement of the compact outline, and the other releases keep 52%.
* The pins are release 2.0's, moved onto the smaller die by
  ``scripts/move_pins.py`` (``compact/pins.def``).
* Five macro columns stand where release 2.0 has four. The reorder buffer
  takes a double column, E3 stands back to back with E2 and faces the centre,
  and the channels are 15.0, 22.48 and 15.0 um. The arrangement (B) was
  chosen from three taken to global route.
* 106 groups of spare gates, 848 cells, stand on a 17.28 by 14.40 um grid.
* Hold is repaired to 12 ps at the ECO stage, where release 2.0 repairs to
  8 ps.

Two changes of the shared flow came with it, and neither changes releases
1.0, 1.1 or 2.0: the macro stage places macros by an explicit plan where the
settings give one, and the tree step's scan reorder now keeps a
synchronizer's first stage off the end of a chain, which the compact layout
had hit. The hand-off sets of every release now carry constraints that stand
alone (below). The plan, its budgets and their review are in the compact
outline's plan page and the design review (rows A1 to A13). The runs are
recorded in ``runs/compact.rst``.

Verdict of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

In the working tree, ``make signoff RELEASE=3.0 SIGNOFF_FLAGS=--record``
rebuilt releases 1.0, 1.1 and 2.0 with the flow's new scripts, with their
DEFs byte for byte as before (5216e38f, ccf8695a, d8de63c2), laid out run
``release_3_0`` (DEF c1762c41) and ended with ``SIGNOFF PASS
kumasi_tsq_1000_compact: 29 passed`` (not applicable: antenna, rebuilt,
levels, faults, and record in the recording run). The frozen check held the
ports and the order of every pin against release 2.0's DEF. The compact pin
check, the clock and hold reports, the floorplan check, the own checks, the
bench checks and the exception list passed on the same layout. Three of the
project's own checks failed there on faults of their own, found by this
layout and fixed in commit c865051:

* The port timing windows gave the scan inputs in the functional mode a
  margin of -2,720 ps, and the port comparison 16 pins 3,000 ps from
  sign-off's slack. A scan chain of this layout starts on a flop of the
  packet clock, so the path with the least slack launches on the core clock's
  edge at 3,000 ps, and the timer prints the reference register's clock path
  from 0. The windows now take the reference arrival from the external
  delay's own line. Release 2.0's window pages come out unchanged.
* The hand-off check refused every timing session on a warning about the
  spare gates' open outputs, which are on no net. It now takes such an output
  as a driver without a net.

After the fix, on the same layout, the port timing (74 windows within their
limits), the port comparison (8,370 pins within 1 ps of sign-off's slack)
and the hand-off check passed.

A clean clone, beside the lock folder and with an empty build folder and
``HOME``, built releases 1.0, 1.1, 2.0 and 3.0 at commit 16744c2, whose build
inputs are those of c865051, with the same four DEFs. Fast-forwarded to
commit de105bc, which adds the recorded figures, ``make signoff RELEASE=3.0``
there ended with ``SIGNOFF PASS kumasi_tsq_1000_compact: 30 passed`` (lock
and record included, the record 22 of 22), and the compact pin check, the
clock and hold reports, the floorplan check, the own checks, the bench checks
and the exception list passed. It was stopped at the port timing, the clone
was fast-forwarded to c865051, and the port timing, the port comparison, the
hand-off set and its check were run there on the same layout, and passed
(``runs/compact.rst``). ``.ci/run`` passed on a clean clone of commit
dfe562d, 18 of 18, in about 32 minutes beside a sign-off run.

In the same clone, at commit dfe562d, ``make signoff RELEASE=2.0`` signed off
release 2.0 again with its unchanged DEF (``SIGNOFF PASS kumasi_tsq_1000: 30
passed``), and its own checks, extra runs, port timing (the committed pages
unchanged), port comparison, new hand-off set and hand-off check passed. For
release 1.1 the new hand-off set and its check were run in the clone on its
unchanged DEF, against the sign-off of that DEF in the working tree. The
whole sign-off of release 1.1 was not run again this time: its DEF, its
sign-off configuration, limits and constraints are those that last gave
``SIGNOFF PASS kumasi_tsq_1_1: 30 passed``.

==================================  ==============================  ==============================
Figure                              Release 2.0                     Release 3.0
==================================  ==============================  ==============================
Die                                 190.08 x 282.96 um              177.12 x 263.52 um
Starting / final utilization        51.98% / 56.2%                  60.06% / 65.1%
Setup WNS at SS, both modes         +54.1 ps                        +44.6 ps
Hold WNS at FF, both modes          +6.9 ps                         +8.8 ps
Hold cells                          2,770                           3,065
Core tree insertion at SS           337.8 ps                        308.0 ps
Skew in a domain / at a crossing    24.9 ps / 25.8 ps               26.4 ps / 23.0 ps
Static IR drop, VDD / VSS           0.99% / 1.19%                   1.09% / 1.01%
Power (sign-off workload)           111.46 mW                       111.95 mW
Idle standard-cell power            6.6%                            6.4%
SLVT cells                          1.58%                           1.44%
Synthesized / placed cells          68,286 / 78,988                 68,286 / 80,227 (848 spares)
Wire length                         776,642 um                      789,507 um
==================================  ==============================  ==============================

The worst setup path of release 3.0 is the counters' read-modify-write
(``u_counters/rmw_data[1][1]`` to the write data of ``u_counter1``), as in
release 2.0. The worst hold path is a scan shift connection
(``u_chainer/chain_word[300]`` to the scan input of
``u_builder/first_table[3]``) at FF, in both modes. The core tree's
insertion is 29.8 ps less than release 2.0's, because the clock trunks from
the nearer pins have one buffer stage instead of two.

Hand-off sets that stand alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC files of each hand-off set are now written by the static timer from
the finished layout, one for each mode with every value resolved, and no
longer source the sign-off machine's helper or read ``CORE_PERIOD_PS``.
``kumasi_tsq_common.sdc`` is folded into them and leaves the set, and the set
gains Liberty models of the scan mode at SS and FF. ``make handoff-check``
times each written SDC in plain OpenSTA sessions and compares it with
sign-off, and every release's ``make signoff`` runs it. The sets of releases
1.1 and 2.0 therefore change, while their layouts do not: their views were
written again from the same finished layouts, and the check passed on both.

Known limitations of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These hold for release 3.1 as well.

* Five RTL faults, mended in release 4.1 (section Release 4.1), are in this
  release. A descriptor that waits in the input buffer for a tag or a
  reorder-buffer entry builds from profile rows written after it was
  accepted. A send made in the last core cycles before ``rst_link_n`` is seen
  low can time out at the release, so the search is sent again and its
  answer counted stale, or abandoned if it was the fourth send. With
  ``DRAIN_LIMIT`` above about 240 ticks, held tags can return to the free list
  hundreds of ticks late. The reset assertion in ``tsq_clocks`` fails in
  simulation when ``rst_link_n`` is released a few ns after ``rst_n``. A
  descriptor can be transferred at the packet edge at which the packet logic
  already applies ``rst_n``, and is dropped.
* Everything that release 2.0 leaves open stays open: the round-trip bound
  (full rate up to 480 ns, 832 per 1,000 at 600 ns), the times in ticks,
  typical-only SRAM views, the sampled DRC windows, the RTL check's random
  compare points and the surviving mutants.
* The hand-off check holds the written SDC's worst slacks within 4 ps of
  sign-off's on sign-off's own parasitics and 10 ps on the set's parasitics,
  which come from the layout tool's extraction.
* The removal of a buffer between a reset pin and its moved synchronizer
  stage (review row A5) is in the flow, but no run after it needed it, so it
  has not run on a layout.
* There is no spare flop, and the spare gates use no SLVT or LVT cell.
* The link pins fill the upper part of their region, so about 50 of them
  face LOG0 and RET0 and reach the east channel over them on M6.

Release 2.0
-----------

Release 2.0 is commit 9701144, run ``release_2_0``. Later commits change
only documents and run records. It is the 1 GHz grade of the block: the
function of release 1.1 in core cycles, with the same ports, macros, die,
pin shapes and pin order, so it drops into release 1.1's place on the chip.
It has no RTL or testbench change of its own. Release 1.1's sources are
synthesized at 1,000 ps and laid out afresh (``grade_1000/grade.mk``), with
these settings of the grade (``grade_1000/flow.tcl``,
``tools/synth_1000.tcl``):

* SLVT cells are allowed on data logic in synthesis and repair, and after the
  ECO stage every SLVT cell with 150 ps or more of setup slack is swapped back
  to LVT wherever 100 ps stays through it, so SLVT stays on the
  setup-critical paths (690 cells swapped, 1.58% SLVT left).
* The core is release 1.1's, 3,440 sites by 1,032 rows, and every signal pin
  is copied shape for shape from release 1.1's DEF, since the pin placer's
  answer follows the netlist.
* Each reset synchronizer's first stage is moved next to its pin after global
  placement. A reset input has only about 77 ps inside the block at 1 ns.

The constraints are those of the 800 MHz grade. The core period comes from
one place, the mode variable ``CORE_PERIOD_PS`` of each sign-off
configuration, which the build reads and passes to every tool, and the
divided periods, the 3% uncertainties and the bounds of one core period
follow from it. Releases 1.0 and 1.1 rebuild byte for byte with it. The plan
of the grade, its budgets and their review are in the plan and budgets page
of the grade and in the design review (rows G1 to G13). The runs from the
baseline to the release are recorded in ``runs/grade_1000.rst``.

Verdict of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 9701144, with an empty build folder and ``HOME``,
ran ``make signoff RELEASE=2.0``. It rebuilt releases 1.0 and 1.1 with the
DEFs of runs ``release`` and ``release_1_1`` byte for byte, laid out the
grade with the same DEF as the working tree's run, and ended with ``SIGNOFF
PASS kumasi_tsq_1000: 30 passed`` (the lock check and the record check
within 2% on all 22 figures included) and ``signoff: PASS`` for the clock and
hold reports, the floorplan check against release 1.1, the own checks, the
bench checks, the extra runs, the exception list, the port timing and its
comparison with sign-off, and the hand-off set. In the same clone ``make
signoff`` then signed off release 1.1 again (``SIGNOFF PASS kumasi_tsq_1_1: 30 passed`` and ``signoff: PASS``). ``.ci/run``
passed on a clean clone of the same commit, 14 of 14.

Before that, in the working tree, ``make signoff RELEASE=2.0 SIGNOFF_FLAGS=--record``
built run ``release_2_0`` and ended with ``SIGNOFF PASS kumasi_tsq_1000: 29
passed`` (not applicable: antenna, rebuilt, levels, faults, and record in the
recording run). The frozen check against release 1.1's DEF passed on ports,
pins, pin order and outline. The clock and hold reports, the floorplan check
against release 1.1, the own checks, the bench checks and extra runs at 1 ns,
the exception list and the port timing passed on the same layout.

==================================  ==============================  ==============================
Figure                              Release 1.1 (800 MHz)           Release 2.0 (1 GHz)
==================================  ==============================  ==============================
Core period                         1,250 ps                        1,000 ps
Setup WNS at SS, both modes         +63.5 ps                        +54.1 ps
Hold WNS at FF, both modes          +7.6 ps                         +6.9 ps
Hold cells                          3,567                           2,770
Core tree insertion at SS           330.7 ps                        337.8 ps
Skew in a domain / at a crossing    27.7 ps / 29.1 ps               24.9 ps / 25.8 ps
Static IR drop, VDD / VSS           0.80% / 0.76%                   0.99% / 1.19%
Power (sign-off workload)           89.56 mW                        111.46 mW
Idle standard-cell power            6.7%                            6.6%
SLVT cells                          1.01%                           1.58%
Synthesized / placed cells          68,492 / 79,057                 68,286 / 78,988
Mutants, all / control              27 of 30 / 16 of 20             27 of 30 / 16 of 20
Coverage, lines / branches          99.3% / 92.8%                   99.3% / 92.8%
Full rate, every profile dependent  620 ns constant                 496 ns constant, 480 ns stated
Rate at a 600 ns round trip         1,000 per 1,000                 832 per 1,000
==================================  ==============================  ==============================

The worst setup path of release 2.0 is the counters' read-modify-write, the
same class as release 1.1's (``u_counters/rmw_data[0][3]`` to the write data
of ``u_counter0``). The worst hold path is a packet input into the input
buffer (``pkt_desc_fields[407]`` to ``u_pkt_in/skid_entry[437]``) in the scan
mode at FF.

Round-trip bound of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TCAM's round trip does not shrink with this block's clock, and the grade
states its own bound as a changed requirement: full rate with every profile
dependent up to 480 ns (496 ns measured for a constant round trip, R + 2S up
to 488 ns in the worst arrangement found), and at 600 ns 832 packets per
1,000 packet cycles, about 208 Mpps, with every result correct. Full rate at
600 ns would need about 310 tags, a ninth tag bit that the response word does
not have. Every time counted in ticks shrinks with the clock as well (a tick
is 16 ns), so the PHY may take at most 4,080 ns to answer, and at 600 ns one
resend at the head of the ROB is covered only with a ``TIMEOUT`` of 49 ticks
or less. The specification (section Speed grade 1000), the interface
document (section Full-rate bound of the 1 GHz grade) and the integration
notes (section 1 GHz grade) give the figures and the runs that measured them.

Known limitations of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Five RTL faults, mended in release 4.1 (section Release 4.1), are in this
  release. A descriptor that waits in the input buffer for a tag or a
  reorder-buffer entry builds from profile rows written after it was
  accepted. A send made in the last core cycles before ``rst_link_n`` is seen
  low can time out at the release, so the search is sent again and its
  answer counted stale, or abandoned if it was the fourth send. With
  ``DRAIN_LIMIT`` above about 240 ticks, held tags can return to the free list
  hundreds of ticks late. The reset assertion in ``tsq_clocks`` fails in
  simulation when ``rst_link_n`` is released a few ns after ``rst_n``. A
  descriptor can be transferred at the packet edge at which the packet logic
  already applies ``rst_n``, and is dropped.
* Full rate at 600 ns of round trip is not possible (above). The bound of
  R + 2S up to 488 ns is the worst arrangement found, not a proven worst.
* The SRAM views are typical only, so paths through the SRAMs and their
  power rest on the 10% derate and are estimates, as in release 1.1.
* The core tree's insertion delay has 12.2 ps to spare at SS, and hold at FF
  6.9 ps.
* The port timing comparison checks an input bit only where sign-off keeps
  that bit's path, so some bus, mode and corner combinations are left
  unchecked (mostly packet-input setup and ring-input hold), as the check
  lists.
* What release 1.1 leaves open and the design did not change stays open.
  Sign-off ran the DRC deck on 116 of the die's 580 windows. Its RTL check
  rests 18 of 46,773 compare points (``lnk_tx_word`` bits) on 20,000 random
  cycles rather than a proof. The mutants that survive the sign-off bench are
  those of release 1.1 (``tb/README.rst``).

Release 1.1
-----------

Release 1.1 is commit c9b0ff9. It is release 1.0's routed layout
with one functional change made by an ECO: the builder's ``rob_space`` flag
follows the reorder buffer in every core cycle, so the first descriptor after
``rst_n`` and the first after a full ROB reach the PHY 12 core cycles after
acceptance, as the specification gives, instead of 16. Nothing else in the
design changed. The RTL and testbench changes are the patches in ``eco/``,
applied by make to copies of ``rtl/`` and ``tb/``, which stay those of release
1.0.

The ECO runs as make stages (``make eco``, ``eco/eco.mk``):

#. Release 1.0 is rebuilt from the sources (run ``release``) and its DEF held
   to the hash in ``eco/release_1_0.sha256`` (``make check-base``).
#. The patched RTL is synthesized, and ``scripts/eco_patch.py`` finds the
   endpoints whose function changed by simulating random states of both
   syntheses and of the layout netlist. It copies the new cones of those
   endpoints into the layout, matched to the layout's nets by function,
   because synthesis restructures logic far from a change and the layout's
   repair renames and inverts nets.
#. ``flow/patch.tcl`` applies the patch to release 1.0's finished database,
   sweeps the gates left without a load, places new cells in free sites with
   every base cell locked, and routes again only the nets whose pins changed.
#. The flow's own ECO stage repairs setup, hold, slew and load only where they
   fail, and the finish stage fills the rows. The GDS, the views and the
   picture follow as for any run.
#. ``make patch-record`` writes the cells added, removed, resized and moved,
   the clock pins moved and the nets rerouted, and checks that the sign-off
   configuration's ``[frozen]`` exceptions name exactly the changed cells.
   ``make patch-picture`` draws the die and a close-up with the patch marked.

For this change the patch moved one clock pin and rerouted two clock leaf
nets; no cell was added, removed, resized or moved (``runs/eco_release_1_1.rst``).
Release 1.1 is signed off with ``signoff/kumasi_tsq_1_1.toml``, which has the
limits of release 1.0 and a ``[frozen]`` table that starts from release 1.0's
final DEF and keeps the ports, pins, pin order, outline, placement and clock
tree, with the one reclocked register excepted.

Verdict of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit c9b0ff9, with an empty build folder and ``HOME``,
rebuilt release 1.0's layout with a DEF byte-identical to run ``release`` and
made the ECO with ``make signoff``, which ended with ``SIGNOFF PASS
kumasi_tsq_1_1: 29 passed`` (the record check within 2% on all 22 figures)
and ``signoff: PASS`` for the patch record and pictures, the clock and hold
reports, the floorplan check, the own checks, the bench checks, the extra
runs, the exception list and the hand-off set. Its DEF of release 1.1 is the
same, byte for byte, as that of the working tree's run. ``.ci/run`` passed on
a clean clone of the same commit, 11 of 11.

Before that, release 1.1's layout, run ``release_1_1``, was signed off in the
working tree with ``signoff run signoff/kumasi_tsq_1_1.toml --record``, which
ended with
``SIGNOFF PASS kumasi_tsq_1_1: 29 passed`` (not applicable: antenna, rebuilt,
levels, faults, and record in the recording run). The frozen check passed on
all six kept properties, with one clock sink changed as its exception names,
and the equivalence check proved the layout equal to the resynthesized
netlist. The source checks were then run again with the final testbench
(``--only lock,design,bench,coverage,mutants --record``). The clock and hold
reports, the own checks, the bench checks, the extra runs and the patch
record passed on the same layout (``runs/eco_release_1_1.rst``).

==================================  ==========================  ==========================
Figure                              Release 1.0 (``release``)   Release 1.1 (``release_1_1``)
==================================  ==========================  ==========================
Setup WNS at SS, both modes         +63.5 ps                    +63.5 ps
Hold WNS at FF, both modes          +7.7 ps                     +7.6 ps
Cells added, removed, resized                                   0, 0, 0
Nets rerouted                                                   2
Hold cells                          3,567                       3,567
Core tree insertion at SS           330.7 ps                    330.7 ps
Skew in a domain / at a crossing    27.7 ps / 29.1 ps           27.7 ps / 29.1 ps
Static IR drop, VDD / VSS           0.80% / 0.76%               0.80% / 0.76%
Power (sign-off workload)           89.56 mW                    89.56 mW
Idle standard-cell power            6.7%                        6.7%
Mutants, all / control              27 of 30 / 16 of 20         27 of 30 / 16 of 20
Coverage, lines / branches          99.3% / 92.8%               99.3% / 92.8%
First request after ``rst_n``       16 core cycles              12 core cycles
==================================  ==========================  ==========================

Full-rate bound
~~~~~~~~~~~~~~~

Release 1.1 was also to hold full rate with every profile dependent at 600 ns
of round trip with 40 ns of spread, as the interface document promised. It
does not, and neither does release 1.0. With every first search hitting the
link has no spare slot, second requests never wait, and a queue of first
requests that bunched responses leave behind drains only through missed
takes. In the worst arrangement of round trips found (runs ``spread``,
``spread_short`` and ``spread_limit``), full rate held for R + 2S up to
610 ns. At 560 ns to 600 ns the queue held about 30 more packets than the
256 tags allow, where the remedies considered (a smaller tag reserve, of
which the design has none, or 7 core cycles less latency) would free about
two. The specification and the interface document now state the measured
bound (specification, sections Tag pool and Round-trip spread; design review
row C1), and the block stays correct outside it.

Port timing
~~~~~~~~~~~

The timing windows of the block's edges (``doc/link_timing.rst``,
``doc/edge_timing.rst``) count from a clock pin at the block's edge
(``clk_link_out``, ``clk_core`` or ``clk_ring``), with the latency from that
pin to the budgets' reference given in the tables. They are timed in the
static timer that sign-off uses, on the parasitics of a sign-off run of the
same layout, and 62 compared pins of the four edges agree with sign-off's
slack within 1 ps at SS and FF (release 1.0's tables differed from it by up
to 51 ps on the same pins).

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Five RTL faults, mended in release 4.1 (section Release 4.1), are in this
  release. A descriptor that waits in the input buffer for a tag or a
  reorder-buffer entry builds from profile rows written after it was
  accepted. A send made in the last core cycles before ``rst_link_n`` is seen
  low can time out at the release, so the search is sent again and its
  answer counted stale, or abandoned if it was the fourth send. With
  ``DRAIN_LIMIT`` above about 240 ticks, held tags can return to the free list
  hundreds of ticks late. The reset assertion in ``tsq_clocks`` fails in
  simulation when ``rst_link_n`` is released a few ns after ``rst_n``. A
  descriptor can be transferred at the packet edge at which the packet logic
  already applies ``rst_n``, and is dropped.
* Full rate with every profile dependent holds at 600 ns only for a spread of
  about 5 ns in the worst arrangement of round trips found (section Full-rate
  bound), and resends at full load with every profile dependent each cost a
  packet cycle once the spare tags are used (design review, row C3).
* The arrangement of the spread runs is the worst found by a model and by
  trial, not a proven worst case.
* The tag watch's ``resets`` run never has a descriptor waiting when the
  packet domain enters reset, so that case of the watch is argued from the
  RTL.
* The other limitations of release 1.0 below stand, except the late first
  request, which release 1.1 removes.


Release 1.0
-----------

Release 1.0 is commit da69b3c, the routed ``kumasi_tsq`` block of run
``release`` (the tag ``v1.0`` names the same commit where it exists). From
release 1.1 on, ``make signoff RELEASE=1.0`` rebuilds it byte for byte from
the same ``rtl/`` and ``tb/``. It holds
the RTL and its testbench, the constraints of the ``func`` and ``scan``
modes, the flow from synthesis to GDS, the sign-off configuration with the
specification's limits, and the documents. The hand-off set of a run
(``make handoff``) holds the GDS, the LEF abstract, Liberty at SS, TT and FF,
the routed netlist, SPEF and the SDC of both modes, with a manifest
(integration notes, section Hand-off views). Nothing generated is committed.

Verdict of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of commit bc94578 ended with ``SIGNOFF PASS kumasi_tsq: 28
passed`` (not applicable: frozen, antenna, rebuilt, levels, faults, and record
in the recording run). The clock and hold reports, the floorplan check on the
finished DEF, the own checks and the bench checks passed on the same layout
(``runs/signoff_release.rst``). ``signoff/pending`` is empty.

A clean clone of the tagged commit da69b3c, with an empty build folder and
``HOME``, rebuilt the same layout byte for byte with ``make signoff``, which
ended with ``SIGNOFF PASS kumasi_tsq: 28 passed`` (the record check within 2%
on all 21 figures) and every own check, the bench checks, the exception list
and the hand-off set passing.

==================================  ==========================  =====================
Figure                              Result                      Limit
==================================  ==========================  =====================
Setup WNS at SS, both modes         +63.5 ps                    at least 0
Hold WNS at FF, both modes          +7.7 ps                     at least 0
Static IR drop, VDD / VSS           0.80% / 0.76%               at most 3% per rail
DRC                                 no marker outside the       none
                                    stock rules
Core tree insertion at SS           330.7 ps                    at most 350 ps
Divided trees insertion at SS       335.5 ps                    at most 420 ps
Skew in a domain / at a crossing    27.7 ps / 29.1 ps           at most 80 ps
Idle standard-cell power            6.7%                        at most 15%
SLVT share                          1.01%                       at most 28%
Throughput                          1000 per 1,000 cycles       1000
Dependent turnaround                8 core cycles               at most 14
Die area                            53,785 um2                  at most 54,000 um2
Utilization at the floorplan        51.99% at 1:1.500           52% at 1:1.5
Mutants, all / control              27 of 30 / 16 of 20         85% / 70%
Coverage, lines / branches          99.3% / 92.8%               90% / 90%
==================================  ==========================  =====================

Every figure is that of run ``release`` (``runs/signoff_release.rst``,
``runs/runs.csv``).

What was not checked in release 1.0, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Timing and power through the SRAMs rest on the typical-only fakeram views
  and are estimates, and so is the IR drop, which takes 3 mW for each active
  256x128 macro and 1.5 mW for each smaller one.
* The RTL check proves all but 16 of 46,773 compare points; those 16, bits of
  ``lnk_tx_word``, rest on 20,000 random cycles.
* The DRC deck ran on 116 of the die's 580 windows of 10 um. The others were
  not checked.
* The kit's extraction rules hold one RC model, so the SPEF of every corner is
  the same extraction.
* Mutants 5, 10 and 19 of the draw and mutant 111 of the control draw survive
  the sign-off bench. The clock gate watch and the error-register unit test
  (``make bench-checks``) catch 5, 10 and 19, since they read inside the
  design, which the sign-off bench may not. No test can tell mutant 111 from
  the design at the ports (``tb/README.rst``).
* Hold is judged at FF with 7.7 ps to spare. Timing inside a chip-level flat
  run may come out a few picoseconds worse than the block alone.

Known limitations of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Five RTL faults, mended in release 4.1 (section Release 4.1), are in this
  release. A descriptor that waits in the input buffer for a tag or a
  reorder-buffer entry builds from profile rows written after it was
  accepted. A send made in the last core cycles before ``rst_link_n`` is seen
  low can time out at the release, so the search is sent again and its
  answer counted stale, or abandoned if it was the fourth send. With
  ``DRAIN_LIMIT`` above about 240 ticks, held tags can return to the free list
  hundreds of ticks late. The reset assertion in ``tsq_clocks`` fails in
  simulation when ``rst_link_n`` is released a few ns after ``rst_n``. A
  descriptor can be transferred at the packet edge at which the packet logic
  already applies ``rst_n``, and is dropped.
* The first descriptor after ``rst_n``, and the first that waits for a full
  ROB, are taken one packet cycle late, and the first request of such a
  packet reaches the PHY 16 core cycles after acceptance rather than 12
  (specification, section Tag pool).
* The specification stated full rate with a round-trip spread of about 31 ns
  when every packet is dependent at 600 ns. Release 1.1's runs show that a
  worse arrangement of round trips loses full rate at 10 ns of spread there,
  on both releases (specification, section Round-trip spread).
* A PHY that repeats an answer can alias after 16 sends of one tag within
  ``DRAIN_LIMIT``. The interface forbids repeated answers.
* The trunk from ``clk_core`` to the delay chain takes 55 ps at SS, against
  the 50 ps of the latency budget. The distribution below the muxes makes up
  for it.
* The tag-state gate is split into four copies by the layout flow, not in the
  RTL, so the RTL has one gate where the netlist has four on the same enable.
