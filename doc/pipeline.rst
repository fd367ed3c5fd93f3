Kumasi-TSQ core pipeline
========================

The core runs on ``clk_core`` and steps through four phases per packet cycle.
Every core register, core clock-gate enable, macro access and pulse is
qualified by ``phase_valid``, so a held cycle leaves the pipeline exactly where
it was. The one exception is a macro read, which is repeated through held
cycles (see `Macro slots`_). One descriptor enters per packet cycle, one
request word leaves per link cycle, and every macro is accessed at most once
per core cycle in a fixed slot.

The units and the files that hold them:

.. list-table::
   :header-rows: 1

   * - Unit
     - File
     - Clock branch
   * - Request builder
     - ``rtl/tsq_builder.sv``
     - request path, plus gates for the descriptor, recipe and key registers
   * - Tag allocator and per-tag state
     - ``rtl/tsq_tag_alloc.sv``, ``rtl/tsq_pick.sv``
     - per-tag state, free list
   * - Issue arbiter and new-request queue
     - ``rtl/tsq_issue.sv``
     - request path, plus gates for the queue and the issue register
   * - Transmit framer
     - ``rtl/tsq_framer.sv``
     - link, with a gate on the port register
   * - Receiver
     - ``rtl/tsq_receiver.sv``
     - link port register, ungated core receive register
   * - Matcher
     - ``rtl/tsq_matcher.sv``, ``rtl/tsq_tag_read.sv``
     - response path
   * - Chainer
     - ``rtl/tsq_chainer.sv``
     - response path, plus a gate for the second-request word
   * - Reorder buffer
     - ``rtl/tsq_rob.sv``
     - output path

The macro instances (``u_tag_ctx``, ``u_retained0`` and ``u_retained1``,
``u_log0`` to ``u_log2``, ``u_rob0`` to ``u_rob3``, ``u_profile0`` and
``u_profile1``) are placed in ``kumasi_tsq`` itself, where their ports are
merged by chip enable.

Crossings
---------

All crossings are plain paths with no timing exception.

.. list-table::
   :header-rows: 1

   * - Direction
     - Launch
     - Capture
   * - packet to core
     - packet edge at the start of phase 0
     - core register enabled in phase 0
   * - core to packet (``accept_ok``, ``push``)
     - core register loaded in phase 2
     - next packet edge
   * - core to packet (``head_take``)
     - core register loaded in phase 0, held for the packet cycle
     - next packet edge
   * - link to core
     - link edge at the start of phase 0 or 2
     - core receive register enabled in phases 0 and 2
   * - core to link
     - issue register loaded in phases 0 and 2
     - next link edge, one core cycle later

The issue register is loaded in phases 0 and 2, not 1 and 3. An out-of-phase
``div_sync`` in phase 1 repeats phase 1, so a register loaded at the end of a
phase-1 cycle would change one core edge ahead of the link edge, and the link
register would skip a word. The CRC-32 tree sits on this one-cycle path
between the issue register and ``lnk_tx_word``.

Request builder
---------------

The builder takes the head of the input buffer in phase 0 when a tag is
prefetched and a reorder-buffer entry is free. Call the take cycle c0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Work
   * - c0
     - 0
     - Take the head: capture fields, ID and profile, latch the tag and the
       sequence number, read both profile tables at the profile.
   * - c1
     - 1
     - Register the recipe from the table outputs. Apply the allocation to the
       per-tag state. Advance the reorder-buffer tail.
   * - c2
     - 2
     - Write the tag context. Select the items of pass 0.
   * - c3
     - 3
     - Select the items of pass 1.
   * - c4
     - 0
     - Select the items of pass 2. Latch the request header for the write.
   * - c6
     - 2
     - Write the request log and the retained key. Push the tag into the
       new-request queue.

An item is a key unit (``NUM_SELECTORS`` of them) or a retained field (16), so
the three passes have ``ceil((NUM_SELECTORS + 16) / 3)`` lanes, each a
32-to-1 selection of 16 bits. That is 11 lanes with the 16 selectors set in
``tsq_pkg``, and 12 for 18 to 20 selectors. Key units at or above the lesser
of the key length and ``NUM_SELECTORS`` are loaded as zero.

The head waits in the input buffer while no tag is prefetched or all 512
reorder-buffer entries are in use. The free picker clears a tag from the free
list when it offers it, and the tail counts an entry from the cycle after the
take. The entry flag ``rob_space`` is registered from the tail and the head in
every valid core cycle on the ungated core clock (in release 1.0 only while
the request path was clocked), and takes are a packet cycle apart, so the flag
is exact at every take. A waiting head is not
popped, the second buffer entry fills behind it, and ``tsq_pkt_in`` then
drops ``pkt_desc_ready`` on its own. Every tag and every entry can therefore
hold a packet, which the full-rate bound of the interface relies on.

``accept_ok`` is loaded in phase 2 and is high when ``CONTROL[0]`` is set and
the drain after ``rst_n`` is over. It does not look at tags or entries.

Configuration reads and writes of the profile tables are served in phase 2,
once for each rising ``prof_req``. A write waits until the descriptors that
were in the input buffer at its first phase 2 have been taken, so that each of
them reads the rows it was accepted with. ``prof_done`` is high in the
following phase 0 and read data is valid with it.

Tag context word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - Packet ID
   * - [33:24]
     - Sequence number (reorder-buffer entry in [32:24], lap in [33])
   * - [39:34]
     - Profile
   * - [40]
     - Dependent
   * - [44:41]
     - Second search table
   * - [49:45]
     - Second key length

The request log holds request word bits [383:256], [255:128] and [127:0] in
``u_log0`` to ``u_log2``. The CRC field is stored as zero and the generation
field is replaced at each send. The retained keys hold the second-key bits
[287:160] in ``u_retained0`` and [159:32] in ``u_retained1``.

Tag allocator
-------------

Each tag has these flops: busy, stage, waiting, quarantine, expired, resend,
free, drained, a 2-bit send count, a 4-bit generation and an 8-bit
send stamp. ``rst_n`` clears every generation, so the first request of a tag
after a reset carries generation 1. This is safe because the drain after the
reset outlasts ``DRAIN_LIMIT`` and every answer is dropped while it runs. A
freed tag keeps its generation. The send stamp has no reset, because it is
only read for a tag that is waiting or held, and both flags are cleared by the
reset.

Three pickers choose one tag from a 256-bit vector: the free list, the
searches whose fourth send timed out, and the queued resends. A picker
searches the 16 group summaries in one cycle and the lanes of the chosen group
in the next, and clears the chosen bit at the pick. It can deliver a tag every
two cycles.

Ticks are counted in 16 valid core cycles. The tick count stops while the link
is in reset, which holds every age, one tick late: a tick is counted at the
end of a sweep lap only when the link was out of reset at the end of the lap
before. A sweep reads one group of 16 tags per cycle, so every tag is seen once
per tick.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - 1
     - Snapshot waiting, busy, quarantine, drained, stamp and the tick count
       of the group under the sweep position.
   * - 2
     - Compare the age (tick count minus stamp) with ``TIMEOUT`` for waiting
       tags and with ``DRAIN_LIMIT`` for every tag. A waiting tag that is
       drained has timed out too.
   * - 3
     - For each timed-out tag that is still waiting and not answered in the
       same cycle, clear waiting and set quarantine. Before the fourth send,
       queue the resend at once (generation and send count advance). After
       the fourth, mark the tag for the matcher to abandon. Mark every tag
       whose age has reached ``DRAIN_LIMIT`` as drained, and free every held
       tag that is drained, or whose age has reached it, once its packet has
       completed.

The stamp of a send is the tick of the first sweep of its group that will see
it, written in the cycle after the send's load cycle. That sweep comes after
one wrap of the sweep position at most, and the wrap counts a tick exactly
when the link was out of reset at the wrap before, which is known when the
stamp is written. The stamp therefore stays right when a link reset stops the
tick count in between. The snapshot falls 2 to 17 cycles after the load cycle
of the send, so a timeout is applied 16 x ``TIMEOUT`` + 4 to 16 x ``TIMEOUT``
+ 19 cycles after it outside a link reset. A drained tag stays drained until
it is freed or sent again, however long its packet takes to complete, and
several held tags of one group can be freed in the same step. The age is 8
bits, so at a limit of 255 ticks only one sweep sees it there: the drained
mark keeps that event when the same step sets the quarantine, or when a link
reset masks the timeout and the tick count moves on once more. As ``TIMEOUT``
is at most ``DRAIN_LIMIT``, a drained send is always due. A tag sent in the
two cycles before its group's snapshot is applied is missing from the
snapshot, so that step leaves it alone. The drain after
``rst_n`` is 4,096 valid core cycles.

Resends queued by the sweep can come 16 at a time. They are reported on
``resend_inc`` one per cycle, in cycles where the matcher reports none, so the
``RESENDS`` count of such a burst can lag by a few cycles.

Issue arbiter
-------------

A link slot has an access cycle (phase 1 or 3) and a load cycle (phase 2 or 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - access
     - With a second request waiting, write it to the log at its tag. Otherwise,
       unless the link is in reset, read the log for the picked resend or, with
       no resend, for the head of the new-request queue. Read the generation of
       that tag from the per-tag state.
   * - load
     - Load the issue register with the second request, or with the log word
       and its current generation. Record the send in the per-tag state.
   * - next link edge
     - The framer loads ``lnk_tx_*`` with the word and its CRC-32.

Sends are held while ``link_down`` or ``link_rst`` is high. A second request
made then is still written to the log and is queued as a resend, with no send
counted, so it leaves after the release.

The new-request queue holds 256 tag numbers in flops and reads its head through
a one-hot row pointer. A tag pushed into an empty queue is taken straight from
the push in the next cycle, so that a link slot does not idle while the head
register catches up.

Matcher
-------

The matcher runs one operation per cycle in a four-stage pipeline. Responses
start in phase 1 (link slot A, captured at the link edge that starts phase 0)
and phase 3 (link slot B). A search whose fourth send timed out, picked by the
allocator, starts in phase 0. Responses are dropped while ``link_down`` is
high.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S1
     - Read the tag context at the tag. Select the tag group of the per-tag
       state.
   * - S2
     - Register the tag context, the per-tag state and the response fields,
       with the CRC-16 check.
   * - S3
     - Decide. For a dependent first result, read the retained key.
   * - S4
     - Update the per-tag state, write the reorder buffer, pulse the error
       counters and hand a second request to the chainer.

A response is accepted when its CRC-16 is good, its type is 1 or 2, the tag is
busy and waiting, the generation matches, and no update of the same tag or
timeout of it has happened since its state was read. Responses during the
drain are dropped without a count.

.. list-table::
   :header-rows: 1

   * - Accepted operation
     - Effect
   * - Type 1, first search, dependent, a hit
     - Generation advances, stage and send count reset, first half written,
       second request built
   * - Type 1, otherwise
     - Packet completes
   * - Type 2, before the fourth send
     - Generation and send count advance, resend queued, ``resend_inc``
   * - Type 2 to the fourth send, or a fourth send timed out
     - Search abandoned, packet completes with status bit 0 or 1,
       ``abandon_inc``

A completion clears busy and frees the tag unless it is held for the drain
limit. Two responses to the same tag within three core cycles cannot both be
accepted, because the second read its state before the first updated it.

Chainer
-------

The chainer loads the second request at the end of stage S4, from the
decision registers, the lowest valid hit index and the retained-key output. It
holds the word for the access and load cycles of the next link slot.

Reorder buffer
--------------

Entry *e* of the 512 lies in bank ``e[0]`` at address ``e[8:1]``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Content
   * - ``u_rob0``, ``u_rob2``
     - First half: ID [127:104], status [103:96], first-search hits [95:0]
   * - ``u_rob1``, ``u_rob3``
     - Second half: second-search hits [127:32], status [31:24], lap [6],
       profile [5:0]

A completion without a second search writes both halves in one slot, the
second with its hits zero. A dependent packet writes the first half when the
second request is made and the second half when it completes. The result
status is the OR of the two status bytes.

The second half carries the lap bit of the sequence number (bit 9). In phase 1
the head entry is read if the output has space. In phase 2 the entry is taken
when its lap bit matches the head, which loads the push register, and the
counter increment is pulsed in phase 3. Otherwise the read is repeated in the
next packet cycle. During the drain every second half is written with lap 1, so
that no entry looks complete on the first lap.

Macro slots
-----------

Each phase is a core cycle. "A" and "B" are responses captured at the link
edges that start phases 0 and 2, and "C" is a search whose fourth send timed
out. The drain after reset also writes the second-half macros of the reorder
buffer in unused slots.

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
     - second-request write or issue read (load in phase 2)
     - write from the builder
     - second-request write or issue read (load in phase 0)
   * - Reorder buffer, each macro
     - write for A
     - output read
     - write for B
     - write for C
   * - Profile tables
     - descriptor read
     - spare
     - configuration read or write
     - spare

No unit drives a macro in a held cycle, but a macro may repeat its last
read there. It never repeats a write. Read data is valid only in the cycle
after a read, and that cycle can be a held one. The top therefore registers
the chip enable and address of every read in a valid cycle and applies them
again, with write enable low, in each held cycle that follows, so the data is
still on the outputs in the next valid cycle. After a write, or a valid cycle
without an access, the macro stays idle through the held cycles.

Dependent turnaround
--------------------

For a first response in link slot A, edge E0 is the link edge at the start of
phase 0 at which ``lnk_rx`` captures it. Slot B runs the same steps two
phases later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Phase that starts
     - Event
   * - E0
     - 0
     - Link port register captures the response.
   * - E1
     - 1
     - Core receive register captures it.
   * - E2
     - 2
     - Tag context macro samples the tag, per-tag state group registered.
   * - E3
     - 3
     - Tag context, per-tag state, response fields and CRC-16 check registered.
   * - E4
     - 0
     - Decision registered, retained-key macros sample the tag.
   * - E5
     - 1
     - Second request registered in the chainer, per-tag update applied.
   * - E6
     - 2
     - Log written with the second request.
   * - E7
     - 3
     - Issue register loaded.
   * - E8
     - 0
     - ``lnk_tx`` launches the second request.
   * - E10
     - 2
     - The PHY samples it.

The turnaround to the PHY sample is 10 core cycles when no held cycle
intervenes, against the limit of 14.

Clock gates
-----------

Each core gate enable is ANDed with ``phase_valid`` and ORed with ``core_rst``
where the branch has a reset. Every gate takes ``scan_en`` on its test enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enabled while
   * - ``u_req_gate``
     - builder control, issue arbiter, queue pointers
     - a head is offered in phase 0, a take or builder stage is pending, a
       profile access is open, the queue is not empty, a resend or second
       request waits, or a send is being loaded
   * - ``u_rsp_gate``
     - matcher, chainer control
     - the receive register is valid, a timed-out send is picked, a matcher
       stage is busy or a second request is held
   * - ``u_out_gate``
     - reorder-buffer control
     - the buffer is not empty, a read or push is in progress, or the drain
       sweep runs
   * - ``u_tag_gate``
     - per-tag state, sweep, tick count, two pickers
     - any tag is busy, held or just allocated
   * - ``u_free_gate``
     - free list, free count, free picker
     - a tag is taken, allocated or freed, or no tag is prefetched
   * - ``u_builder.u_desc_gate``
     - descriptor capture
     - take
   * - ``u_builder.u_recipe_gate``
     - recipe registers
     - builder stage c1
   * - ``u_builder.g_pass[j].u_pass_gate``
     - key and retained items of pass *j*
     - pass *j*
   * - ``u_issue.u_queue_gate``
     - queue entries
     - push
   * - ``u_issue.u_issue_gate``
     - issue word
     - load of a send
   * - ``u_chainer.u_word_gate``
     - second-request word
     - second request made
   * - ``u_framer.u_port_gate``
     - ``lnk_tx_*``
     - issue register valid, port word valid, or link reset

The link gate leaves out ``phase_valid``, because the core cycle before a link
edge can be a held cycle and the gate samples its enable then. The ungated
registers are the ``lnk_rx`` port register (no reset, the core drops its words
while the link is in reset), the core receive register (plain
enable in phases 0 and 2), ``accept_ok``, the builder's ``rob_space`` flag
(from release 1.1 on), the drain counter and the read-repeat registers of the
macros.

Behaviour where the interface leaves a choice
---------------------------------------------

* The key length field of a first request is the recipe's first key length,
  also when it exceeds ``NUM_SELECTORS``.
* A type 2 answer counts as one of the four sends, so a type 2 answer to the
  fourth send abandons the search.
* A nohit count (per-profile counter 2) is made only for a first search that
  completed, not for an abandoned one.
* A resend becomes eligible two to three cycles after it is queued, so a first
  request can take the link slot that starts in that window.
* ``pkt_desc_ready`` falls when the input buffer is full, not when the last
  tag or reorder-buffer entry is taken. Up to two accepted descriptors can
  therefore wait in the buffer for a tag or an entry.
