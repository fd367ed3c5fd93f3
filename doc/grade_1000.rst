Kumasi-TSQ 1 GHz speed grade: plan and budgets
==============================================

The 1 GHz grade is the same block as the 800 MHz grade (release 1.1), with the
core clock at 1,000 ps. It keeps the function in core cycles, the ports, the
14 macros, the die of 190.08 by 282.96 um, the pin shapes and the pin order,
so it drops into the same place on the chip. Its sign-off configuration is
``signoff/kumasi_tsq_1000.toml``, which includes the limits
``signoff/kumasi_tsq_1000.limits.toml``. Its first release is release 2.0,
built by ``make signoff RELEASE=2.0`` into run ``release_2_0``.

This page is the plan for the grade: the clocks, the timing budget of each
pipeline stage at 1 ns, the Vt policy, and the floorplan and clock-tree
changes. The review of this plan is in the design review (rows G1 to G4 and
G5 onwards). The figures named "baseline" come from run ``g_base``: release
1.1's RTL synthesized at 1,000 ps with SLVT allowed on data logic, and laid out
by release 1.1's flow on release 1.1's core, with scan flops, clock gates, 5%
OCV (10% on the SRAMs) and the grade's uncertainties in (``runs/grade_1000.rst``).

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - 800 MHz grade
     - 1 GHz grade
     - Setup uncertainty (3%)
   * - ``clk_core``
     - 1,250 ps
     - 1,000 ps
     - 30 ps
   * - ``clk_link``, ``clk_link_fwd`` (divided by 2)
     - 2,500 ps
     - 2,000 ps
     - 60 ps
   * - ``clk_pkt`` (divided by 4)
     - 5,000 ps
     - 4,000 ps
     - 120 ps
   * - ``clk_ring`` (asynchronous)
     - 10,000 ps
     - 10,000 ps
     - 300 ps
   * - ``clk_core`` in ``scan``
     - 10,000 ps
     - 10,000 ps
     - 300 ps

Hold uncertainty is 10 ps on every clock. The core period comes from one
place: the mode variable ``CORE_PERIOD_PS`` of each grade's sign-off
configuration (1250 or 1000), which the build reads from there and passes to
every tool. The constraints derive the divided periods, the uncertainties and
the bounds of one core period (reset inputs and ring crossings) from it. The
port budgets are absolute and the same in both grades: packet 2,250 ps in and
2,500 ps out at the mean arrival of ``clk_pkt``, link 1,000 ps each way at the
forwarded clock's pin, ring 5,000 ps, south 500 ps.

Timing budget of each pipeline stage
------------------------------------

Each core stage is one core cycle at SS, 0.63 V, 100 C. The budget of a stage
is what is left for logic and wires once the clock and the registers have had
their share:

- the capture clock's setup uncertainty: 30 ps into ``clk_core``, 60 ps into
  ``clk_link`` and 120 ps into ``clk_pkt``;
- the clock's own share: skew between the launching and capturing registers
  (the tree is built for 30 ps within a branch) and the 5% OCV on the part of
  the latency that the two do not share, after reconvergence pessimism is
  removed: 40 ps together. In the baseline's worst register path at global
  route the launch was 380.7 ps, the capture 323.9 ps and the credit back
  46.1 ps, a net 10.7 ps. A crossing between the core and a divided clock
  gets less credit back (7.8 ps at global route);
- a scan flop's clock to output, 120 ps at SS (SDFHx1 at about 5 fF), and
  160 ps where a start point drives more (``u_issue/issue_word`` at 10.6 fF
  took 157 ps), and its setup, 37 ps;
- an SRAM's access, 218 ps in its typical-only view, 240 ps with its 10%
  derate, and its setup of 50 ps, 55 ps derated.

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 14 14

   * - Stage class
     - Start and end
     - Logic and wire budget
     - Baseline at placement (ideal clocks)
     - Baseline at global route
   * - register to register (builder, tag allocator, issue, ROB, config)
     - flop to flop, one core cycle
     - 773 ps
     - +11.3 ps (``u_config`` error counter increment)
     - +42.7 ps (``u_tag_alloc`` retry count)
   * - macro read
     - SRAM read data to a flop
     - 653 ps
     - +216.6 ps
     - +266.1 ps
   * - macro write
     - flop to SRAM address, data or enable
     - 755 ps
     - +94.6 ps
     - +139.1 ps
   * - the counters' read-modify-write
     - ``u_counters`` read-data register, 64-bit add, counter SRAM write data
     - 755 ps
     - +10.0 ps
     - +106.7 ps
   * - CRC
     - issue register through the CRC-32 tree to ``lnk_tx_word`` (into
       ``clk_link``); link word to the receiver's check
     - 743 ps into ``clk_link``, 773 ps in the core
     - +53.9 ps
     - +44.9 ps
   * - matcher and chainer
     - response path registers, and state reads into the matcher
     - 773 ps (653 ps from an SRAM)
     - +116.4 ps
     - +106.9 ps
   * - divided-clock crossings
     - core to link and packet registers and back, edge-aligned, one core
       cycle
     - 743 ps into ``clk_link``, 683 ps into ``clk_pkt``, 773 ps back into
       ``clk_core``
     - +171.2 ps
     - +193.0 ps
   * - port paths
     - packet input 1,750 ps and output 1,500 ps of internal share, link about
       1,000 ps, ``div_sync`` 500 ps, ring 5,000 ps
     - as listed
     - +309.5 ps (worst of all ports, ``scan_in`` into a scan flop's scan
       input in the functional mode)
     - +187.1 ps (the same kind of path)
   * - bounds of one core period
     - reset inputs and ring handshake, ``set_max_delay`` 1,000 ps
     - about 77 ps for a reset input (below)
     - +204.2 ps
     - +16.0 ps

The placement figures are the class table of ``place_timing.rpt``, and the
global-route figures that of the detailed report, both kept with the run record
(``runs/grade_1000.rst``).

The reset inputs are the narrowest budget of the grade. Each enters on the
south or north edge with 500 ps of outside delay counted from the clock's mean
arrival (about 386 ps at SS), so of the 1,000 ps bound about 77 ps is left for
the input buffer, the wire to the synchronizer's first stage and its setup
(327 ps at 800 MHz), and every picosecond that the tree's mean arrival grows
comes out of it. The baseline's placer put the first stages up to 194 um from
their pins, and the bound failed by 27.8 ps at CTS before the repair at global
route met it. The grade therefore moves each first stage into the row next to
its pin after global placement (``cells_at_pins`` in ``grade_1000/flow.tcl``).

Vt policy
---------

- Synthesis may use SLVT on data logic, and takes it only where a path needs
  it (1.1% of cells in the baseline's synthesis). Clock gates, the clock
  structure and the tree buffers stay as in release 1.1 (SLVT clock cells).
- Placement, tree and route repair may use SLVT as well, flops included: the
  repair swaps a scan flop to LVT or SLVT where its path needs it (30 in the
  baseline, among them the counters' read-modify-write start points). The
  share of SLVT cells is held within 28% of cells by ``make vt-share``; the
  baseline's finished layout has 2.81%.
- SLVT shortens the short paths too, and hold at FF is the cost. Hold at FF
  is reported before and after, by stage, and by ``make hold-report`` on the
  finished layout; the 800 MHz grade had +7.6 ps with 3,567 hold cells.

Floorplan changes
-----------------

The grade keeps release 1.1's core of 3,440 sites by 1,032 rows
(``fixed_core_sites_rows`` in ``grade_1000/flow.tcl``), and its macro columns
and power grid follow from that core as in release 1.1. The pin placer's
answer follows the netlist, so the grade copies release 1.1's pins shape for
shape from its DEF (``pins_from_def``) instead of placing them. The reset
synchronizers' first stages are placed next to their pins (above). The
baseline's synthesis gives 9,725.7 um2 of standard cells, a starting
utilization of 52.0% in that core. The counters' read-modify-write, the 800
MHz grade's worst path, had 106.7 ps at global route in the baseline, so the
macro places and pin facing are not changed for it.

Clock-tree changes
------------------

None. The grade keeps release 1.1's own trunk, its quadrant split of the
per-tag state gate and its balanced divided trees. Insertion delay is held to
350 ps on the core tree and 420 ps on the divided trees, and skew to 80 ps, as
in the 800 MHz grade, where the core tree's insertion was 330.7 ps. The
baseline's tree has 334.9 ps of core insertion at SS by ``make clock-report``
(its latency report's 389.8 ps carries the 5% late derate). OCV on the latency
costs 5% of the part of the launch and capture paths that they do not share,
which was 10.7 ps on the baseline's worst register path, so a shallower tree
would gain little there. It would give the reset inputs' budget back what it
takes from the mean arrival, and the synchronizers next to their pins do that
more cheaply.

Round-trip bound
----------------

The TCAM's round trip is a neighbour's delay and does not shrink with this
block's clock. A tag lives 2R plus about 32 core cycles, and at 4 ns per
packet the 256 tags cover 1,024 ns, so the grade holds full rate up to 480 ns
of round trip (480 core cycles), against 600 ns at 800 MHz. At 600 ns the tags
limit the rate to about 830 packets per 1,000 packet cycles, and the results
stay correct. Full rate at 600 ns would need about 310 tags, a ninth tag bit,
for which the 128-bit response word has no spare bit. This is a changed
requirement of the grade; the specification and the interface document state
it with measured figures.
