run,date,level,commit or state,stage,WNS ns,TNS ns,hold ns,overflow,DRC,cell area um2,cells,notes
copy-p1,2026-12-22,sqe_copy,f9b45d8 + working RTL,place,-0.613,-1.385,0.027,0.0996,,2172.7,12068,rst_n reaches opc_ready req_ready cpi_ready through gates only; reported to RTL
slice-p1,2026-12-22,sqe_slice,f9b45d8 + working RTL,place,0.022,0.000,0.030,0.0979,,4160.2,23055,first placement; SRAMs stacked on the west edge; goal met
copy-p2,2026-12-22,sqe_copy,f9b45d8 + working RTL (synth 693492487c6e),place,0.034,0.000,0.030,0.0996,,2162.8,11956,after the RTL dropped rst_n from port_open; goal met
slice-p2,2026-12-22,sqe_slice,f9b45d8 + working RTL (synth 8f86c87d51e1),place,0.064,0.000,0.030,0.0988,,3690.7,18463,RTL with fewer cells; goal met
cts-1,2026-12-22,sqe_copy,f9b45d8 + working RTL (synth 693492487c6e),cts,-0.014,-0.059,0.010,,,2395.3,14303,first tree; op_ready to leaf clock gates; 2295 hold buffers on scan paths
cts-1,2026-12-22,sqe_slice,f9b45d8 + working RTL (synth 8f86c87d51e1),cts,-0.007,-0.124,0.010,,,3892.4,20303,first tree; dop_ready to leaf clock gates; 1641 hold buffers on scan paths
top-p1,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),place,0.027,0.000,0.031,0.0989,,4952.6,29158,placeholder partition views; 40 logic cells in the slice-copy channel (slice outputs used without a register)
top-c1,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),cts,-0.116,-4.899,0.010,,,5122.8,30691,axi_clk delayed 10 buffers to clk's mean latency; misses are cpl0 ports into the placeholder slice0 (no latency inside)
top-r1,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),route trial,,,,0,0,,,routing trial outside the flow on top-c1a; sensor pins reached; no other clock within 10 um of the sensor
cts-2,2026-12-22,sqe_copy,f9b45d8 + working RTL,cts,0.014,0.000,0.005,,,2376.5,14241,port ready registers ungated; scan ports setup-false in func; chains by clock net; hold margin 5 ps
cts-2,2026-12-22,sqe_slice,f9b45d8 + working RTL,cts,0.002,0.000,0.008,,,3879.4,20044,same changes; hold buffers 1641 to 1223
top-ir1,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),cts (static IR),-0.133,-5.582,0.010,,,5075.4,29921,drop estimate: VDD 1.80% VSS 1.61% worst; sensor pins 0.34% / 0.23%; partitions at 1.6 W/mm2 placeholder power
cts-3,2026-12-22,sqe_slice,f9b45d8 + working RTL (synth fd0624f74834),cts,0.005,0.000,-0.021,,,3756.1,18842,tree skew bounded at 80 ps; RVT delay cells for hold; 862 hold buffers
route-1,2026-12-22,sqe_slice,f9b45d8 + working RTL (synth fd0624f74834),route,0.014,0.000,0.006,,0,3770.4,19071,first routed slice; extracted; hold repaired after global route; fill placed
top-e1,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),place (early sign-off),0.012,0.000,0.030,,,4932.9,29112,signoff --early: lock placement constrained exceptions pass; sdc fails only on derates of the placeholder partition views
top-p2,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),place,0.012,0.000,0.030,,,4932.9,29112,die 392.7 x 294.6 from the partitions' floorplan sizes; bump array moved to (36.5 25) so the sensor is midway
top-c2,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),cts,-0.091,-3.707,0.010,,,5067.9,29983,misses are cpl0 ports into the placeholder slice0; routing trial after it 0 violations
top-ir2,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),cts (static IR),-0.091,-3.707,0.010,,,5067.9,29983,drop estimate VDD 1.36% VSS 1.33%; sensor pins 0.29% / 0.30%
top-p3,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),place,0.042,0.000,0.030,,,4925.9,28998,east strip 18 um for the last VDD bump column; die 394.85 x 296.19
top-c3,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),cts,-0.149,-6.502,0.010,,,5018.4,29407,misses are cpl0 ports into the placeholder slice0; routing trial after it 0 violations; drop estimate VDD 1.19% VSS 1.31%
place-3,2026-12-22,sqe_copy,f9b45d8 + working RTL (synth 0d378a346605),place,-0.027,-0.083,0.030,,,2259.6,13165,bank channels without rows; list RAM on the east edge; channel 13 um
cts-4,2026-12-22,sqe_copy,f9b45d8 + working RTL (synth 0d378a346605),cts,-0.090,-1.618,0.009,,,2376.6,14289,rst_n into the enables of leaf clock gates; reported to RTL
route-2,2026-12-22,sqe_copy,f9b45d8 + working RTL (synth 0d378a346605),route,-0.112,-3.512,0.010,,0,2448.6,15022,first routed copy; global route closes after the channel change; bank address and write data paths reported to RTL
eco-1,2026-12-22,sqe_slice,f9b45d8 + working RTL,eco,0.013,0.000,0.009,,0,3756.4,18853,first ECO round on the finished slice: repair on extracted wires; 398 nets routed again; 453 router markers cleared in 6 passes
top-p4,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),place,-0.094,-7.062,0.030,,,5638.7,34850,copy partition 238.1 x 119.1; die 394.85 x 296.19 widened to hold the last bump column
top-c4,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),cts,-0.142,-9.212,0.010,,,5643.5,36146,RAM clock pin balanced by 3 buffers; at global route -0.128 / hold 0.025 (east crossings to u_slice0/1); routing trial 0 violations; drop VDD 1.30% VSS 1.37%
route-3,2026-12-22,sqe_copy,f9b45d8 + working RTL (registered reset and bank address),route,-0.058,-0.944,0.011,,0,2988.9,19326,RTL took the reset and address findings; 101 slew misses from hold cells on long wires
eco-2,2026-12-22,sqe_copy,f9b45d8 + working RTL (registered reset and bank address),eco,-0.031,-0.036,0.005,,0,2927.8,18541,ECO round on extracted wires; 2586 nets routed again; no slew misses left; worst is clock_enable to opc_ready
top-r2,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),route,-0.078,-1.543,-0.014,,0,5536.5,35102,library route stage with the router's crosstalk cures off (44615 buffers and 10616 DRC without); misses are east crossings into placeholder u_slice0
top-v1,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),route,-0.120,-4.242,0.011,,0,5542.6,35332,copy partition's own views (slices placeholders); partitions placed on tracks; floorplan check passes; drop VDD 1.44% VSS 1.39%
route-4,2026-12-22,sqe_slice,f9b45d8 + working RTL (synth e3238d44478f),route,0.017,0.000,0.007,,0,3865.4,19777,whole flow in one make call; slew repaired after hold; routed netlist proved equal to the RTL (scan enable held at 0)
top-v2,2026-12-22,tarazed_sqe,f9b45d8 + working RTL (synth 631c8f68aa8b),route,-0.084,-3.610,0.010,,0,5590.4,35584,fast views at the fast corner (library copies) and the copy partition's clock in step; misses only cpl0/dop0_ready into placeholder u_slice0
top-v3,2026-12-22,tarazed_sqe,working RTL (synth 0aaead184dba),route,0.045,0.000,0.010,,0,5348.1,33403,both partitions' own views; M6 blockage along the slices' south pins (6 DRC without); floorplan check passes
top-e2,2026-12-22,tarazed_sqe,working RTL (synth 0aaead184dba),place (early sign-off),-0.083,-0.150,0.030,,,5488.0,33643,signoff --early with the partitions' views: sdc passes with a scan_* func port entry; constrained fails on 76 op_image registers fed by constant copy outputs
top-v4,2026-12-22,tarazed_sqe,working RTL (synth 0aaead184dba),route,0.015,0.000,-0.004,,0,5353.1,33103,final functional constraints; floorplan check passes; early sign-off: sdc 22/22 with the scan_* func entry; constrained fails on the 76 op_image registers
top-v5,2026-12-22,tarazed_sqe,working RTL (synth 0aaead184dba),route,0.017,0.000,0.015,,0,5363.9,33277,hold margin 15 ps for the top (extracted hold read 4 ps worse than routing's estimate); setup and hold met on extracted wires; floorplan check passes with stitched chains
route-5,2026-12-22,sqe_copy,f9b45d8 + working RTL (synth 85e9a80aa984),route,-0.011,-0.021,0.011,,0,2994.3,19349,14 um channels with 6 um cell-free aprons under their exits; detailed route closes (3603 first-pass markers against 8135); 78 slew misses from hold cells on long wires
route-6,2026-12-22,sqe_copy,f9b45d8 + working RTL (synth 85e9a80aa984),route,0.004,0.000,0.012,,0,2995.7,19413,route stage ends with a repair round on extracted wires (762 nets routed again); 9 slew misses left
route-6,2026-12-22,sqe_slice,f9b45d8 + working RTL (synth df940d64d589),route,0.008,0.000,0.007,,0,3853.8,19736,same route stage (88 nets routed again); no slew misses
eq-1,2026-12-22,sqe_copy,f9b45d8 + working RTL (synth 85e9a80aa984),equiv,,,,,,,,placed and synthesized netlists INCONCLUSIVE against the RTL (no relation found in 500 to 1500 s) since the RTL registers its reset; earlier RTL proved in seconds; flow-ci fails here
route-7,2026-12-22,sqe_slice,5c9b205,eco,0.013,0.000,0.011,,0,4332.8,21771,five scan chains (1465 flops); repair after routing and the ECO round now time on the extraction read back as SPEF
route-7,2026-12-22,sqe_copy,5c9b205,eco,0.005,0.000,0.011,,0,2995.0,19357,same flow; sign-off electrical passes (11 slew and one load miss gone)
top-v6,2026-12-22,tarazed_sqe,5c9b205,eco,0.033,0.000,0.013,,0,5339.7,34487,partitions' views written on extracted wires; 32 scan ports; bump array moved with the sensor; floorplan check passes
size-2,2026-12-22,tarazed_sqe,a861af2,synth,,,,,,43197.9,25225,HAZ_ENTRIES 8: 25225 cells (6861 registers) against 26523 (7349) at 16 from the same RTL; the top's own estimate is 12000 and 8 is the nearest value of the range
eq-2,2026-12-22,sqe_copy,5c9b205,equiv,,,,,,,,placed netlist against RTL: INCONCLUSIVE in mode replace (618 s of 900) and with unset_registers chosen_after_reset (1038 s of 1500) and in mode settled; 710 netlist registers without partner; sign-off equiv and rtl pass
signoff-1,2026-12-22,sqe_slice,e720e68 (layout of route-7),signoff,0.012,0.000,0.010,,0,4332.8,21771,SIGNOFF PASS sqe_slice-full: 28 checks pass; power 15.49 mW (6.34 mW without SRAMs) at TT; drop 0.25%; excerpt in runs/signoff/sqe_slice-full.txt
signoff-1,2026-12-22,sqe_copy,e720e68 (layout of route-7),signoff,0.014,0.000,0.011,,0,2995.0,19357,SIGNOFF PASS sqe_copy-full: 28 checks pass; power 58.34 mW (10.06 mW without SRAMs) at TT; drop 0.74%; excerpt in runs/signoff/sqe_copy-full.txt
top-v7,2026-12-22,tarazed_sqe,a2cf52f,eco,0.021,0.000,0.013,,0,5358.7,34918,late-first merge in the RTL; floorplan check passes on the routed top; flat timing func SS +18.6 ps and FF hold +10.2 ps with the sign-off runs' parasitics
signoff-2,2026-12-22,tarazed_sqe,a2cf52f (layout of top-v7),signoff,0.037,0.000,0.011,,622,5358.7,34918,SIGNOFF FAIL: 26 checks pass; gatesim fails on the partitions' RTL assertions before the reset synchronizer falls; drc 569 M6.W.2 and 53 V7.M7.EN.1 markers at the grid's stacks; ir open (tool); excerpt in runs/signoff/tarazed_sqe-full.txt
flat-1,2026-12-22,tarazed_sqe,a2cf52f,flat timing,0.019,0.000,0.010,,,,,func SS setup +18.6 ps and hold +38.6 ps; FF hold +10.2 ps; shift passes; runs/signoff/flat-timing.txt
eq-3.1,2026-12-22,sqe_copy,3602072 (synth d17744a74b70),equiv,,,,,,,,placed netlist against RTL with the reference's x free to take any value: EQUIVALENT in 7 s on 3 threads; two altered netlists (the cpi_ready output buffer made an inverter and one XOR gate made an XNOR) NOT-EQUIVALENT in 29 and 34 s; now the project's job
eq-3.2,2026-12-22,sqe_copy,3602072 (synth d17744a74b70),equiv,,,,,,,,two steps with the reference's x held free: RTL against synthesized netlist INCONCLUSIVE (637 s of 900; diagnosis at the data pins of u_drain.check_data) and synthesized against placed netlist EQUIVALENT in 2.2 s
eq-3.3,2026-12-22,sqe_copy,3602072 (synth d17744a74b70),equiv,,,,,,,,placed netlist against RTL with both designs started from the reset and registers without a reset powering up alike: INCONCLUSIVE (647 s of 900)
outline-1,2026-12-22,sqe_slice,3602072,signoff,0.022,0.000,0.011,,0,4326.5,21573,target outline 88.40 x 131.49 um at 55.0%; whole sign-off run passes every check but record (figures of the old layout); runs/outline-1.rst
outline-1,2026-12-22,sqe_copy,3602072,signoff,0.031,0.000,0.010,,0,2934.3,18658,target outline 239.38 x 120.69 um at 51.8%; whole sign-off run passes every check but record; runs/outline-1.rst
top-o1,2026-12-22,tarazed_sqe,c47cc7a,signoff,0.0185,0.000,0.014,,0,5396.6,35543,M8 bundles of three 0.56 um straps: no M6.W.2 or V7.M7.EN.1 marker in the 255 windows; gatesim 22 of 22; ir 4.33% and 4.18% at u_copy's loaded row; runs/outline-1.rst
top-o2,2026-12-22,tarazed_sqe,78c97b3,ir slack electrical,0.028,0.000,0.014,,,5401.2,35010,mesh at 5.556 um a rail and bump rows from y = 14 um: drop/VDD passes (1.62%); drop/VSS 2.36% at u_copy's loaded row (tool row); own check top share at most 1.62% and sum 2.37%; runs/outline-1.rst
signoff-3,2026-12-22,all levels,cc7653e,make signoff,0.022 / 0.031 / 0.028,0.000,0.011 / 0.010 / 0.014,,0,,,make signoff from a clean checkout: sqe_slice SIGNOFF PASS; sqe_copy SIGNOFF PASS; tarazed_sqe SIGNOFF OPEN (27 pass; ir drop/VSS tool row); own checks pass but sensor-measure (one-cut vias unread; parser fixed in e16a3cf); runs/signoff/
signoff-4,2026-12-23,all levels,e16a3cf,make signoff,0.022 / 0.031 / 0.028,0.000,0.011 / 0.010 / 0.014,,0,,,make signoff from a clean checkout: sqe_slice SIGNOFF PASS; sqe_copy SIGNOFF PASS; tarazed_sqe SIGNOFF OPEN (27 pass; ir drop/VSS tool row); every own check passes (bound as a listed miss); the release figures of the README; runs/signoff/
s-mut,2026-12-23,sqe_slice,c00618c,mutants,,,,,,,,slice bench r1 drives a command written again to a slot served from the command RAM: mutant 3 caught; 30 of 30 and 19 of 20 in control logic (survivor 96)
t-mut,2026-12-23,tarazed_sqe,f64fa7f,mutants,,,,,,,,top bench room drives a read behind writes in slots 0 to 5 of every die: mutant 3 caught; 29 of 30 and 20 of 20 (survivor 14)
n3-ir,2026-12-23,tarazed_sqe,7a4310c,ir,,,,,,,,sign-off drop tried again: drop/VDD passes; drop/VSS 2.3641% at u_copy's loaded row (266.088 96.914) as before; the tool row stands
bound-c9,2026-12-23,tarazed_sqe,99b8b86,bench,,,,,,,,case C9 (bound_own_die): 12 cycles at offset -4 of 21 and 9 at the others; listed as tarazed_sqe-bound; runs/bound-1.rst
c9-slack-1,2026-12-23,sqe_slice,fd63821 + C5 change 4,slack,,,-0.0084,,,,,ECO budgets read on ideal clocks: sign-off hold fails at input ports (TT -8.4 ps; 17 endpoints); runs/eco-3.rst
c9-slack-2,2026-12-23,sqe_slice,fd63821 + change 4 + ECO budget fix,slack,-0.0022,,,,,,,budgets fixed with slow and fast: hold passes; setup func SS -2.2 ps at cpl_data[9]; runs/eco-3.rst
c9-slack,2026-12-23,sqe_slice,2829068 + change 4,slack,0.0041,0.000,0.0093,,,4379.3,22255,slice ECO times slow typical fast: sign-off slack 36 of 36; runs/eco-3.rst
signoff-5,2026-12-23,all levels,f64fa7f,make signoff,0.022 / 0.031 / 0.028,,,,0,,,make signoff from a clean checkout: sqe_slice SIGNOFF PASS; sqe_copy SIGNOFF PASS; tarazed_sqe SIGNOFF OPEN (27 pass; ir drop/VSS tool row); own check flat-timing FAIL (func SS -9.9 ps; cpo_ready into u_copy's drain counters); superseded; runs/flat-2.rst
signoff-6,2026-12-23,all levels,edd931f,make signoff,0.0041 / 0.031 / ,,,,0,,,make signoff from a clean checkout: sqe_slice SIGNOFF PASS (+4.1 ps setup; +9.3 ps hold); sqe_copy SIGNOFF PASS; stopped in the top's sign-off for the flat-timing fix (flat-1); superseded
flat-2a,2026-12-23,tarazed_sqe,edd931f,flat timing (flow parasitics),-0.0030,-0.0076,,,,,,func SS: cpl3_data into u_slice3's completion inlet; 4 endpoints; runs/flat-2.rst
flat-2b,2026-12-23,tarazed_sqe,edd931f + top ECO setup margin 10 ps,flat timing (flow parasitics),0.0090,0.000,0.0104,,,,36079,func SS +9.0 ps; func FF hold +10.4 ps; top sign-off slack 36 of 36 (run t-slack2); runs/flat-2.rst
c-slack,2026-12-23,sqe_copy,2829068 (ECO budget fix),slack,,,,,,2935.6,18694,copy partition's ECO with the budgets read on the propagated tree (slow and fast): sign-off slack 36 of 36; runs/eco-3.rst
t-slack,2026-12-23,tarazed_sqe,edd931f,slack,,,,,,5418.0,36035,top on the change-4 slice views with the ECO budget fix: sign-off slack 36 of 36; flat func SS -3.0 ps (flat-2a)
t-slack2,2026-12-23,tarazed_sqe,edd931f + top ECO setup margin 10 ps,slack,,,,,,5424.4,36079,sign-off slack 36 of 36; runs/flat-2.rst
signoff-7,2026-12-23,all levels,77229a6,make signoff,0.0041 / 0.0308 / 0.0243,0.000,0.0093 / 0.0100 / 0.0112,,0,,143793,make signoff from a clean checkout: sqe_slice SIGNOFF PASS; sqe_copy SIGNOFF PASS; tarazed_sqe SIGNOFF OPEN (27 pass; ir drop/VSS tool row); every own check passes (flat func SS +19.7 ps and FF hold +9.3 ps; idle power 14.5%; SLVT 6.7%); the release figures of the README; runs/signoff/
drc-s2,2026-12-23,tarazed_sqe,77229a6 flow (second build folder),drc --seed 2,,,,,0,,,a second draw of 255 of 1271 windows: drc passes (3 of 3 items); overlap with the release run's draw not measured
release-1,2026-12-23,all levels,0e24801,signoff run --release,,,,,0,,,on the build of signoff-7: sqe_slice SIGNOFF PASS (29); sqe_copy SIGNOFF PASS (29); tarazed_sqe SIGNOFF FAIL (29 pass; ir drop/VSS open as the tool row and a release allows nothing open); runs/signoff/release.txt
ir-s12,2026-12-23,tarazed_sqe,77229a6 layout (release build),ir,,,,,,,,the drop tool row tried again with signoff 1.6d: drop/VDD passes; drop/VSS 2.3641% (16.5 mV) at u_copy's row (266.088 96.914) as in signoff-7; the row stands
limits-1,2026-12-23,tarazed_sqe,8b71487 (release RTL),top bench run limits,,,,,,,,design review C3 16 cycles; C4 ERASE at level 1 10; C4 READ after a dop_ready stall 32; F7 11; three misses listed as tarazed_sqe-limits-*; runs/limits-1.rst
lim-top,2026-12-23,tarazed_sqe,8b71487,lock design bench coverage mutants,,,,,,,,sign-off checks on the bench with the run limits added: 5 of 5 pass; coverage 99.7% lines 98.8% branches; mutants 29 of 30 and 20 of 20 (survivor 14)
drc-whole-1,2026-12-23,tarazed_sqe,77229a6 layout (release build),deck as shipped (deep; 8 threads),,,,,,,,stopped after 2 h 55 min at 43 of 272 outputs; two hours at ACTIVE.LUP.1; 38 GB; runs/drc-whole-1.rst
drc-whole-2,2026-12-23,tarazed_sqe,77229a6 layout,deck flat in tiles (14 threads),,,,,,,,stopped after 14 min at 15 outputs (front-end rules)
drc-whole-3,2026-12-23,tarazed_sqe,77229a6 layout,deck flat in tiles on three columns,,,,,,,,stopped after 30 min at 15 outputs each; half the pace of drc-whole-2; 37 GB
drc-whole-4,2026-12-23,tarazed_sqe,77229a6 layout,deck from M1 (front end read empty),,,,,,,,stopped after 21 min at 115 outputs in the M1 spacing rules
drc-whole-6,2026-12-23,tarazed_sqe,77229a6 layout,deck from M4 (M3 and V3 kept),,,,,0,,,finished in 8 min 25 s: stock classes only; V3.AUX.1 on every V3 from the empty M3
drc-whole-7,2026-12-23,tarazed_sqe,77229a6 layout,deck from M4 (make drc-from-m4),,,,,0,,,finished in 5 min 48 s: 258 rules; 250 without a marker; 8 stock classes; 0 beyond
drc-whole-5,2026-12-23,tarazed_sqe,77229a6 layout,deck from M2 (V1 kept; 8 threads),,,,,,,,stopped after 1 h 45 min at 144 outputs in the V1 rules; no report
limits-2,2026-12-23,tarazed_sqe,latency branch RTL,top bench run limits,,,,,,,,design review C3 10 cycles (16 before); C4 ERASE at level 1 10; C4 READ after a dop_ready stall 11 (32); F7 9 (11); one miss listed as tarazed_sqe-limits-round_robin_stall; runs/limits-2.rst
limits-2-place,2026-12-23,sqe_slice,latency branch RTL,place,0.020,0.000,0.030,,,4271.6,21230,worst path dop_ready to u_dop.spare_count[1] as on main (+22.6 ps there); 54.5% utilization (54.0%)
drc-whole-8,2026-12-23,tarazed_sqe,77229a6 layout,deck in parts by layer (scripts/drc_deck.drc),,,,,0,,,well/fin/gate 42 min; active 2 min; M1 35 min; V2 to V3 10 min; M4 up 8 min: stock classes only; select; LIG/LISD/V0 and V1/M2 stood over an hour in hierarchical mode and were stopped; ACTIVE.LUP.1 stopped after 1 h 25 min in tiles
latchup-1,2026-12-23,tarazed_sqe,77229a6 layout,latch-up reach on the whole die (scripts/latchup_reach.drc),,,,,0,,,no device beyond 30 um of its tap; 23 min 37 s on one thread; 2.6 GB
signoff-8,2026-12-23,all,c0848bd (make signoff from a clean checkout),sign-off,0.0053,0.000,0.0026,,0,,,sqe_slice SIGNOFF PASS (+19.1 ps setup; 55.7%); sqe_copy SIGNOFF PASS; tarazed_sqe SIGNOFF OPEN on the ir tool row (clocks pass after the ECO of clocks-1); own checks pass but flat timing (func SS -34.1 ps; listed)
clocks-1,2026-12-23,tarazed_sqe,8aaf26a then c0848bd,sign-off clocks,,,,,,,,port register skew 96.1 ps over 55.5 ps from a chain of single-load tree buffers; ECO trims it to 10.8 ps
drc-whole-9,2026-12-23,tarazed_sqe,c0848bd layout (run signoff-8),make drc-whole,,,,,0,,,six of eight parts and the latch-up reach finished: 206 rules and ACTIVE.LUP.1; 12 stock classes; 0 beyond; local_v0 and v1_m2 still running at the commit
clocks-2,2026-12-23,tarazed_sqe,1492905 then the tree lock,flat timing (flow parasitics) and top slack,0.0391,0.000,0.0134,,,,,slices 1 to 3 up to 82 ps behind the top registers after repair moved tree buffers; tree cells locked during repair and partitions balanced by their mean latency; flat func SS -28.9 ps to +28.6 ps
signoff-9,2026-12-23,all,1492905 (make signoff from a clean checkout; sign-off command 1.6d),sign-off,0.0053,0.000,0.0026,,0,,,repeats signoff-8: slice and copy SIGNOFF PASS; tarazed_sqe SIGNOFF OPEN on the ir tool row (drop/VSS 2.3641%); flat timing func SS -34.1 ps (own checks fail there)
signoff-10,2026-12-23,all,8bb3d9a (make signoff from a clean checkout),sign-off,0.0391,0.000,0.0134,,0,,,slice and copy SIGNOFF PASS; tarazed_sqe SIGNOFF OPEN on the ir tool row alone (drop/VSS 2.3643%); every own check passes; flat func SS +29.4 ps; lock compared
drc-whole-10,2026-12-24,tarazed_sqe,current top stream (SHA-256 af74193e),deck parts of LISD to M2 split by rule in 5 to 20 um tiles,,,,,,,,v1_m1 38 min; lisd_lig 26 min with LIG.S.4-5 and LIG.LISD.S.7 markers (stock not checked); v0_enclosure 29 min; v1 32 min and m2 7 min without markers; v0_space not run
drc-whole-11,2026-12-24,tarazed_sqe,8bb3d9a layout (run signoff-10),make drc-whole parts and summary,,,,,0,,,twelve parts and the latch-up reach on the whole die in 3 to 57 min each; 257 rules ran; 15 with stock markers only; 0 beyond the stock classes
limits-3,2026-12-24,sqe_slice,1e2f203 + READ last loaded into a bypass entry picked first (at most 31 passes),top bench run limits and slice flow to the ECO stage,0.006,0.000,0.009,,,4428.5,22173,C4 after a stall 11 to 9 cycles; C3 10; C4 erase 10; F7 9; the same turn for PROGRAMs and ERASEs gave C3 11 and was left out; slice ECO-stage margins from the flow report (ideal-clock placement +28 ps; 55.9% utilization; worst path dop_ready to u_dop.spare_read as before)
signoff-11,2026-12-24,all,8d56d7c (make signoff from a clean checkout),sign-off,0.0400,0.000,0.0134,,0,,,slice and copy SIGNOFF PASS (slice +7.7 ps setup and +8.7 ps hold); tarazed_sqe SIGNOFF OPEN on the ir tool row alone (drop/VSS 2.3643%); every own check passes; flat func SS +8.2 ps and FF hold +8.7 ps; make limits without a miss; lock compared
drc-whole-12,2026-12-24,tarazed_sqe,8d56d7c layout (run signoff-11),make drc-whole parts and summary,,,,,0,,,twelve parts and the latch-up reach on the whole die in 4 to 53 min each beside the sign-off run; 257 rules ran; 14 with stock markers only; 0 beyond the stock classes
ir-3,2026-12-24,tarazed_sqe,8d56d7c build with more M8 straps (flow on main unchanged),top floorplan to final; sign-off ir and slack; DRC part upper,0.0462,0.000,0.0123,,,5262.5,34419,one VDD and two VSS M8 straps a pitch: drop VDD 1.62% VSS 1.71% and M4 to M8 stock DRC classes only; two straps a rail (VSS 1.66%) break M8.S.8; three straps a rail (VSS 1.41%) -8.2 ps setup at the ECO stage; figures of the last grid
signoff-12-stopped,2026-12-24,all,710a0fe (make signoff from a clean checkout),sign-off,,,,,,,,stopped in the top's sign-off run once ir reported both drops passing and nothing failing under the pending row (the row must then be removed); both partitions SIGNOFF PASS before that
signoff-12,2026-12-24,all,2e10d0d (make signoff from a clean checkout),sign-off,0.0462,0.000,0.0123,,0,5262.5,34419,SIGNOFF PASS at sqe_slice sqe_copy and tarazed_sqe with signoff/pending empty; top drop VDD 1.62% VSS 1.71%; every own check passes; flat func SS +34.8 ps and FF hold +8.7 ps; idle 14.4%; SLVT 8.1%; make limits without a miss; lock compared; 101 min
drc-whole-13,2026-12-24,tarazed_sqe,710a0fe layout (stream equal to signoff-12's but for record dates),make drc-whole parts and summary,,,,,0,,,twelve parts and the latch-up reach on the whole die in 2 to 46 min each beside the sign-off run; 257 rules ran; 14 with stock markers only; 0 beyond the stock classes; no M8.S.8
eco-1,2026-12-24,tarazed_sqe,f167750 + ECO (first patch),ECO stage,-0.044,-0.383,0.010,,0,5265.5,34461,first patch: 122 cells added and 80 removed as estimated; 207 nets routed again; the count's compare missed setup before repair; repair of the new cells with a 10 ps margin +0.012 and with 40 ps +0.048 (8 VT swaps)
eco-1,2026-12-24,tarazed_sqe,f167750 + ECO (second patch),ECO stage,-0.007,-0.007,0.010,,0,5371.4,35657,READ waiting at C2 counted through the C2 hold decision: 1318 cells added (629 leaves); missed setup after repair; replaced by a term of registers only
eco-1,2026-12-24,tarazed_sqe,16aab1b (release 1.2 patch),ECO stage,0.046,0.000,0.010,,0,5267.4,34485,146 added and 80 removed as estimated; 238 nets routed again; 8 cells resized by repair
eco-frozen-1,2026-12-24,tarazed_sqe,first patch,sign-off frozen,,,,,,,,placement failed on the 80 removed cells; cells_added 122 removed 80 moved 0 nets_rerouted 291
eco-frozen-2,2026-12-24,tarazed_sqe,release 1.2 patch,sign-off frozen,,,,,,,,PASS with the 80 removed cells excepted; cells_added 146 removed 80 resized 0 moved 0 nets_rerouted 327
eco-early-1,2026-12-24,tarazed_sqe_eco,16aab1b,sign-off without bench coverage mutants gatesim,0.0454,0.000,0.0125,,0,5267.4,34485,every check run passed (frozen equiv rtl slack ir 1.71% drc lvs); goals failed only for bench figures that the run left out
signoff-13,2026-12-24,all,d4d9c88 (make signoff from a clean checkout),sign-off,0.0454,0.000,0.0125,,0,5267.4,34485,release 1.2: SIGNOFF PASS at sqe_slice sqe_copy tarazed_sqe_eco (frozen; added 146 removed 80 moved 0 rerouted 327) and tarazed_sqe of 1.1; every own check on 1.2 passes; flat SS +34.4 ps FF hold +8.7 ps; idle 14.4%; SLVT 8.1%; case5 224 cycles against 2176; top of 1.1 +46.2 ps and +12.3 ps; lock compared; exit 0 in 168 min
eco-drc-window,2026-12-24,tarazed_sqe,d4d9c88 layouts of 1.1 and 1.2,deck parts on a 120 x 40 um window,,,,,0,,,281 rule runs on both windows; 10754 markers on 1.1 and 10760 on 1.2; the six more all M4.S.5 (stock)
release-13,2026-12-24,all,d4d9c88 on the build of signoff-13,signoff run --release,,,,,,,,SIGNOFF PASS at sqe_slice (29) sqe_copy (29) and tarazed_sqe_eco (31 with frozen and goals); lock compared
bind-1,2026-12-25,tarazed_sqe,a446270,synthesis and top bench,0.003,,,,,,25137,binding access at its cmd_ready bubble and byte strobes on binding writes; run axi with the cut and strobe cases fails on cb28d5c and passes; workload hazards resets merge copies idle case5 limits four-state checks and random starts pass; sign-off lock design bench pass; mutants 29 of 30 (survivor 15 as before); synthesis 25137 cells against 24545 (estimate met by 3 ps); runs/bind-1.rst
level-1,2026-12-25,tarazed_sqe,fc2b83a,top bench runs; make model; synthesis,,,,,,,24186,level register held at 1 while no code applies; level table rows in order; level-2 grant while C2 is held (c2_held); copy admission stop 570 cycles (bound 6137) and write at a full queue 279 (bound 2177) against 31486 and 31220 on cb28d5c; make model 1571816 states 146 s and 6259929 states 90 s; synthesis 24186 cells against 24545; runs/level-1.rst
drain-1,2026-12-25,sqe_copy,fb16229 (RTL of 10909a7),place,0.014,0.000,0.030,,,2675.2,15481,drain takes a copy's pages in list order (two open reads kept in u_drain); synthesis 12023 cells; worst path u_drain.read_bank to mux_data (untouched logic) then +57.7 ps; runs/drain-1.rst
limits-4,2026-12-25,sqe_slice,d38f93f (fresh pick for every command kind),top bench run limits and slice placement,0.017,0.000,0.030,,,4277.9,21072,inputs A B C 12 11 and 28 cycles on release 1.2 to 10 10 and 10; C3 10; C4 erase 10 to 9; C4 stall 9; F7 9; placement 54.6% utilization (54.5%); worst path dop_ready to u_dop.spare_count[1]; runs/limits-4.rst
faults-1.2,2026-12-25,all,e64dd5c,make faults-1.2 and faults-1.2-bad,,,,,,,,21 of 21 cases of release 1.3 fail on the RTL of release 1.2 with their messages; none on the tree's own RTL
copy-late-1,2026-12-25,sqe_copy,merged RTL of release 1.3 (35d3960),flow to the ECO stage,-0.004,-0.004,0.012,,,2976.5,19039,opc_valid to the ICG of u_context.completion_op/completion_copy missed setup by 3.6 ps; with opc_valid among the late inputs placement +0.055 and the ECO stage +0.007 (hold +0.013; 51.9%)
signoff-14,2026-12-25,all,3c9c07a (make signoff from a clean checkout),sign-off,0.0125,0.000,0.0105,,0,5300.5,34262,release 1.3 laid out again at every level: SIGNOFF PASS at sqe_slice (+3.4 ps setup +5.2 ps hold) sqe_copy (+20.7 ps +12.6 ps) and tarazed_sqe (+12.5 ps +10.5 ps; 135.35 mW; drop VDD 1.62% VSS 1.71%); own checks pass but flat timing (func SS -14.7 ps on 23 port endpoints; FF hold +10.4 ps); idle 13.2%; SLVT 6.3%; case5 224 and level2 stops 682 and 321 cycles; limits 10 at most; control mutant 95 of the slice survived; exit 2 in 129 min
drc-whole-14a,2026-12-25,tarazed_sqe,3c9c07a layout (run signoff-14),make drc-whole parts beside the sign-off run,,,,,,,,stopped: memory ran out beside the top's sign-off and a CI run; a guard ended the parts (active finished with 20 rules run; m1 v1_m1 upper cut off)
release-14,2026-12-25,all,4f94259 on the build of signoff-14,signoff run --release,,,,,,,,SIGNOFF PASS at sqe_slice (29) sqe_copy (29) and tarazed_sqe (30); lock compared; slice control mutants 19 of 20 (95 caught by run r1's new case); copy control 19 of 20 (103 drawn and surviving beside two other runs); a first try of the partitions at af70109 failed only record against release 1.2's figures (burst_mixed 873 against 897; copy wire length)
drc-whole-14,2026-12-25,tarazed_sqe,3c9c07a layout (run signoff-14),make drc-whole parts and summary,,,,,0,,,twelve parts and the latch-up reach on the whole die in 19 to 88 min each beside the release runs and CI; 257 rules ran; 14 with stock markers only; 0 beyond the stock classes; latch-up reach 0 markers
bind-2,2026-12-25,tarazed_sqe,413a351,synthesis and top bench,0.003,,,,,,24478,binding write and read on handshakes of their own; every binding access answered within 7 axi_clk cycles of its later handshake (13 on b9fe509; bound 8) with the writes stopped behind their queue excepted; run axi with the pair cases fails on b9fe509 and passes; the other top runs case5 xcheck faults-1.2 and model tests pass; sign-off lock design bench coverage mutants pass (29 of 30 and 20 of 20; survivor 15 as before); synthesis 24478 cells against 24273 (met by 3 ps against 2); RAM pins at most 407 ps against 477; runs/bind-2.rst
clocks-3,2026-12-25,tarazed_sqe,59e52df on the placed top of run signoff-14 (release 1.3 RTL),tree stage to final and flat timing on the flow parasitics,0.010,0.000,0.013,,,5294.6,34204,partitions brought in step with the top registers both ways (repeaters next to their driver off; the ten branches leaving the partitions paths delayed to the latest partition; buffers and driver size at each pin; ECO-stage trim on the extracted tree); flat mean latency top 571.1 copy 569.2 slices 559.2 562.4 561.7 567.6 ps (signoff-14: 542.2 585.9 544.8 568.2 588.7 604.5); flat func SS setup +27.3 ps (was -14.7) FF hold +10.7 ps; top slack and electrical and clocks and corners and parasitics checks pass (setup +27.4 ps hold +12.5 ps); runs/clocks-3.rst
signoff-15,2026-12-25,all,d1c8c61 (make signoff from a clean checkout),sign-off,0.0240,0.000,0.0113,,0,5354.8,34879,release 1.4 laid out again at every level: SIGNOFF PASS at sqe_slice (+3.4 ps setup +5.2 ps hold) sqe_copy (+20.7 ps +12.6 ps) and tarazed_sqe (+24.0 ps +11.3 ps; 135.40 mW; drop VDD 1.62% VSS 1.71%); every own check passes; flat timing func SS +36.3 ps FF hold +10.4 ps (mean latency top 570.1 copy 575.0 slices 565.1 558.7 564.5 573.2 ps); idle 13.3%; SLVT 6.5%; case5 224 and level2 stops 682 and 321 cycles; limits 10 at most; exit 0 in 96 min
release-15,2026-12-25,all,7ff7cc6 on the build of signoff-15,signoff run --release,,,,,,,,SIGNOFF PASS at sqe_slice (29) sqe_copy (29) and tarazed_sqe (30); lock compared; survivors slice 97 (control) copy 14 and 15 top 15; copy control mutants 101 103 107 set aside by rule
drc-whole-15,2026-12-25,tarazed_sqe,d1c8c61 layout (run signoff-15),make drc-whole parts and summary,,,,,0,,,twelve parts and the latch-up reach on the whole die in 6 to 61 min each (61 min in all; peak 10 GB a part) after the release runs; 257 rules ran; 14 with stock markers only; 0 beyond the stock classes; latch-up reach 0 markers
