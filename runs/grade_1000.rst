1 GHz grade: baseline and fixes
===============================

The 1 GHz grade starts from release 1.1's RTL and flow. The only changes for
the baseline are the grade's constraints (``CORE_PERIOD_PS`` of 1000, so
``clk_core`` at 1,000 ps with 30 ps of setup uncertainty), SLVT allowed on
data logic in synthesis and repair (``tools/synth_1000.tcl``,
``grade_1000/flow.tcl``), and release 1.1's core of 3,440 sites by 1,032 rows.
Scan flops, clock gates, 5% OCV and 10% on the SRAMs are all in, as in the
release.

Baseline, run ``g_base``
------------------------

Synthesis gave 68,286 cells with 14,713 flops and 9,725.7 um2 of standard
cells, 723 of them SLVT (1.1%), and estimated the clock met with 7 ps to
spare. In release 1.1's core that is a starting utilization of 52.0%. The
setup paths at placement, with ideal clocks (``place_timing_classes.rpt``):

::

    class       endpoints  failing   wns_ps  worst path
    bounded           340        0    204.2  rst_ring_n -> u_clocks/u_ring_sync/sync_meta$_DFF_P_/D
    port              881        0    309.5  scan_in[5] -> u_counters/cnt_rdata[25]$_DFFE_PP_/SI
    crossing         3521        0    171.2  u_issue/issue_word[167]$_DFF_P_/QN -> u_framer/lnk_tx_word[23]$_DFF_P_/D
    counters           49        0     10.0  u_counters/rmw_data[0][0]$_DFFE_PP_/QN -> u_counters/u_counter0/u_macro/wd_in[63]
    macro_read        676        0    216.6  u_rob1/u_macro/rd_out[6] -> u_rob/inc_chained$_DFFE_PP_/D
    macro_write      1861        0     94.6  u_clocks/phase_valid$_SDFF_PP1_/QN -> u_rob3/u_macro/addr_in[4]
    crc               861        0     53.9  u_receiver/rx_word[44]$_DFFE_PP_/QN -> u_matcher/s3_crc_good$_DFFE_PP_/D
    matcher          3453        0    116.4  u_matcher/update_valid$_SDFFE_PP0P_/QN -> u_tag_alloc/gen[967]$_SDFFE_PP0P_/D
    other           20440        0     11.3  u_config/bad_crc_count[0]$_SDFFE_PP0P_/QN -> u_config/bad_crc_count[25]$_SDFFE_PP0P_/D

The port class's worst path is a functional one (``scan_in`` into a scan
flop's scan input with ``scan_en`` at 0), not shift. The same classes at
global route after repair, with propagated clocks, from a report session on
the saved database:

::

    bounded           172        0     16.0  rst_ring_n -> u_clocks/u_ring_sync/sync_meta$_DFF_P_/D
    port              881        0    187.1  scan_in[5] -> u_counters/cnt_rdata[25]$_DFFE_PP_/SI
    crossing         2562        0    193.0  u_issue/issue_word[126]$_DFF_P_/QN -> u_framer/lnk_tx_word[30]$_DFF_P_/D
    counters           36        0    106.7  u_counters/rmw_data[0][0]$_DFFE_PP_/QN -> u_counters/u_counter0/u_macro/wd_in[62]
    macro_read        450        0    266.1  u_rob3/u_macro/rd_out[6] -> u_rob/inc_profile[1]$_DFFE_PP_/D
    macro_write      1874        0    139.1  u_clocks/phase[0]$_DFF_P_/QN -> u_log0/u_macro/addr_in[6]
    crc               863        0     44.9  u_receiver/rx_word[122]$_DFFE_PP_/QN -> u_matcher/s3_crc_good$_DFFE_PP_/D
    matcher          2782        0    106.9  u_clocks/phase[0]$_DFF_P_/QN -> u_matcher/u_state_read/lanes[126]$_DFFE_PP_/D
    other           22465        0     42.7  u_tag_alloc/retry_seen[2]$_SDFFE_PP0P_/QN -> u_tag_alloc/retry_owed[8]$_SDFFE_PP0P_/D

Every class met the clock at placement and at global route. The counters'
read-modify-write, the 800 MHz grade's worst path (+63.5 ps at 1,250 ps),
went from +10.0 ps to +106.7 ps once the repair had the SLVT and LVT flavours
of its start points. The finished layout had +46.6 ps of setup at SS, +8.3 ps
of hold at FF, 2.81% SLVT cells and 334.9 ps of core insertion at SS
(``make clock-report``). A whole sign-off of it (``signoff run
signoff/kumasi_tsq_1000.toml -D run=g_base``) gave +39.6 ps of setup at SS,
+6.8 ps of hold at FF and 1.08% of IR drop, and passed 28 checks. Two
failed: ``frozen``, because the pin placer had put 1,332 of the 1,345 pins in
other places than release 1.1, and ``record``, as no figure of the grade was
recorded yet::

    SIGNOFF FAIL kumasi_tsq_1000 (not signed off): 28 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels, faults

Two faults were found in the baseline:

- The pins. The pin placer's answer follows the netlist, so a new synthesis
  moves the pins although the core and settings are release 1.1's.
- The reset inputs. Each has 500 ps of outside delay from the core clock's
  mean arrival (about 386 ps) and a bound of one core period, which leaves
  about 77 ps inside the block. The placer had put the synchronizers' first
  stages up to 194 um from their pins (``u_ring_sync`` at y = 88.6 um, its
  pin on the north edge), so the bound failed by 27.8 ps at CTS and only the
  repair at global route met it, by 16.0 ps.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS, func and scan (CTS / global route / routed / ECO)
     - Hold at FF (ECO)
     - SLVT
   * - ``g_base``
     - baseline
     - -27.8, -25.0 / +22.1, +23.5 / +40.3, +42.7 / +46.6, +47.9
     - +8.3 ps
     - 2.81%
   * - ``g2``
     - pins copied from release 1.1's DEF; reset synchronizers' first stages
       moved next to their pins after global placement
     - +8.3, +68.1 / +43.7, +66.2 / +46.7, +87.0 / +46.7, +88.7
     - +8.1 ps
     - 2.46%
   * - ``g3``
     - ``g2``'s routed layout with SLVT logic that has 150 ps of setup slack
       or more swapped back to LVT where 100 ps stays (690 cells)
     - ECO +46.7, +88.7
     - +8.1 ps
     - 1.58%

Run ``g2`` copies every signal pin of release 1.1 shape for shape
(``pins_from_def``), and the floorplan check against release 1.1's DEF finds
all 1,345 pins in the same layer, shape and place, in the same order on
every edge. The reset bound went from +16.0 ps to +64.6 ps at global route
and +87.4 ps after the ECO. The worst path at global route is now in the
tag allocator (``u_tag_alloc/scan_now[0]`` to ``release_any``, +43.7 ps),
with the counters at +48.9 ps.

Run ``g3`` keeps SLVT only where setup needs it. Each swap is timed and kept
only if every path through the cell keeps 100 ps, so the worst slack and hold
did not move. No RTL change was needed: no class failed, so none of the
retiming candidates named by the plan was taken.

Release run, ``release_2_0``
----------------------------

``make signoff RELEASE=2.0 SIGNOFF_FLAGS=--record`` built run
``release_2_0`` with the settings of ``g3``, and its DEF is the same, byte for
byte, as ``g3``'s. The sign-off command ended with::

    SIGNOFF PASS kumasi_tsq_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines from its reports:

::

    slack  max  setup  0.054102  u_counters/u_counter0/u_macro/wd_in[63]  u_counters/rmw_data[0][3]$_DFFE_PP_/QN   (func, SS)
    worst  min  0.006859                                                                                             (scan, FF)
    drop/VDD  0.98529 % (at most 3), 6.9 mV at sram_clock_3_buffer (98.82, 142.29)
    drop/VSS  1.1886 % (at most 3), 8.32 mV at clkbuf_leaf_0_sram_clock_4 (21.816, 103.14)
    PASS clock_slow_func_core_insertion_ps 337.8 ps against 350 ps
    PASS clock_slow_func_clk_core_clk_pkt_skew_ps 25.8 ps against 80 ps
    hold report: PASS 2770 hold cells counted
    idle_power: sustained: cells 26.472 mW (sequential 13.173, combinational 7.275, clock 6.025), macros 39.626 mW left out
    idle_power: idle: cells 1.756 mW (sequential 0.384, combinational 0.382, clock 0.990), macros 34.064 mW left out
    vt_share: PASS SLVT 1.58% within 28.0%
    scan_shift: PASS 8 chains shift intact
    extra-runs:   FIGURE spread_packets_per_kcycle 832     (spread_limit +rtt_short=600 +rtt_long=600)
    port timing: PASS every window of run release_2_0 within its limit
    port compare: PASS, 8308 pins within 1 ps

.. image:: layout_release_2_0.png
   :width: 300
   :alt: Release 2.0, run release_2_0

Against the baseline the worst setup path moved from the tag allocator back to
the counters' read-modify-write (+54.1 ps in sign-off, against +39.6 ps for
``g_base``), and hold at FF is +6.9 ps with 2,770 hold cells (3,567 in release
1.1). The hand-off set of the first pass failed once because a concurrent
rebuild of release 1.1's sources made the reports' make start the layout
again. That layout came out byte for byte the same, and the recipe now holds
the finished layout for the reports as it does for the views.

Not run or left open: the port windows are compared only on the bits whose
path sign-off keeps, so 30 combinations of bus, mode, check and corner have no
bit compared (``pkt_desc_valid``, ``pkt_res_ready`` and ``ring_in_data`` hold
among them, listed by ``make port-compare``). The DRC deck ran on 116 of 580
windows, as for release 1.1.

Clean clone
-----------

A clean clone of commit 9701144 beside the project's lock folder, with an
empty build folder and ``HOME``, ran ``make signoff RELEASE=2.0``::

    SIGNOFF PASS kumasi_tsq_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, release 2.0: release 1.1 rebuilt, sign-off command with the frozen table, clock and hold reports, floorplan check against release 1.1, own checks, bench checks, extra runs, exception list, port timing against sign-off and hand-off set

Its DEFs of runs ``release``, ``release_1_1`` and ``release_2_0`` were
5216e38f, ccf8695a and d8de63c2, the same as the working tree's. An earlier
clean clone in a folder without the lock folder beside it gave the same DEFs
and the same result, with the lock check not applicable there.
In the same clone ``make signoff`` then signed off release 1.1 again::

    SIGNOFF PASS kumasi_tsq_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, release 1.1: base, sign-off command with the frozen table, patch record and pictures, clock and hold reports, floorplan check, own checks, bench checks, extra runs, exception list and hand-off set

``.ci/run`` on a clean clone passed 14 of 14.
