Kumasi-TSQ specification
========================

Kumasi-TSQ is the TCAM search sequencer of a router's packet processor. It
turns packet descriptors into search requests on a serial lookaside link,
matches the responses, which return out of order, makes a second search for
dependent profiles and returns one result per packet in packet order. The
processor carries four of these blocks, one per lookaside channel. Each block
takes descriptors from the packet pipeline at its west edge, talks to the
lookaside PHY at its east edge and is configured over a register ring that
passes its north edge.

The block is one flat level, ``kumasi_tsq``, in ASAP7. It holds 14
single-port SRAM macros and about 50,000 placed instances (estimate). A single
level was chosen because the whole block fits one sign-off run, and flat
timing then needs no abstracts. A check of flat timing across a hierarchy
therefore does not apply: sign-off times the one level whole, with the
SRAMs as the only abstracts.

A descriptor (a 512-bit field vector, a packet ID and a profile) enters at the
packet rate. The request builder reads the profile tables, forms a key of up to
``NUM_SELECTORS`` 16-bit fields and keeps 16 further fields for a second key.
The tag allocator gives the packet one of 256 tags, and the request is written
into the request log at that tag. The issue arbiter sends one request word per
link cycle through the transmit framer. The receiver checks each response, and
the matcher reads the tag's context. For a dependent profile the chainer forms
the second key from the first hit index and the retained fields and sends it
ahead of new work. Each result waits in the 512-entry reorder buffer (ROB)
until every earlier packet's result has left.

Ports, word formats, registers and the observable effect of each reset are
given in the interface document, and are not repeated here.

Rates and throughput
--------------------

The core clock runs at four times the packet rate, so each macro can be
accessed four times per packet, once per core cycle. The link runs at twice the
packet rate.

============  ========  ===========================================
Clock         Rate      Work per packet cycle
============  ========  ===========================================
Packet        200 MHz   one descriptor in, one result out
Link          400 MHz   two request words out, two response words in
Core          800 MHz   four accesses to each macro
============  ========  ===========================================

A packet needs at most two searches, so with every profile dependent the link
has no spare slot. Sends leave in the priority order given in the interface
document (second requests, resends, then new requests). New requests must not
leave link slots idle while a burst of second requests is served. The builder
therefore writes each new request into the request log at its tag as soon as
it is built, and pushes the tag into a new-request queue. The issue arbiter
reads the log for the head of the queue whenever a link slot has no second
request or resend. The queue never holds more entries than there are busy
tags, so it is a FIFO of 256 tag numbers and needs no other storage.

Two figures are measured by the testbench:

======================  ==============  ========================================
Figure                  Run             Definition and limit
======================  ==============  ========================================
``packets_per_kcycle``  ``workload``    Descriptors accepted and results
                                        delivered (the smaller) per 1,000
                                        packet cycles in the sustained window.
                                        Must be 1,000.
``turnaround_cycles``   ``turnaround``  Largest dependent turnaround in core
                                        cycles, one dependent packet at a time.
                                        Must be at most 14.
======================  ==============  ========================================

The ``workload`` run makes every profile dependent and gives every search a
round trip drawn at random from 580 ns to 600 ns, so that responses return out
of order. A round trip is counted as the PHY sees it, from the ``clk_link_out``
edge at which the PHY samples a request to the edge at which the block samples
the response. The source is always valid and the sink always ready. The
``mixed`` run makes half of the profiles dependent, with round trips spread
from 100 ns to 600 ns, and must also keep full rate.

Tag pool
~~~~~~~~

Tags are handed out from a free list, in the way the cell store of a switch
port processor hands out buffer pointers from a free list that is sized above
what its path can hold ("IPP Signal Description", Working Note ARL-96-06,
section "Test Signals"). A tag is taken with its descriptor and is free again
once the free picker can offer it to the next descriptor. Takes happen only
in phase 0, so a tag's life is a whole number of packet cycles. For a
dependent packet with both searches hitting and the new-request queue empty,
the cycle counts follow from the pipeline document:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the tag life
     - Core cycles
     - Time
   * - Acceptance to the first request at the PHY
     - 12
     - 15 ns
   * - First round trip
     -
     - R
   * - Response to the second request at the PHY (turnaround)
     - 10
     - 12.5 ns
   * - Second round trip
     -
     - R
   * - Second response to the ROB write
     - 5
     - 6.25 ns
   * - ROB write until the free picker offers the tag
     - 2
     - 2.5 ns
   * - Wait for the next phase 0
     - 3
     - 3.75 ns
   * - Tag life
     - 32
     - 2R + 40 ns

The turnaround here runs to the PHY's sample, one link cycle after the edge
that launches the request, at which the interface document ends it (8 cycles).

The builder keeps no tag in reserve. It takes the head of the two-entry input
buffer in phase 0 only when the free picker offers a tag and a reorder-buffer
entry is free, so every one of the 256 tags and 512 entries can carry a
packet. A descriptor that arrives while no tag is free waits in the buffer,
and ``pkt_desc_ready`` falls once both entries are full. At most two accepted
descriptors are therefore without a tag at any time, which the tag watch
checks (``make bench-checks``).

At one packet per 5 ns the 256 tags cover 1,280 ns of tag life. With every
profile dependent, every first search hitting and one constant round trip,
full rate therefore needs 2R + 40 ns <= 1,280 ns, so R can be up to 620 ns
(run ``tag_limit``). The ``workload`` run needs fewer tags, because its TCAM
model returns no hit for about one first search in eight and those packets
make one search only.

The first descriptor after ``rst_n``, and the first that waits for a full ROB,
are taken at their first phase 0 and reach the PHY 12 core cycles after
acceptance (run ``first_request``), because the builder's ``rob_space`` flag
follows the ROB in every core cycle. In release 1.0 the flag was loaded only
while the request path was clocked, so both were taken one packet cycle late
and reached the PHY after 16 core cycles.

Round-trip spread
~~~~~~~~~~~~~~~~~

With every profile dependent and every first search hitting, the link carries
two requests in every packet cycle and has no spare slot. A second request is
sent in the link slot after its first response is matched, ahead of every
other send, so it never waits. When responses bunch, because the round trips
of successive sends fall, second requests take slots that first requests would
have used, and first requests queue. Such a queue does not drain by itself,
because no slot is spare: it drains only where responses thin out again or
where the builder misses a take for want of a tag, which leaves two slots
free. A waiting first request holds its tag, so every packet cycle of queue
adds a tag to the pool in use, and a queue left by one bunch can be deepened
by the next.

How deep the queue grows depends on how the round trips are arranged, not
only on their spread S. The spread runs use the worst arrangement found with
a queue model of the link and then in the testbench: time is cut into windows
of 32 core cycles, first searches get the short round trip and second searches
the long one for four windows, and both get the short one for two. With that
arrangement full rate held for R + 2S <= 610 ns and was lost above it, the
same on release 1.0 and 1.1:

================  =====  ==============  ======================  ======================
Round trips       S      Largest first   Packet cycles with      Run
                         request wait    ``pkt_desc_ready`` low
================  =====  ==============  ======================  ======================
490 to 530 ns     40 ns  105 ns          0 of 4,000              ``spread``
500 to 540 ns     40 ns  245 ns          125 of 4,000            ``spread``, changed
                                                                 round trips
595 to 600 ns     5 ns   40 ns           0 of 4,000              ``spread_short``
590 to 600 ns     10 ns  83 ns           59 of 4,000             ``spread_short``,
                                                                 changed round trips
560 to 600 ns     40 ns  158 ns          245 of 4,000            ``spread_limit``
================  =====  ==============  ======================  ======================

The rows with changed round trips were run with the plusargs of the testbench
(``+rtt_short``, ``+rtt_long``) on release 1.0 and are not in the sign-off's
list of runs.

Arrangements that bunch less lose less. The same two round trips of 560 ns
and 600 ns in short alternating groups missed no take or 20 in 4,000 packet
cycles, depending on where the groups fall, and a queue model with the two
drawn at random for each send missed a few takes in 100,000 packets. The
``workload`` run keeps full rate with random round trips of 580 ns and 600 ns,
because about one first search in eight has no hit there, which leaves spare
slots. Full rate at 600 ns with 40 ns of spread in every
arrangement is out of reach of the design: the worst arrangement found builds
a queue of up to about 30 first requests at 560 ns to 600 ns, which would need
about 30 more tags than the 8-bit tag field gives, where a reserve cut by two
tags or 7 core cycles less latency would free about two.

With half of the packets dependent, spread through the stream, and round trips
from 100 ns to 600 ns, the link carries 1.5 requests per packet cycle and has a
quarter of its slots spare, so a queue of first requests drains in the spare
slots and full rate holds (``mixed`` run). Outside these bounds the block stays
correct and lowers ``pkt_desc_ready`` (``exhaustion`` and ``spread_limit``
runs).

Each resend takes a link slot that would have carried a new request, and with
every profile dependent and every search hitting no spare slot gives it back.
The full-rate figures above therefore assume no resend. A tag that had a
timed-out send stays off the free list until ``DRAIN_LIMIT`` ticks after its
last send, and each such tag lowers the spare count by one for that time.

Reorder buffer size
~~~~~~~~~~~~~~~~~~~

A descriptor is accepted only when a tag and a ROB entry are both free. Results
leave in order, so a slow packet at the head of the ROB holds every later entry.
The ROB is sized so that full rate survives one resend of a dependent head
packet at the default ``TIMEOUT`` of 52 ticks. A timeout takes effect between
16 x ``TIMEOUT`` and 16 x ``TIMEOUT`` + 18 core cycles after the send.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step of the head packet
     - Core cycles
     - Time
   * - Acceptance to the first request at the PHY
     - 12
     - 15 ns
   * - Send until the resend is queued, at most
     - 850
     - 1,062.5 ns
   * - Resend queued until the PHY samples it, about
     - 10
     - 12.5 ns
   * - Resend round trip
     -
     - 600 ns
   * - Response to the second request at the PHY
     - 10
     - 12.5 ns
   * - Second round trip
     -
     - 600 ns
   * - Response to the ROB write and the output, about
     - 9
     - 11.25 ns
   * - Total
     -
     - 2,313.75 ns

All 512 entries can hold a packet, as all tags can, so they cover 2,560 ns of
arrivals, and about 246 ns (49 packets) are spare. Waiting of the head's first
request in a queue of first requests (section Round-trip spread) adds to the
head's time and, for the arrangements of the ``spread`` runs, still leaves
about 140 ns. Solving the same sum for the timeout, one resend keeps full rate
for ``TIMEOUT`` up to 63 ticks (1,260 ns). If you set it higher, a resend at
the head of the ROB can lower ``pkt_desc_ready`` for a while, and the block
stays correct. With every profile dependent and every search hitting, each
resend also takes a link slot that would have carried a new request, and no
spare slot gives it back (section Round-trip spread).

Clocks and modes
----------------

================  ==========================================  ==========  ====================================
SDC name          Source                                      Period      Used by
================  ==========================================  ==========  ====================================
``clk_core``      port ``clk_core`` (south)                   1.250 ns    core pipeline and all macros
``clk_link``      divide-by-2 of ``clk_core``, at its mux     2.500 ns    link port registers, framer, receiver
``clk_pkt``       divide-by-4 of ``clk_core``, at its mux     5.000 ns    packet port registers
``clk_ring``      port ``clk_ring`` (north)                   10.000 ns   ring node, asynchronous to the others
``clk_link_fwd``  generated on output port ``clk_link_out``   2.500 ns    reference of the link ports
================  ==========================================  ==========  ====================================

The divider flops run on ``clk_core`` and have no reset, so the divided clocks
never stop. The phase rule, the ``div_sync`` pulse and the held cycles are
specified in the interface document (section "Clocks and phase"). Inside the
block a ``phase_valid`` bit is low in every held cycle. It qualifies every core
register enable, every clock gate enable, every macro ``ce_in`` and every
pulse, so a held cycle stalls the whole core pipeline and keeps it aligned with
the macros. A testbench assertion checks in every core cycle that the phase
counter and the divider state agree.

The packet neighbour builds its own packet clock from ``clk_core`` and the same
``div_sync``, so no packet clock is forwarded. The link clock is forwarded on
``clk_link_out`` and the link ports are timed against it at the pin.

There are two modes:

========  ===============  =============  =====================================================
Mode      ``test_mode``    ``scan_en``    Clocking
========  ===============  =============  =====================================================
``func``  0                0              as above
``scan``  1                1              every clock mux selects the delayed core clock, and
                                          every register shifts on ``clk_core`` at 10 ns
                                          through the eight chains
========  ===============  =============  =====================================================

In ``scan`` mode the ring mux also selects the delayed core clock, and every
clock gate takes ``scan_en`` on its test enable, so no branch is gated during
shift. At the estimated 11,000 flops the chains hold about 1,375 flops each.

Clock root
~~~~~~~~~~

All clock structure sits at one root point at the die centre, fed by a trunk
from the ``clk_core`` pin on the south edge. The divide-by-2 and divide-by-4
flops each drive a test clock mux, and the generated clocks are created on the
mux outputs with no buffer in between. The core clock passes through a delay
matched to the divider flop's clock-to-output delay and then through an
identical mux, which takes the delayed clock on both inputs. The test inputs of
the divided muxes take the core clock after the matched delay, so the three
trees start together in both modes. The ring clock comes from its north pin
through a mux of its own, whose test input also takes the delayed core clock.
The clock gates follow the muxes near the root. The divider flops, muxes,
matched delay, clock gates and clock buffers are SLVT cells. SLVT cells must
stay within 28% of all cells, and RVT and LVT cells are free.

The matched delay is there because the divided clocks leave the root a flop's
clock-to-output later than the raw core clock would. Without it every
synchronous crossing starts with that offset, which takes most of the 80 ps
skew budget at SS and changes with the corner. With it the offset tracks the
divider flop across corners, and hold across the divider at FF stays within the
budget. The infrastructure document gives the cells of the root and their
delays from the kit's tables before placement. There the flop and the matched
delay differ by under 3 ps at every corner, and flop and mux together take
about 87 ps at SS against the 100 ps that the budget below allows.

The clock muxes are static, so ``test_mode`` must change only while the block
is in reset.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

The insertion delay limits are 350 ps on the core tree and 420 ps on the
divided trees. Skew must stay within 80 ps inside each domain and between the
core tree and a divided tree at every synchronous crossing, at SS and at FF.
The budget at SS:

===================================  ==========  ================
Segment                              Core tree   Divided trees
===================================  ==========  ================
Trunk from the pin to the root       50 ps       50 ps
Matched delay or divider flop        70 ps       70 ps
Clock mux                            30 ps       30 ps
Gates and distribution               200 ps      200 ps to 270 ps
Total                                350 ps      350 ps to 420 ps
Limit                                350 ps      420 ps
===================================  ==========  ================

The divided trees may use their extra 70 ps only at registers that no crossing
sees. The ring tree has no insertion limit, and its skew limit is the 80 ps
within its own domain.

Port timing
~~~~~~~~~~~

==========  =============================================  ===========  ============
Edge        Reference clock                                Input delay  Output delay
==========  =============================================  ===========  ============
West        ``clk_pkt`` at its mean arrival                2,250 ps     2,500 ps
East        ``clk_link_fwd`` at the ``clk_link_out`` pin   1,000 ps     1,000 ps
North       ``clk_ring``                                   5,000 ps     5,000 ps
South       ``clk_core``                                   500 ps       500 ps
==========  =============================================  ===========  ============

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
Setup uncertainty is 3% of each period and hold uncertainty 10 ps. In ``scan``
mode every port has 500 ps each way. The asynchronous reset inputs are bounded
like the ring handshake (see `Crossings`_).

Crossings
---------

``clk_link`` and ``clk_pkt`` are generated from ``clk_core``, so every transfer
between them and the core is synchronous and timed by static timing analysis.
Each transfer is captured at a fixed phase, one core period after it was
launched. This follows the switch port processor whose cell clock is a fixed
submultiple of its core clock and whose inputs are sampled once per cell time
at a set clock period ("IPP Signal Description", Working Note ARL-96-06,
sections "Other Core Signals" and "General Input Signal Timing").

=================  ==========================================  =====================================
Transfer           Launch                                      Capture
=================  ==========================================  =====================================
packet to core     packet edge at the start of phase 0         core edge at the start of phase 1
core to packet     core register loaded in phase 2             packet edge at the start of phase 0
link to core       link edge at the start of phase 0 or 2      core edge at the start of phase 1 or 3
core to link       core register loaded in phase 0 or 2        link edge at the start of phase 2 or 0
=================  ==========================================  =====================================

A register loaded in phase *k* captures at the edge that ends phase *k*. A core
register that feeds a slow domain changes again only after the slow edge has
sampled it. The issue register is loaded in phases 0 and 2 rather than 1 and 3,
because a held phase 1 would otherwise let it change one core edge ahead of the
link edge and the link would skip a word. The timing analysis checks each of
these paths between the closest pair of edges, which is one core period (1.25
ns) for setup and the same edge for hold. That is exactly what the design
needs, so no multicycle path is used. The 384-bit request and 512-bit
descriptor buses cross in this way every slow cycle. Their registers are placed
next to each other in the channels, so one core period is enough. A multicycle
path would be used only where the floorplan cannot bring the two registers
together, and then with a written reason and a testbench assertion on the
enable phase.

The ring node and the core exchange commands with a four-phase request and
acknowledge through two-flop synchronizers (``tsq_sync2``). Zero on both sides
is idle, and the core acts only on a rising request, so a ring reset that
clears the request never starts a command. The command and reply data are held
stable while the request or acknowledge is high. Because a synchronized
request cannot be used sooner than one core period after it enters the first
flop, the data and handshake paths are bounded by ``set_max_delay`` of
1.25 ns. The reset inputs enter only the first flop of their synchronizers and
are bounded in the same way.

Resets
------

The effect of each reset alone, as seen at the ports, is given in the interface
document (section "Resets"). Inside the block:

* ``rst_n`` is synchronized once on ``clk_core``. The packet and link domain
  resets are taken from that one signal at a fixed phase, so the three domains
  leave reset in the same packet cycle.
* ``rst_link_n`` is synchronized on the core clock and ``rst_ring_n`` on the
  ring clock. The link reset state also reaches the core (``link_down``),
  which then sends nothing and holds every age and attempt count.
* The divider flops have no reset. While ``rst_n`` is asserted the registered
  ``div_sync`` pulse loads them and the phase counter.
* After ``rst_n`` the block drains for a fixed 256 ticks, independent of
  ``TIMEOUT`` and its reset value. The counter macros are cleared by a sweep of
  their 128 rows, one row per packet cycle (640 ns), in the same window, and a
  ring command that reached the core waits until the drain ends.

Every register has a synchronous reset or none, because ASAP7 has no scannable
flop with an asynchronous reset. The synchronizers are built from plain flops
with the raw reset on the first flop's data input, so no asynchronous reset pin
is used anywhere. The profile tables are not reset. The tag generations return to 0, which the post-reset drain makes safe.

The drain covers every answer to a request sent before the reset. The last
request leaves the port 3 to 6 core cycles after the first ``clk_core`` edge
that samples ``rst_n`` low, before the release, and the PHY must answer within
``DRAIN_LIMIT`` ticks or never. The largest ``DRAIN_LIMIT`` is 255 ticks
(5,100 ns), and the drain is 256 ticks (5,120 ns), so the last possible
answer arrives at least one tick before the drain ends.

Units
-----

====================  ========================  ==========  =====================================================
Unit                  Module                    Domain      Function
====================  ========================  ==========  =====================================================
Clocks and resets     ``tsq_clocks``            root        Dividers, muxes, matched delay, phase counter,
                                                            ``phase_valid``, reset synchronizers
Packet input port     ``tsq_pkt_in``            packet      Two-entry skid buffer on ``pkt_desc_*``, registered
                                                            ready
Request builder       ``tsq_builder``           core        Captures the descriptor, reads the profile tables,
                                                            selects the key and retained fields, writes the
                                                            request log, queues the tag
Tag allocator         ``tsq_tag_alloc``         core        Free list of 256 tags in flops, per-tag state
                                                            (busy, stage, generation, send count, send stamp,
                                                            hold-off), timeout sweep
Issue arbiter         ``tsq_issue``             core        Second request, then resend, then queued new request
                                                            for each link slot
Transmit framer       ``tsq_framer``            link        CRC-32, idle words, ``lnk_tx_*`` port register
Receiver              ``tsq_receiver``          link, core  ``lnk_rx_*`` port register, CRC-16 check, transfer
                                                            to the core
Matcher               ``tsq_matcher``           core        Reads the tag context and per-tag state, drops stale
                                                            and corrupt responses, writes hits to the ROB
Chainer               ``tsq_chainer``           core        Forms the second request from the retained key and
                                                            the first hit index, writes it to the log
Reorder buffer        ``tsq_rob``               core        512 entries by packet sequence number, a lap bit in
                                                            each entry marks it complete, in-order read to the
                                                            output
Packet output port    ``tsq_pkt_out``           packet      Two-entry skid buffer on ``pkt_res_*``
Counters              ``tsq_counters``          core        Four 64-bit counters per profile, read-modify-write,
                                                            clear sweep
Ring node             ``tsq_ring_node``         ring        16-bit daisy chain, frame decode by hop count,
                                                            four-phase handshake to the core
Configuration         ``tsq_config``            core        Registers, command completion, profile table writes
====================  ========================  ==========  =====================================================

``NUM_SELECTORS`` is the sizing parameter, 16 to 20, planned at 20. Each
selector picks one of the 32 fields of the descriptor by a 5-bit index. The
retained fields are stored at the first search already placed in the second
key's layout, so the chainer only inserts the index and the header and never
reads the profile tables. The profile flags that a packet needs later are
copied into its tag context.

A few rules inside the units carry the protocol of the interface document:

* The stage of a packet (first or second search) is kept in the per-tag flops,
  so the tag context is written only at allocation.
* A tag's generation advances when a send is queued, in the same step as the
  check of any response to that tag. A late answer to the old send is then
  stale.
* Each search is sent at most four times, so the ROB head is never blocked for
  good.
* A packet that completes with no second search writes both halves of its ROB
  entry, the second half with its valid bits clear, because the macros have no
  write mask.

The link protocol and the matcher pipeline each have a model that is checked
before their RTL is written (``make model``). The protocol model document gives
what each model covers and leaves out.

Memories
--------

Every macro sits behind a wrapper with a behavioural model written by the
project. ``ce_in`` is low in every unused slot and whenever ``phase_valid`` is
low. A read returns data in the core cycle after it.

===============  ======================  =====  =============================  =========================================
Memory           Macro, wrapper          Count  Organisation                   Accesses per packet (of 4 per macro)
===============  ======================  =====  =============================  =========================================
Tag context      ``fakeram_256x64``,     1      tag to packet ID, ROB index,   3 reads (two responses, one
                 ``tsq_sram_256x64``            profile, flags                 timed-out send), 1 write
                                                                               (allocation)
Retained keys    ``fakeram_256x128``,    2      tag to 256 bits of the         1 write, up to 2 reads
                 ``tsq_sram_256x128``           second key
Request log      ``fakeram_256x128``     3      tag to the 384-bit request     1 build write, and 2 of chained write
                                                word                           or issue read
Reorder buffer   ``fakeram_256x128``     4      2 banks by entry bit 0, each   per macro: up to 3 writes, 1 read
                                                2 macros wide (first and
                                                second half)
Profile table    ``fakeram7_64x256``,    2      profile to key recipe, and     1 read, 1 configuration write
                 ``tsq_sram_64x256``            to retained recipe and flags
Counters         ``fakeram7_128x64``,    2      profile and counter index to   1 read-modify-write (2 accesses),
                 ``tsq_sram_128x64``            64-bit count                   1 ring read or clear, 1 sweep write
                                                                               during the drain
===============  ======================  =====  =============================  =========================================

The framer inserts the current generation and recomputes the CRC-32 at each
send, so a resend does not rewrite the log. Two responses and one timed-out
send can complete packets in one packet cycle, possibly in the same ROB bank,
so each ROB macro has three write slots and one read slot. The slots, phase by
phase:

.. list-table::
   :header-rows: 1

   * - Macro
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - Tag context
     - read for C
     - read for A
     - write at allocation
     - read for B
   * - Retained keys
     - spare
     - read for B
     - write from the builder
     - read for A
   * - Request log
     - spare
     - second-request write or issue read
     - write from the builder
     - second-request write or issue read
   * - Each ROB macro
     - write for A
     - output read
     - write for B
     - write for C
   * - Profile tables
     - descriptor read
     - spare
     - configuration read or write
     - spare
   * - Counters
     - increment read
     - sweep write in the drain
     - increment write
     - ring read or clear

A and B are the responses captured at the link edges that start phases 0 and
2, and C is a timed-out send. The pipeline and infrastructure documents give
the units' side of each slot. Read data is valid only in the cycle after a
read. When that cycle is a held one, the top level repeats the read through
the held cycles, and a write is never repeated.

The fakeram views are typical-only, so every timing and power figure that
passes through a macro is an estimate and is marked as one.

Dependent turnaround
~~~~~~~~~~~~~~~~~~~~

The turnaround runs from the link edge at which the response is captured (E0)
to the link edge that launches the second request. The response read slots of
the tag context and retained key macros are reserved, so no stage waits for a
slot. For a response in link slot A (slot B runs two phases later):

=====  =====  =============================================================
Edge   Phase  Event
=====  =====  =============================================================
E0     0      Link port register captures the response
E1     1      Core receive register captures it
E2     2      Tag context macro samples the tag, per-tag state registered
E3     3      Tag context, per-tag state, response fields and CRC-16 check
              registered
E4     0      Decision registered, retained-key macros sample the tag
E5     1      Second request registered in the chainer, per-tag state
              updated
E6     2      Request log written with the second request
E7     3      Issue register loaded
E8     0      ``lnk_tx`` launches the second request
E10    2      The PHY samples it
=====  =====  =============================================================

The turnaround is 8 core cycles to the launching edge and 10 to the PHY's
sample, against the limit of 14, when no held cycle intervenes. The pipeline
document gives each stage in detail.

Power and idle
--------------

Clock gates sit near the root of each tree, so an idle branch stops close to
its source. The gated branches are:

==========  ======================================================================
Tree        Gated branches
==========  ======================================================================
Core        request path, response path, output path, per-tag state, free list,
            counters and their macros, configuration registers, and smaller
            gates on the wide data registers (descriptor, recipe, key passes,
            queue entries, issue word, second-request word)
Link        ``lnk_tx`` port register
Packet      input buffer, output buffer
Ring        everything but the output register and the acknowledge synchronizer
==========  ======================================================================

Every core enable includes ``phase_valid`` (the counter read capture aside) and
every enable is timed against its gated clock. The per-tag state is enabled
while any tag is busy, held off the free list or just allocated, so timeouts
and drain limits still run when the link goes quiet. The free list is enabled
on an allocation or a free. The ``lnk_rx`` port register and the core receive
register are not gated, because the capture at E1 cannot wait for a registered
enable. The packet input gate opens on the port handshake itself
(``pkt_desc_valid`` with the registered ready, or the core taking the buffer
head), so the first descriptor after idle is captured in the same packet
cycle. The pipeline and infrastructure documents list every gate with its
enable.

The block is idle when the link carries idle words, no descriptor is offered,
the ring is idle and no tag is busy or held. Then only the dividers, the phase
counter, the gate enables, the synchronizers, the ungated registers (the
``lnk_rx`` port register, the core receive register, ``accept_ok``, the
builder's ``rob_space`` flag from release 1.1 on, the drain counter and the
macro read-repeat registers), the ring output register and the
tree trunks switch. Idle standard-cell power must be at most 15% of full load.
It is measured from the testbench's idle interval against the sustained window
of the same ``workload`` run.

Floorplan
---------

The macros stand in four columns, two on each side of a central area of
standard cells, with a channel between the columns of each side. The data flows
from west to east and back: descriptors enter at the west, requests leave and
responses enter at the east, and results leave at the west. W2 is split by a
gap at the height of the packet pins, so that the descriptor, result and ROB
buses between the west channel and the centre cross it on every routing
layer, and not on M6 alone.

::

                         north: ring ports, clk_ring
      +------+-------+------+-------------------+------+-------+------+
      |  W1  | west  | ROB3 |   centre          |  E2  | east  |  E1  |
      | ROB0 | chan. +------+   field select    | RET0 | chan. | LOG0 |
      | ROB1 | pkt   |      |   tag allocator   | RET1 | rx    | LOG1 |
      | ROB2 | ports  (gap)     ROB control     | TAG  | match | LOG2 |
      |      | ROB   +------+   configuration   | CNT0 | chain |      |
      |      | read  | PRF0 |   clock root      | CNT1 | frame |      |
      |      |       | PRF1 |                   |      |       |      |
      +------+-------+------+-------------------+------+-------+------+
                  south: clk_core, resets, div_sync, test pins

=====================  ===============  =====  ===========================  =============================
Macro (LEF)            Size (um)        Count  Instances                    Column
=====================  ===============  =====  ===========================  =============================
``fakeram_256x128``    16.72 x 84.0     9      ``u_rob0`` to ``u_rob3``,    W1 (ROB0 to 2), W2 (ROB3),
                                               ``u_retained0``,             E2 (RET), E1 (LOG)
                                               ``u_retained1``,
                                               ``u_log0`` to ``u_log2``
``fakeram_256x64``     16.72 x 42.0     1      ``u_tag_ctx``                E2
``fakeram7_64x256``    33.25 x 46.8     2      ``u_profile0``,              W2
                                               ``u_profile1``
``fakeram7_128x64``    16.72 x 21.6     2      ``u_counter0``,              E2
                                               ``u_counter1``
=====================  ===============  =====  ===========================  =============================

The sizes are those of the kit's LEF views. The macros take 17,177 um2. Each
macro has its signal and clock pins on M4 along one long side and a halo of
2 um all round, in which no standard cell is placed. The columns are:

======  ==================================  =================  ==================
Column  Macros, north to south              Width with halos   Height with halos
======  ==================================  =================  ==================
W1      ROB0, ROB1, ROB2                    20.72 um           264.0 um
W2      ROB3, gap, PRF0, PRF1               37.25 um           189.6 um and gap
E2      RET0, RET1, TAG, CNT0, CNT1         20.72 um           273.2 um
E1      LOG0, LOG1, LOG2                    20.72 um           264.0 um
======  ==================================  =================  ==================

Each column's pins face the channel beside it, so W1 and E2 are mirrored. The
port registers sit in the channels, which are at least 15 um wide. The request
log is at the east edge next to the framer, the retained keys and tag context
face the matcher and chainer, and the ROB faces the output path at the west.
In W2, ROB3 stands at the top of the core and the profile tables at the
bottom, and the gap between them takes the rest of the height. The counters
carry one read-modify-write a packet and the ring's reads, so they stand at
the foot of E2, where they cost the gap nothing.

==========  ========  ============  ================================================
Edge        Pins      Layers        Placement
==========  ========  ============  ================================================
West        770       M6            within 104 um about mid-height
East        515       M6            within 100 um about mid-height
North       36        M5, M7        anywhere on the edge
South       22        M5, M7        anywhere on the edge
==========  ========  ============  ================================================

West and east pins are on M6 because the edge columns block M4 beneath them,
and the port pins reach the channel registers over the edge columns. At one pin
on every second M6 track (0.128 um) the 770 west pins need 98.6 um, which fits
the 104 um span. The spans are kept about mid-height to shorten the divided
trees to the port registers.

Outline
~~~~~~~

The core is a rectangle with a width to height ratio of 1:1.5 and a starting
utilization of 52%. Utilization is the area of the standard cells and the
macros over the core area. The halos are not counted, because wires cross
them, and this is also how the router's own area report counts:

    A_core = (A_cells + A_macros) / 0.52

    W = sqrt(A_core / 1.5),  H = 1.5 x W

================================  ==================  ==============================
Quantity                          Estimate            At RTL freeze
================================  ==================  ==============================
A_cells                           8,000 um2           9,733 um2
A_macros                          17,177 um2          17,177 um2
A_core                            48,417 um2          51,750 um2
W x H                             179.7 x 269.5 um    185.7 x 278.6 um
================================  ==================  ==============================

The estimate assumed about 11,000 scan flops and 39,000 other cells. The
floorplan script rounds the core to whole sites and rows (185.760 x
278.640 um) and adds a 2.16 um margin on every side for the die (190.080 x
282.960 um, 53,785 um2). The outline is fixed from the synthesized area at RTL
freeze, and the die area must stay at or under 54,000 um2.

At that width the four columns take 99.4 um with their halos. The remaining
86.4 um is shared between the west channel, the centre and the east channel in
the ratio 25 : 40 : 35 (21.6, 34.5 and 30.2 um between the halos), and each
channel must be at least 15 um wide.

The three-high columns W1 and E1 need 264 um of core height. H falls below that
when A_core < 264^2 / 1.5 = 46,464 um2, which is when A_cells is under
6,984 um2. The utilization then stays at 52% and the columns are restacked
from each edge inwards. A column taller than the core passes its lowest macros
to the top of the next column of the same half, which faces the same channel,
and what that column cannot hold goes to a new column behind it that faces the
centre. Each column without a gap is centred in height.

Power grid
----------

===========  ================================================================
Layers       Use
===========  ================================================================
M1, M2       standard-cell rails
M5, M6       straps, with M5 also over the macros to reach their M4 supply
             pins
M7           sparse straps that join M6 to M8, which run the same way
M8, M9       mesh, with the block's supply pins on M9
M2 to M7     signal routing (nothing above M7; M1 is left to the cells)
===========  ================================================================

Static IR drop must stay within 3% on each rail. The check takes 3 mW in each
active 256x128 macro and 1.5 mW in each smaller one, 34.5 mW for all 14
macros, on top of the standard-cell power. The fakeram power figures are
typical-only, so the IR-drop result is an estimate. The 3% is this block's own
drop from its supply pins. The drop in the processor's grid above the pins adds
to it and is shared out at integration.

Speed grade 1000
----------------

The 1 GHz grade is release 2.0 of the block (commit 9701144, run ``release_2_0``), with ``clk_core`` at 1,000 ps. It
has the function of release 1.1 in core cycles, and the same ports, 14
macros, die (190.08 x 282.96 um), pin shapes and pin order as the 800 MHz
grade, so both grades drop into the same place on the chip. The pins are
copied from release 1.1's layout. Release 2.0 is laid out afresh from its own
synthesis, where release 1.1 is an ECO on the layout of release 1.0. It is
signed off with ``make signoff RELEASE=2.0`` into run ``release_2_0``, against
the configuration ``signoff/kumasi_tsq_1000.toml``.

Every figure that this specification gives in core cycles, link cycles,
packet cycles or ticks holds in the grade unchanged. A time that follows the
core clock is 1,000 / 1,250 = 0.8 of its value at 800 MHz. A time that
belongs to a neighbour does not follow the clock. The port budgets therefore
stay the same in ps and leave the block a smaller share of each cycle, and
the TCAM's round trip gives the grade a lower full-rate bound.

Clocks and rates of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SDC name
     - 800 MHz grade
     - 1 GHz grade
     - Setup uncertainty at 1 GHz
   * - ``clk_core``
     - 1.250 ns
     - 1.000 ns
     - 30 ps
   * - ``clk_link``, ``clk_link_fwd``
     - 2.500 ns
     - 2.000 ns
     - 60 ps
   * - ``clk_pkt``
     - 5.000 ns
     - 4.000 ns
     - 120 ps
   * - ``clk_ring`` (asynchronous)
     - 10.000 ns
     - 10.000 ns
     - 300 ps
   * - ``clk_core`` in ``scan``
     - 10.000 ns
     - 10.000 ns
     - 300 ps

Setup uncertainty is 3% of each period and hold uncertainty 10 ps, as in the
800 MHz grade. The core period is set in one place, the mode variable
``CORE_PERIOD_PS`` of each grade's sign-off configuration (1250 or 1000). The
build reads it from there and passes it to every tool, and the constraints
derive the divided periods, the uncertainties and the bounds of one core
period from it. The ring crossings and the reset inputs are therefore bounded
by ``set_max_delay`` of 1,000 ps (see `Crossings`_), and a transfer between
the core and a divided clock has one core period of 1 ns.

The packet clock runs at 250 MHz and the link at 500 MHz, so full rate is one
packet every 4 ns, 250 Mpps against 200 Mpps at 800 MHz. The figures of the
testbench keep their limits in cycles. ``packets_per_kcycle`` must be 1,000
and ``turnaround_cycles`` at most 14 (14 ns). The dependent turnaround is 8
core cycles to the launching edge and 10 to the PHY's sample (8 ns and 10 ns),
and a first request reaches the PHY 12 core cycles (12 ns) after acceptance.
These hold because the function is release 1.1's and the grade's testbench
runs at a core period of 1 ns (``+period_ns=1``). The testbench counts round
trips in core cycles, so the ``workload`` run's 464 to 480 core cycles are
464 ns to 480 ns here (580 ns to 600 ns at 800 MHz), and the ``mixed`` run's
80 to 480 core cycles are 80 ns to 480 ns.

The clock latency budget (insertion delay and skew limits) is that of the 800
MHz grade. SLVT cells, which the 800 MHz grade uses only in the clock
structure, may also be used on data logic in the grade, both by synthesis and
by the repair steps of the layout. They must stay within 28% of all cells
(``make vt-share``). The budget of each pipeline stage at 1 ns is derived in
"Kumasi-TSQ 1 GHz speed grade: plan and budgets", section "Timing budget of
each pipeline stage".

Port timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are absolute and the same in both grades, because they are
the neighbours' share of each transfer. What the block keeps for itself is the
cycle less the outside budget, so every internal share but the ring's
shrinks:

.. list-table::
   :header-rows: 1

   * - Edge
     - Reference clock
     - Input delay
     - Output delay
     - Internal share at 1 GHz
     - At 800 MHz
   * - West
     - ``clk_pkt`` at its mean arrival
     - 2,250 ps
     - 2,500 ps
     - inputs 4,000 - 2,250 = 1,750 ps, outputs 4,000 - 2,500 = 1,500 ps
     - 2,750 ps, 2,500 ps
   * - East
     - ``clk_link_fwd`` at the ``clk_link_out`` pin
     - 1,000 ps
     - 1,000 ps
     - 2,000 - 1,000 = about 1,000 ps
     - about 1,500 ps
   * - North
     - ``clk_ring``
     - 5,000 ps
     - 5,000 ps
     - 10,000 - 5,000 = 5,000 ps
     - 5,000 ps
   * - South (``div_sync``)
     - ``clk_core``
     - 500 ps
     - 500 ps
     - 1,000 - 500 = 500 ps
     - 750 ps

The link share is given as about 1,000 ps because the budget counts from the
``clk_link_out`` pin and not from the link registers. Drivers, loads and the
``scan`` mode's 500 ps each way are as in section `Port timing`_. The reset
inputs and the ring handshake are bounded by one core period (1,000 ps)
instead.

Tag pool of the grade
~~~~~~~~~~~~~~~~~~~~~

The tag life of section `Tag pool`_ is counted in core cycles, so at 1 GHz it
becomes:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the tag life
     - Core cycles
     - Time at 1 GHz
   * - Acceptance to the first request at the PHY
     - 12
     - 12 ns
   * - First round trip
     -
     - R
   * - Response to the second request at the PHY (turnaround)
     - 10
     - 10 ns
   * - Second round trip
     -
     - R
   * - Second response to the ROB write
     - 5
     - 5 ns
   * - ROB write until the free picker offers the tag
     - 2
     - 2 ns
   * - Wait for the next phase 0
     - 3
     - 3 ns
   * - Tag life
     - 32
     - 2R + 32 ns

At one packet per 4 ns the 256 tags cover 256 x 4 = 1,024 ns of tag life.
With every profile dependent, every first search hitting and one constant
round trip, full rate needs 2R + 32 ns <= 1,024 ns, so R can be up to 496 ns.
The extra run ``tag_limit`` at a round trip of 496 core cycles and 1 ns gave
1,000 packets per 1,000 packet cycles.

The TCAM's round trip is a neighbour's delay and does not shrink with this
block's clock. The 600 ns for which the 800 MHz grade holds full rate is
therefore not carried over, and the grade's bound is a changed requirement.
Full rate is promised up to 480 ns of round trip with no spread, which is the
800 MHz grade's 600 ns in core cycles (600 / 1.25 = 480).

At a constant 600 ns the tags limit the rate. Full rate would need
(2 x 600 + 32) / 4 = 1,232 / 4 = 308 tags, about 310, and so a ninth tag bit.
The 128-bit response word has no spare bit for it (interface document,
section "Response word"), so full rate at 600 ns is not possible within this
link interface. The extra run ``spread_limit +rtt_short=600 +rtt_long=600``
at 1 ns measured what remains:

.. list-table::
   :header-rows: 1

   * - Figure at a constant 600 ns
     - Value
   * - Packets per 1,000 packet cycles
     - 832, about 208 Mpps (832 / 1,000 x 250 Mpps), still above the 800 MHz
       grade's 200 Mpps
   * - Packet cycles with ``pkt_desc_ready`` low in the window
     - 672 of 4,000
   * - Descriptors accepted and results delivered in the run
     - 9,987 and 9,987, every result correct

Round-trip spread of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue of first requests described in section `Round-trip spread`_ forms
in core cycles as well, so the grade's spread bound is the 800 MHz bound in
core cycles. With round trips from R - S to R in the worst arrangement found,
full rate holds for R + 2S up to 488 ns (610 / 1.25 = 488). The extra runs at
1 ns, all with every profile dependent and every first search hitting:

.. list-table::
   :header-rows: 1

   * - Round trips
     - S
     - R + 2S
     - Packets per 1,000 packet cycles
     - Packet cycles with ``pkt_desc_ready`` low
     - Run
   * - 496 ns, constant
     - 0
     - 496 ns
     - 1,000
     - 0 of 4,000
     - ``tag_limit``
   * - 476 to 480 ns
     - 4 ns
     - 488 ns
     - 1,000
     - 0 of 4,000
     - ``spread_short``
   * - 448 to 480 ns
     - 32 ns
     - 544 ns
     - 939
     - 245 of 4,000
     - ``spread_limit``
   * - 600 ns, constant
     - 0
     - 600 ns
     - 832
     - 672 of 4,000
     - ``spread_limit +rtt_short=600 +rtt_long=600``

Every run delivered every result, and each was correct. The runs are made by
``make extra-runs RELEASE=2.0``, which is part of ``make signoff
RELEASE=2.0``, and their logs are ``build/own/bench/extra_*.log``. With half
of the profiles dependent and round trips from 80 ns to 480 ns the ``mixed``
run must keep full rate, as at 800 MHz. The full-rate figures assume no
resend, for the reasons given in section `Round-trip spread`_.

Reorder buffer cover of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steps of section `Reorder buffer size`_ are counted in core cycles. One
resend of a dependent head packet at the default ``TIMEOUT`` of 52 ticks
takes 12 + 850 + 10 + 10 + 9 = 891 core cycles, where 850 = 16 x 52 + 18, and
two round trips. At 1 GHz that is 891 ns + 2R, against 512 x 4 = 2,048 ns of
arrivals that the 512 entries cover.

.. list-table::
   :header-rows: 1

   * - Round trip R
     - Head packet, 891 ns + 2R
     - Against 2,048 ns
     - Largest ``TIMEOUT`` for one resend at full rate
   * - 480 ns
     - 1,851 ns
     - 197 ns (49 packets) spare
     - 64 ticks (1,024 ns)
   * - 600 ns
     - 2,091 ns
     - 43 ns short
     - 49 ticks (784 ns)

The largest ``TIMEOUT`` solves 16 x ``TIMEOUT`` + 18 + 12 + 10 + 10 + 9 + 2R
<= 2,048 for whole ticks: 16 x ``TIMEOUT`` <= 1,029 at 480 ns, and <= 789 at
600 ns. At 600 ns with the default ``TIMEOUT`` a resend at the head therefore
lowers ``pkt_desc_ready`` for a while, and the block stays correct. A
``TIMEOUT`` of 49 ticks or less restores the cover, although at 600 ns the
rate is already limited by the tags.

Times in ticks
~~~~~~~~~~~~~~

A tick is 16 core cycles, 16 ns at 1 GHz, so every time set in ticks shrinks
with the clock:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Ticks
     - 800 MHz grade
     - 1 GHz grade
   * - Tick
     - 1 (16 core cycles)
     - 20 ns
     - 16 ns
   * - ``TIMEOUT`` default
     - 52
     - 1,040 ns
     - 832 ns
   * - ``DRAIN_LIMIT`` default
     - 128
     - 2,560 ns
     - 2,048 ns
   * - Largest ``DRAIN_LIMIT``
     - 255
     - 5,100 ns
     - 4,080 ns
   * - Drain after ``rst_n``
     - 256
     - 5,120 ns
     - 4,096 ns

The counter clear sweep in the drain takes 128 packet cycles, 128 x 4 =
512 ns. The PHY must deliver every answer within ``DRAIN_LIMIT`` ticks of its
request leaving the block, so at 1 GHz a PHY may take at most 4,080 ns, and
the last possible answer still arrives one tick (16 ns) before the drain ends.
A PHY that takes up to 4,500 ns is allowed at 800 MHz but not in this grade.
After ``rst_n`` its late answer could arrive after the drain and be taken for
a new packet's result.

Compact outline
---------------

The compact outline is the 1 GHz grade in a slot 13% smaller than the 52%
outline, so that four blocks fit the next floorplan of the packet processor.
It is release 3.0 (run ``release_3_0``), signed off with ``make signoff
RELEASE=3.0`` against ``signoff/kumasi_tsq_1000_compact.toml``. The RTL,
function, ports, macros, clocks, port budgets, round-trip bound and every
timing, clock-tree, power and bench target are those of the 1 GHz grade
(section Speed grade 1000). The layout is new: its own synthesis of release
2.0's RTL, a smaller die, a restacked macro plan and spare cells. The plan and
its derivations are in ``doc/compact.rst``.

Outline of the compact slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot is given, and the core follows from it with the same 2.16 um margin
and the same 1:1.5 proportions:

.. list-table::
   :header-rows: 1

   * - Quantity
     - 1 GHz grade (release 2.0)
     - Compact outline (release 3.0)
   * - Die
     - 190.08 x 282.96 um (53,785 um2)
     - 177.12 x 263.52 um (46,675 um2)
   * - Core
     - 185.76 x 278.64 um, 3,440 sites by 1,032 rows
     - 172.80 x 259.20 um, 3,200 sites by 960 rows
   * - Starting utilization (9,726 um2 of cells, 17,177 um2 of macros)
     - 52.0%
     - 60.1%

The starting utilization of the compact outline is 60%, within 59% to 61%.
This is a changed requirement of the compact outline alone: the 800 MHz and
1 GHz grades keep 52% (section Outline). It follows from the outline's own
synthesis and is held by the floorplan check, which holds 52% for the other
releases.

Macro columns of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A column of three 256x128 macros needs 260 um even with its end halos outside
the core, and the core is 259.2 um tall, so no column holds three. The nine
256x128 macros go two to a column, or side by side in a double column whose
two macros face opposite ways. Five columns take 120.32 um of the 172.8 um
core, which leaves 52.48 um for three channels, so E3 stands back to back
with E2 and faces the centre. The channels are set as widths.

======  ===================================  ==================  ====================
Column  Macros, north to south               Pins face           Width with halos
======  ===================================  ==================  ====================
W1      ROB0, gap, ROB1                      west channel        18.72 um (at edge)
W2      ROB2 beside ROB3, gap, PRF0, PRF1    ROB2 west, others   41.44 um
                                             the centre
E3      TAG, RET1, gap, CNT0, CNT1           centre              20.72 um
E2      RET0, gap, LOG2                      east channel        20.72 um
E1      LOG0, gap, LOG1                      east channel        18.72 um (at edge)
======  ===================================  ==================  ====================

The west channel is 15.0 um, the centre 22.48 um and the east channel 15.0 um
between the halos. All three request-log macros face the framer in the east
channel. The gaps of W1, E2 and E1 run from 88.16 to 175.36 um (die
coordinates), about mid-height, W2's from 101.79 to 175.36 um and E3's from
51.39 to 129.33 um. No standard cell is placed between stacked macros, and the
per-tag state and field select spread from the centre into W2's and E3's gaps.
The floorplan check holds the columns, the channel widths and the pin sides.

Pins of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep release 2.0's edges, layers, shapes and order along every edge.
The packet pins stay in a 104 um region and the link pins in a 100 um region,
each centred at mid-height, and ``clk_core`` and ``clk_ring`` are 1.824 um
from the middle of their edges (the limit is 2 um). The pins are moved from
release 2.0's DEF onto the smaller die by ``scripts/move_pins.py`` into
``compact/pins.def``, and the interface document gives their places.

Spare cells
~~~~~~~~~~~

The compact outline carries spare gates for metal-only changes, about 1% of
the cells. A group is one tie cell and seven gates (INVx2, BUFx2, NAND2x1,
NOR2x1, AOI21x1, OAI21x1, AO22x1), placed after global placement at each
point of a 17.28 by 14.40 um grid over the core that clears every macro and
halo. The kit has no 2-input multiplexer cell, so an AO22 with the group's
inverter serves as one. The gates' inputs are tied low by the group's tie
cell, their outputs are open, and they are kept out of timing repair and the
clock tree. There is no spare flop. The 106 groups (848 cells) count in the
utilization and the cell count. The integration notes say how to use them.

Release 3.1
-----------

Release 3.1 is the compact outline with two new reset values, made by a
metal-only change of release 3.0's routed layout on its spare gates (run
``release_3_1``, ``make signoff RELEASE=3.1`` against
``signoff/kumasi_tsq_3_1.toml``). Every other part of the function, and every
target of release 3.0, stays. The plan of the change is ``doc/compact_eco.rst``.

Defaults from the times
~~~~~~~~~~~~~~~~~~~~~~~

The 800 MHz grade's defaults were set in ticks, and release 3.0 kept the
ticks, so at 16 ns a tick its times shrank by a fifth. The PHY is bound to
answer within ``DRAIN_LIMIT`` (section Timeout and resend of the interface
document), so a PHY set up for the 800 MHz grade's 2,560 ns would break the
1 GHz grade's 2,048 ns at reset. Release 3.1 therefore sets
``DRAIN_LIMIT`` to 160 ticks, the 2,560 ns of the 800 MHz grade. The
``TIMEOUT`` of the 800 MHz grade, 1,040 ns, would be 65 ticks, which breaks
the reorder buffer's cover of one resend at the grade's 480 ns round trip (see
below), so ``TIMEOUT`` takes 64 ticks (1,024 ns), the largest value that keeps
it. Both lie within the interface's rule (``TIMEOUT`` between 1 and
``DRAIN_LIMIT``), and the drain after ``rst_n`` (256 ticks) stays longer than
any ``DRAIN_LIMIT``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 3.0
     - Release 3.1
   * - ``TIMEOUT`` default
     - 52 ticks (832 ns)
     - 64 ticks (1,024 ns)
   * - ``DRAIN_LIMIT`` default
     - 128 ticks (2,048 ns)
     - 160 ticks (2,560 ns)
   * - Timeout of a send takes effect, after the send
     - 832 to 850 ns
     - 1,024 to 1,042 ns
   * - Tag of a timed-out send held, after its last send
     - 2,048 ns
     - 2,560 ns
   * - Drain after ``rst_n``
     - 4,096 ns
     - 4,096 ns

Reorder buffer cover of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the steps of section `Reorder buffer cover of the grade`_, one resend of a
dependent head packet at a ``TIMEOUT`` of 64 ticks takes 12 + 1,042 + 10 + 10
+ 9 = 1,083 core cycles, where 1,042 = 16 x 64 + 18, and two round trips.

.. list-table::
   :header-rows: 1

   * - Round trip R
     - ``TIMEOUT``
     - Head packet, 1,083 ns + 2R
     - Against 2,048 ns
   * - 480 ns
     - 64 ticks
     - 2,043 ns
     - 5 ns (1 packet) spare
   * - 480 ns
     - 65 ticks
     - 2,059 ns
     - 11 ns short
   * - 600 ns
     - 64 ticks
     - 2,283 ns
     - 235 ns short

At the grade's bound of 480 ns one resend at the head still leaves
``pkt_desc_ready`` high. At 600 ns it lowers ``pkt_desc_ready`` for up to
235 ns, as release 3.0's default already did there (43 ns), and the block stays
correct. The 5 ns margin at 480 ns is one packet cycle, and two steps of the
sum (10 and 9 core cycles) are the estimates of section `Reorder buffer size`_.

Testbench of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench of release 3.1 (``compact_eco/tb.patch``) states 64 and 160 as
its own figures, not the RTL package's, and reads both registers after
``rst_n``. Its resend case withholds one answer with the defaults in force and
requires the resend to leave within the timeout window above plus the issue
latency that the testbench states, and the tag of that send not to be taken
again within 160 ticks of its last send, in a run where 128 ticks would let it
be taken sooner. The sign-off configuration plants 52, and separately 128, in
the package of release 3.1's sources, and each must fail the testbench.

Release 4.0
-----------

Release 4.0 is the compact block of release 3.1 at lower power (run
``release_4_0``, ``make signoff RELEASE=4.0`` against
``signoff/kumasi_tsq_1000_lp.toml``). Its function in core cycles, its
defaults (``TIMEOUT`` 64 and ``DRAIN_LIMIT`` 160 ticks), its ports, pins, die
and macros are release 3.1's, and every target of release 3.0 stands. The goal
is at most 90 mW on the sign-off workload, against 111.94 mW for release 3.1.
The plan, the breakdown of release 3.1's power and the reason for each
measure are in ``doc/low_power.rst``. Run ``release_4_0`` takes 83.66 mW.

Clock gates added
~~~~~~~~~~~~~~~~~

Thirty gates of the project's kind (``tsq_clock_gate``, an ICG whose test
enable is ``scan_en``) are added. In scan shift each one is open, as every
other gate is.

.. list-table::
   :header-rows: 1

   * - Gates
     - Clock
     - Enable
     - Reason
   * - One in each SRAM wrapper (14), ``u_*/u_gate``
     - ``core_clk``
     - the macro's ``ce_in``
     - each macro's Liberty charges 1.345 pJ on every clock edge, ``ce_in``
       high or not, which was 37.8 mW at full load
   * - One for each group of 16 tags (16), ``u_tag_alloc/g_group[G].u_gate``
     - ``core_clk``
     - ``phase_valid & (rst | (tag_busy & hit))``, where ``hit`` is an
       allocation, send, deferral or matcher update of a tag of the group,
       the group's sweep, or a picker's clear in the group
     - the 5,120 per-tag flops were clocked every cycle while any tag was
       busy, 5.9 mW with their share of the tree

A macro does nothing in a cycle with ``ce_in`` low, and every write of the
per-tag state is conditioned on one of the group's hits, so neither kind of
gate changes what the registers and macros hold. A gated macro's read data
holds until its next access instead of going unknown. The reset term opens
every group in each reset cycle, so every tag takes its reset value at every
``rst_n`` and after power-up.

Testbench of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1's testbench runs whole. Release 4.0's additions
(``low_power/tb.patch``) run inside the existing runs: a mid-traffic ``rst_n``
with 130 tags busy (``resets``), link resets just after a first answer that
chains, so that the second request is deferred (``resets``), results, profile
rows and counters read with idle cycles between them (``mixed`` and
``ring``). The sign-off configuration plants four faults that the testbench
must catch: the group gates without the reset term, without the deferral
term, and the profile tables' and counter macros' gates enabled one cycle
late. The read watch (``make read-watch``, outside sign-off) runs the
testbench with copies of the macro models whose read data is unknown from the
first ungated edge after a read, so that a capture one cycle late fails.

Release 4.1
-----------

Release 4.1 is release 4.0 with five faults of its RTL mended (run
``release_4_1``, ``make signoff RELEASE=4.1`` against
``signoff/kumasi_tsq_4_1.toml``, which takes release 4.0's limits). Its ports,
pins, die, macros and defaults are release 4.0's, and every target of release
4.0 stands. The interface document states the behaviour that the mends give.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``tsq_builder``
     - A profile write is served once the descriptors buffered when it arrived
       have been taken (two-bit count ``write_ahead``)
     - A descriptor reads the profile rows when it is taken, and must build
       from the rows it was accepted with
   * - ``tsq_tag_alloc``
     - The tick count is advanced at a wrap of the sweep position only when
       the link was out of reset at the wrap before (``tick_run``)
     - The stamp predicts the tick of a send's first sweep, which a tick count
       that stopped at once could miss by one, giving an age of 255
   * - ``tsq_tag_alloc``
     - A held tag is marked drained at the first sweep at which its age
       reaches ``DRAIN_LIMIT`` (256 ``drained`` flops), and every drained tag
       of a group is freed in one step
     - The 8-bit age reaches the limit only within 256 - ``DRAIN_LIMIT`` ticks
       a lap, so a hold could outlast its limit by laps
   * - ``tsq_clocks``, ``tsq_pkt_in``, ``tsq_pkt_out``
     - The packet ports' ready and valid take ``port_open``, the synchronized
       ``rst_n`` at the ends of phases 0 and 2, and the block enters reset at
       the end of the phase 0 after the packet edge that sees it low
       (``port_shut``); the phase rule keeps its own reset flag
     - No port may transfer while the logic behind it is in reset
   * - ``tsq_clocks``
     - The reset assertion allows the link to stay in reset when the core
       leaves it only if ``rst_link_n`` was low in the release slot
     - The resets are independent, and the old assertion failed when
       ``rst_link_n`` rose just after ``rst_n``

The mends add about 300 um2 of cells. At high synthesis effort
(``tools/synth_4_1.tcl``) release 4.1 has 10,089 um2 of cells and a starting
utilization of 60.88%, within the compact outline's 59% to 61%.

Release 4.2
-----------

Release 4.2 is release 4.1 with three faults of its RTL mended (run
``release_4_2``, ``make signoff RELEASE=4.2`` against
``signoff/kumasi_tsq_4_2.toml``, which takes release 4.0's limits). Its ports,
pins, die, macros and defaults are those of releases 4.0 and 4.1, and every
target of release 4.0 stands. The interface document states the behaviour
that the mends give.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``tsq_clocks``
     - ``port_open`` follows the synchronized ``rst_n`` at every core edge
       that is not a packet edge
     - A ``div_sync`` pulse in reset can make a packet edge at the end of a
       phase 2 cycle, where the copy at the ends of phases 0 and 2 came too
       late, and the ports stayed open one packet cycle past the last edge
       that the interface gives
   * - ``tsq_clocks``
     - ``phase_valid`` is also low in a cycle whose phase is not the one after
       the last valid phase (``expect_phase``), until the logic has been in
       reset for eight cycles (``reset_age``); the reset slots take the clock
       phase (``step``)
     - The same pulse, or one just before ``rst_n`` was seen, skipped or
       repeated a phase under logic that still ran, and a slot could land in
       the wrong phase
   * - ``tsq_tag_alloc``
     - Every tag is marked drained when the age of its last send reaches
       ``DRAIN_LIMIT``, held or not; a drained waiting tag times out; a tag
       sent in the two cycles before its sweep step is applied is left out of
       that step (``fresh``)
     - At a limit of 255 ticks only one sweep sees the 8-bit age there, so a
       quarantine set in that step, or a timeout masked by a link reset, lost
       its event to the wrap and came 256 ticks late

The mends add about 18 um2 of cells (run ``try42a``: 10,106.9 um2 at high
synthesis effort, a starting utilization of 60.92%, within the compact
outline's 59% to 61%).

Known risks
-----------

The customer named five risks. Each is met as follows, and the run or test
named shows it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Risk
     - How the design meets it
     - Shown by
   * - Wide crossings (the 384-bit request and 512-bit descriptor buses
       cross domains every slow cycle)
     - The link and packet clocks are divided on the block from
       ``clk_core`` and leave the same root, so every transfer between the
       core, link and packet clocks is a synchronous one-cycle path, timed
       like any other. The trees are balanced at the root, and the worst
       register pair of a crossing differs by 29.1 ps at SS against a limit
       of 80 ps.
     - Sign-off slack of run ``release`` (both modes, SS, TT and FF), and
       ``make clock-report``
   * - Hold across the divider (its delay must match the core tree within
       skew, for hold at FF too)
     - The core clock passes a delay chain matched to the divider flop's
       clock-to-output and a mux like the divided clocks', so all trees start
       equal. The clock stage balances every branch against the core aim,
       and hold is repaired and judged one corner a session. The crossing
       skew is at most 18.7 ps at FF, and hold has 7.7 ps to spare there.
     - Sign-off slack and ``make clock-report`` of run ``release``
   * - Fixed-phase capture (slow-to-fast transfers on a fixed core phase,
       each multicycle with its reason)
     - No multicycle path is used. A slow-to-fast transfer is captured one
       core cycle after the slow edge, and a fast-to-slow transfer is
       launched only in the core cycle before it, both as plain one-cycle
       paths. Every phase-decoded enable is qualified by ``phase_valid``, and
       the testbench asserts in every core cycle that the phase counter and
       the dividers agree.
     - Testbench runs ``phase`` and ``turnaround``, and ``make
       check-exceptions`` (no multicycle path in either mode)
   * - Fixed latency (the tag window is sized around the 14-cycle dependent
       turnaround)
     - The turnaround is 8 core cycles, and the tag pool and ROB are sized
       from the measured pipeline (section Tag pool).
     - ``FIGURE turnaround_cycles 8`` of the sign-off bench, run ``release``
   * - Idle power (gates near each root, enables from core logic timed
       against the gated clock)
     - The 19 clock gates of the RTL, and the three copies of the tag-state
       gate, stand on a ring of 5 um around the root. Each enable is
       registered in its own domain and timed against its gated clock. Idle
       standard-cell power is 6.7% of full load against a limit of 15%.
     - ``make idle-power`` and the clock gate watch (``make bench-checks``)
       on run ``release``, and sign-off slack (clock gating checks)

RTL freeze
----------

The RTL is frozen as of the ``release`` run of 20 December 2026, whose whole
sign-off run found no failure of its own (commit f53deb8, see
``runs/signoff_release_f53deb8.rst``).
From here on, a change to ``rtl/`` needs a reason from a report, a review or
a failing test, and the commit that makes it names that reason.
