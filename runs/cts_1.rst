cts_1: clock structure and tree balancing
=========================================

Run ``cts_1`` took the placed design of the current RTL (68,294 synthesized
cells, 75,119 placed) and was used to find how the trees are built. The stage
was run by hand several times on the same ``place.odb`` while
``flow/cts.tcl`` was written, so its figures are those of the last attempt.
The routing attempt on this database is recorded in ``route_1``.

Tree builder on the whole clock
-------------------------------

The first attempt built every clock from its source, as the builder does by
default. It traced ``clk_core`` through the delay chain and the test inputs of
the clock muxes into the divided trees, so it built two roots for five clocks,
and it took the divider flops for leaves of the core tree::

    [INFO CTS-0010]  Clock net "clk_core" has 14715 sinks.
    [INFO CTS-0901]  Latency 135.5 - 396.0 ps, skew 260.5 ps
    456.81 network latency u_clocks/link_div_q/CLK        (fall, SS)
    555.06 637.36 latency  clk_link registers             (SS)

The divided clocks then started after a full core tree, 200 ps late, with the
limits at 350 ps and 420 ps. The placement stage had also resized both divider
flops from ``DFFHQNx2_ASAP7_75t_SL`` to ``DFFHQNx1_ASAP7_75t_R``, which breaks
the match with the delay chain. The clock stage now restores them and keeps
every clock cell under ``set_dont_touch``.

Own trunk, roots and balancing
------------------------------

The stage now places the root at the die centre, buffers the trunks from the
``clk_core`` and ``clk_ring`` pins itself, and builds one tree for each mux
root, each gated net and each group of SRAM clock pins
(``clock_tree_synthesis -clk_nets``). The gates and SRAM buffers are taken off
the roots before the build and put back at the top after it. The branches are
then balanced with delay buffers at their heads.

Two faults showed on the way. The core mux (``AO22x2``) drove the 15 gates
directly, 40 fF with a 218 ps edge and 111 ps of delay, so each mux now drives
one root buffer and the four roots keep the same load. Balancing towards the
latest branch ran away (the latest branch rose from 260 ps to 339 ps in 12
rounds) because every round crowded the centre and slowed the branch it aimed
at, so the aim is now fixed from the first measurement.

The builder itself sets the floor. The tag-state gate drives 5,616 registers
spread over the north-west quarter, and no setting brought its tree under
184 ps from the gate:

=========================================================  ===================
Tree cells and slew aim                                    Tag tree at SS (ps)
=========================================================  ===================
``BUFx12``, ``BUFx8``, 50 ps                               189 to 200
``BUFx24``, ``BUFx16f``, ``BUFx12``, ``BUFx8``, 50 ps      184 to 195
``BUFx12``, ``BUFx8``, 65 ps                               187 to 196
``CKINVDCx20``, ``CKINVDCx12``, ``CKINVDCx8``, 50 ps       199 to 205
=========================================================  ===================

Results
-------

====================================  ============  ===============  =============
Figure (SS, estimated wires)          Stock tree    First balanced   Final attempt
====================================  ============  ===============  =============
Core registers from the pin (ps)      339 to 418    462 to 482       414 to 434
Link registers from the pin (ps)      555 to 637    476 to 479       396 to 415
Hold cells after repair               not run       12,104           5,546
Setup WNS, func at SS (ps)            not run       15.3             45.4
Hold WNS, func at FF (ps)             not run       15.0             5.4
====================================  ============  ===============  =============

The hold cells fell when the hold margin was cut from 15 ps to 5 ps and the kit's ``HB*``
delay cells were allowed for hold repair only. The core insertion delay stays
above the 350 ps limit. That miss is carried to the routed runs, where
extracted wires give lower figures (``route_1``).
