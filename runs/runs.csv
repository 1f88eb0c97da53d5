run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2
cts_first,3aa3d24,7_cts tree built (stopped before repair),-0.388,-272.107,-0.153,,,17648.7
cts_full_repair,875f26a,7_cts tree built (setup repair stopped after 15 min),-0.472,-375.650,-0.184,,,18066.1
cts_two_corner_repair,875f26a,7_cts tree built (setup repair stalled in the timer),-0.472,-375.650,-0.184,,,18066.1
synth_5e1018d,5e1018d,1_synth,-0.349,-93.467,,,,15752
synth_0b40c28,0b40c28,1_synth,+0.057,0.000,,,,15943
synth_95dd27e,95dd27e,1_synth,+0.062,0.000,,,,12882
place_first_run1,5e1018d,6_detail_place,-0.290,-179.125,,0 (trial route),,17286
place_first_run2,5e1018d,6_detail_place,-0.417,-234.900,,0 (trial route),,
place_0b40c28,0b40c28,6_detail_place,-0.047,-4.315,,0 (trial route),,17075
cts_single_corner_setup,a442188,7_cts (second placement copy),-0.195,-154.968,0.010,,,18714.3
cts_r2,a442188,7_cts,-0.004,-0.049,-0.042,,,18244.5
cts_r2_global_route,a442188,8_global_route,-0.007,-0.208,0.010,0,,18343.6
route_r2_first,fe5437e,9_detail_route stopped after the first pass (DRT-0206),,,,0,18552 after pass 0,
route_r2,526a35c,10_final and GDS,-0.009 (extracted),-0.017,-0.005 FF (extracted),0,0,18343.6
signoff_r2,7611240,whole sign-off run (FAIL: gatesim rtl ir drc slack clocks electrical),-0.0086,-0.017,-0.0050 FF,0,0 router; 446 M6.W.2,18343.6
eco_r2,f60f90c,9_eco detailed route stopped (DRT-1231 in pass 2; first attempt out of memory),+0.0006 (repair estimate),,+0.005 (repair estimate),,914 after pass 1,
place_95dd27e,27c3bd3,6_detail_place (frozen RTL; CI path incl. floorplan check and signoff --early pass),-0.034,,,,,
place_95dd27e_ties,8ef0696,6_detail_place with a tie cell for each load (44 ties; floorplan check passes),-0.034,,,,,
place_r3,020777e,"6_detail_place (canonicalized synthesis: 104,722 cells)",-0.108,-2.462,,,,
cts_r3_base,020777e + tree stage of efa2a62,7_cts tree built (no gate cloning; stopped before repair),-0.150,-25.615,-0.056,,,14109.9
cts_r3_clone64,020777e + clone group 64,7_cts tree built (89 clones; stopped before repair),-0.234,-27.509,-0.068,,,14130.5
cts_r3,537cccc,7_cts (21 clones of 13 gates over 128 registers),+0.005,0.000,+0.009 FF,,,14605.1
grt_r3,537cccc,8_global_route (no overflow; 743 mm of wire),-0.008,-0.273,+0.010,0,,14632.0
route_r3,537cccc,9_detail_route (0 violations after 1h16m at 8 threads; peak 35.5 GB),-0.016 (extracted),-0.189,-0.011 FF (extracted),0,0,14632.0
signoff_r3,537cccc (make ECO=0),whole sign-off run (FAIL: slack clocks rebuilt and four stale pending rows; rtl open),-0.0156,-0.189,-0.0078 FF,0,0 router; 0 judged DRC,14632.0
eco_r3,537cccc,9_eco detailed route stopped (DRT-1231 in pass 2 of the reroute; 6264 then 1214 violations),-0.016 (start; extracted),-0.189,-0.011 FF (start; extracted),,1164 in pass 2,
leakage_eco_r3,a0070ef,11_leakage_eco on the database of signoff_r3 (39485 swaps; RVT 35.0% SLVT 2.8%; no move or reroute),-0.0153 (stage's extraction),,-0.0067 FF (scan_en free),,,14632.0
eco_r3b,c5edae9,9_eco detailed route stopped (DRT-1231 on the same register D pin in pass 2 of the partial reroute; 6730 then 1282 violations),+0.005 (stage's extraction after repair),,+0.005 (stage's extraction after repair),,1282 in pass 2,
place_r4,ca7b393 (empty build folder),"6_detail_place (synthesis keeps state encoding: 104,528 cells)",-0.1375,,,,,
cts_r4,ca7b393,7_cts (cloned gates; setup and hold repaired),0.000,0.000,+0.010 FF,,,14568.3
grt_r4,ca7b393,8_global_route (no overflow; 741 mm of wire),-0.004,-0.023,+0.010 FF,0,,14605.4
route_r4,ca7b393,9_detail_route (0 violations after 1h28m at 8 threads; peak 35.4 GB),0.000 (extracted),0.000,-0.0004 FF (extracted),0,0,14605.4
eco_r4,ca7b393,"9_eco (8 resized, 51 hold buffers; whole block routed again from guides: 0 violations after 1h25m; peak 36.0 GB)",+0.0093 (sign-off SS),,-0.0003 FF (sign-off),0,0,14609.1
leakage_eco_r4,ca7b393,11_leakage_eco (39446 swaps; RVT 35.0% SLVT 4.5%; no move or reroute),+0.0112 (sign-off SS),,+0.0022 FF (sign-off),0,0,14609.1
signoff_r4,ca7b393,whole sign-off run of 10_final (FAIL: slack only; 28 passed),+0.0093,0.000,-0.0003 FF,0,0 router; 0 judged DRC,14609.1
signoff_r4_eco,ca7b393,whole sign-off run of 11_leakage_eco (SIGNOFF PASS; 29 passed),+0.0112,0.000,+0.0022 FF,0,0 router; 0 judged DRC,14609.1
release_r4_eco,16985d8,release run of 11_leakage_eco of run r4 (signoff run --release; SIGNOFF PASS; 30 passed incl. record),+0.0112,0.000,+0.0022 FF,0,0 router; 0 judged DRC,14609.1
eco_hold_r5,8b1954e,9_eco_hold on the ECO database of run r4 (1 hold buffer LVT to RVT in place; no move or reroute),+0.0093 (stage's extraction),0.000,+0.0025 FF (stage's extraction; scan_en free),0,,14609.1
leakage_eco_r5,8b1954e,11_leakage_eco on the final database of run r5 (39445 swaps; RVT 35.0% SLVT 4.5%; no move or reroute),+0.0112 (stage's extraction),0.000,+0.0022 FF (stage's extraction; scan_en free),0,,14609.1
signoff_r5,8b1954e,whole sign-off run of 10_final of run r5 (FAIL: slack on the stale pending row alone; 28 passed),+0.0093,0.000,+0.0025 FF,0,0 router; 0 judged DRC,14609.1
signoff_r5_eco,8b1954e,whole sign-off run of 11_leakage_eco of run r5 (SIGNOFF PASS; 29 passed),+0.0112,0.000,+0.0022 FF,0,0 router; 0 judged DRC,14609.1
release_r5,4a8734b,release run of 10_final of run r5 (signoff run --release; SIGNOFF PASS; 30 passed incl. record),+0.0093,0.000,+0.0025 FF,0,0 router; 0 judged DRC,14609.1
release_r5_eco,4a8734b,release run of 11_leakage_eco of run r5 (signoff run --release; SIGNOFF PASS; 30 passed incl. record),+0.0112,0.000,+0.0022 FF,0,0 router; 0 judged DRC,14609.1
eco_clock_r6,4a2507d,9_eco_clock on the ECO database of run r4 (153 clock cells one threshold lower in place: 123 buffers LVT to SLVT; 30 clock gates RVT to LVT or SLVT),+0.0088 (stage's extraction; SS only),,,0,,14609.1
eco_hold_r6,4a2507d,9_eco_hold after the clock stage (4 cells LVT to RVT in place),+0.0088 (stage's extraction),0.000,+0.0021 FF (stage's extraction; scan_en free),0,,14609.1
leakage_eco_r6,4a2507d,11_leakage_eco on the final database of run r6 (39472 swaps; RVT 35.0% SLVT 4.6%; no move or reroute),+0.0093 (stage's extraction),0.000,+0.0025 FF (stage's extraction; scan_en free),0,,14609.1
signoff_r6,25d37c7,whole sign-off run of 10_final of run r6 (SIGNOFF PASS; 29 passed),+0.0088,0.000,+0.0021 FF,0,0 router; 0 judged DRC,14609.1
signoff_r6_eco,25d37c7,whole sign-off run of 11_leakage_eco of run r6 (SIGNOFF PASS; 29 passed),+0.0093,0.000,+0.0025 FF,0,0 router; 0 judged DRC,14609.1
release_r6,ab99b0c,release run of 10_final of run r6 (signoff run --release; SIGNOFF PASS; 30 passed incl. record),+0.0088,0.000,+0.0021 FF,0,0 router; 0 judged DRC,14609.1
release_r6_eco,4a8938d,release run of 11_leakage_eco of run r6 (signoff run --release; SIGNOFF PASS; 30 passed incl. record),+0.0093,0.000,+0.0025 FF,0,0 router; 0 judged DRC,14609.1
r7,8a67f48,make signoff from a clean checkout and an empty build folder: synthesis to 11_leakage_eco in 3 h 24 min; 4 h 16 min with sign-off and own checks (13 of 13),+0.009 extracted,0.000,+0.002 FF,0,0 router,14609.1
signoff_r7,8a67f48,whole sign-off run of 10_final of run r7 (SIGNOFF PASS; 29 passed),+0.0088,0.000,+0.0021 FF,0,0 router; 0 judged DRC,14609.1
signoff_r7_eco,8a67f48,whole sign-off run of 11_leakage_eco of run r7 (SIGNOFF PASS; 29 passed),+0.0093,0.000,+0.0025 FF,0,0 router; 0 judged DRC,14609.1
release_r7,8a67f48,release run of 10_final of run r7 (signoff run --release; SIGNOFF PASS; 30 passed incl. record),+0.0088,0.000,+0.0021 FF,0,0 router; 0 judged DRC,14609.1
release_r7_eco,8a67f48,release run of 11_leakage_eco of run r7 (signoff run --release; SIGNOFF PASS; 30 passed incl. record),+0.0093,0.000,+0.0025 FF,0,0 router; 0 judged DRC,14609.1
outline_netlist,ed5bdf9 (netlist of a0d5f4c grown by 612.4 um2; outline left to the netlist),"6_detail_place, untimed as in CI; floorplan check FAIL on the frozen outline (die 325.08 x 163.08 um)",,,,,,
outline_frozen,ed5bdf9 (netlist of a0d5f4c grown by 612.4 um2; committed flow),"6_detail_place, untimed as in CI; floorplan check passes (die 318.60 x 159.84 um)",,,,,,
r8_first_final,a0d5f4c (clone brought forward to 3e4d663),"10_final of revision 1.1 before the hold stage's setup repair: clock stage left setup -0.4 ps at SS; sign-off timing read -0.4 ps (run stopped after its timing, database rebuilt)",-0.0004,,+0.0004 FF flow,0,0 router,14744.0
r8,2eeccac (layout from a0d5f4c; restarted from the hold stage),"synthesis to 11_leakage_eco of revision 1.1: 105,886 cells; hold stage repairs setup first (8 swaps, -0.4 to +8.2 ps at SS)",+0.008 extracted,0.000,+0.003 FF,0,0 router,14744.0
signoff_r8,2eeccac,whole sign-off run of 10_final of run r8 (SIGNOFF FAIL: electrical only; slew at TT 46 pins and FF 95 pins over 0.32 ns on two nets; 27 passed),+0.0082,0.000,+0.0027 FF,0,0 router; 0 judged DRC,14744.0
signoff_r8_eco,6c557aa,whole sign-off run of 11_leakage_eco of run r8 (SIGNOFF FAIL: electrical only; slew at TT 46 pins and FF 94 pins; 29 passed incl. rebuilt),+0.0086,0.000,+0.0029 FF,0,0 router; 0 judged DRC,14744.0
r9,8db5833 (layout of r8 from the ECO stage),"ECO to 11_leakage_eco of revision 1.1: three high-fanout nets split under 12 buffers before the ECO repair; hold stage 3 setup swaps (-3.8 to +3.8 ps at SS)",+0.004 extracted,0.000,+0.003 FF,0,0 router,14747.0
signoff_r9,d9c4d8c,whole sign-off run of 10_final of run r9 (SIGNOFF PASS; 28 passed; no slew miss at any corner),+0.0038,0.000,+0.0025 SS,0,0 router; 0 judged DRC,14747.0
signoff_r9_eco,d9c4d8c,whole sign-off run of 11_leakage_eco of run r9 (SIGNOFF PASS; 30 passed incl. rebuilt),+0.0048,0.000,+0.0032 FF,0,0 router; 0 judged DRC,14747.0
release_r9,09ac7de,signoff run --release of 10_final of run r9 (SIGNOFF PASS; 29 passed; record compared),+0.0038,0.000,+0.0025 SS,0,0 router; 0 judged DRC,14747.0
release_r9_eco,09ac7de,signoff run --release of 11_leakage_eco of run r9 (SIGNOFF PASS; 31 passed; record compared),+0.0048,0.000,+0.0032 FF,0,0 router; 0 judged DRC,14747.0
r10,ed2233c (make signoff in a clean clone; sign-off read 83690d1),"synthesis to 11_leakage_eco of revision 1.2: 105,118 cells synthesized; ECO stage split 2 nets under 8 buffers; hold stage 19 swaps for hold, none for setup",+0.004 extracted,0.000,+0.002 FF,0,0 router,14658.0
signoff_r10a,83690d1,"first whole sign-off run of 10_final of run r10, from make signoff (SIGNOFF FAIL: crossings, two new reset crossings unlisted; slack, setup in shift -2.305 ns at SS on presetn into u_presetn_core_sync; 26 passed)",-2.3046 shift,0.000,+0.0014 FF,0,0 router; 0 judged DRC,14658.0
signoff_r10a_eco,83690d1,"first whole sign-off run of 11_leakage_eco of run r10, from make signoff (SIGNOFF FAIL: crossings and slack as signoff_r10a; 28 passed incl. rebuilt)",-2.3043 shift,0.000,+0.0024 FF,0,0 router; 0 judged DRC,14658.0
signoff_r10,c5c3cc6,whole sign-off run of 10_final of run r10 (SIGNOFF PASS; 28 passed),+0.0043,0.000,+0.0014 FF,0,0 router; 0 judged DRC,14658.0
signoff_r10_eco,c5c3cc6,whole sign-off run of 11_leakage_eco of run r10 (SIGNOFF PASS; 30 passed incl. rebuilt),+0.0044,0.000,+0.0024 FF,0,0 router; 0 judged DRC,14658.0
release_r10,dd4c446,signoff run --release of 10_final of run r10 (SIGNOFF PASS; 29 passed; record compared),+0.0043,0.000,+0.0014 FF,0,0 router; 0 judged DRC,14658.0
release_r10_eco,dd4c446,signoff run --release of 11_leakage_eco of run r10 (SIGNOFF PASS; 31 passed; record compared),+0.0044,0.000,+0.0024 FF,0,0 router; 0 judged DRC,14658.0
