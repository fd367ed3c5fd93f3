diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,6 +32,9 @@
    * - ``tb/tsq_gate_watch.sv``
      - Clock gate watch, bound into ``tsq_tb`` in a build of its own (see
        `Clock gate watch`_)
+   * - ``tb/tsq_tag_watch.sv``
+     - Tag watch, bound into ``kumasi_tsq`` in a build of its own (see
+       `Tag watch`_)
    * - ``tb/tsq_config_tb.sv``
      - Unit testbench of ``tsq_config`` for the error registers (see
        `Error register unit test`_)
@@ -43,6 +46,11 @@
     tb/tsq_tb_ref.sv tb/tsq_tb.sv --top-module tsq_tb -Mdir build/tb -o tsq_tb
   build/tb/tsq_tb +test=replay +seed=1 +period_ns=1.25
 
+For release 1.1 build from the patched copies that ``make eco-sources``
+writes, with ``-f build/eco/src/files.f`` in place of ``-f rtl/files.f``. Most
+of the build time goes into one large C++ file. ``-CFLAGS -O0`` cuts the build
+to a minute or two, and the runs then take about four times as long.
+
 The same files also run in the four-state simulator (``tools/README.rst``
 names it) with the same plusargs. A run passes when its last line is
 ``BENCH PASS``. The first failed check prints ``BENCH FAIL`` with the time,
@@ -64,6 +72,21 @@
    * - ``+trace``
      - Prints every request, response and ring word with the bench's view of
        the tags
+   * - ``+rtt_short=N``, ``+rtt_long=N``
+     - Round trips in core cycles of the spread runs, in place of the run's
+       own pair
+   * - ``+spread_pattern=P``, ``+spread_period=N``, ``+spread_offset=N``
+     - Pattern of the spread runs, the length of its windows in core cycles
+       and the start of the first window after the first acceptance (see
+       `Round-trip spread`_), default ``010101010000``, 32 and 0
+   * - ``+spread_exact``
+     - Keeps every answer of a spread run at its own round trip
+   * - ``+round_trip=N``
+     - Round trip of every send in the ``tag_limit`` run in core cycles,
+       default 496
+   * - ``+warmup=N``, ``+window=N``
+     - Warm-up and sustained window of the spread runs and ``tag_limit`` in
+       packet cycles, default 8,000 and 4,000
 
 How the bench keeps time
 ------------------------
@@ -142,14 +165,17 @@
   second key, bit 352 and the CRC-32. First requests must come in order of
   acceptance and ahead of no queued second request or resend. Answers are
   computed from the table and key (``search_hits``) and returned after a
-  round trip drawn per send. The PHY returns one word per link cycle and
-  meets each answer's deadline, so the round trip seen at the ports stays
-  within the range that a run sets. In the injection runs it also drops
-  answers, corrupts a bit (bad CRC-16), answers with a request CRC error,
-  answers late or near the timeout, and sends words with a wrong
-  generation, a wrong type or a free tag. It repeats an answer only a few
-  hundred core cycles after the first, well before 16 further sends of the
-  tag, while the block must still drop the repeat as stale.
+  round trip drawn per send. About one search in eight has no hit. A run
+  can set ``every_search_hits`` in ``tsq_tb_ref``, and the scoreboard's
+  predictions follow it because both sides call the same function. The PHY
+  returns one word per link cycle and meets each answer's deadline, so the
+  round trip seen at the ports stays within the range that a run sets. In
+  the injection runs it also drops answers, corrupts a bit (bad CRC-16),
+  answers with a request CRC error, answers late or near the timeout, and
+  sends words with a wrong generation, a wrong type or a free tag. It
+  repeats an answer only a few hundred core cycles after the first, well
+  before 16 further sends of the tag, while the block must still drop the
+  repeat as stale.
 
 Tag model
   For every tag the bench knows the packet, search, attempt, generation and
@@ -246,6 +272,34 @@
      - Ready falls when tags or reorder entries run out, never more than 512
        reorder entries used, no loss
      - R2
+   * - ``spread``
+     - Every profile dependent and every first search hitting, round trips of
+       490 ns and 530 ns by a pattern over time, source always valid, sink
+       always ready; 8,000 packet cycles of warm-up and a sustained window of
+       4,000
+     - ``pkt_desc_ready`` high in every packet cycle of the window; the waits,
+       packets in flight and round trips of `Round-trip spread`_
+     - C1
+   * - ``spread_short``
+     - As ``spread`` with round trips of 595 ns and 600 ns
+     - As ``spread``
+     - C1
+   * - ``spread_limit``
+     - As ``spread`` with round trips of 560 ns and 600 ns, beyond the bound
+     - Every result correct and delivered, and ``pkt_desc_ready`` low in at
+       least one packet cycle of the window; the number of low cycles is
+       printed
+     - C1
+   * - ``tag_limit``
+     - As ``spread`` with one round trip of 620 ns for every send
+     - ``pkt_desc_ready`` high in every packet cycle of the window
+     - C2
+   * - ``first_request``
+     - Single descriptors into an idle block, the first descriptor after a
+       full reorder buffer and the first after ``rst_n`` and its drain
+     - First request sampled by the PHY 12 core cycles after the packet edge
+       that accepts the descriptor, in every case
+     - None
    * - ``ring``
      - Registers, bad addresses, held profile words, profile writes and
        counter clears with packets in flight, ``CONTROL[0]`` off and on,
@@ -265,6 +319,7 @@
      - R11
 
 The runs ``replay`` and ``phase`` are also run with ``+seed=2``.
+``first_request`` passes only on release 1.1 (see `First request`_).
 The interface rules behind the common checks are the phase rule, the packet
 handshake, the result word, key building, the request and response words with
 their CRCs, tags and generations, timeout and resend, the ring frame and
@@ -284,11 +339,93 @@
 largest turnaround in core cycles from the link edge that samples the first
 answer to the link edge that launches the second request.
 
+The spread runs and ``tag_limit`` print ``FIGURE spread_packets_per_kcycle N``
+in the same way for their own window.
+
 The window is long because results leave in order. When a packet takes
 longer than every packet before it, the output falls one packet behind for
 good, and over a short window this shows as a missing result although the
 block accepts a descriptor in every cycle.
 
+Round-trip spread
+-----------------
+
+In the spread runs (``spread``, ``spread_short`` and ``spread_limit``) and in
+``tag_limit`` every profile is dependent and every first search hits, so each
+packet makes two requests and the link has no spare slot. The PHY gives each
+send a round trip by the time at which it samples the request. Time is cut
+into windows of ``+spread_period`` core cycles, starting ``+spread_offset``
+core cycles after the first acceptance. The pattern holds two characters for
+each window, first for first searches and then for second searches, with 1
+for the long round trip and 0 for the short one, and repeats.
+The default ``010101010000`` over 32-cycle windows sends first searches short
+and second searches long for four windows and both short for two.
+
+The PHY returns one word per link cycle. Where answers meet, it sends the one
+with the nearest deadline first, never before its round trip and never after
+the long one, so the round trips at the ports lie between the two values.
+With ``+spread_exact`` every answer keeps its own round trip, and a short one
+whose link cycle is already taken is made long. At full load that rule lets a
+short round trip follow a long one only after an idle link cycle, so the
+exact pattern soon settles into a fixed order and nothing waits.
+
+The pattern is the worst that a model of the link queue found. With it full
+rate holds for round trips of 490 ns to 530 ns (``spread``) and 595 ns to
+600 ns (``spread_short``), and is lost for 500 ns to 540 ns and 590 ns to
+600 ns, which sets the full-rate bound of the interface. ``spread_limit`` runs
+the pattern at 560 ns to 600 ns, a spread of 40 ns that the design cannot hold
+at full rate. Every result must still arrive correct, and the run prints the
+number of packet cycles in which ``pkt_desc_ready`` was low.
+
+``tag_limit`` gives every send the same round trip, 496 core cycles (620 ns),
+with which all 256 tags are in use at full rate. With ``+round_trip=498``
+(622.5 ns) the same run fails with ``pkt_desc_ready`` low in the window.
+
+Each run counts the packet edges of the window at which ``pkt_desc_ready`` is
+low and prints these figures. ``spread``, ``spread_short`` and ``tag_limit``
+then fail if the count is not zero, and ``spread_limit`` fails if it is zero:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - Note
+     - Definition
+   * - ``first request wait``
+     - From the packet edge that accepts the descriptor to the PHY's sample
+       of its first request, less the 12 core cycles of an unqueued request
+   * - ``second request wait``
+     - From the link edge that samples the first answer to the PHY's sample
+       of the second request, less the 10 core cycles of the turnaround
+   * - ``in flight``
+     - Packets accepted and with no result at the port, and packets accepted
+       with a search still outstanding
+   * - ``acceptance to the second answer``
+     - The time that a packet holds its tag, less the 5 core cycles to the
+       reorder-buffer write
+   * - ``round trips``
+     - The range seen at the ports, and how many answers kept their own round
+       trip
+
+First request
+-------------
+
+The ``first_request`` run measures, in core cycles, from the packet edge at
+which a descriptor is accepted to the ``clk_link_out`` edge at which the PHY
+samples its first request, with nothing else queued. It measures single
+descriptors into an idle block, the first after a full reorder buffer and the
+first after ``rst_n``. The specification gives 12 core cycles for all of them.
+
+For the full reorder buffer the sink stops until all 512 entries hold results
+and ``pkt_desc_ready`` has fallen, which happens only once both input buffer
+entries are full. The source then stops, and results leave one at a time
+until every waiting descriptor has been taken, so the reorder buffer is full
+again with nothing in front of it. Exactly one more result leaves, and one
+descriptor is offered once ``pkt_desc_ready`` is high. For ``rst_n`` the run
+resets the block with no ring command in flight, waits for the drain and
+offers one descriptor. The run prints both figures and fails if either, or
+any single descriptor, is not 12.
+
 Readings of the interface
 -------------------------
 
@@ -335,7 +472,7 @@
 draw is fixed for a given RTL. The table lists the mutants that survived the
 bench before the ``testmode`` run was added, and what catches each one now.
 The bench reads nothing inside the design, so only the ``testmode`` run counts
-in the sign-off table. The two checks of the next sections read or drive the
+in the sign-off table. The three checks of the next sections read or drive the
 design's internals and are run apart from it.
 
 .. list-table::
@@ -387,16 +524,15 @@
 also clocks, so the search finds the same group. Port traces of all twelve
 runs with each of these mutants match those of the design exactly.
 
-Mutant 93 also only adds edges to the request path, and it shows at the ports
-in one case. The builder's ``rob_space`` flag is cleared by the reset and
-loaded only while the request path is clocked. With the design, the first
-descriptor after ``rst_n`` and the first that waits for a full reorder buffer
-are therefore taken one packet cycle after a tag and an entry are free, which
-the pipeline document does not foresee. The first request of the packet after
-``rst_n`` then leaves 4 core cycles later than the 12 core cycles from
-acceptance that the specification gives. With the mutant the flag is current
-and both take place on time. A check of that timing would fail the design, so
-the bench has none, and the gate watch catches the mutant instead.
+Mutant 93 also only adds edges to the request path. In release 1.0 the
+builder's ``rob_space`` flag was loaded only while the request path was
+clocked, so the first descriptor after ``rst_n`` and the first that waited for
+a full reorder buffer reached the PHY 16 core cycles after acceptance, and the
+mutant showed at the ports by bringing both back to 12. In release 1.1 the flag
+follows the reorder buffer in every core cycle on the ungated clock, so the
+mutant no longer shows at the ports. The ``first_request`` run checks the 12
+core cycles in every case, and the gate watch still catches the mutant,
+because the held-open gate passes edges in the idle interval of ``workload``.
 
 Mutant 109 loads ``cmd_rdata`` with the register read data when a profile read
 or the last word of a profile write starts, and the completion overwrites it
@@ -439,6 +575,43 @@
   build/gate_watch/tsq_tb +test=workload +period_ns=1.25
   build/gate_watch/tsq_tb +test=phase +period_ns=1.25
 
+Tag watch
+---------
+
+``tb/tsq_tag_watch.sv`` binds a checker into ``kumasi_tsq`` that reads the
+packet input and the request builder. It counts the descriptors that the
+input buffer holds without a tag. A push of the buffer (``u_pkt_in.push`` at a
+rising edge of ``u_pkt_in.clk``) adds one, a take (``u_builder.take`` at a
+rising edge of ``u_builder.clk_core``) subtracts one, and the packet domain's
+reset (``u_pkt_in.rst``) clears the count. It checks the following:
+
+* The count never exceeds 2, the entries of the input buffer.
+* Every take has a picked tag (``u_builder.alloc_valid``) and a pushed
+  descriptor to take.
+
+The count is cleared by the packet reset and not by the core reset, because
+the input buffer keeps its descriptors until ``pkt_rst`` arrives and then
+drops them, together with one transferred at the edge at which it enters
+reset. The watch does not count that last push.
+
+Run it with the ``workload``, ``exhaustion`` and ``resets`` runs. Before the
+bench passes it prints the descriptors pushed and taken and the largest count,
+and it fails a run in which no descriptor was taken. In Verilator::
+
+  verilator --binary --timing -Wno-fatal -f rtl/files.f models/*.v \
+    tb/tsq_tb_ref.sv tb/tsq_tb.sv tb/tsq_tag_watch.sv --top-module tsq_tb \
+    -Mdir build/tag_watch -o tsq_tb
+  build/tag_watch/tsq_tb +test=workload +period_ns=1.25
+  build/tag_watch/tsq_tb +test=exhaustion +period_ns=1.25
+  build/tag_watch/tsq_tb +test=resets +period_ns=1.25
+
+The largest count is 1 in ``workload`` and 2 in ``exhaustion`` and
+``resets``, on both releases. With a copy of ``tsq_pkt_in`` whose ready ignores
+the second entry (``pkt_desc_ready <= accept_ok``) the ``exhaustion`` run
+fails with ``tag watch: 3 descriptors pushed without a tag, the input buffer
+holds 2``, and so does ``resets``. ``workload`` passes with that copy, because
+the input buffer never fills at its load.
+
 Error register unit test
 ------------------------
 
diff -ruN a/tb/tsq_tag_watch.sv b/tb/tsq_tag_watch.sv
--- a/tb/tsq_tag_watch.sv
+++ b/tb/tsq_tag_watch.sv
@@ -0,0 +1,66 @@
+// Kumasi-TSQ tag watch
+`timescale 1ns/1ps
+
+module tsq_tag_watch (
+  input logic pkt_clk,
+  input logic pkt_rst,
+  input logic push,
+  input logic core_clk,
+  input logic take,
+  input logic alloc_valid
+);
+
+  localparam int BUFFER_ENTRIES = 2;
+
+  longint pushed = 0;
+  longint taken = 0;
+  longint waiting = 0;
+  longint largest = 0;
+
+  function automatic void watch_fail(input string message);
+    $display("[%0d ns] BENCH FAIL: tag watch: %s (core cycle %0d)", $time, message, tsq_tb.cyc);
+    $fatal(1, message);
+  endfunction
+
+  // count the input buffer's own pushes
+  always @(posedge pkt_clk) begin
+    // A packet reset drops what the buffer holds, together with a push at
+    // the edge that enters reset, so the count restarts at zero.
+    if (pkt_rst === 1'b1) waiting = 0;
+    else if (push === 1'b1) begin
+      pushed++;
+      waiting++;
+      if (waiting > largest) largest = waiting;
+      if (waiting > BUFFER_ENTRIES)
+        watch_fail($sformatf("%0d descriptors pushed without a tag, the input buffer holds %0d", waiting,
+                             BUFFER_ENTRIES));
+    end
+  end
+
+  // subtract the builder's takes, each with a picked tag
+  always @(posedge core_clk) begin
+    if (take === 1'b1) begin
+      if (alloc_valid !== 1'b1) watch_fail("descriptor taken with no tag picked");
+      if (waiting == 0) watch_fail("descriptor taken with none pushed");
+      taken++;
+      waiting--;
+    end
+  end
+
+  // report before the bench passes, and fail a run that gave nothing to check
+  always @(tsq_tb.run_end) begin
+    $display("[%0d ns] tag watch: %0d descriptors pushed, %0d taken, at most %0d without a tag", $time, pushed,
+             taken, largest);
+    if (taken == 0) watch_fail("no descriptor taken");
+  end
+
+endmodule
+
+bind kumasi_tsq tsq_tag_watch u_tag_watch (
+  .pkt_clk     (u_pkt_in.clk),
+  .pkt_rst     (u_pkt_in.rst),
+  .push        (u_pkt_in.push),
+  .core_clk    (u_builder.clk_core),
+  .take        (u_builder.take),
+  .alloc_valid (u_builder.alloc_valid)
+);
diff -ruN a/tb/tsq_tb.sv b/tb/tsq_tb.sv
--- a/tb/tsq_tb.sv
+++ b/tb/tsq_tb.sv
@@ -14,6 +14,8 @@
   localparam int OUTPUT_SLACK = 8;
   localparam int RESEND_SLACK = 160;
   localparam int TURNAROUND_MAX = 14;
+  localparam int FIRST_REQUEST_CYCLES = 12;
+  localparam int TURNAROUND_SAMPLE = 10;
   localparam int RING_GRACE = 3;
   localparam int MAX_POLLS = 1000;
 
@@ -248,6 +250,17 @@
   bit sh_control = 1'b1;
   bit control_off_seen = 1'b0;
   bit test_clocking = 1'b0;
+  int snk_left = -1;
+
+  // spread run: the pattern gives each window of spread_period core cycles a long (1) or short (0)
+  // round trip for first and for second searches, two characters a window. The windows start
+  // spread_offset core cycles after the first descriptor is accepted.
+  bit spread_on = 1'b0;
+  int spread_period = 32;
+  int spread_offset = 0;
+  string spread_pattern = "010101010000";
+  bit spread_exact = 1'b0;
+  bit answer_slots [int];
 
   // ---------------------------------------------------------------------------
   // clock and phase model
@@ -328,12 +341,15 @@
   int d_maybe_stage [SB_SIZE];
   int d_tag [SB_SIZE];
   int d_cyc [SB_SIZE];
+  int d_edge [SB_SIZE];
+  int d_first_delay [SB_SIZE];
   int max_latency = 0;
   int rtt_seen_min = 1 << 30;
   int rtt_seen_max = 0;
   int acc_count = 0;
   int res_count = 0;
   int first_count = 0;
+  int done_count = 0;
 
   // results per profile and counter: definite and possible counts
   longint cnt_lo [NUM_PROFILES][4];
@@ -360,6 +376,23 @@
   int turnarounds = 0;
   bit idle_window = 1'b0;
 
+  // waits and occupancy in the sustained window
+  int window_ready_low = 0;
+  int window_outstanding = 0;
+  int window_searching = 0;
+  int first_waits = 0;
+  int first_wait_max = 0;
+  longint first_wait_sum = 0;
+  int second_waits = 0;
+  int second_wait_min = 1 << 30;
+  int second_wait_max = 0;
+  longint second_wait_sum = 0;
+  int answers_on_time = 0;
+  int answers_moved = 0;
+  int lives = 0;
+  int life_max = 0;
+  longint life_sum = 0;
+
   // ---------------------------------------------------------------------------
   // responder state per tag
 
@@ -372,6 +405,7 @@
   int t_send [NUM_TAGS];
   int t_last_send [NUM_TAGS];
   int t_send_id [NUM_TAGS];
+  int t_rtt [NUM_TAGS];
   int t_ans [NUM_TAGS];
   int t_ans_cyc [NUM_TAGS];
   bit t_race_err [NUM_TAGS];
@@ -505,6 +539,7 @@
 
   function automatic void complete_tag(input int tag);
     t_busy[tag] = 1'b0;
+    done_count++;
     d_tag[t_pkt[tag] % SB_SIZE] = -1;
   endfunction
 
@@ -543,6 +578,20 @@
     return P_NORMAL;
   endfunction
 
+  // The PHY answers one word per link cycle. With the link full, a short round trip whose answer
+  // slot is already taken can only be kept by answering later, so the exact pattern makes it long.
+  function automatic int spread_rtt(input int stage, input int e);
+    int span, window, rtt;
+    span = spread_period * (spread_pattern.len() / 2);
+    window = (((e - spread_offset) % span + span) % span) / spread_period;
+    rtt = (spread_pattern[2 * window + stage - 1] == "1") ? rtt_hi : rtt_lo;
+    if (spread_exact) begin
+      if (answer_slots.exists(e + rtt)) rtt = rtt_hi;
+      answer_slots[e + rtt] = 1'b1;
+    end
+    return rtt;
+  endfunction
+
   function automatic void plan_send(input int tag, input logic [REQ_W-1:0] word, input int e);
     logic [95:0] hits;
     logic [RSP_W-1:0] answer, extra;
@@ -550,7 +599,9 @@
     hits = search_hits(word[361:358], word[351:32]);
     id = t_send_id[tag];
     answer = response_word(RSP_RESULT, tag[7:0], t_gen[tag], hits);
-    rtt = rtt_two_point ? (chance(50) ? rtt_lo : rtt_hi) : rnd_range(rtt_lo, rtt_hi);
+    if (spread_on) rtt = spread_rtt(t_stage[tag], e);
+    else rtt = rtt_two_point ? (chance(50) ? rtt_lo : rtt_hi) : rnd_range(rtt_lo, rtt_hi);
+    t_rtt[tag] = rtt;
     plan = pick_plan(tag);
     late_lo = stale_limit() + 8;
     late_hi = late_limit();
@@ -598,7 +649,7 @@
         end
         schedule(e + rtt, K_ANSWER, answer, tag, id);
       end
-      default: schedule_by(e + rtt, e + (rtt > rtt_hi ? rtt : rtt_hi), K_ANSWER, answer, tag, id);
+      default: schedule_by(e + rtt, e + (spread_exact || rtt > rtt_hi ? rtt : rtt_hi), K_ANSWER, answer, tag, id);
     endcase
   endfunction
 
@@ -634,7 +685,7 @@
   endfunction
 
   function automatic void new_first(input int tag, input logic [REQ_W-1:0] w, input int e);
-    int n;
+    int n, queued;
     logic [1:0] match;
     logic [255:0] key_row;
     if (first_count >= acc_count) fail($sformatf("first request on tag %0d with no descriptor waiting", tag));
@@ -659,6 +710,13 @@
       fail($sformatf("tag %0d reused %0d cycles after a timed-out send, drain limit %0d ticks",
                      tag, e - t_last_send[tag], t_drain[tag]));
     check_priority(e);
+    d_first_delay[n] = e - d_edge[n];
+    if (window_on) begin
+      queued = d_first_delay[n] - FIRST_REQUEST_CYCLES;
+      first_waits++;
+      first_wait_sum += queued;
+      if (queued > first_wait_max) first_wait_max = queued;
+    end
     if (trace) $display("[%0d] packet %0d takes tag %0d", e, first_count, tag);
     first_count++;
     t_busy[tag] = 1'b1;
@@ -702,7 +760,7 @@
   endfunction
 
   function automatic void second_request(input int tag, input logic [REQ_W-1:0] w, input int e);
-    int n, ta;
+    int n, ta, queued;
     logic [1:0] match;
     logic [255:0] ret_row;
     logic [319:0] key2;
@@ -721,10 +779,12 @@
     end
     if (match == 2'b00) begin
       ret_row = d_ret_row[n][0];
-      fail($sformatf({"second request of packet %0d on tag %0d: table %0d length %0d key %h, ",
-                      "expected %0d %0d %h (dependent %0d, hits %h)"},
-                     t_pkt[tag], tag, w[361:358], w[357:353], w[351:32], ret_row[84:81], ret_row[89:85],
-                     second_key(d_fields[n], ret_row, lowest_index(t_hits[tag])), ret_row[80], t_hits[tag][95:92]));
+      // Build the message in two parts, because a concatenated format string
+      // prints as a number in Verilator.
+      fail({$sformatf("second request of packet %0d on tag %0d: table %0d length %0d key %h, ", t_pkt[tag], tag,
+                      w[361:358], w[357:353], w[351:32]),
+            $sformatf("expected %0d %0d %h (dependent %0d, hits %h)", ret_row[84:81], ret_row[89:85],
+                      second_key(d_fields[n], ret_row, lowest_index(t_hits[tag])), ret_row[80], t_hits[tag][95:92])});
     end
     d_viable[n] = match;
     check_generation(tag, w[371:368], "second request");
@@ -734,6 +794,13 @@
       if (ta > max_turnaround) max_turnaround = ta;
       if (strict_turnaround && ta > TURNAROUND_MAX)
         fail($sformatf("dependent turnaround of %0d core cycles on tag %0d", ta, tag));
+      if (window_on) begin
+        queued = e - t_ans_cyc[tag] - TURNAROUND_SAMPLE;
+        second_waits++;
+        second_wait_sum += queued;
+        if (queued < second_wait_min) second_wait_min = queued;
+        if (queued > second_wait_max) second_wait_max = queued;
+      end
     end
     t_stage[tag] = 2;
     t_att[tag] = 1;
@@ -781,7 +848,7 @@
 
   // an answer the block must take
   function automatic void accept_answer(input int tag, input rsp_t r, input int e);
-    int n;
+    int n, life;
     logic [95:0] hits;
     t_ans_cyc[tag] = e;
     if (r.kind == K_ERR2) begin
@@ -792,6 +859,12 @@
     hits = r.word[111:16];
     t_hits[tag] = hits;
     if (t_stage[tag] == 2) begin
+      if (window_on) begin
+        life = e - d_edge[t_pkt[tag] % SB_SIZE];
+        lives++;
+        life_sum += life;
+        if (life > life_max) life_max = life;
+      end
       complete_tag(tag);
       return;
     end
@@ -830,6 +903,8 @@
           age = e - t_send[tag];
           if (age < rtt_seen_min) rtt_seen_min = age;
           if (age > rtt_seen_max) rtt_seen_max = age;
+          if (age == t_rtt[tag]) answers_on_time++;
+          else answers_moved++;
           if (age < accept_limit()) accept_answer(tag, r, e);
           else if (age >= stale_limit()) begin
             exp_stale_lo++;
@@ -940,6 +1015,7 @@
     d_maybe[n] = 1'b0;
     d_tag[n] = -1;
     d_cyc[n] = cyc;
+    d_edge[n] = cyc + 1;
     acc_count++;
     if (window_on) window_acc++;
     if (control_off_seen) fail("descriptor accepted while CONTROL[0] is 0");
@@ -1055,7 +1131,7 @@
       if (src_taken) pkt_desc_valid = 1'b0;
       src_taken = 1'b0;
       if (!pkt_desc_valid && src_left != 0 && chance(src_pct)) offer_descriptor();
-      pkt_res_ready = chance(snk_pct);
+      pkt_res_ready = snk_left != 0 && chance(snk_pct);
     end
 
     // phase of the next core cycle
@@ -1137,15 +1213,23 @@
           fail("pkt_desc_ready high while CONTROL[0] is 0");
         if (need_ready && pkt_desc_ready !== 1'b1) fail("pkt_desc_ready low in the sustained window");
         if (pkt_desc_ready !== 1'b1) ready_low_edges++;
-        if (window_on) window_cycles++;
+        if (window_on) begin
+          window_cycles++;
+          if (pkt_desc_ready !== 1'b1) window_ready_low++;
+        end
         if (pkt_desc_valid && pkt_desc_ready) begin
           descriptor_taken();
           src_taken = 1'b1;
         end
-        if (pkt_res_valid && pkt_res_ready) result_taken(pkt_res_data);
+        if (pkt_res_valid && pkt_res_ready) begin
+          result_taken(pkt_res_data);
+          if (snk_left > 0) snk_left--;
+        end
         res_waiting = pkt_res_valid && !pkt_res_ready;
         res_waiting_data = pkt_res_data;
         if (acc_count - res_count > max_outstanding) max_outstanding = acc_count - res_count;
+        if (window_on && acc_count - res_count > window_outstanding) window_outstanding = acc_count - res_count;
+        if (window_on && acc_count - done_count > window_searching) window_searching = acc_count - done_count;
         if (acc_count - res_count > ROB_ENTRIES + 2 + OUTPUT_SLACK)
           fail($sformatf("%0d packets outstanding, more than the reorder buffer holds", acc_count - res_count));
       end
@@ -1558,6 +1642,7 @@
     acc_count = 0;
     res_count = 0;
     first_count = 0;
+    done_count = 0;
     for (int t = 0; t < NUM_TAGS; t++) begin
       t_busy[t] = 1'b0;
       t_gen[t] = 4'd0;
@@ -1961,6 +2046,191 @@
     finish_run(1'b1);
   endtask
 
+  // Every first search hits, so each packet makes two requests and the link has no spare slot.
+  // The pattern sets the round trip of each send by its window and search, and the PHY answers
+  // in order of deadline, never before the round trip and never after the long one. A limit run
+  // passes only if pkt_desc_ready falls in the window, and must still deliver every result.
+  task automatic run_spread(input int short_rtt, input int long_rtt, input bit at_limit);
+    int warmup, window, rate;
+    run_entries = '{0, 8, 11, 14};
+    run_base = 'h2D;
+    run_shift = 4;
+    bring_up();
+    rtt_lo = short_rtt;
+    rtt_hi = long_rtt;
+    warmup = 8000;
+    window = 4000;
+    void'($value$plusargs("rtt_short=%d", rtt_lo));
+    void'($value$plusargs("rtt_long=%d", rtt_hi));
+    void'($value$plusargs("spread_period=%d", spread_period));
+    void'($value$plusargs("spread_pattern=%s", spread_pattern));
+    void'($value$plusargs("spread_offset=%d", spread_offset));
+    void'($value$plusargs("warmup=%d", warmup));
+    void'($value$plusargs("window=%d", window));
+    spread_exact = $test$plusargs("spread_exact");
+    if (spread_pattern.len() == 0 || spread_pattern.len() % 2 != 0 || spread_period < 2)
+      fail($sformatf("bench: spread pattern %s over %0d cycles", spread_pattern, spread_period));
+    if (rtt_lo == rtt_hi)
+      note($sformatf("%s: round trip %0d core cycles for every send", test_name, rtt_lo));
+    else
+      note($sformatf("%s: round trips %0d and %0d core cycles, pattern %s over windows of %0d cycles from %0d%s",
+                     test_name, rtt_lo, rtt_hi, spread_pattern, spread_period, spread_offset,
+                     spread_exact ? ", exact" : ""));
+    every_search_hits = 1'b1;
+    spread_on = 1'b1;
+    snk_pct = 100;
+    start_source(100, -1);
+
+    // start the windows at the first acceptance, 12 core cycles before the first send
+    while (acc_count == 0) @(core_step);
+    spread_offset += d_edge[0];
+    wait_packet_edges(warmup);
+    note($sformatf("warm-up done: %0d accepted, %0d delivered, ready low at %0d packet edges", acc_count, res_count,
+                   ready_low_edges));
+
+    // measure the sustained window
+    window_acc = 0;
+    window_res = 0;
+    window_cycles = 0;
+    window_on = 1'b1;
+    wait_packet_edges(window);
+    window_on = 1'b0;
+    rate = ((window_acc < window_res ? window_acc : window_res) * 1000 + window_cycles / 2) / window_cycles;
+    note($sformatf("sustained window: %0d accepted, %0d delivered in %0d packet cycles, ready low at %0d of them",
+                   window_acc, window_res, window_cycles, window_ready_low));
+    note($sformatf("first request wait: largest %0d, mean %0.2f core cycles over %0d requests", first_wait_max,
+                   real'(first_wait_sum) / first_waits, first_waits));
+    note($sformatf("second request wait: largest %0d, mean %0.2f core cycles over %0d requests (smallest %0d)",
+                   second_wait_max, real'(second_wait_sum) / second_waits, second_waits, second_wait_min));
+    note($sformatf("in flight: largest %0d packets without a result, %0d with a search outstanding",
+                   window_outstanding, window_searching));
+    note($sformatf("acceptance to the second answer: largest %0d, mean %0.2f core cycles over %0d packets", life_max,
+                   real'(life_sum) / lives, lives));
+    note($sformatf("round trips %0d to %0d core cycles at the ports, %0d answers on time, %0d answered later",
+                   rtt_seen_min, rtt_seen_max, answers_on_time, answers_moved));
+    $display("FIGURE spread_packets_per_kcycle %0d", rate);
+    src_left = 0;
+    finish_run(1'b1);
+    if (first_waits == 0 || second_waits == 0 || lives == 0)
+      fail($sformatf("%s: no request measured in the window", test_name));
+
+    // judge full rate in the window
+    if (at_limit) begin
+      if (window_ready_low == 0)
+        fail($sformatf("%s: pkt_desc_ready never low in the window, full rate was expected to be lost", test_name));
+      note($sformatf("limit shown: pkt_desc_ready low at %0d of %0d packet cycles of the window", window_ready_low,
+                     window_cycles));
+    end
+    else if (window_ready_low != 0)
+      fail($sformatf("pkt_desc_ready low at %0d packet edges of the sustained window", window_ready_low));
+  endtask
+
+  // A constant round trip keeps all 256 tags busy at full rate, 496 core cycles being the longest
+  // that does.
+  task automatic run_tag_limit();
+    int round_trip;
+    round_trip = 496;
+    void'($value$plusargs("round_trip=%d", round_trip));
+    run_spread(round_trip, round_trip, 1'b0);
+  endtask
+
+  // offer one descriptor and return the delay of its first request
+  task automatic single_descriptor(output int delay);
+    int target;
+    target = acc_count + 1;
+    start_source(100, 1);
+    while (first_count < target) @(core_step);
+    delay = d_first_delay[(target - 1) % SB_SIZE];
+    while (res_count < target && snk_left != 0) @(core_step);
+  endtask
+
+  task automatic release_results(input int count);
+    snk_left = count;
+    snk_pct = 100;
+    while (snk_left != 0) @(core_step);
+  endtask
+
+  // The specification puts the first request of a descriptor taken into an empty block 12 core
+  // cycles after the packet edge that accepts it, also after the drain and after a full reorder
+  // buffer.
+  task automatic run_first_request();
+    int singles [$];
+    int delay, after_reset, after_full;
+    string listed;
+    run_entries = '{1, 5, 9, 12};
+    run_base = 'h0A;
+    run_shift = 1;
+    bring_up();
+    rtt_lo = 60;
+    rtt_hi = 90;
+    snk_pct = 100;
+
+    // offer single descriptors into an idle block
+    for (int i = 0; i < 4; i++) begin
+      single_descriptor(delay);
+      singles.push_back(delay);
+      wait_packet_edges(rnd_range(2, 40));
+    end
+    listed = "";
+    foreach (singles[i]) listed = {listed, $sformatf(" %0d", singles[i])};
+    note($sformatf("single descriptors: first requests%s core cycles after acceptance", listed));
+
+    // fill the reorder buffer behind a stopped sink until ready falls with the input buffer full
+    snk_pct = 0;
+    start_source(100, -1);
+    while (pkt_desc_ready !== 1'b0 || busy_tags() > 0 || rsp_q.size() > 0) @(core_step);
+    src_left = 0;
+    note($sformatf("reorder buffer full: %0d accepted, %0d delivered, %0d waiting for a tag", acc_count, res_count,
+                   acc_count - first_count));
+
+    // Release results one at a time until every waiting descriptor has been taken. The reorder
+    // buffer is then full again with nothing queued in front of it.
+    while (first_count < acc_count || pkt_desc_valid) begin
+      release_results(1);
+      wait_packet_edges(16);
+    end
+    while (busy_tags() > 0 || rsp_q.size() > 0) @(core_step);
+    note($sformatf("reorder buffer full again: %0d accepted, %0d delivered", acc_count, res_count));
+
+    // let exactly one result leave, then offer one descriptor
+    release_results(1);
+    while (pkt_desc_ready !== 1'b1) @(core_step);
+    snk_left = 0;
+    single_descriptor(after_full);
+    note($sformatf("first request after a full reorder buffer: %0d core cycles after acceptance", after_full));
+
+    // open the sink again
+    snk_left = -1;
+    snk_pct = 100;
+    drain_traffic(20000);
+    for (int i = 0; i < 2; i++) begin
+      single_descriptor(delay);
+      singles.push_back(delay);
+      wait_packet_edges(rnd_range(2, 40));
+    end
+
+    // reset with no ring command in flight, then offer one descriptor after the drain
+    drain_traffic(20000);
+    core_reset(12);
+    while (drain_wait) @(core_step);
+    note($sformatf("drain after rst_n ended after %0d core cycles", drain_rise));
+    wait_packet_edges(2);
+    single_descriptor(after_reset);
+    note($sformatf("first request after rst_n: %0d core cycles after acceptance", after_reset));
+    single_descriptor(delay);
+    singles.push_back(delay);
+    finish_run(1'b1);
+
+    listed = "";
+    foreach (singles[i])
+      if (singles[i] != FIRST_REQUEST_CYCLES) listed = {listed, $sformatf(" %0d", singles[i])};
+    note($sformatf("%0d single descriptors checked", singles.size()));
+    if (after_reset != FIRST_REQUEST_CYCLES || after_full != FIRST_REQUEST_CYCLES || listed != "")
+      fail($sformatf("first request after rst_n %0d and after a full reorder buffer %0d core cycles, expected %0d%s",
+                     after_reset, after_full, FIRST_REQUEST_CYCLES,
+                     listed == "" ? "" : {", single descriptors off:", listed}));
+  endtask
+
   task automatic run_ring();
     logic [63:0] data;
     logic [3:0] status;
@@ -2425,6 +2695,11 @@
       "phase": run_phase();
       "bursts": run_bursts();
       "exhaustion": run_exhaustion();
+      "spread": run_spread(392, 424, 1'b0);
+      "spread_short": run_spread(476, 480, 1'b0);
+      "spread_limit": run_spread(448, 480, 1'b1);
+      "tag_limit": run_tag_limit();
+      "first_request": run_first_request();
       "ring": run_ring();
       "testmode": run_testmode();
       default: fail($sformatf("unknown run %s", test_name));
diff -ruN a/tb/tsq_tb_ref.sv b/tb/tsq_tb_ref.sv
--- a/tb/tsq_tb_ref.sv
+++ b/tb/tsq_tb_ref.sv
@@ -68,6 +68,10 @@
     return x;
   endfunction
 
+  // A run sets this to make every search hit. The PHY and the scoreboard both call search_hits,
+  // so the predictions follow the switch.
+  bit every_search_hits = 1'b0;
+
   // TCAM model: hit mask and four indices, laid out as response bits 111:16
   function automatic logic [95:0] search_hits(input logic [3:0] table_number, input logic [319:0] key);
     logic [31:0] h, m;
@@ -76,7 +80,7 @@
     h = 32'h811C_9DC5 ^ {28'd0, table_number};
     for (int i = 0; i < 10; i++) h = mix32(h ^ key[32 * i +: 32]);
     m = mix32(h ^ 32'h5BD1_E995);
-    if (m[2:0] == 3'd0) mask = 4'd0;
+    if (m[2:0] == 3'd0 && !every_search_hits) mask = 4'd0;
     else if (m[7:4] == 4'd0) mask = 4'b1000;
     else mask = m[7:4];
     result = '0;
