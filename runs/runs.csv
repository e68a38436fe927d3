run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,core_um,utilization_pct,note
01,b172707,placement,-67.5,-10055,,0,,145506,293.166x209.520,50.98,first synthesis at RECIP_ENTRIES 512; flow scripts then uncommitted
02,90b557f,placement,-94.4,-12750,,0,,143689,292.302x208.710,51.11,RECIP_ENTRIES 256; 23.4% SLVT as placed; early sign-off passes
03,5ae0f2d,placement,-130.9,-7808,,,,,292.302x208.710,,green units restructured; worst green path -22.9; chroma before its fix
04,6cdbe77,placement,-35.9,-919,,0,,143495,295.164x210.870,51.08,both timing fixes; 21.6% SLVT as placed; early sign-off passes
05,32da835,clock tree,-43.9,,-52.8,,,,295.164x210.870,,three clock tree trials on the placement of run 04; trial 3 shown; logs not kept
06,d2bbc06,GDS,1.2,0,-17.2,0,0,149886,295.542x211.140,51.07,frozen RTL fba9b48; slack from sign-off; fails rtl slack clocks electrical; global route -17.2 ps
07,c931143,GDS,-15.4,-80,-14.9,0,0,151833,295.542x211.140,51.02,RTL 8db32d9; routed with the flow of bff768d; slack from sign-off before the eco stage (fails slack clocks electrical; rtl open); detailed route 0 violations in 6 iterations 3 h 17 min on 8 threads peak 48.3 GB with a swap file
08,e6a79d3,global route,-18.6,-135,,0,,158447,295.542x211.140,52.63,final revision in the base floorplan; 1 hold miss at global route; floorplan equal to the base
09,c7811f3,detailed route (stopped),0.0,0,5.0,0,,151920,295.542x211.140,51.32,base from an empty build folder with per-word array registers; slack after the global-route repair (setup +0.016 ps; hold with a 5 ps margin); route stopped at 85% of its first iteration (16884 violations at 80%; 41.3 GB); router GCell test in runs/09
09f,c7811f3,global route,-1.3,-1,5.0,0,,158569,295.542x211.140,,final revision beside run 09 on 4 threads; 2 setup endpoints at -1.316 ps after the global-route repair
10,3e6be91,detailed route (stopped),,,,0,,151920,295.542x211.140,,base route with router GCells of 1.14 um on 8 threads from run 09's global route; 36771 violations after iteration 1 and 4805 after iteration 2; peak 24.5 GB; stopped at 10% of iteration 3; 14-thread test of iteration 1 in runs/10
10f,3e6be91,detailed route (stopped),,,,0,,158569,295.542x211.140,,final route beside the base on 8 threads; 39719 violations after iteration 1 (93 min 59 s; peak 24.3 GB); stopped at the start of iteration 2
11,50389b7,GDS (eco stage stopped),14.9,0,-10.6,0,0,151940,295.542x211.140,,base routed on 14 threads with router GCells of 1.14 um from run 09 global route (flow c7811f3): 0 violations in 8 iterations 3 h 35 min peak 30.3 GB no swap; slack from sign-off before the eco stage (register comparison passes; hold at TT and FF port skew and slew open); eco route stopped on DRT-1231 during its retry
12a,d318b33,eco GDS (route not clean),,,,0,2012,,295.542x211.140,,base eco stage from run 11's finish: repair as run 11 (169 hold and 4 slew buffers); eco route stopped on DRT-1231 then its retry left 2012 violations (1831 on clock nets under the tree's non-default rule beside the rails); stage 3 h 57 min; router peak 34.2 GB; not signed off
12b,ad2e7dc,eco GDS (route not clean),,,,0,202,,295.542x211.140,,as 12a with the non-default rule taken off before the eco route: DRT-1231 again then 202 violations left (router stalled after iteration 4 in the retry); eco stage 61 min; router peak 32.4 GB; not signed off
12c,ad2e7dc,detailed route (scratch),,,,0,0,,295.542x211.140,,scratch script outside the flow: run 12b's eco database routed again in a session of its own on 12 threads; 0 violations after iteration 1 and no DRT-1231; 27 min 26 s; peak 26.5 GB; no report or GDS; not a flow result
13,a1cb9c9,eco GDS and sign-off,13.0,0,-2.3,0,0,152093,295.542x211.140,56.66,base eco stage with its route in new sessions: attempt 1 stopped on DRT-1231 and attempt 2 ended with 0 violations (23 min; peak 27.4 GB); stage 88 min; sign-off 26 classes pass; open hold at FF (2 endpoints) and slew at FF (6 pins of one net); port skew met
13f,a1cb9c9,GDS (finish),10.95,0,,0,0,158569,295.542x211.140,,final revision routed on 14 threads beside the base eco report and sign-off: 0 violations in 8 iterations; router 3 h 51 min; peak 28.3 GB; 5 GB of swap in use while the base sign-off ran beside it
14,039af37,eco GDS and sign-off,-156.1,-9754,0.7,0,0,152975,295.542x211.140,56.81,base eco stage with the slew split and a 10 ps hold margin: hold and slew met at every corner; 1050 hold buffers timed without wire on changed nets broke setup at SS (172 endpoints); rtl random runs failed (cause open); route attempt 2 clean (21 min; peak 27.5 GB)
15,8391fbc,eco repair (stopped),,,,,,,,,eco stage with the placement estimate read before the extracted parasitics: repair_design stopped on EST-0104 (inconsistent parasitics state) 17 min in; nothing written
16,d80e4a5,eco repair (stopped),,,,,,,,,incremental global route started before the estimate: repair_design stopped on EST-0104 after the scan-end swap; nothing written
17,0b12fe4,eco repair (stopped),,,,,,,,,scan input buffers of swapped chain ends left free of dont_touch: the scratch run of the repair step stopped on EST-0104 again; stage stopped by hand; nothing written
14f,039af37,eco GDS and sign-off,-3.2,-3.2,-16.1,0,0,159691,295.542x211.140,58.48,final revision eco stage with the extracted parasitics alone: 1122 hold buffers; route attempt 2 clean (27 min; peak 28.0 GB); sign-off 28 classes pass; open setup at SS (1 input path) and hold at FF (1 swapped scan input); frozen 0 changes
18,28d98ab,eco GDS and sign-off,-9.3,-45.9,-14.9,0,0,152949,295.542x211.140,56.8,base eco stage of b65d804 (placement estimate under the extracted parasitics; chain ends swapped after the first repair): route attempt 2 clean (21 min; peak 27.8 GB); stage 89 min; sign-off 27 classes pass (rtl passes in the full run); open setup at SS (7 input-path endpoints) and hold at FF (the swapped scan input; 3 endpoints)
19,f99e931,eco GDS and sign-off,8.5,0,-0.48,0,0,152951,295.542x211.140,56.8,base eco stage with setup margin 10 ps and the chain end swapped with the flop of nearest clock arrival: 1023 hold buffers; route attempt 2 clean (23 min 45 s; peak 27.6 GB); stage 93 min; sign-off 27 classes pass; open hold at FF (1 endpoint; a repair-changed net estimated 6 fF high)
19f,c653f49,eco GDS and sign-off,-1.3,-1.3,7.9,0,0,159694,295.542x211.140,58.48,final revision eco stage with setup margin 10 ps and delay cells at scan inputs left in violation (1 on the swapped link): 1125 hold buffers; route attempt 2 clean (24 min 53 s; peak 28.0 GB); stage 103 min; sign-off 28 classes pass (frozen 0 changes); open setup at SS (1 input path; estimate of changed nets)
20,eb541c2,eco GDS and sign-off,8.6,0,2.27,0,0,152942,295.542x211.140,56.8,base rebuilt from an empty build folder: route 1 h 32 min on 14 threads (0 violations; peak 30.3 GB); eco-repair 39 min (route attempt 2 clean in 10 min 29 s; peak 27.3 GB); five threshold-voltage swaps on sign-off's extraction (hold -1.36 to +2.27 ps); SIGNOFF PASS with 28 classes (recorded at 1707b9f); own checks pass
21,25d2e96,eco GDS and sign-off,7.4,0,5.56,0,0,152959,295.542x211.140,56.8,base rebuilt from an empty build folder: route 1 h 54 min on 14 threads (0 violations; peak 30.7 GB); eco route attempt 3 clean in 11 min 6 s (DRT-1231 twice; peak 27.3 GB); three threshold-voltage swaps (hold -1.71 to +5.56 ps); SIGNOFF PASS with 28 classes (recorded); own checks pass; hand-off views built at 1e84f0c with constraints written by the timer
22,e1a255f,eco GDS and sign-off,13.1,0,8.49,0,0,159716,295.542x211.140,58.48,final revision routed (1 h 37 min on 14 threads; 0 violations; peak 31.4 GB); eco route attempt 2 clean (DRT-1231 once; peak 28.6 GB); swap step with slew repair: driver of clone14551/A R to L to SL (322.0 to 319.85 ps at FF) and one hold buffer to LVT (setup -0.03 to +13.06 ps); SIGNOFF PASS with 29 classes (recorded); own checks pass; layouts match run 21; hand-off views of both revisions built
