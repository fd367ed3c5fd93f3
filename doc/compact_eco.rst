Kumasi-TSQ release 3.1: metal-only ECO plan
===========================================

Release 3.1 changes the reset values of two registers of the compact outline
(release 3.0) by a metal-only ECO on release 3.0's routed layout. It rewires
spare gates that release 3.0 placed, and changes no cell, no base layer and
nothing else in the function. Its sign-off configuration is
``signoff/kumasi_tsq_3_1.toml``, which includes the compact outline's limits
``signoff/kumasi_tsq_1000_compact.limits.toml``, so every target of release
3.0 holds. It is built by ``make signoff RELEASE=3.1`` into run
``release_3_1``. Its review findings are rows M1 to M5 and the rows that follow
them in the design review.

Defaults
--------

At 1 GHz a tick is 16 ns. Release 3.0 kept the 800 MHz grade's defaults in
ticks, so its answer lifetime at reset was 2,048 ns where a PHY set up for the
800 MHz grade expects 2,560 ns. Release 3.1 takes the defaults from the times.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 3.0
     - Release 3.1
     - Bits that change
   * - ``TIMEOUT``
     - 52 ticks (832 ns)
     - 64 ticks (1,024 ns)
     - 6 from 0 to 1; 2, 4 and 5 from 1 to 0
   * - ``DRAIN_LIMIT``
     - 128 ticks (2,048 ns)
     - 160 ticks (2,560 ns)
     - 5 from 0 to 1

``TIMEOUT`` of 64 ticks is the largest that keeps the reorder buffer's cover
of one resend of a dependent head packet at the grade's 480 ns round trip
(891 - 832 + 1,024 + 960 = 2,043 ns against 2,048 ns, specification section
Release 3.1). The drain after ``rst_n`` stays 256 ticks, longer than any
``DRAIN_LIMIT``.

Sources
-------

The RTL, model and testbench changes are the patches in ``compact_eco/``
(``rtl.patch``, ``model.patch``, ``tb.patch``). ``make compact-eco-sources
RELEASE=3.1`` applies them to a copy of release 3.0's sources in
``build/compact_eco/src``. The patch rule of release 1.1 reads only
``eco/*.patch``, so releases 1.1, 2.0 and 3.0 never see them. Synthesis of the
patched RTL (run ``release_3_1``, same settings as release 3.0) gives the
netlist that the layout is proved against.

Patch logic
-----------

The registers load their defaults through the synchronous reset of the core
(``core_rst``, the register ``u_clocks/core_rst`` and its buffer tree), ahead
of the register write, so the old data input of each changed bit is already 0
(or 1) while ``core_rst`` is high and equals the written or held value
otherwise. The flops are scan flops (SDFH) that store their D input. Each
changed bit therefore needs one of two forms on its functional data input:

.. list-table::
   :header-rows: 1

   * - Form
     - Bits
     - New data input
     - Spare gates
   * - Set
     - ``TIMEOUT[6]``, ``DRAIN_LIMIT[5]``
     - ``core_rst | D_old``
     - AO22x1 with A1 and A2 on the reset, B1 and B2 on ``D_old``
   * - Clear
     - ``TIMEOUT[2]``, ``TIMEOUT[4]``, ``TIMEOUT[5]``
     - ``~core_rst & D_old``
     - INVx2 on ``D_old``, then NOR2x1 of the reset and that inverse

The kit's spare set has no tie-high cell and no AND2, which is why the set
form pairs the AO22's inputs and the clear form takes two gates. The new gates
sit between the old data net and the flop's D pin, so the scan input and the
scan enable of each flop are untouched and the chains shift as in release 3.0.
Every input of a used spare is driven, so none stays on its tie net.

``scripts/spare_patch.py`` finds this from the netlists alone. It simulates
release 3.0's synthesis, release 3.1's synthesis and release 3.0's routed
netlist over 4,096 random states (the method of release 1.1's patch), takes
the register inputs whose value changes, and accepts a change only if it is a
set or a clear of the old value by one signal. That signal must be carried by
a register's output through buffers and inverters alone, which rules out a net
that matches the reset in every random state only because a rarely true term
is ORed into it. It then takes the nearest spare group with the gates of each
form and taps the reset copy whose driver lies nearest the gates that read it,
counting one um for each load that the copy already drives. Only copies routed
on M1 to M4 qualify, so that the new branches of the tap change no higher layer.

.. list-table::
   :header-rows: 1

   * - Register
     - Old data net
     - Spare group
     - Distance
   * - ``u_config/drain_limit_ticks[5]``
     - ``_067481_``
     - ``spare_5_4`` (AO22x1)
     - 4.8 um
   * - ``u_config/timeout_ticks[2]``
     - ``_067494_``
     - ``spare_5_4`` (INVx2, NOR2x1)
     - 2.8 um
   * - ``u_config/timeout_ticks[4]``
     - ``_067497_``
     - ``spare_5_5`` (INVx2, NOR2x1)
     - 14.3 um
   * - ``u_config/timeout_ticks[5]``
     - ``_067499_``
     - ``spare_5_3`` (INVx2, NOR2x1)
     - 16.1 um
   * - ``u_config/timeout_ticks[6]``
     - ``_067500_``
     - ``spare_4_4`` (AO22x1)
     - 13.9 um

The distances are from the register to the group, over the 17.28 by 14.40 um
grid. The tapped reset copy is ``net4177``, driven by the INVx2
``rebuffer4177`` beside group ``spare_5_4``. It has 16 loads in release 3.0 and
23 after the patch. The first trial tapped ``net4226`` instead, an INVx1 44 to
75 um from the gates, and 10 pins then broke the 320 ps slew limit (design
review row E1).

Layout stage
------------

The stage (``flow/spare_eco.tcl``) starts from release 3.0's finished
database, after its DEF has been held to the committed hash
(``compact_eco/release_3_0.sha256``, c1762c41). It reconnects the spare pins and
the flops' D pins, checks that no cell was added, removed, moved, turned or
resized, and routes again only the nets whose pins changed. Those nets keep
their wires, so the router redraws only the branches to moved pins, and their
new wires are held to M2 and M3 (M1 for pin access). The fill stays. The stage
then checks the routing and antennas, and writes the finished layout and its
netlist.

The layers that change are M1, V1, M2, V2 and M3, and M4 and V3 where old
routes of the data net of ``timeout_ticks[2]`` and of ``net4177`` ran on M4.
The sign-off configuration's ``[frozen]`` table lists exactly these, keeps the
base layers, ports, pins, pin order, outline, placement and clock tree, and the
mask comparison of the two GDS files (``make mask-compare``) fails on a difference
on any other layer.

Timing
------

The new gates add one or two gate delays to paths that end at five
configuration registers, which are written through the ring handshake and held
otherwise. The patch adds seven pins (four AO22 inputs and three NOR2 inputs)
to the 16 loads of ``net4177``. Hold on the changed paths can only grow. Should
a changed path fail setup, slew or
capacitance, it is repaired with spare buffers (BUFx2) of nearby groups and
rerouting only, in the same stage.

Checks
------

.. list-table::
   :header-rows: 1

   * - Item
     - Check
   * - Function of the patch
     - Sign-off equivalence of the routed netlist with the synthesis of the
       patched RTL
   * - Defaults after ``rst_n``
     - The testbench's own figures 64 and 160, its resend case, and the two
       planted faults (52, and separately 128, in the copy's package)
   * - Metal-only
     - Sign-off ``[frozen]`` against release 3.0's DEF, and the mask
       comparison of the GDS files
   * - Spares
     - The spare record (used and left, by kind and region) and the patch
       picture
   * - Every target of release 3.0
     - The sign-off run and release 3.0's own checks on release 3.1
