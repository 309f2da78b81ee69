run,netlist,stage,wns_ss_ps,tns_ss_ps,wns_ff_ps,tns_ff_ps,worst_hold_ps,overflow,drc,cells,area_um2,util_pct,slvt_pct,note
r01,first synthesis (65012 instances),detailed placement,-650.6,-967254.6,-99.6,-24898.9,-14.2,0,not routed,63613,9020,49.4,12.4,scan_en had no input delay; functional WNS SS -14.3
r02,first synthesis (65012 instances),detailed placement,-738.3,-858745.2,-169.9,-32368.1,-14.0,0,not routed,63609,9020,49.4,12.4,scan_en timed but strung on one buffer chain; functional WNS SS -56.2
r03,second synthesis (68022 instances),detailed placement,-12.0,-78.7,176.7,0.0,-13.7,0,not routed,67287,9739,50.5,15.8,own scan enable tree; ci-flow passed
r04,third synthesis (68028 instances),detailed placement,11.4,0.0,179.4,0.0,-14.3,0,not routed,67254,9736,50.5,15.8,per-lane soft-read selects; stage slack passed; fanout 149 outputs over 24; floorplan check fails utilization (49.4% against 48 +- 1)
r05,fourth synthesis (68793 cells),detailed placement,-5.9,-16.1,143.6,0.0,-14.3,not run,not routed,68172,9935,49.1,14.6,copies sized by mapped loads; outline recomputed (327.24 x 218.16 um); fanout and stage slack pass
r03-cts,second synthesis (68022 instances),clock tree (first tree; hold repair stopped),0.5,,,,-102.5,,not routed,,,,,tree trials on the r03 placement; clk spread 167 ps at SS; 541 clock pins over 60 ps; 11701 hold violations before repair
r04,third synthesis (68028 instances),clock tree,8.9,0.0,187.2,0.0,-78.6,,not routed,82596,11240,52.7,13.0,balanced levels and fanout limit 8; 12564 hold buffers and RSZ-0064; SRAMs 87 to 154 ps ahead at SS and 44 to 83 at FF; clock pins over 60 ps: 93 at SS and 77 at TT
r04,third synthesis (68028 instances),global route,,,,,,0,not routed,,,,,incremental repair skipped; M3 18.5% and M7 0.02%; antenna repair found 0 violations (no rules)
r05-cts,fourth synthesis (68793 cells),clock tree,-28.5,-28.5,132.7,0.0,-71.3,not run,not routed,82814,11397,51.2,12.1,hold repair stopped at -70 ps (6096 buffers); scan shifts across branches; 173 ps spread at SS
r05-grt,fourth synthesis (68793 cells),global route,-29.6,-51777.2,not run,not run,not run,0,not routed,84374 nets,not run,not run,not run,overflow 0 (M3 18.1%); setup repair after global route not finished
r06-cts,fourth synthesis (68793 cells),clock tree,0.3,0.0,148.6,0.0,12.6,not run,not routed,84815,11548,51.4,11.8,flow log after repair (placement parasitics); gated branches at the mean; chains in leaf order; clk spread 95 ps at SS; 13501 hold buffers in two passes; stage_report in a fresh session reads setup -13.4 ps SS
r06-grt,fourth synthesis (68793 cells),global route,0.5,,,,20.0,0,not routed,85203,11580,51.5,11.8,flow log after repair with global-route parasitics; 362 hold buffers; M2 18.0% M3 17.1% M7 0.09%
r06,fourth synthesis (68793 cells),sign-off (two detailed-route iterations),31.2,,206.8,,-3.8,0,3699 router markers; 145 DRC; 230 shorts,85203,11580,51.8,11.8,whole signoff run: SIGNOFF FAIL (rtl structure routing drc lvs slack clocks electrical); IR 1.44%; power 105.2 mW; figures from signoff report.json
r07-place,four-lane synthesis (52266 cells),detailed placement,-9.4,-32.8,130.1,0.0,-11.5,0,not routed,52316,7653,49.1,13.8,ideal clocks; worst path soft-read macro to lane 2 capture (unregistered read path); M3 16.2% at the trial global route; stage slack 137.3 and 48.3 ps; fanout 22 at most
r07-cts,four-lane synthesis (52266 cells),clock tree,-9.4,-9.4,143.5,0.0,4.4,not run,not routed,56849,8264,50.0,12.8,stage_report with propagated clocks; only miss u_axi_regs/data_limit[2] to scan_out[15] in func; clk spread 54 ps at SS; SRAMs 93 to 116 ps ahead at SS and 44 to 71 ps at FF; 2317 hold buffers; 981 clock buffers
r07-grt,four-lane synthesis (52266 cells),global route,3.4,,,,10.0,0,not routed,,,,,flow log after repair with global-route parasitics; 212 hold buffers; M2 15.7% M3 15.6% M4 13.8% M7 0.01%; overflow 0
r07,four-lane synthesis (52266 cells),sign-off (two detailed-route iterations; clock ECO),11.0,,156.4,,-6.6,0,2847 router markers; 67 DRC; 186 shorts,57197,8291,50.3,12.8,whole signoff run after the clock ECO: SIGNOFF FAIL (electrical; open routing drc lvs slack); hold -6.6 SS -0.8 TT -3.0 FF on 3/1/9 endpoints; before the ECO hold -47.5 SS on 34 crossing endpoints; IR 1.52%; power 87.4 mW; 2529 hold buffers
r08-place,four-lane synthesis (52266 cells),detailed placement,10.1,0.0,134.9,0.0,-12.5,0,not routed,52428,7663,49.1,13.8,check store padding; ideal clocks; trial global route M2 16.6% M3 18.0% no overflow
r08-cts,four-lane synthesis (52266 cells),clock tree,-11.9,-11.9,130.4,0.0,2.7,not run,not routed,57038,8294,50.0,12.8,calibrated clock wires; 2271 hold buffers; 1048 clock buffers; four SRAMs 116 to 129 ps ahead at SS after repair
r08-grt,four-lane synthesis (52266 cells),global route,,,,,,0,not routed,,,,,M2 18.1% M3 17.4%; 899 hold buffers from repair on global-route parasitics (since switched off)
r08-route,four-lane synthesis (52266 cells),detailed route (stopped in iteration 2),,,,,,0,19274 after iteration 0; 3247 after iteration 1,,,,,padding left the markers unchanged; AO221x1 carried half of r07's markers
r09-place,AO221x1 AO221x2 AO222x2 left out (52909 cells),detailed placement,7.0,0.0,146.1,0.0,-12.1,0,not routed,53044,7723,49.2,14.1,ideal clocks; utilization 48.1% from synthesis
r09-cts,AO221x1 AO221x2 AO222x2 left out (52909 cells),clock tree,-10.3,-10.3,138.0,0.0,8.0,not run,not routed,57279,8310,50.0,13.3,calibrated clock wires; 2003 hold buffers; 1034 clock buffers; SRAMs 87.7 to 107.0 ps ahead at SS after the trim
r09-grt,AO221x1 AO221x2 AO222x2 left out (52909 cells),global route,,,,,,0,not routed,,,,,M2 17.8% M3 17.2%; setup-only repair of 17 endpoints in 42 s
r09-route,AO221x1 AO221x2 AO222x2 left out (52909 cells),detailed route and final report (flow extraction),28.5,0.0,187.6,0.0,-19.3,0,0 router markers after 5 iterations (87 min),57310,,,13.2,hold -13.2 SS -19.3 FF before the ECO; crossing 13.3 ps; SRAMs 90.4 to 111.7 ps ahead at SS and 46.1 to 71.0 at FF; hold ECO killed for memory
r10-route,AO221x1 AO221x2 AO222x2 left out (52909 cells),detailed route and final report (flow extraction),28.5,0.0,187.6,0.0,-19.3,0,0 router markers after 5 iterations (95 min),57310,,,13.2,same as r09 but for 30 M7 strap ends taken 16 nm past the last M8 strap; clock trim swapped nothing
r10-eco1,AO221x1 AO221x2 AO222x2 left out (52909 cells),hold ECO (first try),,,,,,0,1018 router markers after 3 iterations (82 min),,,,,no dont-use list: 244 HB4xp67 hold buffers; 518 M1 and 492 M2 spacing markers stayed; stopped
r10-eco2,AO221x1 AO221x2 AO222x2 left out (52909 cells),hold ECO (second try),,,,,6.1,0,1358 router markers after 1 iteration (38 min),,,,,dont-use list set: 313 allowed hold buffers; the same 518 M1 and 515 M2 spacing markers; stopped
r10-drt,AO221x1 AO221x2 AO222x2 left out (52909 cells),detailed route over the clock trim's database with nothing changed,,,,,,0,1010 router markers after 1 iteration (34 min),,,,,518 M1 and 492 M2 spacing markers with no ECO change; stopped before its report
r11-drt,AO221x1 AO221x2 AO222x2 left out (52909 cells),detailed route over 5_2_route.odb with nothing changed (marker report),,,,,,0,1010 router markers after 2 iterations (62 min),,,,,every marker on a net with the tree's double-spacing rule: 518 M1 and 492 M2 spacing at pin access and rails
r11-eco,AO221x1 AO221x2 AO222x2 left out (52909 cells),hold ECO and final report (flow extraction),28.8,0.0,187.9,0.0,1.9,0,0 router markers after 4 iterations (59 min),57623,8340,50.1,13.2,313 hold buffers; clock rules' M1 and M2 spacing at the layer's own for the ECO route; SRAMs 90.4 to 111.7 ps ahead at SS and 46.1 to 71.0 at FF
r11-signoff,AO221x1 AO221x2 AO222x2 left out (52909 cells),whole sign-off run on the layout after the hold ECO,16.4,,176.4,,4.5,0,SIGNOFF PASS (0 router markers; 0 DRC beyond stock; LVS passes),57623,8340,,13.2,hold +16.6 SS +11.3 TT +4.5 FF; setup +16.4 SS; IR 1.31%; make signoff exited 0 with every own script passing
r11-release-trial,AO221x1 AO221x2 AO222x2 left out (52909 cells),signoff run --release on r11's layout and views (not a clean rebuild),16.4,,176.4,,4.5,0,SIGNOFF PASS (29 passed; rebuilt 9 of 9; record 17 of 17),57623,8340,,13.2,trial only: lock not applicable in the clone; views written twice gave the same files
r12-release,AO221x1 AO221x2 AO222x2 left out (52909 cells),make release from a fresh clone of 46ec15b (whole rebuild and release sign-off run),16.4,,176.4,,4.5,0,SIGNOFF FAIL (29 passed; rebuilt failed: the netlist views named 64 nets after the checkout path),57623,8340,,13.2,same layout as r11 (KLayout equal but for net-name properties); make signoff 4 h 42 min on 12 threads; every project script and every views check passes
r12-trial,AO221x1 AO221x2 AO222x2 left out (52909 cells),signoff run --release on r12 layout with the views written again at c5d48fb (not a clean rebuild),16.4,,176.4,,4.5,0,SIGNOFF PASS (30 passed; lock and rebuilt 9 of 9 among them),57623,8340,,13.2,trial only: views written by a later commit on the release rebuild layout
r13-release,AO221x1 AO221x2 AO222x2 left out (52909 cells),make release from a fresh clone of 71a87ad (whole rebuild and release sign-off run),16.4,,176.4,,4.5,0,SIGNOFF PASS (30 passed; lock and rebuilt 9 of 9 among them),57623,8340,,13.2,release 1.0: same layout as r12 (KLayout equal but for net-name properties); no checkout path in netlist or GDS; make signoff 3 h 46 min on 12 threads; every project script and every views check passes
r14-release,AO221x1 AO221x2 AO222x2 left out (52909 cells),make release from a fresh clone of 026eb8a (whole rebuild and release sign-off run),16.4,,176.4,,4.5,0,SIGNOFF PASS (30 passed; lock and rebuilt 9 of 9 among them),57623,8340,,13.2,release 1.0.1: hand-off SDCs in a fixed line order; same layout as r13 (same GDS and SPEF SHA-256 and picture); make signoff 2 h 52 min on 12 threads; every project script and every views check passes
r16-roundB,AO221x1 AO221x2 AO222x2 left out (52909 cells),make signoff --record from a fresh clone of b73453d; hold ECO round B at 640ff44 (not a clean run of one commit),18.6,,176.6,,-7.3,0,SIGNOFF FAIL (slack: FF hold -7.3 ps on sr_data[7]; rebuilt 0 of 9 as R23 expects; 27 other items pass),57693,8345,,13.2,1.1 clock rule kept in every route (0 markers; clock spacing check passes); ECO judged with the SDC before the parasitics read FF hold +8.3 ps
r16-roundC,AO221x1 AO221x2 AO222x2 left out (52909 cells),make signoff --record from a fresh clone of b73453d; hold ECO rounds 1 and 2 at 70095ee (not a clean run of one commit),16.6,,177.5,,12.1,0,SIGNOFF FAIL (rebuilt 0 of 9 as R23 expects: views/ are 1.0.1's; 28 other items pass),58196,8381,,13.0,hold +15.2 SS +15.1 TT +12.1 FF in func and shift; 886 ECO cells over two rounds; every project script passes incl clock spacing; judged figures equal sign-off's
r17,AO221x1 AO221x2 AO222x2 left out (52909 cells),make signoff --record from a fresh clone of 51289ad (release 1.1 first run; clean run of one commit),16.6,,177.5,,12.1,0,SIGNOFF FAIL (rebuilt 0 of 9 as R23 expects for the first run; record not applicable in a --record run; 28 other items pass),58196,8381,,13.0,hold +15.2 SS +15.1 TT +12.1 FF in func and shift; two-copy trial +15.2 SS +12.1 FF; same figures and views as r16 round C; make signoff 3 h 28 min
r18-release,AO221x1 AO221x2 AO222x2 left out (52909 cells),make release from a fresh clone of fcb15cc (release 1.1 release run: whole rebuild and release sign-off run),16.6,,177.5,,12.1,0,SIGNOFF PASS (30 passed; lock and rebuilt 9 of 9 and record 17 of 17 among them),58196,8381,,13.0,release 1.1: same GDS SPEF and view sums as r17; hold +15.2 SS +15.1 TT +12.1 FF in func and shift; two-copy trial +15.2 SS +12.1 FF; make release 2 h 39 min on 12 threads; every project script and every views check passes
r19a,AO221x1 AO221x2 AO222x2 left out (52909 cells),scan-out ECO trial A on r18's final database (route cut into parts of at most 100 um; 8 threads),16.1,,176.4,,12.0,0,SIGNOFF FAIL at ldpc_decoder_eco1 (rebuilt and record: no views/eco1 and no rows yet; 29 other items pass),58237,8384,,13.0,41 buffers; route markers 393 then 0; port drive passes but a repeater input reads 145.4 ps at SS
r19b,AO221x1 AO221x2 AO222x2 left out (52909 cells),scan-out ECO trial B on r18's final database (route cut into parts of at most 80 um; 12 threads),18.3,,177.4,,11.9,0,not signed off (stopped after the port drive failure),58245,,,,49 buffers; route markers 299 1 1 0; port drive fails at scan_out_repeater_8_2/A with 154.5 ps at SS (95.6 um between two sites)
r19c,AO221x1 AO221x2 AO222x2 left out (52909 cells),scan-out ECO trial C on r18's final database (neighbours at most 70 um apart; 12 threads),16.6,,177.5,,11.9,0,SIGNOFF FAIL at ldpc_decoder_eco1 (rebuilt and record wait for the record run; 29 other items pass once the nets_rerouted bound is 79; the first run failed goals on 71 against 69),58249,8385,,13.0,53 buffers; route markers 170 1 1 0; port drive passes (scan_out pins 36 to 46 ps at SS; worst new segment pin 110.0 ps); hold +16.6 SS +16.2 TT +11.9 FF; views checks pass; LEF pins M7 M8 equal to 1.1's
r20,AO221x1 AO221x2 AO222x2 left out (52909 cells),make signoff SIGNOFF_ARGS=--record from a fresh clone of 0f08aa6 (release 1.2 record run): base level rebuilt,16.6,,177.5,,12.1,0,SIGNOFF PASS at ldpc_decoder (29 passed; record not compared in a --record run),58196,8381,,13.0,base GDS SPEF and nine views equal to r18's; every item's text equal to r18's but lock (two locked files) and record
r20-eco1,AO221x1 AO221x2 AO222x2 left out (52909 cells),make signoff SIGNOFF_ARGS=--record from a fresh clone of 0f08aa6 (release 1.2 record run): scan-out port drive ECO on the base's final database,16.6,,177.5,,11.9,0,SIGNOFF PASS at ldpc_decoder_eco1 (30 passed; lock and rebuilt 9 of 9 and frozen 7 of 7 among them; record not compared),58249,8385,,13.0,53 buffers; route markers 170 1 1 0 in 27 min 45 s; 71 nets rerouted; GDS and views equal to r19 trial C's; hold +16.6 SS +16.2 TT +11.9 FF; every project script and views check passes
r21,AO221x1 AO221x2 AO222x2 left out (52909 cells),make release from a fresh clone of e5c8ad9 (release 1.2 release run): base level rebuilt,16.6,,177.5,,12.1,0,SIGNOFF PASS at ldpc_decoder with the release bars (30 passed; lock and rebuilt 9 of 9 and record 17 of 17 among them),58196,8381,,13.0,base GDS SPEF and nine views equal to r18's and r20's
r21-eco1,AO221x1 AO221x2 AO222x2 left out (52909 cells),make release from a fresh clone of e5c8ad9 (release 1.2 release run): scan-out port drive ECO on the base's final database,16.6,,177.5,,11.9,0,SIGNOFF PASS at ldpc_decoder_eco1 with the release bars (31 passed; lock and rebuilt 9 of 9 and frozen 7 of 7 and record 17 of 17 among them),58249,8385,,13.0,53 buffers; route markers 170 1 1 0 in 29 min 45 s; 71 nets rerouted; GDS and views equal to r20's; every project script and views check passes; release 1.2 signed off
