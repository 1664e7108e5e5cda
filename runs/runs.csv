run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
pe_place_1,pe,place,3.1,0,-8.5,,,4746.5,31187,84 x 146 um; every module kept; 857 slew violations on a tie net in the multipliers
pe_place_2,pe,place,-0.4,-0.4,10.0,,,4572.7,30499,84 x 146 um; keep size 400 and port buffers; utilization 52.0%
pe_place_3,pe,place,-0.4,-1.1,8.6,0,,4572.0,30512,83 x 142 um; utilization 54.2%; global route check only
pe_place_4,pe,place,-0.3,-0.3,8.5,0,,4478.7,30303,83 x 142 um with clk in the middle of the north edge; utilization 53.3%; SLVT 17.7%
pe_depth_16,pe,place,12.6,0,11.9,,,3451.0,23446,POOL_DEPTH 16 on 83 x 142 um; utilization 44.2%; T loop +291.9 ps; SLVT 19.8%
pe_depth_17,pe,place,1.2,0,8.1,,,3467.5,23814,POOL_DEPTH 17 on 83 x 142 um; utilization 44.4%; T loop +277.2 ps; SLVT 20.6%
pe_depth_18,pe,place,0.3,0,7.8,,,3621.5,24637,POOL_DEPTH 18 on 83 x 142 um; utilization 45.7%; T loop +232.3 ps; SLVT 20.9%
pe_depth_24,pe,place,-0.4,-0.4,13.1,,,3933.4,26834,POOL_DEPTH 24 on 83 x 142 um; utilization 48.5%; T loop +243.6 ps; SLVT 22.8%
pe_depth_32,pe,place,-0.3,-0.3,8.5,,,4478.7,30303,POOL_DEPTH 32; the run of pe_place_4; T loop +189.7 ps; SLVT 17.7%
pe_place_5,pe,place,0.5,0,12.9,,,3460.3,23842,POOL_DEPTH 17 on 75 x 129.5 um; utilization 54.0%; T loop +313.9 ps; SLVT 20.6%; repair buffers on VDD and VSS
strip_place_1,strip,place,119.9,0,13.7,,,2072.3,12093,stand-in PE 70 x 128 um; plain global placement (timing-driven gave -537.0 ps); scan not stitched
strip_place_2,strip,place,43.5,0,39.0,0,,2080.2,12169,PE abstract 83 x 142 um; core 769.9 x 153.9 um; global route check only; scan not stitched
strip_place_3,strip,place,43.0,0,39.0,,,2081.2,12156,PE views with clk at the north middle; repair_timing -setup_margin 30 (without: -0.5 ps on scan_en into the TAP); scan not stitched
strip_place_4,strip,place,136.0,0,39.2,,,2085.1,12171,PE views of pe_place_5 (75.0 x 129.5 um); core 706 x 141.5 um; scan not stitched
pe_route_1,pe,cts,1.5,0,1.8,,,3717.8,25883,83 x 142 um placement at depth 17; SS setup and FF hold; 1491 hold buffers; 575 clock buffers; SRAM clocks on ungated leaves
pe_route_1,pe,grt,5.6,0,5.0,0,,3726.8,25999,adjustment 0.25; 3 extra iterations; 2 slew misses left (repair_design added after timing repair)
pe_route_1,pe,route,,,,,10716,,,detailed route stopped after iteration 0 (18.7 min on 4 threads); threads given to the final placement
pe_route_2,pe,cts,9.1,0,-1.7,,,3714.6,25951,75.0 x 129.5 um placement (pe_place_5); SS and FF; 1524 hold buffers; hold lost in legalization
pe_route_2,pe,grt,5.9,0,5.0,0,,3722.9,26064,adjustment M2 0.5 M3 0.35 M4-M6 0.15; 2 extra iterations; 113 hold buffers
pe_route_2,pe,route,,,,0,0,3722.9,26064,9 router iterations (8910 1223 869 27 3 2 1 1 0); 79 min on 4 threads; no antenna rules in the kit
pe_route_2,pe,final,7.3,0,0.3,0,0,3722.9,26064,extracted (kit rules) at SS and FF in one session; hold at FF +0.3 ps
strip_route_1,strip,cts,7.6,0,0.9,,,,,PE origins off the M4/M5 track grid; stitch 4 chains of 8458 to 8441; own clk trunk; 4392 hold buffers on the placed PE view; route stopped at pin access (DRT-0073)
strip_route_2,strip,route,14.5,0,-39.6,0,0,2530.0,17035,PEs on a 0.432 um grid (gaps 11.832 um); global route on the placed PE view after repair; gate opened to 80 ps; 4 router iterations (1771 159 97 0); 33 min on 4 threads
strip_route_2,strip,final,-43.3,-209.0,-39.7,0,0,2530.0,17035,extracted (kit rules) with the placed PE view; 318 slews over 320 ps; with the routed PE views sign-off setup +0.4 ps and hold -16.1 ps (116 scan endpoints at TT and FF)
pe_signoff_1,pe,signoff,11.2,0,0.3,0,0,3679.0,26064,run 2 routed database through the committed finish stage (net names fixed); SIGNOFF PASS; IR 0.42%; 18.8 mW
strip_route_3,strip,final,6.3,0,-18.3,0,0,,,routed PE views (pe_final); 4 router iterations (3311 471 160 0) in 19 min on 6 threads; FF hold TNS -2222.9 ps on the memory stream inputs and north channel
pe_rebuild_1,pe,final,7.3,0,0.3,0,0,3722.9,26064,clean clone of b3f849f to GDS and views on 4 threads in 1 h 47 min; every result equal to pe_signoff_1's
strip_route_4,strip,grt,4.0,0,-11.4,0,,,,M9 bands under the bumps; constraints read again on global-route parasitics; slew margin 20%
strip_route_4,strip,eco,5.6,0,-6.2,0,0,,,ECO on the routed database: 3 clock buffers; 1108 hold and 30 slew buffers at a 10 ps margin; full detailed route in 5 passes (3725 523 247 3 0); 33 min on 4 threads
strip_route_4,strip,signoff,2.1,0,-6.2,0,0,2677.8,,SIGNOFF OPEN; 27 checks pass; hold -6.2 ps at FF on 3 endpoints; IR 1.40% VDD and 1.42% VSS; clock slew 43.9 ps at TT; lvs wells open (tool)
strip_flat_2,strip,flat,44.0,0,-41.7,,,,,func mode through every PE copy on strip_route_4; between registers hold -16.3 ps at SS and -6.2 ps at FF
strip_cts_lead,strip,cts,73.8,0,5.9,,,,,scratch clock trees on run 4's stitched database with the fixed balance: PE lead 45/20/10/0 ps gave 6413/2946/1467/648 hold buffers and setup +11.0/+46.4/+60.2/+73.8 ps; lead 0 taken (runs/strip_route_5.rst)
strip_route_5a,strip,eco,,,,,,,,scratch twin of strip_route_5 on the old PE views; ECO with only the touched nets stripped: first router pass 409411 violations then 110 checkConnectivity breaks on untouched nets; full re-route kept
strip_route_5,strip,eco,28.3,0,1.1,0,0,,,PE views with early arcs; balance on every register; far clock pins at CTS; 2883+4+1140 hold buffers; ECO full re-route in 5 passes; 1 slew at 327 ps after the re-route
strip_route_5,strip,signoff,27.3,0,0.3,0,0,2604.8,17795,SIGNOFF FAIL: slew 327 ps on mem_tx0_data[13] (ECO margin now 20%); stale hold pending row; record moved; hold and setup pass everywhere; lvs wells open (tool)
signoff_1,pe,signoff,11.2,0,0.3,0,0,3679.0,26064,closing run from a clean clone at e4b30e1: SIGNOFF PASS
signoff_1,strip,signoff,29.9,0,3.5,0,0,2608.2,17838,closing run from a clean clone at e4b30e1: setup and hold pass in every mode; first run FAIL on record only (run 4 figures) and lvs wells open (tool); IR 1.40% VDD and 1.44% VSS; clock slew 42.0 ps at TT
signoff_1,strip,flat,30.3,0,3.0,,,,,every mode through every PE copy; PE-internal hold +3.0 ps at FF; PE boundary +9.4 ps at FF and +19.8 ps at SS; flat_summary PASS
signoff_1b,strip,signoff,29.9,0,3.5,0,0,2608.2,17838,second make signoff of the closing run at 9236b75: PE SIGNOFF PASS; strip SIGNOFF OPEN (lvs wells tool row only); record passes; own checks pass
eco_trial_1,strip,eco,29.0,0,3.4,0,0,,,scratch incremental ECO route on signoff_1's route.odb with parasitics read from SPEF and one DRT-1231 net stripped: clean in 27:29 against 25:29 for the full re-route; not adopted
release_1_0,strip,release,29.9,0,3.5,0,0,2608.2,17838,signoff run --release: PE PASS; strip FAIL on lvs wells (tool row) alone; views from signoff_1
eco_incremental_2,strip,eco,-174.9,-178.3,-4.3,0,0,,,incremental ECO route on strip_taps_1 (4928 nets re-routed incl. 2553 beside changed cells; 15872 of 16106 kept nets unchanged): router clean in 26:30 but net460 detoured 14.9 to 63.0 fF; stage stopped on FLW-0033; flow keeps full re-route
strip_taps_1,strip,signoff,30.0,0,2.7,0,0,2608.2,,development build from an empty folder at 0a90f6e (one tap master; stream_gds.py; full ECO route): strip SIGNOFF PASS (30 passed; lvs wells passes); taps swapped to TAPCELL_ASAP7_75t_R on a copy: lvs wells FAIL 2336; own checks and flat timing not run
signoff_2,pe,signoff,11.2,0,0.3,0,0,3679.0,26064,closing run 2: make signoff from a fresh clone at 60616a7 with an empty build; PE SIGNOFF PASS (29 passed) with the figures of signoff_1
signoff_2,strip,signoff,30.0,0,2.7,0,0,2608.2,17838,closing run 2: strip SIGNOFF PASS (30 passed; record 19 of 19); own checks and flat timing pass (flat FF hold +2.4 ps on mem_rx0_data[65]); 3 h 30 min in all
signoff_2,strip,flat,30.5,0,2.4,,,,,every mode through every PE copy; FF hold +2.4 ps on the port path mem_rx0_data[65] (sign-off +2.7 ps); PE-internal +3.0 ps at FF; PE boundary +9.1 ps at FF and +19.5 ps at SS; flat_summary PASS
release_1_1,strip,release,30.0,0,2.7,0,0,2608.2,17838,signoff run --release on signoff_2's databases: PE PASS and strip PASS; views from signoff_2
strip_eco1,strip_eco1,signoff,25.2,0,2.1,0,0,2617.5,17974,ECO 1 development build on the released strip of signoff_2: 210 cones replaced, 923 cells added and 787 removed, 0 router violations; SIGNOFF PASS (30 passed) recorded with --record; own checks pass
signoff_3,pe,signoff,11.2,0,0.3,0,0,3679.0,26064,closing run 3: make -j2 signoff from a fresh clone at 1fcf74e with an empty build; PE SIGNOFF PASS (29 passed) with the figures of signoff_2
signoff_3,strip,signoff,30.0,0,2.7,0,0,2608.2,17838,closing run 3: released strip SIGNOFF PASS (30 passed; record 19 of 19) with the figures of signoff_2
signoff_3,strip_eco1,signoff,25.2,0,2.1,0,0,2617.5,17974,closing run 3: ECO 1 on the strip built there; SIGNOFF PASS (31 passed; frozen 7 of 7; record 19 of 19); netlist and ECO reports equal strip_eco1's; own checks pass; 3 h 26 min to the ECO's own checks and flat timing
signoff_3,strip_eco1,flat,25.7,0,1.7,,,,,every mode through every PE copy on the ECO'd strip; FF hold +1.7 ps on mem_rx1_data[12]; PE boundary +3.7 ps at FF; flat_summary PASS
release_1_2,strip_eco1,release,25.2,0,2.1,0,0,2617.5,17974,signoff run --release on signoff_3's databases: pe PASS and strip_eco1 PASS; views from signoff_3
fn_strip_base,strip,function,,,,,,,,signoff --only lock design bench coverage mutants on the sources with ECO 1 merged: pass; lines 592/600 branches 325/343 mutants 30/30 control 19/20 (survivor 101)
bench_1,pe,function,,,,,,,,signoff --only lock design bench coverage mutants gatesim on the completed bench: pass; lines 240/240 branches 139/139 mutants 30/30 control 20/20; gatesim 24/24 on release 1.2's netlists
bench_1,strip,function,,,,,,,,signoff --only lock design bench coverage mutants gatesim on the completed bench: pass; lines 600/600 branches 343/343 mutants 30/30 control 19/20 (survivor 101 unreachable: doc/verification.rst); gatesim 24/24 on release 1.2's netlists
hold_1_base,strip,cts,45.5,0,4.9,,,,15841,clock tree stage of closing run 3 repeated on its stitch.odb: same cts.odb; 2883 hold buffers (runs/strip_hold_1.rst)
hold_1_t1,strip,grt,69.4,0,-2.3,,,,14074,PEs balanced on their port registers (SS 208.9 FF 125.6 ps): 332 hold buffers at the clock tree stage and 2 at global route
hold_1_t3,strip,grt,17.5,,-95.3,,,,19468,a receiver tap for every PE: 5602 hold buffers at the clock tree stage; not taken
hold_1_t6,strip,eco,69.5,0,2.7,,,,14871,t1 with a delay on u_pe3 and u_pe4 through route and ECO: 1060 hold buffers in all
hold_1_t7,strip,eco,88.6,0,5.8,,,,14516,t1 with the u_pe3 step and receiver taps for pe2:gap1 pe4:gap3 pe6:gap5 through route and ECO: 650 hold buffers in all (283 + 0 + 367); recommended
hold_1_trim,strip,eco,49.2,,-8.5,,67,,,routed-tap trim on closing run 3's route.odb: taps within 5.5 ps at SS; the ECO repair then needs 1770 hold buffers against 1152; not taken
hold_1_t7clean,strip,eco,88.6,0,5.8,,,,14516,t7 routed again from its cts.odb with the scripts of 6e20af5: route.odb and eco.odb byte-equal to t7's, 367 ECO hold buffers
flat_derate_1,strip_eco1,flat,25.7,0,1.7,,,,,flat timing with the SRAM macros derated 10% from the PE's constraints on release 1.2's databases rebuilt at c3ec1d0 (PE SIGNOFF PASS; strip_eco1 timing group equal to closing run 3); every figure and shift crossing as before; worst path from a macro 10.9 ps less (hold at FF +182.8; setup at SS +340.3); flat_summary PASS
strip_merged_1,strip,signoff,63.6,0,2.8,0,0,2566.6,17303,strip from the merged sources by make signoff with scan_en after its port buffer at the stitch and the hold step after the ECO (122 buffers at 112 endpoints under 10 ps at FF); sign-off slacks; SIGNOFF PASS on pe and strip
