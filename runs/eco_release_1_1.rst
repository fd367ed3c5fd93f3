ECO of release 1.1
==================

Release 1.1 is release 1.0's routed database with one functional change.
The builder's ``rob_space`` flag, which lets a descriptor be taken only while
a reorder-buffer entry is free, was loaded only while the request path was
clocked, so the first descriptor after ``rst_n`` and the first that waited for
a full ROB reached the PHY 16 core cycles after acceptance instead of 12. The
flag now follows the ROB in every valid core cycle on the ungated core clock
(``eco/rtl.patch``). Its reset, enable and data input are unchanged, so the
patch moves one clock pin. The second change asked of 1.1, full rate at
600 ns with 40 ns of round-trip spread, could not be made: see the section
Full-rate bound below.

How it was built
----------------

Run ``release_1_1`` (``make eco``) took release 1.0's finished database,
rebuilt from the sources of this checkout with a DEF byte-identical to run
``release`` (``make check-base``), and the synthesis of the patched RTL.
``scripts/eco_patch.py`` simulated 4,096 random states of the old synthesis,
the new synthesis and the layout netlist. Synthesis of the new RTL rebuilt
8,836 of the 32,116 compared endpoints in a new structure, but only one
endpoint has a new function::

    eco_patch: 32116 endpoints, 8836 synthesised anew, 1 with a new function against the old synthesis, 1 against the layout
    eco_patch: 1 changed endpoints (1 clock pins), 0 new cells, 0 layout nets reused at the frontier
    eco_patch: changed u_builder/rob_space/CLK

``flow/patch.tcl`` moved the flag's clock pin to the clock leaf of the nearest
register on the ungated core clock, 2.3 um away, took out the fill, rerouted
the two leaf nets with every other net and cell left as it was, and saved the
run's routing stage. The flow's own ECO stage then found nothing to repair at
its margins (setup 0 ps, hold 8 ps), and the finish stage filled the rows and
wrote the GDS. Every stage took under a minute.

.. image:: layout_release_1_1.png
   :width: 300
   :alt: Release 1.1 with the reclocked register boxed and named

The patch record (``make patch-record``, from the DEF of 1.0 and that of 1.1)
lists every change::

    cells added        0
    cells removed      0
    cells resized      0
    cells moved        0
    clock pins moved   1
    fill cells         0 taken out, 0 put in
    nets reconnected   2
    nets rerouted      2 (added, reconnected or with new wires)

    clock moved u_builder/rob_space$_SDFFE_PP0P_ clknet_leaf_31__016572_ clknet_leaf_5__016573_
    net reconnected clknet_leaf_31__016572_
    net reconnected clknet_leaf_5__016573_

No flop was added. The flag keeps its place in its scan chain, and the shift
check passes on all eight chains.

Sign-off
--------

Release 1.1 is commit c9b0ff9. ``make signoff`` from a clean clone of it,
with an empty build folder and ``HOME``, ended with::

    kumasi_tsq.def: OK                      (check-base, release 1.0)
    PASS  frozen       7 of 7 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS kumasi_tsq_1_1: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults
    patch_record: PASS
    signoff: PASS, release 1.1: base, sign-off command with the frozen table,
    patch record and pictures, clock and hold reports, floorplan check, own
    checks, bench checks, extra runs, exception list and hand-off set

The lock check had no lock folder beside the clone to compare with. Its
release 1.1 DEF is the same, byte for byte, as the working tree's. ``.ci/run``
on a clean clone of the same commit passed 11 of 11 steps. The runs below
were made in the working tree before the clean clone.

``signoff run signoff/kumasi_tsq_1_1.toml --record`` on the layout ended with
``SIGNOFF PASS kumasi_tsq_1_1: 29 passed`` (not applicable: antenna,
rebuilt, levels, faults, and record in the recording run), and wrote the 19
main figures of ``kumasi_tsq_1_1`` to ``runs/signoff.csv``. A first run
before the recording (``trial11``) differed only in failing ``record``, which
had nothing to compare. The source checks were then run again with the final
testbench and recorded (``--only lock,design,bench,coverage,mutants
--record``). From the reports::

    frozen    ports, pins, pin_order, outline, placement: 0 changes
              clock_tree: frozen.except allows 1 changes
              figures: cells_added=0 cells_removed=0 cells_resized=0
              cells_moved=0 nets_rerouted=2
    equiv     14714 of 14714 registers' next states proved equal to the
              synthesised netlist; 629 of 629 outputs; 2004 of 2004 macro
              inputs; 14713 of 14713 clocks and edges
    rtl       14698 of 14714 registers' next states proved equal to the RTL;
              0 differences in 64 random runs of 20000 cycles; 16 of 46773
              compare points of lnk_tx_word rest on the random runs

==================================  ==========================  ==========================
Figure                              Release 1.0 (``release``)   Release 1.1 (``release_1_1``)
==================================  ==========================  ==========================
Setup WNS at SS, both modes         +63.5 ps                    +63.5 ps
Hold WNS at FF, both modes          +7.7 ps                     +7.6 ps
Cells added / removed / resized                                 0 / 0 / 0
Nets rerouted                                                   2
Hold cells                          3,567                       3,567
Core tree insertion at SS           330.7 ps                    330.7 ps
Skew in a domain / at a crossing    27.7 ps / 29.1 ps           27.7 ps / 29.1 ps
Static IR drop, VDD / VSS           0.80% / 0.76%               0.80% / 0.76%
Power (sign-off workload)           89.557 mW                   89.557 mW
Idle standard-cell power            6.7% (1.417 / 21.191 mW)    6.7% (1.418 / 21.191 mW)
Mutants, all / control              27 of 30 / 16 of 20         27 of 30 / 16 of 20
Coverage, lines / branches          99.3% / 92.8%               99.3% / 92.8%
==================================  ==========================  ==========================

The worst setup path at SS is release 1.0's: ``u_counters/rmw_data[1][0]`` to
``wd_in[58]`` of ``u_counter1``, +63.5 ps. The worst hold path at FF is also
unchanged, ``u_ring_node/cmd_addr[2]`` to ``u_ring_node/ring_out_data[11]``
through its scan input, +7.6 ps in both modes (+7.7 ps in release 1.0's
sign-off). The reclocked flag's own paths are not among the worst: after the
patch the layout's timing gave its scan-shift hold 2.5 ps at FF, and with the
rerouted leaf nets after the flow's ECO stage 8.8 ps, above the stage's
margin, so no hold cell was added.

The own checks passed on the layout: scan shift through all eight chains
(1,838 to 1,839 flops), the four-state reset check on the patched RTL and
the netlist, idle power 6.7%, SLVT share 1.01%. The clock report passed
every tree and crossing in both modes, and the hold report counted the same
3,567 hold cells as release 1.0. The bench checks (clock gate watch,
error-register unit test, tag watch on the ``workload``, ``exhaustion`` and
``resets`` runs) and the extra runs passed.

Bench runs of the two changes
-----------------------------

Both runs were run on release 1.0 first, in the testbench patched for 1.1:

==================  ===========================================  ==========================
Run                 Release 1.0                                  Release 1.1
==================  ===========================================  ==========================
``first_request``   fails: 16 core cycles after ``rst_n`` and    passes: 12 in every case
                    after a full ROB, 12 for single descriptors
``spread_limit``    ``pkt_desc_ready`` low in 245 of 4,000       the same
(560 to 600 ns)     packet cycles, every result correct
``spread``          full rate                                    full rate
(490 to 530 ns)
``tag_limit``       full rate (622.5 ns: low in 15 cycles)       the same
(620 ns constant)
==================  ===========================================  ==========================

No earlier run reached the specification's worst case, because the bench's
TCAM model gives no hit for about one first search in eight. Those packets
make one search only, so the link keeps spare slots and every queue drains: in
a trial build of the release 1.0 bench with a constant round trip for every
send, full rate held up to 635 ns. With every first search hitting, the same
trial held up to 620 ns and failed at 622.5 ns, and a queue model of the link
then found the arrangement of the spread runs, in which second requests (which
never wait) take the slots of first requests for long stretches. It fails on
release 1.0 and on 1.1 alike. The specification's model was wrong twice: no
wait falls on second requests, and the wait of first requests is not bounded
by S/2, because at full load a queue drains only through missed takes.

Full-rate bound
---------------

Three remedies were weighed against the queue that ``spread_limit`` builds,
which reaches about 30 packets. A smaller tag reserve gives nothing, because
the builder keeps none: every one of the 256 tags carries a packet (design
review, row C2). Seven core cycles less latency would free about two tags,
and the review's model found that offering a freed tag two or four cycles
earlier left the missed takes unchanged. More tags would need a wider tag
field in the link protocol. No design change was made for the bound, and the
specification and interface document state the bound that the runs measured.
This item of release 1.1 is not met.

Not checked or estimated
------------------------

* The worst arrangement of round trips is the worst found by a model of the
  link and by trial in the testbench, not a proven worst case; another
  arrangement may lose full rate at a smaller R + 2S.
* The tag watch's ``resets`` run never has descriptors in the input buffer
  when the packet domain enters reset, so the clear on that reset (review row
  C4) is argued from the RTL, not exercised.
* Full load with resends (review row C3) is not run.
* As for release 1.0: timing, power and IR through the SRAMs rest on
  typical-only views; the DRC deck samples windows; the 16 compare points of
  ``lnk_tx_word`` rest on random runs.
