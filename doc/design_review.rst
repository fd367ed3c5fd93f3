Kumasi-TSQ design review
========================

Before design work the specification was reviewed against the customer's
requirements alone. Concrete cases were worked through it, and only faults
that a case could show were kept, each with its failing case. Every fix below is in the specification or the interface
document, and no target was relaxed. Rows S1 to S5 are five further cases
raised in the same way against the revised documents. Rows C1 to C5 come from
the review of the two changes of release 1.1 (an earlier first request after
reset or a full ROB, and the full-rate bound with every profile dependent),
which took place before the RTL was changed. Rows G1 to G4 are the findings on
the plan of the 1 GHz grade (release 2.0), and rows G5 to G13 come from a
review of that grade's plan and budgets (``doc/grade_1000.rst``) against the
baseline run ``g_base``, before the first change for the grade. Rows A1 to A4
are the findings on the plan of the compact outline (release 3.0), and rows
A5 to A13 come from a review of that plan (``doc/compact.rst``) and its
scripts against the trial runs ``c_a`` to ``c_c`` at placement and global
route, before the first routed layout of the outline. Rows M1 to M5 are the
findings on the plan of release 3.1, the metal-only change of the compact
outline's defaults, and rows E1 to E9 come from a review of that plan
(``doc/compact_eco.rst``) and its scripts against the first trial patch of run
``release_3_1``, which had been routed but not yet signed off. Rows P1 to P4 are
the findings on the plan of release 4.0, the power recovery of the compact
block, and rows L1 to L8 come from a review of that plan
(``doc/low_power.rst``) and its RTL patches against release 3.1's sign-off
data, after synthesis and before the first layout of release 4.0.

A serious finding loses or corrupts data, stops the block or misses a target,
and each names a testbench run (``+test=NAME``), a model or a layout report
that fails without its fix. The status column gives the latest run of each check; a pass there shows the fix in place, and only the protocol models were also run with the fix taken out. Run ``release`` is the whole sign-off of commit bc94578 (``runs/signoff_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - After idle the packet input clock gate is off. The first descriptor
       arrives with ready high, so the neighbour counts the transfer, but the
       block never captures it.
     - serious
     - The input gate is enabled by ``pkt_desc_valid`` and the registered
       ready straight from the port, and that path is timed against the gated
       clock.
     - ``bursts`` (idle gaps before bursts, first descriptor of each burst
       checked)
     - passes (sign-off bench, run release)
   * - R2
     - Every profile dependent, with round trips of 600 ns and 300 ns. First
       responses bunch, second requests hold both link slots for 60 packet
       cycles, the builder stalls and about 57 link slots are lost, leaving
       76% of full rate.
     - serious
     - New requests are written into the request log at once and their tags
       queued, and the arbiter reads the log for the queue head. The
       specification derives the spread under which full rate holds.
     - ``mixed`` (round trips 100 ns to 600 ns) and ``workload``, both on
       ``packets_per_kcycle``, and ``exhaustion`` beyond the bound
     - passes, 1000 per 1,000 (sign-off bench, run release)
   * - R3
     - A packet with no second search reuses a ROB entry whose second half
       still holds an earlier packet's valid second-search hits, and the
       result shows them.
     - moderate
     - A completion with no second search writes both halves, the second
       with its valid bits clear.
     - ``bursts`` (a dependent and then a plain packet on every ROB entry)
     - passes (sign-off bench, run release)
   * - R4
     - Two first responses of dependent packets and one allocation in one
       packet cycle need five tag-context accesses in four slots.
     - moderate
     - The stage bit is kept in the per-tag flops, and the tag context is
       written only at allocation (2 reads, 1 write).
     - ``matcher_pipeline`` model, ``workload``
     - passes (``workload`` in sign-off bench, run release; model at commit
       0a16ae6)
   * - R5
     - An out-of-phase ``div_sync`` repeats a phase for extra core cycles.
       Phase-keyed events repeat: a descriptor takes two tags, results are
       lost and a response frees its tag twice.
     - serious
     - ``phase_valid`` is low in held cycles and qualifies every phase event
       and every macro ``ce_in`` (extended by S5). ``STATUS[0]`` records the
       pulse.
     - ``phase`` (pulses at each out-of-phase position under full traffic)
     - passes (sign-off bench, run release)
   * - R6
     - ``rst_n`` in mid-traffic clears the tags. An answer to a request sent
       before the reset arrives 300 ns after the release with a matching
       generation and is taken as a new packet's result.
     - serious
     - After ``rst_n`` the block drains with ready low and every response
       dropped (length fixed by S1).
     - ``resets`` (``rst_n`` in mid-traffic with late answers to earlier
       requests, then a descriptor in the first cycle after the drain)
     - passes (sign-off bench, run release)
   * - R7
     - Four sends use every value of a 2-bit generation. A tag freed after
       four timeouts is reused, or its second search sent, with the first
       send's generation, and a late first answer is accepted.
     - serious
     - The generation has 4 bits and is never reset. A tag with a timed-out
       send stays off the free list until ``DRAIN_LIMIT``.
     - ``link_protocol`` model (one dependent tag, four sends per search,
       then reallocation, with variants ``link_gen2`` and
       ``link_no_quarantine`` that must fail), ``replay`` (held and late
       answers)
     - passes, variants fail as they must (make model)
   * - R8
     - ``rst_ring_n`` clears the ring side of a toggle handshake. The core
       sees a toggle and carries out an all-zero command.
     - moderate
     - Four-phase request and acknowledge with 0 as idle. The core acts only
       on a rising request. A command in progress at ``rst_n`` runs after the
       drain.
     - ``ring`` (``rst_ring_n`` in mid-command), ``resets`` (``rst_n`` in
       mid-command)
     - passes (sign-off bench, run release)
   * - R9
     - ``rst_n`` kept the registers, so after power-up ``TIMEOUT`` is random.
       A gate-level run from a random start resends every packet, and the
       counters have no defined value.
     - moderate
     - The registers return to their defaults on ``rst_n``. The counters are
       cleared by a sweep during the drain.
     - ``signoff gatesim`` (random starts and all ones), ``resets`` (counters
       read after reset)
     - passes (sign-off gatesim, run release)
   * - R10
     - The dividers have no reset and only hold on an out-of-phase pulse. In
       a four-state run they stay unknown, the divided clocks have no edges
       and the port controls stay unknown.
     - moderate
     - While ``rst_n`` is asserted ``div_sync`` loads the dividers and the
       phase counter. Every testbench run pulses it during reset.
     - ``four-state reset simulation``
     - passes on RTL and routed netlist (run release)
   * - R11
     - In scan mode the muxes feed the raw core clock into the divided
       trees, which then clock 120 ps to 130 ps early at SS and fail hold from
       divided to core registers at FF.
     - moderate
     - The test inputs of the divided muxes take the core clock after the
       matched delay.
     - ``clock tree report`` (scan mode), ``signoff slack, scan mode, FF
       corner``
     - passes (run release)
   * - R12
     - The last response before idle fails its CRC. With the per-tag state
       gated by the request path the timeout never fires and the ROB head
       blocks. Ungated, about 4,350 flops clock in idle and the 15% target
       fails. The E1 capture cannot use a registered enable.
     - serious
     - The per-tag state has its own gate, enabled while any tag is busy or
       held. The free list is gated on allocation or free. The core receive
       register is ungated.
     - ``bursts`` (bad CRC-16 or a lost answer on the last response before
       idle, recovered by the timeout), ``idle-power measurement``
     - passes, idle 6.3% (run release)
   * - R13
     - The divided trees carry the divider flop and a buffer (99 ps with
       SLVT, 161 ps with RVT at SS), so the skew to the core tree at every
       crossing starts above 80 ps.
     - serious
     - The generated clocks are taken at the mux after the divider flop, the
       core clock passes a matched delay, clock cells are SLVT, and the
       latency is budgeted per segment.
     - ``clock tree report`` (skew at crossings, SS and FF),
       ``signoff slack, func mode, FF corner``
     - passes, 20.6 ps at most (run release)
   * - R14
     - The farthest packet port register is about 330 um of clock path from
       the south pin. With LVT clock cells the divided tree reaches about
       465 ps against the 420 ps limit.
     - moderate
     - SLVT clock cells, and west and east pins kept about mid-height.
     - ``clock tree report`` (insertion delay)
     - passes, core tree 330.7 ps and divided trees 335.5 ps at most (run
       release)
   * - R15
     - With a synthesized area 13% under the estimate, 52% utilization at
       1:1.5 gives a core lower than the 264 um that a column of three
       256x128 macros needs.
     - moderate
     - Utilization stays at 52%, counted as cell and macro area over core
       area with the halos left out, and a column taller than the core is
       restacked. At RTL freeze the core is 185.7 x 278.6 um, and the column
       of three 256x128 macros (264 um) fits without restacking.
     - ``floorplan check`` (CI: macro fit, utilization, pin sides), sign-off
       goal ``die_area_um2`` at most 54,000
     - passes, 51.99% at 1:1.500, die 53,785 um2 (run release). The earlier
       release run of commit f53deb8 counted the halos and came out at
       43.77% by this rule (63,681 um2 of die), which the check now fails
   * - R16
     - Separate synchronizers release ``rst_n`` in the core, link and packet
       domains up to two packet cycles apart.
     - moderate
     - ``rst_n`` is synchronized once on ``clk_core`` and the divided domains
       are released from it at a fixed phase.
     - ``resets`` (a descriptor offered through the drain is taken in the
       first packet cycle), and assertions in ``tsq_clocks`` that the packet
       and link domains leave reset at the core's edge and never before it
     - resets run passes with the assertions; a copy of the RTL that frees
       the packet domain one packet cycle late fails it
   * - S1
     - ``TIMEOUT`` is raised to 3,000 ns and ``rst_n`` pulsed 100 ns after a
       send. A drain of one reset-default timeout ends about 1,150 ns after
       the send, a new packet takes the same tag, and the old answer at
       2,000 ns is returned as its result.
     - serious
     - The drain after ``rst_n`` is a fixed 256 ticks (5,120 ns), longer than
       the largest ``DRAIN_LIMIT``, and does not depend on ``TIMEOUT``.
     - ``resets`` (``TIMEOUT`` raised to 200 ticks, ``rst_n`` in mid-traffic,
       late answers up to 2,800 ns after the reset), ``link_protocol`` model
       (variant ``link_short_drain`` must fail)
     - passes (commit 0a16ae6; make model)
   * - S2
     - A first search times out and its resend is already read from the log
       under the old generation when the late answer arrives. The answer
       starts the second search, the resend follows with a newer generation,
       and its answer is taken as the second-search result.
     - serious
     - The generation advances when a send is queued, in one step with the
       response check, so any later answer to the old send is stale.
     - ``link_protocol`` model, ``replay`` (answer within a few cycles of
       its timeout)
     - passes (commit 0a16ae6; make model)
   * - S3
     - ``rst_link_n`` is held for 5 us while the PHY retrains. Requests in
       flight time out and are resent into an idle framer until all four
       sends are used, and the packets complete with an error although the
       link returns.
     - moderate
     - The link reset state reaches the core. While it is active nothing is
       sent and every age and attempt count is held. Timeout and resend
       recover after the release.
     - ``resets`` (``rst_link_n`` held 5 us under traffic, no search
       abandoned)
     - passes (sign-off bench, run release)
   * - S4
     - After ``rst_n`` software restores the registers. One write waits for
       the core during the drain and a second arrives 100 ns later. The node
       has no queue, so the second is lost or overwrites the first, and the
       block runs with a wrong value and no error.
     - serious
     - Every command is answered in place (accepted or busy) and its
       completion read by a poll. A command that arrives while one is held
       gets busy and leaves the held one intact.
     - ``resets`` and the bring-up of every run (a command held through the
       drain, then busy replies), ``ring``
     - passes (sign-off bench, run release)
   * - S5
     - ``phase_valid`` stopped only phase-decoded enables and ``ce_in``. A
       response whose macro read falls in a held cycle meets the previous
       response's tag context, its hits go to the wrong ROB entry, and its own
       entry is never marked done, so the output stops for good.
     - serious
     - ``phase_valid`` stalls the whole core pipeline. In a held cycle no
       register, valid bit, per-tag state, macro access or counter changes.
     - ``phase`` (pulses at every phase with responses in flight),
       ``matcher_pipeline`` model (variant ``matcher_no_repeat`` must fail)
     - passes (commit 0a16ae6; make model)
   * - C1
     - Every profile dependent, every first search hitting, round trips of
       560 ns and 600 ns. A second request never waits, so all waiting falls
       on first requests, and with no spare link slot their queue drains only
       through missed takes. In the worst arrangement found (a pattern of
       short and long first round trips repeating every 32 packets) first
       requests waited up to 158 ns and ``pkt_desc_ready`` was low in 245 of
       4,000 packet cycles on release 1.0. The interface promised full rate at
       40 ns of spread.
     - serious
     - None in the design. The queue holds about 30 tags more than the
       8-bit tag field has, where a smaller reserve (there is none) or 7 core
       cycles less latency would give about two. The specification and the
       interface now state the bound measured on the design, R + 2S up to
       610 ns in that arrangement and a constant round trip up to 620 ns, and
       that a queue of first requests drains only through missed takes.
     - ``spread`` (490 ns to 530 ns) and ``spread_short`` (595 ns to 600 ns)
       at full rate, ``spread_limit`` (560 ns to 600 ns, results correct
       with ``pkt_desc_ready`` falling)
     - the bound is restated, not met (run ``release_1_1``)
   * - C2
     - The specification counted a tag life of 2R + 33.75 ns and 253 usable
       tags. The free picker offers a tag two cycles after the ROB write and
       takes wait for phase 0, so the life is 2R + 40 ns, and all 256 tags are
       used. The measured limit (620 ns holds, 622.5 ns fails) fixes 40 ns.
     - moderate
     - The tag-life table has the picker's two cycles and the wait for
       phase 0, and the limit is derived from 256 tags.
     - ``tag_limit`` (every first search hitting, 620 ns, full rate)
     - passes (run ``release_1_1``)
   * - C3
     - Every profile dependent, 600 ns, twelve answers with a request CRC
       error. Each resend takes a slot that no spare slot gives back, and
       every later first request leaves a packet cycle later, so takes are
       missed once the spare tags are used up.
     - moderate
     - None in the design, because a resend needs a slot. The full-rate
       bound with every profile dependent is stated without resends.
     - None at full load. ``replay`` checks results under resends at a
       lighter load.
     - stated in the specification, section Round-trip spread
   * - C4
     - A checker of accepted against tagged descriptors that counts port
       transfers and clears with the core reset reads three after ``rst_n``
       in mid-traffic, because the packet input drops the descriptors it
       holds and one more transferred at the edge at which it enters reset.
     - moderate
     - The tag watch counts the buffer's own pushes, clears on the packet
       domain's reset and checks at most two.
     - ``make bench-checks`` (tag watch on the ``workload``,
       ``exhaustion`` and ``resets`` runs). It failed once, by hand, on a
       copy whose ``pkt_desc_ready`` ignores the second entry.
     - passes, but the ``resets`` run never has a descriptor in the buffer
       when the packet domain enters reset, so the clear is argued from the
       RTL and not exercised
   * - C5
     - The change of ``rob_space`` was described as a change of its data
       input. Its reset, enable and data are the same in both releases, and
       only its clock moves from the request gate to the ungated core clock.
     - minor
     - The ECO moves one clock pin. The lists of ungated registers in the
       specification and the pipeline document name the flag.
     - sign-off ``equiv`` and ``frozen`` (one clock sink changed), patch
       record
     - passes (run ``release_1_1``)

   * - G1
     - Every profile is dependent and the TCAM's round trip is 600 ns. The
       bench counts round trips in core cycles, so at 1 ns its workload runs
       at 480 ns and passes. At 600 ns, 256 tags over 2R plus about 32 core
       cycles allow about 830 packets per 1,000 packet cycles, and the ROB no
       longer covers one resend of the head packet.
     - serious
     - The round trip is a neighbour's delay that does not shrink with the
       clock. The grade states full rate up to 480 ns and about 208 Mpps at
       600 ns as a changed requirement, with measured figures.
     - extra run ``spread_limit +rtt_short=600 +rtt_long=600`` at 1 ns, with
       its rate recorded; the specification, interface and README
     - passes: 832 per 1,000 packet cycles at 600 ns with every result correct (``make extra-runs RELEASE=2.0``)
   * - G2
     - Full rate at 600 ns was called a memory derivative. It needs about 310
       tags, and the 128-bit response word has no spare bit for a ninth tag
       bit.
     - moderate
     - The plan and the interface say that it is not possible within this
       link interface.
     - the grade's sections of the specification and interface
     - stated
   * - G3
     - A 232 by 232 um die meets an area-only goal but not the 800 MHz
       grade's place on the chip.
     - moderate
     - The limits hold the die's width and height. The grade copies release
       1.1's pins shape for shape, and its configuration freezes ports, pins,
       pin order and outline against release 1.1's DEF.
     - sign-off goals ``die_width_um`` and ``die_height_um``, sign-off
       ``frozen``, ``make check-floorplan RELEASE=2.0`` (``--same-as``)
     - passes: all 1,345 pins in the same layer, shape, place and order (floorplan check, run ``release_2_0``)
   * - G4
     - The limit file called ``cells`` a ceiling on placed instances, but the
       size check reads it as the planned size.
     - minor
     - The comment says what the figure is.
     - sign-off ``size``
     - stated in the limits file
   * - G5
     - The plan keeps release 1.1's tree, whose core insertion was 330.7 ps.
       The baseline's latency report gives 389.8 ps late at one register,
       and the mean arrival that the reset budget uses is about 386 ps.
     - serious as raised
     - The late figures carry the 5% OCV derate, which is not insertion
       delay. ``make clock-report`` on the baseline gives 334.9 ps at SS
       (15.1 ps under 350 ps), so no tree change was made for it. The tree
       stays a watch item, with the report run on every layout of the grade.
     - ``make clock-report`` at CTS and on the finished layout of each grade
       run
     - passes: 334.9 ps in run ``g_base``, 337.8 ps (12.2 ps under) in run ``release_2_0``
   * - G6
     - The reset inputs meet their bound of one core period only after the
       repair at global route. At CTS ``rst_ring_n`` failed by 27.8 ps,
       because the placer put its synchronizer's first stage 194 um from its
       pin.
     - moderate
     - Each reset synchronizer's first stage is moved into the row next to
       its pin after global placement (``cells_at_pins``).
     - ``cts_timing.rpt`` and ``route_global_timing.rpt`` of the grade's runs,
       sign-off timing in both modes
     - passes: +64.6 ps at global route and +87.4 ps after the ECO in run ``g2``, was +16.0 ps
   * - G7
     - The plan's crossing and CRC budgets used the core clock's 30 ps
       uncertainty. A crossing takes the capture clock's, 60 ps into
       ``clk_link`` and 120 ps into ``clk_pkt``.
     - moderate
     - The plan gives 763 ps into ``clk_link`` (the CRC transmit path too) and
       703 ps into ``clk_pkt``.
     - path classes at global route and sign-off timing
     - corrected in the plan
   * - G8
     - The budgets assumed 100 ps of clock to output. The baseline's worst
       paths start at 121 ps (4.6 fF) and 157 ps (``u_issue/issue_word``, 10.6
       fF).
     - moderate
     - The plan budgets 120 ps, and 160 ps for start points with more than
       about 5 fF of load.
     - detailed paths at global route
     - corrected in the plan
   * - G9
     - The plan said flops stay RVT, but the repair swaps scan flops to LVT
       and SLVT (30 in the baseline), among them the start points of the
       counters' read-modify-write.
     - minor
     - The Vt policy allows the swap on setup-critical flops and counts it.
     - ``make vt-share`` and ``make hold-report`` on the grade's layout
     - corrected in the plan
   * - G10
     - Full rate at 480 ns holds only for a small spread of round trips. The
       800 MHz spread runs carry over in cycles: 448 to 480 ns loses it,
       476 to 480 ns holds it.
     - moderate
     - The grade states R + 2S up to 488 ns in the worst arrangement found
       and 496 ns for a constant round trip, with 480 ns for no spread.
     - extra runs ``spread_short``, ``spread_limit`` and ``tag_limit`` at 1 ns
     - stated: ``spread_short`` 1,000 and ``spread_limit`` 939 per 1,000 at 1 ns
   * - G11
     - Every limit counted in ticks shrinks in ns, because a tick is 16 core
       cycles (16 ns, not 20). The largest ``DRAIN_LIMIT`` is 4,080 ns and the
       drain after ``rst_n`` 4,096 ns, so a PHY that answers within 4,500 ns
       is allowed at 800 MHz but not here. The ROB's cover for one resend of
       the head is 197 ns spare at 480 ns and 43 ns short at 600 ns with the
       default ``TIMEOUT``.
     - serious
     - The grade's specification and interface give the tick, the longest
       answer time, the defaults and the ROB cover in ns, and that a
       ``TIMEOUT`` of 49 ticks or less restores one-resend cover at 600 ns.
     - the grade's sections of the specification and interface; ``resets``
       and ``replay`` at 1 ns in the sign-off bench
     - stated in the specification (Speed grade 1000) and the interface (Full-rate bound of the 1 GHz grade)
   * - G12
     - The plan named ``make signoff RELEASE=2.0``, which had no rule, so
       nothing would run the clock report, the SLVT share or idle power for
       the grade.
     - serious
     - ``grade_1000/grade.mk`` has ``signoff-2.0``, which runs every own check
       on the grade's run.
     - ``make signoff RELEASE=2.0``
     - passes: every own check ran in run ``release_2_0``
   * - G13
     - The plan's port row named a ``scan_in`` path "in shift", which is a
       functional path at 1 ns, and cited a run record that did not exist.
     - minor
     - The label is corrected, and the baseline's record is
       ``runs/grade_1000.rst`` (section Baseline, run g_base), which the plan
       and this row now name. The row had named a record that does not exist.
     - the run record
     - corrected
   * - A1
     - LOG2 and the two counter macros need 20.72 by 139.2 um, and no free
       height in four columns holds LOG2's 88 um, so a fifth column is
       needed. Five columns take 120.3 um of the 172.8 um core and leave
       52.5 um. A fifth column with a channel of its own needs four channels
       of 15 um (60 um), and channel shares would give a 13.1 um west
       channel.
     - serious
     - Five columns, E3 back to back with E2 and facing the centre, and
       three channels set as widths (15, 22.48 and 15 um). A second and a
       third arrangement go to global route beside the first.
     - the floorplan check (channel widths, halos, macro places); overflow
       and setup slack of each arrangement in ``runs/compact.rst``
     - passes: channels 15.000, 22.480 and 15.000 um (floorplan check, runs
       ``c_a`` to ``c_c``)
   * - A2
     - A 22.5 um centre channel holds 5,830 um2 of rows, and the per-tag state
       and field select are about 5,650 um2 of the 11,711 um2 finished in
       release 2.0, so the centre would be about 97% full before the free
       list, the ROB bits, the configuration, the clock root and the spares.
     - serious
     - Density is budgeted by region: the centre logic spreads into W2's and
       E3's gaps, about 10,500 um2 in all.
     - ``scripts/region_density.py`` at placement and global route of each
       arrangement; overflow and congestion in the run record
     - passes: centre 50% to 59%, W2's and E3's gaps 55% to 62% at global
       route (runs ``c_a`` to ``c_c``)
   * - A3
     - The packet and link pin spans were given as 208 and 200 um. The pin
       regions are 104 and 100 um, and the pins take about 98 and 66 um.
       W2's gap is about 74 um against 97 um in release 2.0, so part of the
       packet region faces macros.
     - moderate
     - The plan states the 104 and 100 um regions, centres the edge columns'
       gaps on mid-height and compares W2's gap with release 2.0's.
     - the floorplan check (pin regions, gaps); global-route congestion at
       the west edge
     - passes (floorplan check); no overflow at the west edge at global route
   * - A4
     - At 60.1% the compact outline breaks the 52% starting utilization, and
       a floorplan check that holds 52% fails.
     - moderate
     - The 60% starting utilization (59% to 61%) is a changed requirement of
       the compact outline, stated in the specification, the interface
       document and the README. The floorplan check holds 60% for it and 52%
       for the other releases.
     - the floorplan check; the specification's section Compact outline
     - passes: 60.06% (floorplan check, run ``c_a``)
   * - A5
     - ``rst_ring_n`` lost its port buffer in run ``c_a``. The timing-driven
       placer had put a buffer between the pin and the synchronizer's first
       stage, so the port buffering added none. After the first stage moved
       next to its pin, the repair removed that buffer, and the pin drove the
       flop directly, which sign-off's electrical check fails.
     - serious
     - Placement removes any buffer between a pin that ``cells_at_pins`` names
       and its moved cell, so that the port buffering puts one at the pin.
     - sign-off ``electrical`` (port buffers); the placement log's removal
       lines
     - passes: every reset pin has its port buffer and sign-off ``electrical`` passes in run ``release_3_0``; no run after the fix had a buffer to remove, so the removal itself has not run on a layout
   * - A6
     - The hand-off SDC files sourced the sign-off machine's helper and read
       ``CORE_PERIOD_PS`` from the environment, so a plain timer session with
       the hand-off set alone stopped at the first line.
     - serious
     - Each mode's SDC is written by the static timer from the finished
       layout with every value resolved, and ``make handoff-check`` times it
       in a plain session against sign-off's worst slacks. Every release's
       sign-off target runs it, and the integration notes and release notes
       say that the sets of releases 1.1 and 2.0 change.
     - ``make handoff-check`` on each release's run
     - passes: ``make handoff-check`` on runs ``release_1_1``, ``release_2_0`` and ``release_3_0``, and it failed on a set with one output delay moved by 1 ps
   * - A7
     - CI ran no step of the compact outline, though the plan said that it
       checks the floorplan and runs the early sign-off on its placement.
     - moderate
     - CI runs the lock and design groups, the flow through global placement,
       the floorplan check and ``signoff run --early`` with ``RELEASE=3.0``.
     - the CI log
     - passes: CI on a clean clone ran the compact outline's lock, design, exceptions, flow to placement, floorplan check and early sign-off (18 of 18 steps passed)
   * - A8
     - The spare check required every spare input on its group's tie net, so
       the first metal-only change that uses a spare would fail the
       floorplan check and ``make signoff``.
     - minor
     - A gate whose inputs are on other nets counts as used and is reported.
       An input on no net still fails.
     - ``tests/scripts/test_check_floorplan.py`` (a used spare passes, an
       open input fails)
     - passes (``make own-test``)
   * - A9
     - 87 groups of eight are 696 cells, about 0.87% of the cells expected at
       the finish, or 0.76% counting the gates alone, and the check accepted
       0.5% to 2%.
     - minor
     - The grid is 17.28 by 14.40 um, which gives about 106 groups, and the
       check holds 0.8% to 1.5%.
     - the floorplan check's spare line on the finished layout
     - passes: 848 spare cells, 1.06% of 80,227 (floorplan check, run ``release_3_0``)
   * - A10
     - The tree builder's step that gives each macro column its own SRAM
       clock net read the old column list, so in run ``c_a`` one net took
       ROB0 and ROB1 in W1 with ROB2 in W2, and another LOG0 and LOG1 in E1
       with LOG2 across the east channel.
     - minor
     - The columns come from the macro plan where the settings give one.
     - the SRAM clock lines of the tree step's log; the clock report
     - passes: one SRAM clock net for each column and root net in run ``release_3_0``, and ``make clock-report`` passes
   * - A11
     - The pin mover rounded the 9.72 um shift down to 9.664 um, so the top
       packet pin's shape ended 16 nm above the 104 um region, and its check
       looked at pin centres only. The pin file's header hashed the whole of
       release 2.0's DEF, so a change away from the pins failed the check.
     - minor
     - The shift is 9.728 um (152 M6 tracks), the check holds pin shapes, and
       only the PINS section is hashed. Pins within 10 um of a corner keep
       their distance from it, and the rest keep their offset from the middle
       of their edge.
     - ``make compact-pins-check``; the floorplan check
     - passes: ``make compact-pins-check`` and the floorplan check in run ``release_3_0``
   * - A12
     - The density script took a column's east edge from the last macro that
       it sorted, not the widest, which put release 2.0's W2 at 42.47 to
       63.19 um though its profile tables reach 79.72 um.
     - minor
     - The column's edge is the largest over its macros.
     - the density script on release 2.0's placement
     - passes: release 2.0's W2 now reads 42.47 to 79.72 um
   * - A13
     - The plan said that every north pin moves with the middle of the edge,
       that buses cross W2's macros on M6 and M7, that release 2.0's centre
       channel was 34.5 um wide, and that the E gaps are centred on the link
       pins. Sixteen ``ring_in_data`` pins kept their place, only M6 crosses
       the macros westward, release 2.0's centre was 38.5 um wide beside the
       profile tables and 55.1 um above them, and the link pins are centred
       at 148.8 um, so 50 of them face LOG0 and RET0.
     - minor
     - The plan is corrected, and the pin mover now moves the ring pins with
       the middle of the edge.
     - the plan
     - corrected in the plan

   * - M1
     - Release 1.1's patch rule applies every ``eco/*.patch`` to the copy that
       releases 1.1, 2.0 and 3.0 are built from. A patch of release 3.1 there
       gives release 1.1 a ``TIMEOUT`` of 1,300 ns, changes the DEFs of 2.0
       and 3.0, and leaves the ECO empty, since its base already holds the
       new values.
     - serious
     - Release 3.1's patches are in ``compact_eco/``, applied by their own
       rule to a copy of release 3.0's sources, and release 3.0's DEF is held
       to its hash (c1762c41) before the patch and again inside the layout
       stage.
     - the rebuilt DEFs of releases 1.0 to 3.0 against their hashes; the
       patch's list of changed registers (``spare_patch.json``)
     - passes (run release_3_1)
   * - M2
     - A ``TIMEOUT`` of 65 ticks (1,040 ns) gives a dependent head packet with
       one resend 2,059 ns at 480 ns, against the 2,048 ns that the reorder
       buffer covers, so ``pkt_desc_ready`` falls.
     - serious
     - ``TIMEOUT`` takes 64 ticks (2,043 ns), ``DRAIN_LIMIT`` 160 ticks.
     - the specification's cover table for release 3.1; the ``rob_cover``
       case in the ``resets`` run
     - passes at 64 (ready never low); with 65 planted ready falls at 6
       packet edges (simulator run on a private copy)
   * - M3
     - A testbench that takes its expected defaults from the RTL package lets
       a wrong value (56, say) pass synthesis, the ECO, equivalence and the
       testbench.
     - serious
     - The testbench states 64 and 160 itself, and the sign-off plants 52,
       128, 63 and 159 in the copy's package as faults.
     - sign-off ``faults`` of ``kumasi_tsq_3_1``
     - passes, faults 4 of 4 (clean clone, run release_3_1)
   * - M4
     - A resend window of 16T to 16T + 16 core cycles rejects a correct
       design: a send registered just after its group's sweep expires at
       16T + 18, and the resend then waits for a link slot.
     - moderate
     - The window counts the issue latency that the testbench states
       (16T + 10 to 16T + 28, see E5).
     - ``resend_default`` case, on the design and on the planted faults
     - passes (1,036 to 1,048 cycles over 40 runs); 52 and 63 fail it
   * - M5
     - A ``DRAIN_LIMIT`` write of 60 held through ``rst_n`` was legal with the
       old ``TIMEOUT`` of 52, and with the new default of 64 it leaves
       ``TIMEOUT`` above ``DRAIN_LIMIT``.
     - minor
     - The interface document and the integration notes order the writes:
       ``TIMEOUT`` first, and both again after the drain.
     - the interface document, section Defaults by release
     - written
   * - E1
     - The first trial tapped the reset copy ``net4226``, an INVx1 44 to 75 um
       from the spare gates, because the tap's cost counted distance to any
       pin of the net and ruled out copies routed on M4. The net went from 2
       to 9 pins and from 2 to 96 um of wire, its slew reached 347 ps against
       the 320 ps limit at 10 pins, and the stage passed, since it printed
       only the slack table.
     - serious
     - The tap's cost counts the distance from the net's driver to every gate
       and one um a load, copies routed on M1 to M4 qualify, and the stage
       fails on any slew, capacitance or fanout violation in either mode.
       The patch now taps ``net4177`` (an INVx2 2 to 6 um from the gates).
     - the stage's electrical count on run release_3_1; sign-off
       ``electrical``
     - passes (0 violations, run release_3_1)
   * - E2
     - The fault patches edited ``build/compact_eco/src`` in place. The copy's
       rule does not depend on the copy's own files, so make would never
       restore it, and the next synthesis would have taken the edited
       package.
     - moderate
     - The faults patch ``compact_eco/rtl.patch`` and remake the copy, and the
       copy is held to checksums taken when it was made: synthesis of release
       3.1 checks them first and fails on an edited copy.
     - ``make check-compact-eco-sources``
     - fails on a copy with one line edited, passes on the made copy
   * - E3
     - No check tied the routed netlist's reset values to 64 and 160. The
       testbench runs on the RTL, and equivalence proves the layout only
       against the release's own synthesis.
     - moderate
     - ``make reset-values`` holds the core reset high and reads the values
       that the routed netlist loads, against 64 and 160 written in the check.
       The patch script also fails on any set of changed registers but the
       five expected.
     - ``make reset-values``; its tests in ``tests/scripts/test_eco_checks.py``
     - passes on release 3.1's netlist, fails on release 3.0's (52 and 128)
   * - E4
     - No run showed that 64 ticks keeps the reorder buffer's cover at 480 ns,
       where the margin is 5 ns and two steps of the sum are estimates.
     - moderate
     - The ``rob_cover`` case: every profile dependent, a constant 480 ns round
       trip and eight withheld head answers, with ``pkt_desc_ready`` watched
       at every packet edge.
     - ``rob_cover`` in the ``resets`` run
     - passes at 64 (head 2,044 cycles, ready never low); 65 fails it
   * - E5
     - The resend window of 16T to 16T + 28 and the reuse window of about a
       tick accepted a ``TIMEOUT`` of 63 and a ``DRAIN_LIMIT`` of 158 to 162.
     - minor
     - The resend must leave 16T + 10 to 16T + 28 core cycles after its send,
       and the tag must be taken again 2,577 to 2,591 cycles after its last
       send, and 63 and 159 are planted as faults too.
     - ``resend_default``; sign-off faults ``timeout_63`` and
       ``drain_limit_159``
     - 63 and 159 fail the case (simulator runs), and sign-off's faults pass
       4 of 4 (clean clone, run release_3_1)
   * - E6
     - The router changed a net that the patch did not touch (a pin access of
       ``_045912_`` in the trial, a clock leaf's in the release run), while the
       plan said that only touched nets are routed again.
     - minor
     - After the stage every net is compared with release 3.0's DEF, and the
       build fails on a changed net outside the touched list unless
       ``compact_eco/moved_nets.txt`` names it with a reason.
     - ``scripts/net_changes.py`` in the layout rule; its tests
     - passes on run release_3_1 (one listed clock leaf moved on M1 to M3)
   * - E7
     - The tap's layers, the touched nets' layers and the frozen table were
       three separate lists.
     - minor
     - One list in ``compact_eco/compact_eco.mk`` feeds the tap choice and the
       net check, and the frozen table lists the layers above it.
     - ``scripts/net_changes.py``; sign-off ``frozen``; ``make mask-compare``
     - passes (run release_3_1)
   * - E8
     - Only release 3.0's DEF was held to a hash. The stage starts from its
       database and the mask comparison from its GDS.
     - minor
     - The stage writes the DEF of the database that it loads and compares it
       with the committed hash before any change. The GDS carries the time it
       was written, so it is not hashed, and it is written from the held DEF.
     - the stage's base check
     - passes (run release_3_1)
   * - E9
     - Capture patterns made for release 3.0 expect the old values in the five
       flops, the ``ID`` is unchanged, and the documents named a section that
       did not exist and still gave only 52 and 128.
     - minor
     - The integration notes say that capture patterns must be made again and
       how to tell the releases apart; the specification has section Release
       3.1, and the interface document its defaults by release.
     - the documents
     - written; no run covers capture patterns in this project
   * - P1
     - Per-tag gates open only at allocate, send, answer, tick and free. A tag
       that is busy when ``rst_n`` is asserted keeps its busy, age and attempt
       bits while the free list is refilled, times out during the drain,
       completes at a stale reorder buffer index and sends a stale result.
     - serious
     - The enable of every new gate includes the core domain's synchronous
       reset, so every gated register takes its reset value at each
       ``rst_n`` and after power-up.
     - ``reset_busy`` case in the ``resets`` run; the four-state reset check;
       sign-off fault ``tag_gate_no_reset``
     - passes (sign-off bench and faults 4 of 4, run release_4_0; ``make reset-x`` on its netlist)
   * - P2
     - The first plan timed the macro gate's enable to the falling edge. The
       ICG checks it against the rising edge at its own clock pin, about
       75 ps before the macro's.
     - moderate
     - The plan budgets the gate's delay and setup against the rising edge,
       with the registered access decode as the fallback.
     - setup of the ``macro_gate`` class at placement and at sign-off
     - passes: ``macro_gate`` +113.3 ps after the tree and +143.5 ps after the ECO stage; sign-off setup +74.9 ps (run release_4_0)
   * - P3
     - The macro models drive read data unknown after every edge without a
       read, so part of a measured saving could be the model's.
     - moderate
     - Release 3.1 and release 4.0 are also measured with models whose read
       data holds, and the power report gives the difference.
     - ``make power-model-effect``; the power report
     - measured: 0.39 mW on release 3.1 and 0.24 mW on release 4.0; about 0.31 mW of sign-off's 28.28 mW saving (run release_4_0, ``runs/low_power.rst``)
   * - P4
     - Only the idle figure with the macros was named, which is always the
       kinder one.
     - minor
     - The target stays idle standard-cell power at most 15% of the sustained
       window, and the figure with the macros is reported beside it.
     - the idle power check
     - passes: 7.1% idle for the standard cells, and 8.2% with the macros' own power reported beside it (run release_4_0)
   * - L1
     - The SRAM gate sat on the SRAM tree in the macro's place, under the
       tree's leaf buffer, so each macro clock would come one gate delay
       (about 75 ps) later, against the 25 ps lead that the macros' 50 ps of
       hold needs. Hundreds of hold cells would follow, and the clock report
       looked only at registers.
     - serious
     - An SRAM net that feeds only SRAM gates gets no tree: its buffer
       drives the gates straight, and the gate's delay takes the place of
       the leaf buffer. The clock report also gives the macros' arrival.
     - the tree stage's SRAM branch latencies against their aim; hold cells
       on SRAM inputs against release 3.1's 1,087
     - passes: SRAM branches 168 to 185 ps from the mux against an aim of 174 ps; SRAM lead on the core registers 20.7 ps at SS; 1,787 hold cells in all against release 3.1's 3,065 (run release_4_0)
   * - L2
     - The power figure can fall without a real saving where the models'
       unknown read data stops toggling, and no run measured release 4.0 with
       holding models.
     - moderate
     - Each release is measured with both models by the project's own window
       power run, and the report states the effect.
     - ``make power-model-effect`` on releases 3.1 and 4.0
     - measured on both releases (run release_4_0, ``runs/low_power.rst``)
   * - L3
     - No run makes a deferral, so a group enable without its deferral term
       passed all 17 bench runs.
     - moderate
     - A case resets the link just after a first answer that chains, and
       checks the deferred second request after the release.
     - ``link_defer`` case in the ``resets`` run; sign-off fault
       ``tag_gate_no_defer``
     - passes; the fault fails the ``resets`` run (sign-off faults 4 of 4, run release_4_0)
   * - L4
     - The expected total was 85.9 mW, a margin of 4.1 mW and not about 5,
       and the clock network was given as 7.67, 7.29 and 7.27 mW.
     - minor
     - The plan gives the total and margin, with the clock network as
       sign-off's group.
     - the plan
     - corrected in the plan
   * - L5
     - The planted faults and the bench additions were not yet in the
       sign-off configuration.
     - moderate
     - Four faults are planted in ``kumasi_tsq_1000_lp`` and the bench patch
       is committed with the sources.
     - sign-off ``faults``
     - passes, faults 4 of 4 (run release_4_0)
   * - L6
     - A gated macro's read data holds, so a capture one cycle late passes
       with the locked models when the next cycle has no access.
     - moderate
     - The read watch runs the bench with strict model copies whose read
       data is unknown from the first ungated edge after a read. The capture
       logic itself is release 3.1's, unchanged.
     - ``make read-watch`` in the bench checks (a counter capture moved one
       cycle late fails it)
     - passes on release 4.0; a counter capture one cycle late fails it in all four runs (simulator runs on a private copy)
   * - L7
     - The enable slacks in the plan were release 3.0's, and the group gates
       had no fallback.
     - minor
     - The enables are timed by class at every stage. A group enable that
       cannot meet is split by event so that each term comes from a register.
     - ``macro_gate`` and ``tag_gate`` classes in the stage reports
     - passes: ``tag_gate`` +94.9 ps after the tree and +117.9 ps after the ECO stage (run release_4_0); no fallback needed
   * - L8
     - The 16 group gates join the ring of gates at the die centre, sized up
       to ICGx4.
     - minor
     - Kept: each group gate drives 320 registers, and the ring keeps their
       clock pins next to the root.
     - group tree latencies at the tree stage; density by region
     - kept: group branches 176 to 199 ps before balancing; centre channel at 51.9% at placement against 49.2% in release 3.0
