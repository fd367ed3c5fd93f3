run,date,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,notes
cts_1,2026-12-20,route,109.2,0.0,4.5,40,1,12033.6,own trunk and balanced trees; route trial with the platform's routing reserve
route_1,2026-12-20,gds,102.7,0.0,1.7,0,0,,routing reserve cut on M6; hold repair only where missed; clock report fails core insertion 394 ps; area not kept as the folder was rebuilt as route_2
route_2,2026-12-20,gds,106.8,0.0,2.3,1,0,11898.4,divided trees aimed 20 ps later; sign-off slack passed and electrical failed on 3 slew pins at SS
route_3,2026-12-20,gds,78.6,0.0,0.2,0,0,11844.5,current RTL and pins; sign-off slack and clocks pass and electrical fails on unbuffered scan outputs; clock report fails only core insertion 375 ps at SS
release,2026-12-20,eco (failed),,,,,7,,commit b7e3ada; ECO incremental route left 7 open nets (RCX-0577), no finished layout
route_4,2026-12-20,gds,63.9,0.0,0.2,0,0,11852.3,every output buffered; routing closed on the second seed; clock report fails core insertion 376 ps at SS
route_5,2026-12-20,gds,92.1,0.0,-0.6,2,0,11838.2,scan outputs buffered by placement; full route after the ECO left one scan hold miss at FF
route_6,2026-12-20,gds,89.7,0.0,3.3,2,0,11839.1,ECO hold margin 3 ps; build/final; sign-off slack and clocks pass; clock report fails core insertion 371 ps at SS
r7,2026-12-20,gds,117.9,0.0,3.9,2,0,12054.0,clock pins at the edge centres; macro and denser grid straps; clock report fails core insertion 365.6 ps at SS
r8,2026-12-20,gds,72.0,0.0,5.5,1,0,11906.1,root buffers BUFx24; gates ICGx4; leaf clusters of 30; signals on M2 to M7; clock report passes (core 346.9 ps at SS)
release,2026-12-20,gds,78.4,0.0,4.3,1,0,11906.1,commit f53deb8; whole sign-off with --record failed only on four stale pending rows; IR 1.20%; clock report passes
