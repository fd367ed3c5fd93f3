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
release (f53deb8),2026-12-20,gds,78.4,0.0,4.3,1,0,11906.1,commit f53deb8; whole sign-off with --record failed only on four stale pending rows; IR 1.20%; clock report passes
fp_a,2026-12-20,global route,47.3,0.0,,3,,,old column plan at the 52% outline (halos not counted); overflow at the W2 profile pin edge
fp_b1,2026-12-20,global route,66.2,0.0,,1,,,W2 split by a 45.7 um gap at the packet pins
fp_b2,2026-12-20,global route,111.5,0.0,,0,,,counters moved to E2; 97 um gap in W2; floorplan kept
r9,2026-12-20,gds,73.7,0.0,2.1,0,0,11782.1,fp_b2 floorplan; scan chains reordered by clock leaf (hold cells 5851 -> 3988); core insertion 348.0 ps
ct1,2026-12-20,gds,107.8,0.0,3.7,0,0,11745.0,SRAM clock tree a column each; scan_en repaired after the gates move; core insertion 349.1 ps
ct2,2026-12-20,gds,75.7,0.0,3.0,0,0,11727.1,clock nets on M4 to M7; core insertion 344.1 ps
ct3,2026-12-20,gds,97.5,0.0,8.2,0,0,11702.4,one-stage trunk; core insertion 343.1 ps; not kept
r10,2026-12-20,gds,101.8,0.0,8.1,0,0,11683.0,SRAM clocks 25 ps ahead; ECO hold margin 8 ps; sign-off electrical fails on 17 scan_en pins (333 ps)
r11,2026-12-20,gds,101.9,0.0,8.2,0,0,11683.1,-case_ports and 10% margin in the routing repair and ECO; electrical still fails (335 ps)
r12,2026-12-20,gds,102.5,0.0,8.2,0,0,11682.5,scan_en repaired with its case analysis lifted; electrical passes (worst 244 ps); sign-off setup 107.9 ps hold 7.1 ps
release (074171b),2026-12-20,gds,107.9,0.0,7.1,0,0,11682.5,layout of r12; whole sign-off 27 passed; failed IR 9.88% VDD: no core M7 strap over E2
r13,2026-12-20,gds,76.9,0.0,8.1,0,0,11730.6,core M7 straps every 10.8 um; placement moved; core insertion 354.6 ps (fails 350)
ct4,2026-12-20,gds,57.4,0.0,8.9,0,0,11725.0,tag-state gate split by quadrant in the clock stage; core insertion 330.7 ps
release,2026-12-20,gds,63.5,0.0,7.7,0,0,11725.0,commit bc94578; whole sign-off PASS (28 passed); die 53785 um2; IR 0.80%; core insertion 330.7 ps; own and bench checks pass
release (clean clone da69b3c),2026-12-20,gds,63.5,0.0,7.7,0,0,11725.0,tag v1.0; make signoff from a clean clone with empty build and HOME: SIGNOFF PASS 28 passed; record 21 of 21; same DEF as release
release_1_1 (trial11),2026-12-21,gds,63.5,0.0,7.6,0,0,11725.0,ECO of release 1.0: rob_space clock pin moved to an ungated leaf; 0 cells added or removed; 2 nets rerouted; whole sign-off 29 passed and record failed (no 1.1 figures recorded yet)
release_1_1,2026-12-21,gds,63.5,0.0,7.6,0,0,11725.0,the same layout; whole sign-off with --record: SIGNOFF PASS 29 passed; frozen applied; source checks rerun and recorded with the final testbench
release_1_1 (clean clone c9b0ff9),2026-12-21,gds,63.5,0.0,7.6,0,0,11725.0,release 1.1; make signoff from a clean clone with empty build and HOME: base DEF byte-identical; SIGNOFF PASS kumasi_tsq_1_1 29 passed; record 22 of 22; frozen applied; every own check; CI 11 of 11
g_base,2026-12-21,gds,46.6,0.0,8.3,0,0,11728.4,1 GHz grade baseline: release 1.1's RTL at 1000 ps with SLVT allowed on data logic on release 1.1's core; whole sign-off 28 passed (setup +39.6 ps; hold +6.8 ps; IR 1.08%); failed frozen (pins placed anew) and record
g2,2026-12-21,gds,46.7,0.0,8.1,0,0,,pins copied from release 1.1's DEF; reset synchronizers' first stages next to their pins; reset bound +64.6 ps at global route (was +16.0)
g3,2026-12-21,gds,46.7,0.0,8.1,0,0,,g2 with SLVT swapped back to LVT where 150 ps of setup slack (690 cells); SLVT 1.58% (was 2.46%)
release_2_0,2026-12-21,gds,46.7,0.0,8.1,0,0,11711.1,release 2.0 (1 GHz grade); same DEF as g3; make signoff RELEASE=2.0: SIGNOFF PASS kumasi_tsq_1000 29 passed (setup +54.1 ps; hold +6.9 ps; IR 0.99/1.19%); core insertion 337.8 ps; idle 6.6%; SLVT 1.58%
c_a,2026-12-21,global route,61.8,0.0,0.6,2,,11952,compact outline arrangement A (the plan's first): E3 TAG LOG2 gap CNT0 CNT1; first routes 39476 overflowed tracks; wire 973632 um; centre 58.9% W2 gap 60.0% E3 gap 59.8%
c_b,2026-12-21,global route,99.2,0.0,0.2,3,,11983,compact outline arrangement B (chosen): RET1 in E3 facing the centre and LOG2 in E2 facing the east channel; first routes 35764 tracks; wire 976130 um; centre 50.3% W2 gap 58.1% E3 gap 54.8%
c_c,2026-12-21,global route,32.3,0.0,3.6,4,,11943,compact outline arrangement C: E3 gap at mid-height beside E2's; first routes 30236 tracks; wire 974504 um; centre 50.9% W2 gap 61.8% E3 gap 60.7%
r3a,2026-12-21,gds,37.4,0.0,8.1,3,0,11985,arrangement B after the plan's review; floorplan check failed (chain 1 ended on the reset synchronizer's first stage after the tree step's reorder) and passed after the fix; sign-off slack/electrical/clocks/frozen passed: setup +44.6 ps hold +3.8 ps; core insertion 308.0 ps
r3b,2026-12-21,gds,37.4,0.0,12.1,3,0,,r3a with hold repaired to 12 ps at the ECO stage (198 endpoints); sign-off slack: setup +44.6 ps hold +8.8 ps
release_3_0,2026-12-21,gds,37.4,0.0,12.1,3,0,11829.2,release 3.0 (compact outline); same DEF as r3b (c1762c41); make signoff RELEASE=3.0: SIGNOFF PASS kumasi_tsq_1000_compact 29 passed in the working tree and 30 in a clean clone (setup +44.6 ps; hold +8.8 ps; IR 1.09/1.01%); core insertion 308.0 ps; idle 6.4%; SLVT 1.44%; 848 spare cells
eco31_t1,2026-12-21,gds,37.4,0.0,12.2,0,0,11829.2,release 3.1 trial: spare patch tapping net4177 with the touched nets' wires destroyed and layers open; routed clean but net4177 and eco31_d2 climbed to M7
eco31_t2,2026-12-21,gds,37.4,0.0,12.2,0,0,11829.2,release 3.1 trial: new wires held to M2 and M3 with wires destroyed; M4 and V3 changed where old wires of net4177 and _067494_ went; a clock leaf pin access moved
eco31_t3,2026-12-21,gds,37.4,0.0,12.2,0,0,11829.2,release 3.1 trial: wires kept and taps limited to M1-M3 picked _067432_ (an AO32 output equal to the reset only in random states); taps now come only from a register through buffers and inverters
eco31_t4,2026-12-21,gds,37.4,0.0,12.2,0,0,11829.2,release 3.1 trial: tap net4226 (INVx1 44 to 75 um away) gave 10 pins at 335-347 ps slew against 320 ps; sign-off frozen flagged M4 and V3 as listed then (layers key read as the ones that may change); stage now fails on electrical violations
release_3_1,2026-12-21,gds,37.4,0.0,12.2,0,0,11829.2,release 3.1: tap net4177 with wires kept and new wires on M2-M3; 18 nets touched and one clock leaf moved; DEF 72a3ee0d; GDS differs on V1 M2 V2 M3 V3 M4; working-tree sign-off 29 passed with design (14 runs) and record failing; setup +44.6 ps hold +8.8 ps
lp_t1,2026-12-21,gds,43.7,0.0,12.1,0,0,,release 4.0 first layout: SRAM gates beside their macros and tag group gates on the root ring; DEF 703b0184; sign-off power 83.64 mW; whole sign-off failed only the clock slew at TT (62.94 ps at the divider flops from a one-stage trunk); area not kept as the sign-off folder was reused
lp_t2,2026-12-21,gds,63.5,0.0,12.1,0,0,11809.0,release 4.0 with two trunk stages from the same placement; DEF cd438910; sign-off clocks slack and electrical pass with 37.39 ps worst clock slew; the same layout as release_4_0
release_4_0,2026-12-21,gds,63.5,0.0,12.1,0,0,11809.0,release 4.0: working-tree sign-off SIGNOFF PASS kumasi_tsq_1000_lp 30 passed (recording run); 83.66 mW; setup +74.9 ps hold +6.0 ps at sign-off; 1787 hold cells; core insertion 345.9 ps
fix_t1,2026-12-22,gds,39.1,0.0,12.1,0,0,12586,release 4.1 first layout in a clone of 0bf9120: per-tag send flags stamped by the sweep; recording sign-off SIGNOFF PASS kumasi_tsq_4_1 30 passed; 84.49 mW; setup +58.6 ps hold +5.9 ps at sign-off; floorplan check failed starting utilization 61.57% and clock report failed core insertion 350.7 ps
fix_t2,2026-12-22,gds,33.6,0.0,12.1,0,0,,release 4.1 with port_open taken at the ends of phases 0 and 2; medium synthesis effort; not signed off as its starting utilization was fix_t1's; area not kept as the folder was rebuilt as release_4_1
release_4_1,2026-12-23,gds,91.8,0.0,12.2,0,0,12174,release 4.1: lagged tick count instead of per-tag send flags and high synthesis effort; starting utilization 60.88%; DEF 6931cc90; clean-clone recording sign-off SIGNOFF PASS kumasi_tsq_4_1 30 passed; 83.82 mW; setup +89.1 ps hold +5.9 ps at sign-off; 1953 hold cells; core insertion 343.9 ps
try42a,2026-12-23,gds,83.2,0.0,12.1,0,0,12156,release 4.2 trial in the working tree: the three mends of release 4.1's faults; 72110 synthesized cells 10106.9 um2; floorplan utilization 60.92%; core insertion 333.6 ps; slack electrical power and frozen groups passed; DEF 219a7414 as release_4_2
release_4_2,2026-12-23,gds,83.2,0.0,12.1,0,0,12156,release 4.2: DEF 219a7414; clean-clone recording sign-off SIGNOFF PASS kumasi_tsq_4_2 30 passed; 83.94 mW; setup +97.6 ps hold +0.9 ps at sign-off (write data into u_retained0); 1079 hold cells; core insertion 333.6 ps
