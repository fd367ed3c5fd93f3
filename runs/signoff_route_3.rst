Sign-off of run route_3
=======================

The first whole ``signoff run`` judged run ``route_3`` (commit c232534,
with the RTL of commit 4dde986) with
``signoff run signoff/kumasi_tsq.toml -D run=route_3``. The run took 84 minutes and ended with
``SIGNOFF FAIL kumasi_tsq (not signed off): 23 passed; failed: mutants,
crossings, ir, drc, electrical, record``. Its figures include setup slack
+90.3 ps, hold slack +1.7 ps, 11,844 um2 of cells and 88.7 mW in the
workload window. The lines below are copied from its output::

    PASS  size         2 of 2 items passed, 93 s
    PASS  structure    6 of 6 items passed, 98 s
    PASS  bench        13 of 13 items passed, 220 s
    FAIL  crossings    1 of 2 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  coverage     3 of 3 items passed, 365 s
    PASS  gatesim      18 of 18 items passed, 1706 s
    PASS  placement    4 of 4 items passed, 1821 s
    PASS  rtl          7 of 7 items passed, 2172 s
    PASS  grid         7 of 7 items passed, 2186 s
    PASS  lvs          7 of 7 items passed, 2192 s
    PASS  macros       19 of 19 items passed, 2357 s
    FAIL  mutants      1 of 2 items passed, 2427 s
    FAIL  drc          3 of 4 items passed, 2443 s
            fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...'
    FAIL  electrical   12 of 13 items passed, 2452 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
    PASS  parasitics   3 of 3 items passed, 2460 s
    PASS  slack        36 of 36 items passed, 2463 s
    PASS  corners      11 of 11 items passed, 2463 s
    PASS  power        4 of 4 items passed, 2786 s
    FAIL  ir           0 of 2 items passed, 3368 s
            fail drop/VDD: 3.972 % (at most 3), 27.8 mV at u_counters/u_counter0/u_macro
            fail drop/VSS: 3.9087 % (at most 3), 27.4 mV at u_counters/u_counter0/u_macro
    PASS  exceptions   3 of 3 items passed, 4405 s
    PASS  clocks       19 of 19 items passed, 4407 s
    PASS  constrained  19 of 19 items passed, 4407 s
    PASS  sdc          23 of 23 items passed, 4409 s
    PASS  routing      5 of 5 items passed, 5050 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kumasi_tsq

Setup and hold passed in both modes at every corner, with extracted
parasitics and the 5% derates. Gate-level simulation passed every bench run on
the synthesized and the routed netlist from three random starts and from all
ones.

Causes and what followed
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix
   * - crossings
     - The configuration listed no crossing yet.
     - The ring handshake synchronizers, the held command and reply words and
       the three reset synchronizers are now listed (commit 0a16ae6). Not yet
       judged.
   * - mutants
     - 24 of 30 caught. The run used the testbench before commit 0a16ae6.
     - The testbench of commit 0a16ae6 catches 26 of 30 and 16 of 20 in
       control logic, which passes (``--only lock,design,bench,mutants`` on
       commit 4dcc283).
   * - electrical
     - The scan outputs were driven by their AND gates.
     - A buffer at each scan output (commit b7e3ada). Not yet judged on a
       routed layout.
   * - drc
     - Three V0 cuts narrower than their M1 in the sampled windows. Not yet
       traced.
     - Open.
   * - ir
     - The grid is fed from 10 pin shapes on M9, and the drop peaks at the
       counter macros in the west column.
     - Open. More supply pins and a denser M8 and M9 mesh over the west
       columns are the next step.

A later run, ``release``, took commit b7e3ada (the scan-output buffers) from
synthesis towards GDS to judge the two fixes. Its ECO stage stopped with seven
nets left open after the incremental route (``RCX-0577``), so it has no
finished layout, and the fixes remain unjudged on a routed layout.
