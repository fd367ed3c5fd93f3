Kumasi-TSQ infrastructure
=========================

The infrastructure units make the clocks, the phase and the resets of the
block, carry descriptors and results across the packet ports, run the register
ring node and hold the configuration registers and the per-profile counters.
This guide describes how they behave where the interface document leaves the
choice to the design. The port-level rules are in the interface document and
are not repeated here.

Clock root
----------

``tsq_clocks`` holds the whole clock root. Every root is taken at the output
of a clock mux (``tsq_clock_mux``), whose output cell is instance ``u_cell``.
The select of every mux is ``test_mode``, and in test mode each mux passes the
delayed core clock.

=========  ====================================================  ================================
Root       Functional input                                      Instances in ``u_clocks``
=========  ====================================================  ================================
core       ``clk_core`` through the matched delay                ``u_core_delay``, ``u_core_mux``
link       divide-by-2 flop on ``clk_core``                      ``link_div_q``, ``u_link_mux``
packet     divide-by-4 flop on ``clk_core``                      ``pkt_div_q``, ``u_pkt_mux``
ring       ``clk_ring``                                          ``u_ring_mux``
=========  ====================================================  ================================

The core mux takes the delayed core clock on both inputs, so it only matches
the delay of the divided muxes. The divider flops are kit cells
(``DFFHQNx2_ASAP7_75t_SL``) placed directly in the RTL so that nothing is
inserted between a flop and its mux. Each flop stores the complement of its
clock level for the next cycle and drives the mux from ``QN``. The flops have
no reset and are clocked at the root, ahead of the delay.

A mux is an ``AO22x2_ASAP7_75t_SL`` with an ``INVx1_ASAP7_75t_SL`` on the
select. It is a static mux, so its output can glitch while ``test_mode``
changes. ``test_mode`` must therefore only change while the block is in reset.
The forwarded link clock driver ``tsq_clock_out`` is a ``BUFx4f_ASAP7_75t_SL``.
Every kit cell that the RTL instantiates must be kept as written (dont_touch)
in synthesis and layout.

Delay match
~~~~~~~~~~~

The matched delay (``tsq_clock_delay``) is a chain of ``BUFx3``, ``BUFx3`` and
``BUFx4f``, all SLVT. It was chosen against ``DFFHQNx2_ASAP7_75t_SL`` from the
kit's NLDM tables, with a 20 ps clock slew at the root. The flop output was
loaded with one mux input and 1 fF of wire (1.6 fF). The delay output drives
five mux inputs (both core mux inputs and the test inputs of the three other
muxes) and was loaded with 4.7 fF. Each mux output was loaded with 6 fF. The
figures are table lookups before placement, not timing of a layout.

======  =========================  ==========================  =========================
Corner  Flop ``CLK`` to ``QN``     Delay chain                 Through the mux (flop,
        (rise, fall)               (rise, fall)                delay), rising edge
======  =========================  ==========================  =========================
SS      53.0 ps, 52.0 ps           51.4 ps, 55.2 ps            86.9 ps, 84.1 ps
TT      39.8 ps, 37.9 ps           38.7 ps, 40.8 ps            64.1 ps, 62.4 ps
FF      31.8 ps, 29.7 ps           31.2 ps, 32.5 ps            50.7 ps, 49.6 ps
======  =========================  ==========================  =========================

The rising edges of the core and divided roots then differ by 2.8 ps at SS,
1.7 ps at TT and 1.1 ps at FF. With a 40 ps clock slew the difference at SS is
2.4 ps. The mux adds about 34 ps at SS, which is 4 ps over the 30 ps of the
latency budget, while the flop and the delay take about 17 ps less than their
70 ps.

Phase and alignment
-------------------

``div_sync`` is registered on the core clock. A two-bit alignment count
restarts at 0 in the cycle after every registered pulse and counts freely. In
reset the phase follows the alignment count. Outside reset the phase advances
only while it equals the count, and otherwise holds. A pulse in phase *p* < 3
therefore repeats phase *p* for *p* + 1 cycles, and a pulse in phase 3 changes
nothing. ``phase_valid`` is 0 in every repeated cycle. The divider flops take
their next level from the next phase, so the divided clocks keep their level
through repeated cycles.

The phase logic has a reset flag of its own (``phase_reset``), set in the
cycle after ``rst_n`` is seen low and cleared with ``core_rst``, and counts as
"in reset" while it is high. A pulse that arrives before ``rst_n`` has passed
its synchronizer is handled by the rule outside reset. It ends in the same
alignment, because the alignment count is loaded by every pulse, and the phase
is loaded from that count as soon as the flag rises. In a four-state
simulation the phase is therefore known after reset even when the pulse comes
in the first cycle of ``rst_n``.

The logic also holds in a cycle whose phase is not the one that it expects
next. A pulse that comes after ``phase_reset`` has risen but before the logic
has entered reset loads the phase at once, which can skip or repeat a phase.
``phase_valid`` is then 0 until the count comes round to the phase after the
last valid one (``expect_phase``), so every unit sees its phases in order, as
through a slip. The divided clocks move with the phase as the rule states.
After eight cycles of ``core_rst`` (``reset_age``) the logic holds the reset
state, which suits any phase, and the check is dropped, which also lets a
four-state simulation leave its unknown start.

``sync_slip`` is raised for a pulse outside reset in phase 0, 1 or 2. It stays
high until one valid cycle has passed, so a consumer that acts only in valid
cycles sees it exactly once.

Resets
------

``rst_n`` and ``rst_link_n`` are synchronized on the core clock and
``rst_ring_n`` on the ring clock, each by a ``tsq_sync2`` with stages
``sync_meta`` and ``sync_out``. No register has an asynchronous reset pin.

===============  ====================================  ======================================================
Output           Set                                   Cleared
===============  ====================================  ======================================================
``phase_reset``  at once when ``rst_n`` is seen low    at the end of the first valid phase-2 cycle after
                                                       ``rst_n`` is seen high
``port_open``    at every core edge but a packet       at every core edge but a packet edge
                 edge, to the synchronized ``rst_n``
``port_shut``    at each packet edge, to the inverse   at each packet edge
                 of ``port_open``
``core_rst``     end of the valid phase-0 cycle that   with ``phase_reset``
                 follows a packet edge with
                 ``port_shut`` set
``pkt_rst``      with ``core_rst``                     with ``core_rst``
``link_rst``     with ``core_rst``, or at the end of   with ``core_rst``, or after a link reset alone at the
                 a valid phase 0 or 2 cycle for        end of the first valid phase 0 or 2 cycle
                 ``rst_link_n``
``link_down``    synchronizer output                   synchronizer output
``ring_rst``     synchronizer output                   synchronizer output
===============  ====================================  ======================================================

"Seen" means at the output of the synchronizer, two core edges after the
input. The core, packet and link resets are all cleared at the edge that ends
phase 2. Core registers take their first normal value at the edge that ends
the following phase 3, and that edge is also the first packet and link edge at
which ``pkt_rst`` and ``link_rst`` are low. All three domains therefore leave
reset at the same edge, which starts a packet cycle. ``pkt_rst`` and
``link_rst`` change only at the ends of phases 0 and 2, never at an edge of
their own clocks, so a zero-delay simulation and the cells agree on when they
are seen.

The packet ports close before the logic behind them enters reset.
``port_open`` copies the synchronized ``rst_n`` at every core edge that is not
a packet edge, so no packet edge sees it change. It is therefore low from the
second or third edge after the core edge that first samples ``rst_n`` low, before
any packet edge that a ``div_sync`` pulse can bring from the third.
``pkt_desc_ready`` and ``pkt_res_valid`` take it into their next value, so both
fall at the first packet edge at least three core cycles after that edge, 3 to
6 core cycles after it, or up to 8 when a pulse keeps the packet clock high. ``port_shut`` is set at the same
edge, and core, packet and link enter reset at the end of the phase 0 that
follows. A descriptor or result
transferred at that edge is transferred out of reset, and the descriptor is
lost with the rest of the packets in flight.

``link_down`` is the inverted synchronizer output with no further register. In
the core cycle that follows edge *c* it shows ``rst_link_n`` as sampled at edge
*c* - 1. A response that the link port register captures at link edge *L*
reaches the core receive register at edge *L* + 1, and ``link_down`` in that
cycle gives the link state at edge *L*. To take the first response after the
release, judge the response by ``link_down`` in that cycle rather than clearing
the link port register with ``link_rst``. ``link_rst`` falls 1 or 2 core
cycles after ``link_down``, so hold new sends while either is high.

``ring_rst`` is high from the second ring edge after ``rst_ring_n`` falls, so
``ring_out_valid`` is low from the third. After ``rst_ring_n`` rises the node
leaves reset at the second ring edge, and a frame whose first word is sampled
at the third rising edge of ``clk_ring`` or later is handled. A frame that
starts earlier is lost, and its later words are taken as the start of a new
frame. The synchronizer makes this delay unavoidable, so a controller must
leave two idle ring cycles after it releases ``rst_ring_n``.

Clock gates
-----------

Each gate is a ``tsq_clock_gate`` (``ICGx2_ASAP7_75t_SL`` as ``u_cell``) with
``scan_en`` on its test enable. Every enable in the core domain includes
``phase_valid``, apart from the counter read capture described below.

=========================  ===========  =============================================  ===================================
Gate                       Clock        Enable                                         Behind the gate
=========================  ===========  =============================================  ===================================
``u_pkt_in/u_gate``        packet       ``pkt_desc_valid & pkt_desc_ready`` or         Input buffer entries
                                        ``head_take``
``u_pkt_out/u_gate``       packet       ``push``, or ``pkt_res_valid &``               Result entries
                                        ``pkt_res_ready``
``u_ring_node/u_gate``     ring         reset, ``ring_in_valid``, a frame in           All but the output register and the
                                        progress, or a command held                    acknowledge synchronizer
``u_config/u_gate``        core         reset, the synchronized request, a command     All but the request synchronizer
                                        in progress, an error counter pulse or
                                        ``sync_slip``
``u_counters/u_gate``      core         reset, ``inc_valid``, an increment, a ring     Counter registers and both counter
                                        request, the clear sweep, or a read capture    macros
=========================  ===========  =============================================  ===================================

The packet input gate opens on the port handshake itself, so the descriptor
that arrives after an idle spell is written into the buffer in the same packet
cycle. This enable is timed against the gated clock.

Packet ports
------------

``tsq_pkt_in`` and ``tsq_pkt_out`` are two-entry buffers in the packet domain.
The head entry is a register that drives the consumer directly, and the second
entry takes a transfer while the head is still occupied.

``pkt_desc_ready`` is registered. It is high in the next packet cycle when
``accept_ok`` and ``port_open`` are high and the buffer will hold at most one
entry after the current edge. ``head_take`` pops the head at the packet edge after the core
captured it. With ``accept_ok`` high and the core taking the head in every
packet cycle, one descriptor is accepted in every packet cycle.

``space`` is registered in the same way. It is high when the output buffer
will hold at most one entry after the current edge, so a ``push`` sampled at
the next packet edge always fits, whatever ``pkt_res_ready`` does. Both ports
are cleared by ``pkt_rst``, and ``pkt_desc_ready``, ``pkt_res_valid`` and
``space`` are low in reset.

Ring node
---------

``tsq_ring_node`` counts the words of each frame while ``ring_in_valid`` is
high. A cycle with ``ring_in_valid`` low restarts the count, so a frame cut
short is dropped. The node decides on word 0 whether the frame is for it, and
on word 1 the reply status. Every output word is registered one ring cycle
after its input.

============================  ======================================================
Frame for this node           Reply word 1 and words 2 to 5
============================  ======================================================
write or read, none held      status 1, zeros. The command is taken at word 5
write or read, one held       status 2, zeros. The frame is dropped
poll, one held                status 3, zeros
poll, last command finished   the core's status (0 or 4), with its read data
poll, nothing held            status 4, zeros
any other opcode              status 4, zeros
============================  ======================================================

A finished command stays finished until the next command is taken, so repeated
polls return the same status and data. A write returns zero data. The command
words (``cmd_opcode``, ``cmd_addr``, ``cmd_wdata``) are loaded only while no
command is held, from words 1 to 5 of the accepted frame, and a ring reset
leaves them unchanged. They are therefore stable from the rise of ``cmd_req``
until the next command. The node raises ``cmd_req`` only after the
synchronized acknowledge of the previous command has fallen. It drops
``cmd_req`` when it sees the acknowledge, and stores ``cmd_status`` and
``cmd_rdata`` in the same cycle. ``rst_ring_n`` drops the request and forgets
the held and the finished command.

Configuration
-------------

``tsq_config`` synchronizes ``cmd_req`` and captures the command words when it
first sees the request high. It then waits while ``drain_active`` is high,
carries the command out and raises ``cmd_ack``, which falls after the request
has fallen. The status is 0, or 4 for an address outside the map, a write to
``ID`` or an unknown opcode. Any command that finds the request high after
``rst_n`` is taken as new, so a command in progress when ``rst_n`` came runs
after the drain. If the request falls before the command is done (a ring
reset), the command is still carried out, but no acknowledge is given.

* Reads never clear a register or counter. Any write clears ``STALE``,
  ``BAD_CRC``, ``RESENDS``, ``ABANDONED`` and the addressed per-profile counter.
* An error counter cleared in the same core cycle as an increment reads 1
  afterwards. Each error counter stops at 0xFFFFFFFF.
* A write of 1 to ``STATUS[0]`` clears the sticky bit unless ``sync_slip`` sets
  it in the same cycle. ``STATUS[1]`` is read live, but since commands wait for
  the drain it reads 0.
* Profile words 0 to 2 are held in the block. The write of word 3 writes the
  row made of the held words and the new word through ``prof_*``, whatever
  table and profile the held words were written for. A read of a profile word
  reads the whole row and returns the addressed word.

``prof_done`` and ``cnt_done`` are acted on only in a valid cycle, so they and
the data with them must stay high through any repeated cycles, which a
register that is loaded only in valid cycles does.

Counters
--------

``tsq_counters`` keeps counters 0 and 1 in ``u_counter0`` and counters 2 and
3 in ``u_counter1``, at row {profile, counter bit 0}. Each macro serves one
slot per core cycle of a packet cycle.

=====  =========================================================
Phase  Access in each counter macro
=====  =========================================================
0      Read for an increment
1      Clear sweep write, while ``drain_active`` is high
2      Write of the read value plus 1
3      Ring read or clear
=====  =========================================================

An ``inc_valid`` pulse in phase 3 is read in the next phase 0 and written back
in phase 2. The write lands before the ring slot and before the read of the
next increment, so no bypass is needed. A ring read therefore counts every
increment whose pulse came in an earlier packet cycle. An increment in the same
packet cycle as a clear of the same counter leaves 1. ``inc_good`` and
``inc_abandoned`` must not both be set, and neither may ``inc_nohit`` and
``inc_chained``, because each macro makes one increment per packet cycle.

The read value is registered before the 64-bit adder, and the adder feeds the
macro input directly. Synthesis of the unit on its own, with RVT cells at SS
and estimated wires, met 1,250 ps with this path as the longest.

The macro output is valid only in the cycle after a read, and that cycle can
be a repeated one. The capture registers are therefore loaded by a flag set in
the read cycle, not by ``phase_valid``, and the gate opens for that capture.
No other register changes in a repeated cycle, and the macros are enabled only
in valid cycles.

The clear sweep writes zero to both macros, one row per packet cycle, from
the first phase 1 of the drain. It covers the 128 rows in 640 ns.

Memory wrappers and models
--------------------------

``tsq_sram_256x64``, ``tsq_sram_256x128``, ``tsq_sram_64x256`` and
``tsq_sram_128x64`` each hold one macro as ``u_macro``. The behavioural models
in ``models/`` have the macros' names and pins. A write replaces the word, a
read returns the word at the next edge, and ``rd_out`` is unknown after every
edge that does not read.

``models/asap7_cells.v`` holds behavioural models of the kit cells that the
RTL instantiates, for simulators that cannot read the kit's cell models. Its
clock gate latch takes its value in the nonblocking region, so the flip-flops
behind the gate see the enable from before the edge.
