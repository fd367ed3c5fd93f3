Kumasi-TSQ interface
====================

Kumasi-TSQ turns packet descriptors into TCAM search requests on a serial
lookaside link, matches the responses, which can return out of order, makes a
second search for dependent profiles and returns one result per packet in the
order in which the descriptors were accepted. This document gives what you see
at the ports and through the configuration registers. It is written so that a
testbench can be built from it alone.

Constants that the RTL and the testbench share are in the package
``tsq_pkg`` (``rtl/tsq_pkg.sv``). ``NUM_SELECTORS`` is one of them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - (clock)
     - south
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Block reset, active low
   * - ``rst_link_n``
     - in
     - 1
     - async
     - south
     - Link reset, active low
   * - ``div_sync``
     - in
     - 1
     - ``clk_core``
     - south
     - Divider alignment pulse
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 selects the test clocking
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - south
     - Scan shift enable
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk_core``
     - south
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``clk_core``
     - south
     - Scan chain outputs
   * - ``pkt_desc_valid``
     - in
     - 1
     - packet
     - west
     - Descriptor valid
   * - ``pkt_desc_ready``
     - out
     - 1
     - packet
     - west
     - Descriptor ready (registered)
   * - ``pkt_desc_fields[511:0]``
     - in
     - 512
     - packet
     - west
     - Header field vector, 32 fields of 16 bits
   * - ``pkt_desc_id[23:0]``
     - in
     - 24
     - packet
     - west
     - Packet ID, returned in the result
   * - ``pkt_desc_profile[5:0]``
     - in
     - 6
     - packet
     - west
     - Search profile
   * - ``pkt_res_valid``
     - out
     - 1
     - packet
     - west
     - Result valid
   * - ``pkt_res_ready``
     - in
     - 1
     - packet
     - west
     - Result ready
   * - ``pkt_res_data[223:0]``
     - out
     - 224
     - packet
     - west
     - Result word
   * - ``clk_link_out``
     - out
     - 1
     - (clock)
     - east
     - Forwarded link clock, 400 MHz
   * - ``lnk_tx_valid``
     - out
     - 1
     - ``clk_link_out``
     - east
     - Request word valid
   * - ``lnk_tx_word[383:0]``
     - out
     - 384
     - ``clk_link_out``
     - east
     - Request word
   * - ``lnk_rx_valid``
     - in
     - 1
     - ``clk_link_out``
     - east
     - Response word valid
   * - ``lnk_rx_word[127:0]``
     - in
     - 128
     - ``clk_link_out``
     - east
     - Response word
   * - ``clk_ring``
     - in
     - 1
     - (clock)
     - north
     - Register ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - north
     - Ring word valid from the upstream node
   * - ``ring_in_data[15:0]``
     - in
     - 16
     - ``clk_ring``
     - north
     - Ring word from the upstream node
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - north
     - Ring word valid to the downstream node
   * - ``ring_out_data[15:0]``
     - out
     - 16
     - ``clk_ring``
     - north
     - Ring word to the downstream node

All ports are sampled and driven on rising edges. In functional mode
``test_mode`` and ``scan_en`` must be 0. The scan outputs are 0 in functional
mode. The clock rates in the table are those of the 800 MHz grade. The 1 GHz
grade runs ``clk_core`` at 1 GHz and ``clk_link_out`` at 500 MHz (see
`Full-rate bound of the 1 GHz grade`_).

Outline and pin places
----------------------

The 800 MHz and 1 GHz grades (releases 1.0, 1.1 and 2.0) share one outline,
and the compact outline (release 3.0) is the 1 GHz grade in a smaller slot.
Every release has the same ports, on the same edges and layers, and in the
same order along each edge. Places are in um from the die's south-west
corner, at the pin's centre.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0, 1.1 and 2.0
     - Release 3.0 (compact outline)
   * - Die
     - 190.08 x 282.96 um
     - 177.12 x 263.52 um
   * - Starting utilization
     - 52%
     - 60% (59% to 61%), a changed requirement of the compact outline
   * - Packet pins (770, west edge, M6)
     - ``pkt_res_data[0]`` at 94.992 to ``pkt_desc_fields[511]`` at 193.424,
       inside 104 um about mid-height
     - 85.264 to 183.696, inside 104 um about mid-height (131.76)
   * - Link pins and ``clk_link_out`` (515, east edge, M6)
     - ``lnk_rx_word[0]`` at 125.584 to ``lnk_tx_word[383]`` at 191.376,
       ``clk_link_out`` at 142.096
     - 115.856 to 181.648, ``clk_link_out`` at 132.368, inside 100 um about
       mid-height
   * - Ring pins, ``clk_ring``, ``rst_ring_n`` (36, north edge, M5 and M7)
     - x 52.624 to 93.072, ``clk_ring`` at 93.072
     - x 46.288 to 86.736, ``clk_ring`` at 86.736
   * - Clock, reset, sync and test pins (22, south edge, M5 and M7)
     - x 0.780 to 189.228, ``clk_core`` at 93.072
     - x 0.780 to 176.364, ``clk_core`` at 86.736

The bus bits run from south to north on the west and east edges in the order
``pkt_res_data``, ``pkt_res_valid``, ``pkt_res_ready``, ``pkt_desc_ready``,
``pkt_desc_valid``, ``pkt_desc_profile``, ``pkt_desc_id``,
``pkt_desc_fields`` (west) and ``lnk_rx_word``, ``lnk_rx_valid``,
``clk_link_out``, ``lnk_tx_valid``, ``lnk_tx_word`` (east), each bus in bit
order. ``clk_core`` and ``clk_ring`` stand within 2 um of the middle of their
edges (1.968 um in releases 1.0 to 2.0, 1.824 um in release 3.0). Every pin
shape of a release is in its LEF abstract, which you must take from that
release's own hand-off set.

Clocks and phase
----------------

The block divides ``clk_core`` by 2 for the link clock and by 4 for the packet
clock. The core cycles of one packet cycle are numbered phase 0 to 3. Phase 0
is the core cycle that starts at a rising edge of the packet clock. The link
clock rises at the start of phases 0 and 2. ``clk_link_out`` is the link clock
as driven out on the east edge.

The packet neighbour runs its own divide-by-4 of ``clk_core`` and keeps it
aligned with the same ``div_sync`` pulse and the same rule, so no packet clock
is forwarded. The packet ports are timed against that clock. A testbench
builds the packet clock in the same way.

``div_sync`` is registered on ``clk_core``. Call the registered pulse
``S``. The phase rule is as follows:

* While ``rst_n`` is asserted, a cycle with ``S`` high makes the next core cycle
  phase 0. Every user of the block pulses ``div_sync`` for one core cycle while
  ``rst_n`` is low, and holds ``rst_n`` low for at least 8 core cycles after that
  pulse. Before the first such pulse the divided clocks are undefined. The
  block sees ``rst_n`` through a synchronizer (see `Resets`_), so time the
  pulse for ``S`` to come two or more core cycles after the first core edge
  that samples ``rst_n`` low; an ``S`` from then on follows this rule. An ``S``
  in either of the two cycles before that is taken by the rule outside reset,
  below, with one exception: after an ``S`` in a phase 2 cycle that starts one
  core cycle after that edge, the next five core cycles have phases 2, 1, 2, 3
  and 0, not 2, 2, 2, 3 and 0, so the packet clock rises at the start of that
  phase 1 cycle and is high in it alone, and the link clock is low in it and
  rises again at the start of the phase 2 that follows.
* Outside reset, ``S`` in a cycle of phase 3 (in phase) changes nothing.
* Outside reset, ``S`` in a cycle of phase *p* = 0, 1 or 2 (out of phase)
  repeats phase *p* for *p* + 1 further core cycles, after which the count
  goes on. These repeated cycles are held cycles. The packet clock and the
  link clock keep their level through a held cycle, so a slow cycle is
  stretched and never shortened. ``S`` in a held cycle counts as in any cycle
  of its phase, so the next rising edge of the packet clock comes five core
  cycles after the last ``S``. A sticky bit (``STATUS[0]``) records the pulse.

Apart from that restart of the count, nothing in the block moves in a held
cycle: no port transfer, memory access, timer tick or state change happens. A
held cycle is invisible at the ports except as the stretched clocks.

A pulse in reset can come before the logic has entered reset, which it does a
few cycles after ``rst_n`` is sampled low. The clocks then move as the rule
states, and the logic holds, as in a held cycle, until the count comes round to
the phase that it expects next, so it never runs a phase out of order. The
latencies in core cycles given elsewhere in this document leave held cycles
out, so each held cycle within one adds a core cycle to it.

Packet interface (west)
-----------------------

Both links use valid and ready on the packet clock. A transfer takes place at
a rising edge of the packet clock at which valid and ready are both high.
Valid, once raised, must stay high with its data unchanged until the transfer;
the block keeps to this rule on ``pkt_res_*`` and expects it on
``pkt_desc_*``.

``pkt_desc_ready`` is a register. It is low during ``rst_n`` and the drain
after it, while ``CONTROL[0]`` is 0, and while the two-entry input buffer is
full. A descriptor waits in that buffer until a tag and a reorder-buffer entry
are free, so the buffer fills and ready falls when either runs out. With the
source always valid and the sink always ready, the block accepts one
descriptor in every packet cycle, and ``pkt_desc_ready`` stays high, within the
round-trip bound given under `Full-rate bound`_ (or `Full-rate bound of the 1
GHz grade`_).

Each accepted descriptor produces exactly one result. Results leave in the order
in which their descriptors were accepted.

Result word (``pkt_res_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [223:200]
     - Packet ID, as given with the descriptor
   * - [199:192]
     - Status
   * - [191:96]
     - First-search hits 0 to 3, 24 bits each, hit 0 in [191:168]
   * - [95:0]
     - Second-search hits 0 to 3, 24 bits each, hit 0 in [95:72]

Each hit is a valid bit (bit 23 of the 24) and a 23-bit index. Hit *i* is
valid when bit *i* of the response's hit mask is set; an invalid hit has all 24
bits zero. With no second search the second-search hits are all zero.

.. list-table:: Result status
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - The first search was abandoned after four sends. Both hit groups are zero.
   * - 1
     - The second search was abandoned after four sends. Its hit group is zero.
   * - 2
     - A second search was made
   * - 7:3
     - Zero

Key building
------------

Profile tables
~~~~~~~~~~~~~~

Each of the 64 profiles has a key recipe (table 0) and a retained recipe
(table 1), each a 256-bit row. Bits not listed are reserved and must be written
as zero.

.. list-table:: Key recipe (table 0)
   :header-rows: 1

   * - Bits
     - Field
   * - [99:0]
     - Selector *i* (0 to 19) in bits [5i+4:5i], a field number 0 to 31
   * - [104:100]
     - First key length in 16-bit units, 0 to 20
   * - [108:105]
     - First search table

.. list-table:: Retained recipe (table 1)
   :header-rows: 1

   * - Bits
     - Field
   * - [79:0]
     - Retained selector *j* (0 to 15) in bits [5j+4:5j], a field number
   * - [80]
     - Dependent: make a second search
   * - [84:81]
     - Second search table
   * - [89:85]
     - Second key length in 16-bit units, 0 to 20

Field *f* of a descriptor is ``pkt_desc_fields[16f+15:16f]``.

First key
~~~~~~~~~

Let *n* be the lesser of the first key length and ``NUM_SELECTORS``. The key
is 320 bits. Key unit *i* (bits [319-16i:304-16i]) holds the field that
selector *i* names for *i* < *n*, and is zero otherwise.

Second key
~~~~~~~~~~

The second key is made only for a dependent profile, and only when the first
search returned at least one hit. The index used is that of the lowest-numbered
valid hit.

.. list-table::
   :header-rows: 1

   * - Key bits
     - Content
   * - [319:288]
     - The index, zero-extended to 32 bits
   * - [287:32]
     - Retained field *j* in bits [287-16j:272-16j], *j* = 0 to 15
   * - [31:0]
     - Zero

The second key length field of the request is the recipe's second key
length. The key itself is not cut to that length.

A descriptor uses the profile rows as they stood when it was accepted. To
keep this, the completion reply of a profile row write (the write of word 3)
waits until every descriptor that was in the input buffer when the write
reached the block has been given a tag and a reorder-buffer entry, which can
take as long as either runs short. A descriptor accepted after the completion
reply uses the new row, and one accepted while the write is in progress can
use either.

Link interface (east)
---------------------

The block sends at most one request word and receives at most one response
word per link cycle. ``lnk_tx_*`` change after each rising edge of
``clk_link_out`` and are sampled by the PHY at the next one. ``lnk_rx_*`` are
sampled by the block at rising edges of ``clk_link_out``. An idle request word
has valid low and the word zero. The block ignores ``lnk_rx_word`` while
``lnk_rx_valid`` is low.

Request word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [383:380]
     - Type: 1 first search, 2 second search
   * - [379:372]
     - Tag
   * - [371:368]
     - Generation
   * - [367:362]
     - Profile
   * - [361:358]
     - Search table
   * - [357:353]
     - Key length in 16-bit units
   * - [352]
     - Zero
   * - [351:32]
     - Key
   * - [31:0]
     - CRC-32

CRC-32 uses the polynomial 0x04C11DB7, starts at 0xFFFFFFFF, takes bits 383
down to 32 most significant first, with no reflection and no final inversion.

Response word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:124]
     - Type: 1 search result, 2 request CRC error
   * - [123:116]
     - Tag
   * - [115:112]
     - Generation
   * - [111:108]
     - Hit mask, bit *i* for hit *i*
   * - [107:16]
     - Hit indices 0 to 3, 23 bits each, index 0 in [107:85]
   * - [15:0]
     - CRC-16

CRC-16 uses the polynomial 0x1021, starts at 0xFFFF, takes bits 127 down to 16
most significant first, with no reflection and no final inversion.

Tags, generations and sends
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor takes one of the 256 tags when it is accepted and holds it until
its result is written to the reorder buffer. Each tag has a 4-bit generation.
The generation advances by one each time a send of the tag is queued: the
first request, the second request and every resend. A request carries the
generation that was current when it was queued. The generation is not reset
when the tag is freed. ``rst_n`` sets every generation to 0, which is safe
because no answer to a request sent before the reset is taken after it (see
`Resets`_).

A response is accepted only when its CRC-16 is good, its type is 1 or 2, its
tag is busy, its generation equals the tag's current generation, and that
send is waiting for its answer (not already answered, timed out or queued for
resend). Otherwise it is dropped and counted:

* bad CRC-16: ``BAD_CRC`` counter, no other effect; the request is recovered
  by timeout;
* good CRC-16, any other failed condition, or another type: ``STALE`` counter.

An accepted type 2 response (request CRC error) makes the block resend the
same search. With no other send queued, the PHY samples the resend 12 core
cycles after the ``clk_link_out`` edge that sampled the answer. A first request
can still leave ahead of the resend in a link slot that the PHY samples up to
10 core cycles after that edge, and none does from the slot sampled 12 core
cycles after it. An accepted type 1 response completes the search. After the
first search of a dependent profile with at least one hit, the second request
is queued. Otherwise, and after the second search, the packet completes.

Queued sends leave in this order of priority: second requests, then resends,
then first requests in order of acceptance.

Timeout and resend
~~~~~~~~~~~~~~~~~~

Time is counted in ticks of 16 core cycles (20 ns). The times in ns in this
section and under `Registers`_ and `Resets`_ are those of the 800 MHz grade,
and the 1 GHz grade's are given under `Full-rate bound of the 1 GHz grade`_
(a tick is 16 ns there). A send times out when its answer comes too late.
Counted from the ``clk_link_out`` edge at which the PHY samples the request to
the edge at which the block samples the answer, an answer sampled up to
16 x ``TIMEOUT`` - 4 core cycles later is in time, one sampled
16 x ``TIMEOUT`` + 12 or more core cycles later is stale, and in between either
can happen. A timed-out send is resent, with a new generation, unless it was
the fourth send of that search, in which case the search is abandoned and the
packet completes with status bit 0 or 1 set. Any later answer to the timed-out
send is stale. A response and its own timeout can meet: whichever the block
takes first decides, and the other has no effect (the response is then stale,
or the timeout finds nothing waiting).

The result of a search abandoned at the timeout of its fourth send is ready to
leave the reorder buffer 16 x ``TIMEOUT`` + 12 to 16 x ``TIMEOUT`` + 28 core
cycles after the PHY samples that send, and ``pkt_res_valid`` rises for it at
that packet edge when all earlier results have left and the output has room.
Abandoned searches are served one per packet cycle, not in the order of their
timeouts. When *k* searches are abandoned together, each one served ahead of
another delays its result by 4 core cycles, so the last of them can be ready
up to 4 x (*k* - 1) core cycles later than the figure above.

A tag that has had a timed-out send is held off the free list after its packet
completes, until ``DRAIN_LIMIT`` ticks have passed since its last send. The PHY
must deliver every answer within ``DRAIN_LIMIT`` ticks of its request leaving the
port, or never, and at most one answer for each request. A repeated answer is
dropped as stale while fewer than 16 sends of its tag have been queued since the
original request, but the block cannot tell a repeat from a new answer after
that, so the PHY must not repeat answers. ``TIMEOUT`` must be between 1 and
``DRAIN_LIMIT``.

While the link is in reset (``rst_link_n`` low), nothing is sent, responses are
ignored, and every send's age and attempt count is held. A request due to
leave at the first or second ``clk_link_out`` edge after ``rst_link_n`` falls
(see `Resets`_) can be lost, at the PHY or in the block's port register. It
counts as one of the four sends, and its timeout resends it after the release.
After the release, timeout and resend recover every request that was in
flight, with no attempt counted for the time in reset. The ages stop one tick
after ``rst_link_n`` is seen low and go on one tick after it is seen high, so
over a link reset they are held for its length, shifted by up to one tick. A
send or a held tag whose time runs out during the reset or in the tick after
it can therefore time out or return up to one tick (16 core cycles) earlier,
counted in time out of reset, than the figures above give.

Full-rate bound
~~~~~~~~~~~~~~~

With every profile dependent, each packet holds its tag for two round trips
plus the turnaround and local latency, 2R + 40 ns in all, and the link has no
spare slot. Full rate holds with every profile dependent for a constant round
trip of up to 620 ns. Where round trips vary from R - S to R, the responses
can bunch, and a queue of first requests builds that only a missed take or a
thinning of the responses drains. How deep it grows depends on the order of
the round trips: full rate held for R + 2S up to 610 ns in the worst order
found (40 ns of spread at 530 ns, or 5 ns at 600 ns), and with random round
trips of 580 ns and 600 ns when some first searches miss, as in a TCAM with
one miss in eight. Full rate holds for any mix of round trips within 100 to
600 ns when at most half of the packets, spread through the stream, use a
dependent profile. Outside these bounds, and for each resend while every
profile is dependent, the block stays correct and lowers ``pkt_desc_ready``.
The derivation and the runs that measured it are in the specification
(sections Tag pool and Round-trip spread). These bounds are those of the
800 MHz grade, and the 1 GHz grade's are given below.

Dependent turnaround is counted from the ``clk_link_out`` edge at which the
block samples an accepted first response of a dependent profile to the edge
after which its second request stands on ``lnk_tx_word`` (the edge that
launches it). It is at most 14 core cycles (7 link cycles) when no other send
is queued.

Full-rate bound of the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1 GHz grade (release 2.0, commit 9701144) has the same ports and does the same in core
cycles. ``clk_core`` runs at 1 GHz, ``clk_link_out`` at 500 MHz and the
packet clock at 250 MHz, so full rate is one packet every 4 ns (250 Mpps).
``clk_ring`` stays at 100 MHz. Every rule on this page that counts core
cycles, link cycles, packet cycles or ticks holds in the grade, and the times
that follow from them are these:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Count
     - 800 MHz grade
     - 1 GHz grade
   * - Tick
     - 16 core cycles
     - 20 ns
     - 16 ns
   * - ``TIMEOUT`` default
     - 52 ticks
     - 1,040 ns
     - 832 ns
   * - ``DRAIN_LIMIT`` default
     - 128 ticks
     - 2,560 ns
     - 2,048 ns
   * - Largest ``DRAIN_LIMIT``, the longest time the PHY may take to answer
     - 255 ticks
     - 5,100 ns
     - 4,080 ns
   * - Drain after ``rst_n``
     - 256 ticks
     - 5,120 ns
     - 4,096 ns
   * - Dependent turnaround, at most
     - 14 core cycles
     - 17.5 ns
     - 14 ns

The PHY must still deliver every answer within ``DRAIN_LIMIT`` ticks of its
request leaving the port, so it may take at most 4,080 ns in this grade. A PHY
that takes up to 4,500 ns is allowed at 800 MHz but not here, because after
``rst_n`` its late answer could arrive after the drain and be taken for a new
packet's result.

The round trip is counted as in the 800 MHz grade, but it is the TCAM's delay
and does not shrink with this block's clock, so the full-rate bound is a
changed requirement of the grade and not a figure carried over. With every
profile dependent, each packet holds its tag for 2R + 32 ns. Full rate held
for a constant round trip of 496 ns (run ``tag_limit``), and the grade
promises it up to 480 ns with no spread. Where round trips vary from R - S to
R, full rate held for R + 2S up to 488 ns (476 to 480 ns, run
``spread_short``), and with 448 to 480 ns the block accepted 939 descriptors
per 1,000 packet cycles (run ``spread_limit``). Both figures were measured
with the one arrangement of round trips that the specification describes
(section Round-trip spread) and are not bounds for other arrangements. Full
rate holds for any mix of round trips within 80 to 480 ns when at most half of
the packets, spread through the stream, use a dependent profile (run
``mixed``).

At a constant round trip of 600 ns the 256 tags limit the block to 832
descriptors per 1,000 packet cycles, about 208 Mpps, which is still above the
800 MHz grade's 200 Mpps. ``pkt_desc_ready`` is then low in 672 of 4,000
packet cycles, and every result is delivered and correct (run
``spread_limit +rtt_short=600 +rtt_long=600``). Full rate at 600 ns
would need about 310 tags, and so a ninth tag bit, for which the response
word has no spare bit. It is not possible within this link interface. At
600 ns a resend of the packet at the head of the reorder buffer can also lower
``pkt_desc_ready`` for a while with the default ``TIMEOUT``, and a ``TIMEOUT``
of 49 ticks (784 ns) or less avoids it. Outside these bounds the block stays
correct and lowers ``pkt_desc_ready``. The derivation and the runs that
measured each figure are in the specification (section Speed grade 1000).

Register ring (north)
---------------------

Nodes form a daisy chain on 16-bit words. A frame is six words on six
consecutive cycles with ``ring_in_valid`` high. Frames may follow each other
with no gap.

.. list-table:: Frame
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - [15:12] opcode, [11:8] hop count, [7:0] sequence number
   * - 1
     - Command: register address. Reply: [3:0] reply status, [15:4] zero
   * - 2 to 5
     - Data bits [63:48], [47:32], [31:16], [15:0]

Each node handles a frame by its hop count and opcode. A reply (opcode 8) and
a hop count of 15 are passed on unchanged. A hop count of 1 to 14 is passed on
decreased by one. A hop count of 0 means that the frame is for this node, which
replaces it in place with a reply frame: opcode 8, hop count 15, the same
sequence number. A forwarded or replaced word leaves on ``ring_out_*`` one ring
cycle after it arrives. When no frame passes, ``ring_out_valid`` is low and
``ring_out_data`` is zero.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Command
   * - 1
     - Write register: data word to the address
   * - 2
     - Read register
   * - 3
     - Poll: ask for the result of the held command

The node holds one command at a time. A write or read that arrives while no
command is held is taken and held, and its reply has status 1 (accepted). The
node then carries it out in the core. The controller polls until the reply has
status 0 (done), with read data in words 2 to 5; until then a poll returns
status 3 (pending). A poll with no held or finished command returns status 4.
A command that arrives while another is held is dropped, leaves the held
command intact and returns status 2 (busy). A command to an address that is not
in the map, or a write to a read-only register, is done with no effect and
returns status 4 in its completion. The controller sends a node its next command
only after the completion of the last.

``rst_ring_n`` low stops the node: it forwards nothing, drops a half-received
frame and forgets the held command. A command that had already reached the
core may still be carried out, but its completion is not reported. The core
keeps its configuration.

A command that reaches the core while ``rst_n`` or its drain is active is
carried out after the drain, and polls return status 3 until then.

Registers
---------

Registers are 64 bits. Unused bits read as zero and ignore writes. Tick
values are in units of 20 ns. In the 1 GHz grade a tick is 16 ns, and the
defaults below are 832 ns and 2,048 ns (see `Full-rate bound of the 1 GHz
grade`_). Releases 3.1 to 4.2 have other defaults for ``TIMEOUT`` and
``DRAIN_LIMIT``, given under `Defaults by release`_.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x74530001
     - Block identification
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x1
     - [0] accept descriptors
   * - 0x0002
     - ``TIMEOUT``
     - RW
     - 52 (64 in releases 3.1 to 4.2)
     - [7:0] response timeout in ticks (1,040 ns)
   * - 0x0003
     - ``DRAIN_LIMIT``
     - RW
     - 128 (160 in releases 3.1 to 4.2)
     - [7:0] longest response lifetime in ticks (2,560 ns)
   * - 0x0004
     - ``STATUS``
     - RW1C
     - 0
     - [0] out-of-phase ``div_sync`` seen (sticky, write 1 to clear); [1]
       drain after ``rst_n`` active (RO); [2] link in reset (RO)
   * - 0x0005
     - ``STALE``
     - WC
     - 0
     - [31:0] stale responses dropped
   * - 0x0006
     - ``BAD_CRC``
     - WC
     - 0
     - [31:0] responses dropped for bad CRC-16
   * - 0x0007
     - ``RESENDS``
     - WC
     - 0
     - [31:0] resends queued
   * - 0x0008
     - ``ABANDONED``
     - WC
     - 0
     - [31:0] searches abandoned
   * - 0x1000 to 0x11FF
     - ``PROFILE``
     - RW
     - kept
     - Profile rows: address bit 8 is the table, bits [7:2] the profile,
       bits [1:0] the 64-bit word of the row (word 0 is row bits [63:0])
   * - 0x2000 to 0x20FF
     - ``COUNTER``
     - WC
     - 0
     - Per-profile counters: bits [7:2] the profile, bits [1:0] the counter

WC registers and counters are cleared by any write, whatever its data. A
read does not clear them. The 32-bit error counters stop at their maximum.

Defaults by release
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Release
     - Core clock
     - ``TIMEOUT`` default
     - ``DRAIN_LIMIT`` default
   * - 1.0 and 1.1
     - 800 MHz
     - 52 ticks (1,040 ns)
     - 128 ticks (2,560 ns)
   * - 2.0 and 3.0
     - 1 GHz
     - 52 ticks (832 ns)
     - 128 ticks (2,048 ns)
   * - 3.1
     - 1 GHz
     - 64 ticks (1,024 ns)
     - 160 ticks (2,560 ns)
   * - 4.0
     - 1 GHz
     - 64 ticks (1,024 ns)
     - 160 ticks (2,560 ns)
   * - 4.1
     - 1 GHz
     - 64 ticks (1,024 ns)
     - 160 ticks (2,560 ns)
   * - 4.2
     - 1 GHz
     - 64 ticks (1,024 ns)
     - 160 ticks (2,560 ns)

Releases 3.1 to 4.2 give the PHY the 800 MHz grade's answer lifetime of
2,560 ns at reset. Read ``TIMEOUT`` after ``rst_n`` to tell releases 3.1 to
4.2 from release 3.0, since the ``ID`` register is the same.

``TIMEOUT`` must never exceed ``DRAIN_LIMIT``, and with the default
``TIMEOUT`` of 64 ticks of releases 3.1 to 4.2 this orders the writes.
To set a ``DRAIN_LIMIT`` below 64 ticks, first write a ``TIMEOUT`` no larger
than the new ``DRAIN_LIMIT``, then write ``DRAIN_LIMIT``. A ``DRAIN_LIMIT``
that software set before ``rst_n`` is lost in the reset: write it again after
the drain, ``TIMEOUT`` first. Release 3.0 allowed a ``DRAIN_LIMIT`` of 52 to
63 ticks without a ``TIMEOUT`` write, and releases 3.1 to 4.2 do not.

A profile row is written in four register writes, words 0 to 3, to the same
table and profile. Words 0 to 2 are held in the block; the write of word 3 writes
the whole row. A read of a profile word returns that word of the row in the
table.

.. list-table:: Per-profile counters, 64 bits each
   :header-rows: 1

   * - Counter
     - Counts results of this profile that leave the reorder buffer
   * - 0
     - with status 0 in bits 1:0 (good)
   * - 1
     - with status bit 0 or 1 set (abandoned search)
   * - 2
     - whose first search returned no hit
   * - 3
     - that made a second search

A counter read returns a value that counts every result that left the reorder
buffer before the command reached the core and none that left after its
completion. A clear in the same packet cycle as an increment of the same counter
leaves either 0 or 1; the order is free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect of this reset alone
   * - ``rst_n``
     - Core, packet and link logic restart. Tags, reorder buffer, queues and the
       error counters are cleared, and the registers return to their defaults.
       The profile tables keep their contents. After the release the block
       drains for 256 ticks (5,120 ns, and 4,096 ns in the 1 GHz grade):
       ``pkt_desc_ready`` stays low, every response is dropped without being
       counted, and the per-profile counters are cleared. The drain is longer
       than any ``DRAIN_LIMIT``, so no answer to a request sent before the
       reset can reach a new packet. The ring node is not reset.
   * - ``rst_link_n``
     - Link ports send idle words and ignore responses. The core holds its
       sends, ages and attempt counts (see `Timeout and resend`_). Packets in
       flight complete after the release.
   * - ``rst_ring_n``
     - Ring node stops, as above. The core keeps its configuration.

Each reset input is synchronized in the block. A reset ends at the second
rising edge of its domain's clock at which the input is sampled high: ``clk_core``
for ``rst_n``, ``clk_link_out`` for ``rst_link_n`` and ``clk_ring`` for
``rst_ring_n``.

Because of the synchronizers, the ports react to the fall of a reset input a
few cycles late. Call the first ``clk_core`` edge that samples ``rst_n`` low
edge C. The last packet edge at which a descriptor or a result can be
transferred is the first one at least three core cycles after edge C, 3 to 6
core cycles after it, or up to 8 when a ``div_sync`` pulse in between keeps the
packet clock high. ``pkt_desc_ready`` is low from that edge until the end
of the drain, and ``pkt_res_valid`` until the first result after the reset. A
descriptor transferred there is lost with every other packet in flight and
gets no result. The same edge is the
last ``clk_link_out`` edge that can launch a request word. When a
``div_sync`` pulse makes a ``clk_link_out`` edge while the logic holds (see
`Clocks and phase`_), the word launched at the edge before can be launched
again there. Its answers fall in the drain and are dropped.

After ``rst_link_n`` falls, a request word can still be launched at the first
and second ``clk_link_out`` edges, and ``lnk_tx_valid`` is low from the third.
A word launched then may or may not reach the PHY. After ``rst_ring_n`` falls,
``ring_out_valid`` is low from the third ``clk_ring`` edge. These counts take
the first edge after a fall as the one that samples it. A fall too close to
that edge is seen one cycle of the synchronizing clock later, and for
``rst_link_n`` that clock is ``clk_core``.

No port takes a transfer while the logic behind it is in reset. ``rst_n`` is
synchronized once on the core clock, and the packet and link logic leave reset
in the same packet cycle. ``pkt_desc_ready`` rises at the packet edge 4,102 to
4,105 core cycles after the edge that ends ``rst_n``, depending on the phase,
so a descriptor offered in the first packet cycle after the drain is accepted.
A response sampled at the first ``clk_link_out`` edge after ``rst_link_n``
ends is taken, and a ring frame whose first word is sampled at the first
``clk_ring`` edge after ``rst_ring_n`` ends is handled.
