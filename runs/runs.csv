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
