r8: clock gates and roots sized up, signals from M2
===================================================

Run ``r8`` took the sources of ``r7`` with four more changes. The root
buffers are ``BUFx24``, every clock gate is sized to ``ICGx4`` in the clock
stage, leaf clusters hold 30 registers at most, and signals route on M2 to
M7. Three clock-stage trials from the placement of ``r7`` decided the first
three (latest branch before balancing, from the mux)::

    root BUFx24                              228.8 ps  (tag-state gate)
    root BUFx24, gates ICGx4                 220.1 ps  (issue queue gate)
    root BUFx24, gates ICGx4, clusters 30    209.4 ps  (core SRAM tree)

The core tree now meets its limit on the extracted layout, and every tree
and crossing passes in both modes at SS and FF (``make clock-report``)::

    FIGURE clock_slow_func_core_insertion_ps 346.9
    FIGURE clock_slow_func_link_insertion_ps 343.9
    FIGURE clock_slow_func_pkt_insertion_ps 343.7
    FIGURE clock_slow_func_core_skew_ps 27.0
    FIGURE clock_slow_func_clk_pkt_clk_core_skew_ps 20.6

===============================  ==================  ==================
Figure                           ``r7``              ``r8``
===============================  ==================  ==================
Setup WNS, func at SS            117.9 ps            72.0 ps
Hold WNS at FF, after the ECO    3.9 ps              5.5 ps
Global route overflow            2 edges             1 edge
Router markers                   0                   0 (first seed)
Core insertion at SS             365.6 ps            346.9 ps
Standard-cell area               12,054 um2          11,906 um2
SLVT cells                       642                 758
===============================  ==================  ==================

The own checks passed on this layout: scan shift through all eight chains,
the four-state reset check, idle power (1.350 mW against 21.274 mW of
standard-cell power in the sustained window, 6.3%) and SLVT share (0.93%).
The floorplan check passed with the signal range M2 to M7. The sign-off
command was not run on this layout. Its sources are those of the ``release``
run.
