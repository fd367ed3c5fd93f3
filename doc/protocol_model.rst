Kumasi-TSQ protocol models
==========================

Two Murphi models check the rules that keep a result from being taken from
the wrong answer. The link protocol model (``model/murphi/link_protocol.m``)
follows tags, generations, timeouts, resends, hold-off and both resets at the
level of messages, with time counted in ticks. The matcher pipeline model
(``model/murphi/matcher_pipeline.m``) follows one tag cycle by cycle through
the receiver, the matcher, the chainer and the issue arbiter as
``doc/pipeline.rst`` describes them, with held cycles. Both are checked with
Rumur. A Python reference model (``model/tsq_model.py``) gives the word
formats, CRCs and keys for the testbench.

Running the checks
------------------

You need the ``rumur`` package (Rumur v2025.02.02 was used), a C compiler and
``timeout``. Run::

    make model          # all checks and variants
    make model-check    # the three checks of the models as written
    make model-variants # the variants that must fail
    make model-test     # reference model tests (pytest)

Each checker is generated under ``build/model``, compiled with
``cc -std=c11 -O2 -mcx16`` and given 300 s. A check passes only when Rumur
reports no error. A variant passes only when Rumur reports the named
counterexample. A missing tool, a time-out or any other outcome fails the
target. The checks use four threads and the variants one, so a variant gives
the same trace every time. The log of each run, with its trace, is
``build/model/<run>.log``.

Results on this machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time
     - Result
   * - ``link_protocol``
     - as written
     - 1,928,002
     - 107 s
     - no error, liveness holds
   * - ``matcher_pipeline``
     - as written
     - 1,077,022
     - 53 s
     - no error, liveness holds
   * - ``matcher_two_answers``
     - two answers in flight, no held cycles, no liveness check
     - 5,779,223
     - 106 s
     - no error

A full ``make model`` takes about 7 minutes.

Properties
----------

Both models check the same properties. Each assertion message below is what
Rumur prints when the property fails.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - An accepted answer belongs to the packet that holds the tag, and to
       the current ``rst_n`` epoch ("answer taken by another packet"). In the
       pipeline model a result is also written only into the reorder-buffer
       entry of its own packet.
   * - Data
     - An accepted answer belongs to the search in progress ("answer taken
       for the other search"), so first-search hits come from a first-search
       answer and second-search hits from a second-search answer. It also
       answers the send that is waiting ("answer taken from an earlier send").
   * - Order
     - A second request leaves only after the first answer of its packet was
       accepted with a hit ("second request before the first answer"). In
       the pipeline model every request also carries the key of its own
       packet and search ("request sent with the wrong key").
   * - Result order
     - Results leave in the order of acceptance (invariant).
   * - Completion
     - From every reachable state, a state can be reached in which every
       accepted packet has delivered its result and every tag is free
       (Rumur ``liveness``). Rumur's ``stuck`` deadlock check runs as well.
   * - Read data
     - The pipeline model never uses macro read data outside the cycle in
       which it is valid ("tag context read data lost", "retained key read
       data lost").

A late answer reaches the block in every way that the interface allows: lost,
with a bad CRC-16, as a request CRC error, held past its timeout up to
``DRAIN_LIMIT``, out of order, and during either reset.

Link protocol model
-------------------

The model holds two tags, which are symmetric, and up to two packets per
``rst_n`` epoch on them. Every packet has a dependent profile. A first answer
without a hit stands for a packet with no second search. The PHY holds up to
three answers in any order and loses an answer when all three places are
taken, which the interface allows.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``NUM_TAGS``
     - 2
     - tags
   * - ``NUM_PACKETS``
     - 2
     - packets accepted in each ``rst_n`` epoch
   * - ``ROB_ENTRIES``
     - 2
     - results waiting to leave
   * - ``MAX_SENDS``
     - 4
     - sends of one search
   * - ``GEN_COUNT``
     - 16
     - generation values
   * - ``MSG_SLOTS``
     - 3
     - answers in flight
   * - ``RESETS``
     - 1
     - ``rst_n`` pulses
   * - ``TIMEOUT``
     - 1
     - ticks
   * - ``DRAIN_LIMIT``
     - 2
     - ticks
   * - ``RESET_DRAIN``
     - 3
     - ticks, one more than ``DRAIN_LIMIT`` as 256 is to 255

Time advances in ticks, and any number of events can happen within one tick,
so a round trip can be as short as you like. A queued send leaves before the
next tick, and a send times out one or two ticks after it left. Every answer
holds its generation as the number of sends queued for its tag since it left
(its lag), because only equality with the tag's generation matters. A lag of
0 matches, and it wraps at 16 like the field.

The link reset can start and end at any time. While it lasts nothing is sent,
answers are dropped, and ages, attempt counts and hold-off ages stop, while
the answers in flight keep ageing. ``rst_n`` is one pulse at any time. It
clears the tags, packets and reorder buffer, keeps the generations and starts
the drain, during which answers are dropped. The packets of the new epoch
start again from packet 0, so the liveness check after the pulse covers the
same cases as before it.

The model leaves out the send priority (any queued send may go first), the
register ring, the counters, CRC values, the free-list order (any free tag may
be taken) and all timing within a tick.

Matcher pipeline model
----------------------

The model follows ``doc/pipeline.rst`` for one tag, cycle by cycle. A rule is
one core cycle, valid or held.

.. list-table::
   :header-rows: 1

   * - Part
     - As modelled
   * - Phases
     - Phase counter, and one out-of-phase ``div_sync`` at any valid cycle of
       phase 0, 1 or 2, which holds the phase for *p* + 1 cycles
   * - Receiver
     - ``lnk_rx`` port register loaded at the link edges, core receive
       register loaded in phases 0 and 2
   * - Matcher
     - Stages S1 to S4. Responses start in phases 1 and 3, a timed-out fourth
       send in phase 0. The per-tag state is sampled at E2. A response is
       dropped when an update of the tag is applied at the end of its
       decision cycle or of one of the two cycles before, or when a sweep
       result is applied at the end of S1, S2 or S3. Updates are applied at
       the end of S4.
   * - Macros
     - Tag context and retained key, written and read in the slots of the
       macro slot table. Read data is valid only in the cycle after a read,
       and a held cycle repeats the last read.
   * - Sweep
     - Snapshot, compare and apply in three cycles. The resend is queued at
       the apply, or the tag is marked for the matcher after a fourth send.
       A response applied in the same cycle wins.
   * - Builder
     - Take in phase 0, allocation in c1, tag context in c2, log, retained
       key and queue push in c6
   * - Issue and chainer
     - Log access in phases 1 and 3 (second request first), issue register
       loaded in phases 0 and 2, send recorded at the next link edge
   * - Reorder buffer
     - Write with the entry from the tag context, in-order delivery

The model holds one tag, two packets on it, one answer in flight (two in the
``matcher_two_answers`` run) and one out-of-phase ``div_sync``. The PHY may
deliver an answer more than once. Other tags appear only as link slots that
they take from a resend or a new request.

The model leaves out the age of a send: a timeout can be seen at any cycle
after a send, which covers every ``TIMEOUT``. The drain limit is left out too,
so a held tag may be released at any time, and generations never wrap within
the life of an answer. The link protocol model covers those rules and both
resets, which this model leaves out. It also leaves out the profile reads,
the counters, the output port (the sink is always ready), the resend delay of
the picker (a resend may leave at the next access) and every datapath value.

Variants
--------

Each variant changes one constant and must give the counterexample named.
Together they show that every safety property can fail. The link variants
use one tag, two answers in flight and three packets.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Counterexample
     - States, time
   * - ``link_duplicates``
     - ``DUPLICATE_ANSWERS`` true: the PHY may deliver an answer twice
     - answer taken by another packet
     - 1,312,506, 54 s
   * - ``link_no_quarantine``
     - ``QUARANTINE`` false: no hold-off after a timeout
     - answer taken by another packet
     - 171,215, 5 s
   * - ``link_gen2``
     - ``GEN_COUNT`` 4: a 2-bit generation
     - answer taken for the other search
     - 1,773, 0 s
   * - ``link_short_drain``
     - ``RESET_DRAIN`` 2: drain after ``rst_n`` equal to ``DRAIN_LIMIT``
     - answer taken by another packet
     - 140,257, 4 s
   * - ``matcher_forward1``
     - ``FORWARD_CYCLES`` 1: only an update in S4 drops a response
     - answer taken from an earlier send
     - 8,249, 0 s
   * - ``matcher_no_snoop``
     - ``SNOOP_SWEEP`` false: a sweep result does not drop a response
     - request sent with the wrong key
     - 10,110, 0 s
   * - ``matcher_no_repeat``
     - ``REPEAT_READ_IN_HOLD`` false: no read in held cycles
     - tag context read data lost
     - 8,271, 0 s

The liveness and order checks were seen to fail with edits by hand, which are
not part of ``make model``: with the timeout rule disabled the link model
reports its liveness property, with the sweep disabled the pipeline model
reports its own, with ``firstAccepted`` left clear the link model reports
"second request before the first answer", and with the retained key written
for packet 0 only the pipeline model reports "request sent with the wrong
key".

Counterexample found
--------------------

Only ``link_duplicates`` is a counterexample of the interface as written. The
interface does not forbid a PHY that delivers one answer twice, and its
acceptance rule ("not already answered") drops a copy only while the send is
still the same. The trace:

#. Packet 0 takes tag *T*. Its first answer (generation *G*) is accepted with
   a hit, and a copy stays in flight. Its second search completes with no
   timeout, so *T* goes straight back to the free list.
#. Packets 1 and 2 take *T* in turn. Each search is answered with request CRC
   errors until its fourth send, so each packet queues eight sends.
#. The 16th send queued on *T* after step 1 carries generation *G* again. The
   copy from step 1 arrives within ``DRAIN_LIMIT`` of its request and is
   accepted as the second-search result of packet 2.

Nothing in the hold-off rule covers this, because no send timed out. At the
default ``DRAIN_LIMIT`` of 2,560 ns, 16 sends need round trips under about
160 ns, and a PHY that answers request CRC errors quickly can do that.
``tests/cases/duplicate_answer_wrap.txt`` gives it as a directed test.

The three matcher variants are not counterexamples of the design. They show
that the rules of ``doc/pipeline.rst`` (the drop window, the sweep snoop and
the repeated reads) are each needed. Their traces are given as directed tests
in ``tests/cases/duplicate_answer_in_pipe.txt``,
``tests/cases/timeout_meets_response.txt`` and
``tests/cases/hold_after_macro_read.txt``.

Proposed rule
~~~~~~~~~~~~~

Add to the interface, under "Tags, generations and sends": "The PHY delivers
at most one answer for each request." With that rule the link model passes
as written (``DUPLICATE_ANSWERS`` false). If the PHY cannot promise it, the
block must instead hold a tag off the free list when more than 8 sends were
queued on it since it last had no send younger than ``DRAIN_LIMIT``, until
``DRAIN_LIMIT`` ticks after its last send. A packet
queues at most 8 sends, so no generation then repeats while an answer to it
can still arrive. That costs a 5-bit count per tag and holds tags that are
reused quickly, so the PHY rule is preferred.

Decisions in the models
-----------------------

Where the interface leaves a choice, the models take these readings:

* A request CRC error to the fourth send abandons the search, as a timeout of
  the fourth send does (``doc/pipeline.rst`` takes the same reading).
* A held tag is released only when more than ``DRAIN_LIMIT`` tick boundaries
  have passed since its last send, because an answer can still arrive at
  exactly ``DRAIN_LIMIT``. With the release at equality the link model finds
  a late answer accepted after many round trips within one tick, which the
  link rate rules out. The stamp rule of ``doc/pipeline.rst`` (the tick of
  the first sweep that will see the send) gives the later release.
* An answer and its timeout applied in the same cycle are resolved in favour
  of the answer, as in the sweep of ``doc/pipeline.rst``.
* The link reset also stops the hold-off ages. Stopping them only delays
  the release, so either choice is safe.
* ``rst_n`` is modelled as an instant pulse. A longer reset only ages the
  answers in flight further.

Two observations from the pipeline model. The check also passes with a drop
window of two cycles (``FORWARD_CYCLES`` 2). The third cycle would only
matter for an operation that starts three cycles after an accepted one, which
is the timed-out fourth send in phase 0, and by then its timeout has already
cleared the waiting send. The drop window guards only against a second copy
of an answer, so with the proposed PHY rule it matters only for a PHY that
breaks the rule.

Reference model and vectors
---------------------------

``model/tsq_model.py`` holds the CRC-32 and CRC-16 of the link words, the
first and second key, the request, response and result words, a
transaction-level model of one tag (queue, send, answer, timeout, tick, link
reset and ``rst_n``) and the ring frame. It reads ``NUM_SELECTORS`` from
``rtl/tsq_pkg.sv`` (20 if the file or the line is missing).

``model/gen_vectors.py`` writes the vector files in ``tests/cases`` with a
fixed seed. Each file begins with the line
``// generated by model/gen_vectors.py`` and then holds 16 entries, one per
line, in hexadecimal, most significant digit first, for ``$readmemh``. Line
*i* of the key files belongs to the same case.

.. list-table::
   :header-rows: 1

   * - File
     - Bits
     - Content
   * - ``crc32_in.hex``
     - 352
     - request bits [383:32]
   * - ``crc32_out.hex``
     - 32
     - CRC-32 of the line above
   * - ``crc16_in.hex``
     - 112
     - response bits [127:16]
   * - ``crc16_out.hex``
     - 16
     - CRC-16 of the line above
   * - ``key_fields.hex``
     - 512
     - descriptor field vector
   * - ``key_recipe0.hex``
     - 256
     - key recipe row
   * - ``key_recipe1.hex``
     - 256
     - retained recipe row
   * - ``key_first.hex``
     - 320
     - first key
   * - ``key_second.hex``
     - 320
     - second key, index field [319:288] zero

After a change to the model or to ``NUM_SELECTORS``, run ``make model-vectors``
and commit the files. ``make model-test`` checks the CRCs against the check
values of CRC-32/MPEG-2 (0x0376E6E7) and CRC-16/CCITT-FALSE (0x29B1) and
against the Python library CRCs, checks the word layouts, the keys, the
result word and the tag rules, and checks that the committed vectors are
reproduced byte for byte.
