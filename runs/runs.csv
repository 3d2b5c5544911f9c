run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
rake-place-1,rake,detailed placement,0.130,0.000,0.088,,,,eight fingers; 1579 um core
rake-place-2,rake,detailed placement,-0.194,-15.362,0.114,,,924299,six fingers; 1292 um core; rst_n and scan_en at 50% outside
rake-place-3,rake,detailed placement,0.516,0.000,0.109,,,923181,rst_n and scan_en at 30% outside
rake-cts-3,rake,clock tree,0.342,0.000,0.031,,,,repaired after the tree; placement parasitics
rake-route-3,rake,detailed route,0.606,0.000,0.039,0,0,,OpenRCX parasitics for both corners; no antenna violations
yser_fld-place-1,yser_fld,detailed placement,,,,615,,,stand-in rake view; band flush with the core's west edge
yser_fld-place-2,yser_fld,detailed placement,,,,0,,,stand-in rake view; 40 um west margin; Metal2 reserve 0.15 in the gap
yser_fld-place-3,yser_fld,detailed placement,-0.686,-0.763,-0.314,176,,432353,rake abstract; 2578.56 um core; overflow at the mouth of channel 3
yser_fld-place-4,yser_fld,detailed placement,,,,50,,,gap 100.8 um; channels 113.4 um
yser_fld-place-5,yser_fld,detailed placement,,,,114,,,gap filled to 50%
yser_fld-place-6,yser_fld,detailed placement,0.321,0.000,-0.315,0,,434553,channel and column sums kept; 2581.92 um core; hold with ideal clocks
yser_fld-cts-1,yser_fld,clock tree,-16.306,-2672.9,-37.231,,,,one macro tree for SRAMs and rake; SRAM clock 10.9 ns late; 3551 hold buffers
rake-final-4,rake,final,0.028,0.000,0.037,0,0,,signoff --only timing; worst is rst_n recovery; flow drop estimate 1.34% on VDD
yser_fld-place-7,yser_fld,detailed placement,0.174,0.000,-0.315,0,,434491,pad groups centred on the built band; gate and floorplan check run
rake-signoff-1,rake,sign-off,0.028,0.000,0.037,0,0,,whole run stopped before its verdict; lvs drc routing antenna timing ir(0.19%) pass; structure and gatesim fail
rake-signoff-2,rake,sign-off,0.028,0.000,0.037,0,0,1029430,whole run to verdict (75 min); structure passes once its stale row is gone; gatesim fixed after (SPI frame reset edge); mutants all 21 of 30
yser_fld-cts-8,yser_fld,clock tree,,,,,,,scan chains; SRAM and rake pins hung after the tree; core 0.95-4.85 ns; sample 1.54-4.55 ns; CTS step failed on reading a second SDC
yser_fld-cts-12,yser_fld,clock tree,0.001,0.000,0.030,,,,sample islands and trunks; core 3.25-4.50 ns; sample insertion 2.81-3.01 ns skew 0.19 ns (estimate); shift hold +0.03 after 312 buffers
yser_fld-route-12,yser_fld,global route,,,,1,,,without region adjustments; 1 Metal5 overflow at the gap mouth
yser_fld-route-13,yser_fld,global route,0.002,0.000,,0,,,Metal5 reserve 0.10; zero overflow at first route; flow's incremental route after hold repair stopped on congestion
yser_fld-route-15,yser_fld,global route,,,,0,,,own repair step; overflow 0 after repair; antenna repair removed the global routes
yser_fld-route-17,yser_fld,detailed route,0.002,0.000,,0,0,,repairs on global routes; detailed route 15 min with 0 violations; 488 then 21 then 4 antenna violations repaired to 0; flow IR estimate 4.40%; utilization 54.29% (rake by outline)
rake-signoff-3,rake,sign-off,0.028,0.000,0.037,0,0,1029429,whole run from an empty build folder: SIGNOFF PASS (35 min at 6 threads); IR 0.19%; mutants 86.7% and 90.0%
yser_fld-route-18,yser_fld,detailed route,0.005,0.000,-0.017,0,0,,core sized for 0.670 mm2 of cells (2628.96 um); after the antenna diodes two router passes stalled 23 and 26 min on shorts at the rake's north-west corner; ended with one antenna net
yser_fld-route-19,yser_fld,detailed route,0.012,0.000,0.032,0,0,,halo of 4 rows and 32 sites round the rake; route step 31 min; antenna rounds 512 21 4 1 1 and one diode by the last antenna step; estimates at global route; utilization 52.44%
yser_fld-signoff-1,yser_fld,sign-off,-1.657,-75.160,-0.029,0,,,whole run on yser_fld-route-19: lvs antenna crossings equiv rtl mutants power pass; slack electrical clocks sdc ir gatesim drc and routing (tool) fail; IR 2.67%; own strict antenna 222.7
yser_fld-signoff-2,yser_fld,sign-off,-1.657,-75.160,-0.029,0,135,628156,whole run on yser_fld-route-19 with extra rules left out and output pads listed as board pins: SIGNOFF FAIL only on the stale gatesim row (gatesim passes); slack electrical clocks sdc ir drc routing open; 83 min
yser_fld-route-20,yser_fld,global route,,,,167,,,from synthesis with port budgets at the pin edge and 10 um TopMetal2 straps: global routing stopped with 167 overflow along the rake's south edge (demand 727228 against 611776); not committed
yser_fld-eco-1,yser_fld,timing ECO,-0.797,-13.667,-0.099,2,0,,ECO stage on yser_fld-route-19 (first pass): repair on extraction in func and shift then every net routed again; figures from the stage's own extraction after its route; antennas 15 1 0
yser_fld-eco-2,yser_fld,timing ECO,-0.235,-1.358,-0.134,27,0,,second pass (eco2) on yser_fld-eco-1; figures from the stage's own extraction after its route; antennas 12 0; final and GDS by make final-yser_fld gds-yser_fld
yser_fld-signoff-3,yser_fld,sign-off,-0.738,,-0.099,2,2,640930,whole run on yser_fld-eco-2 (extra rules left out): SIGNOFF OPEN (23 passed; routing ir drc slack clocks electrical sdc open); recovery -0.678; 20 slew and 18 capacitance pins; 2 NW.b1; AFil.g2 passes; 53 min
yser_fld-eco-3,yser_fld,timing ECO,0.079,0.000,0.052,27,0,,ECO stage on yser_fld-route-19 with sign-off's extraction (LEF via resistances and C scaled 1.12/0.88) and routing only the changed nets (1155 then 105); trunks kept; figures the stage's own
yser_fld-signoff-4,yser_fld,sign-off,0.079,,0.052,,0,640810,whole run on yser_fld-eco-3 in a copied build: slack electrical drc pass (stale rows); shift port skew 1.891 ns open; sdc open; ir levels lvs not valid in the copy (no rake run)
yser_fld-cts-13,yser_fld,clock tree,,,,,,,test clocks of the sample islands by a mux per island trunk; shift port skew 1.728 to 0.959 ns at slow (estimate at the tree stage)
yser_fld-route-21,yser_fld,detailed route,-1.004,-63.921,0.029,0,0,,from synthesis with the closure changes; setup and hold at global route on rc.tcl's estimates; route 16.6 min; antenna 18 1 0
yser_fld-eco-4,yser_fld,timing ECO,0.060,0.000,0.052,1,0,,two passes on sign-off's extraction; 20 delay cells ahead of the capture gates; only changed nets routed (444 then fewer); figures the stage's own
yser_fld-signoff-5,yser_fld,sign-off,0.183,,0.052,,1,644160,whole run on yser_fld-eco-4: slack electrical sdc ir(1.70%) pass (stale rows); shift port skew 1.549 ns open; drc 1 TM2.bR; levels failed on the rake run predating async_fifo.sv (rake-signoff-4 follows); 22 passed
rake-signoff-4,rake,sign-off,0.028,0.000,0.037,0,0,1029430,whole run again after rtl/async_fifo.sv changed (the top levels check asked for it): SIGNOFF PASS; layout unchanged
rake-final-5,rake,final,0.270,0.000,0.030,0,0,1027959,"again from the floorplan: rc.tcl estimates and a 0.20 ns setup margin, diodes beside 116 inputs, outputs for 60 fF, ds_sector/ds_mac/ds_code at 70% outside; views from sign-off-like extraction; WNS is the flow's after the tree"
rake-signoff-5,rake,sign-off,0.410,0.000,0.030,0,0,1027959,whole run on rake-final-5: SIGNOFF PASS (27 passed); 127.4 mW; IR 0.16%
yser_fld-place-8,yser_fld,detailed placement,,,,0,,,trial in a copied build with the run-21 rake: TopMetal2 offset 13.0 um and the gap region on whole gcells; no GRT-0114; probe overflow 0
yser_fld-cts-14,yser_fld,clock tree,,,,,,,trial: registers of late leaves moved to leaves near the target (107); latest register in shift 4.666 against a mean of 3.608 ns (estimate)
yser_fld-cts-15,yser_fld,clock tree,,,,,,,trial: late leaves also fed from earlier nets; some overshot to 2.45 ns (estimate)
yser_fld-cts-16,yser_fld,clock tree,,,,,,,trial: feeds bounded below the target; latest leaf 4.380 ns; latest register in shift 4.460 against 3.602 ns (estimate)
yser_fld-route-22,yser_fld,global route,,,,122,,,full run with feeds from earlier nets: first route stopped (GRT-0116) in the channel under the rake and the west island; demand 631759
yser_fld-route-23,yser_fld,global route,,,,47,,,without the feeds: first route stopped; 38 cells in the channel; demand 622250
yser_fld-route-24,yser_fld,detailed route,-2.784,-213.879,0.030,0,0,,"Metal5 reserve 0.05 and incremental routes allowed over capacity: 25 after the first route, 0 after repair; WNS on rc.tcl estimates; route 15.6 min"
yser_fld-eco-5,yser_fld,timing ECO,0.096,0.000,0.055,39,0,,two passes on sign-off's extraction: -0.275 ns extracted before; 22 delay cells ahead of the capture gates; figures the stage's own
yser_fld-signoff-6,yser_fld,sign-off,0.096,,-0.027,,0,642880,"whole run on yser_fld-eco-5: SIGNOFF FAIL (24 passed); gatesim test=modes (scan shift scrambles FRAME_ERR); shift hold -0.027 (4 endpoints); fanout 9 on one clock leaf feed; drc and shift port skew (1.037 ns) pass, their rows removed; IR 1.71%; 49 min"
yser_fld-extra-1,yser_fld,sign-off,,,,,1,,"the kit's extra rules in a run of their own on yser_fld-eco-4's GDS (patience 8, 110 min): drc fails on TM2.bR alone; 285 M2.d and 70 M3.d markers inside the rake, not counted"
yser_fld-pilot-1,yser_fld,functional ECO,-0.580,,0.052,1,0,,"trial on a copy of yser_fld-eco-4: 1036 cells in, 512 out; routed cones read -6.524 ns single-cycle; one repair pass: -0.580 estimated, -4.144 ns routed"
yser_fld-pilot-2,yser_fld,functional ECO,-1.610,,0.055,11,0,,"on yser_fld-eco-5 with the weight stores' two-cycle path: 1036 cells in, 510 out; -0.047 after the cones' route, -3.209 after pass 1, -1.610 after pass 2 (estimates read +0.127 and +0.115)"
yser_fld_eco-signoff-1,yser_fld,sign-off,-1.610,,0.055,,0,649430,"whole run of signoff/yser_fld_eco.toml: SIGNOFF FAIL (27 passed); frozen and goals pass (1111 added, 0 moved, 2381 rerouted); slack, electrical, gatesim, routing tool row, record; 48 min"
yser_fld-pilot-3,yser_fld,functional ECO,0.178,0.000,0.101,,0,,"trial on a copy of yser_fld-pilot-2's routed cones: one repair pass that only resizes cells, on extraction (+0.156 ns estimated, +0.178 ns after its route, extracted; -0.047 before); shift hold -0.027 to +0.100 estimated; fanout buffers not yet in"
yser_fld-route-25,yser_fld,detailed route,-1.744,-471.765,0.030,0,0,,"from the tree with no leaf feed over 8 pins; 38 over capacity after the first route, 0 after repair; estimates at global route (scan_en paths); route 23 min; two antenna nets left by the repair got a diode on the nearest free sites (FLW-0951), 0 after"
yser_fld-eco-6,yser_fld,timing ECO,0.111,0.000,0.100,0,0,,"two passes on sign-off's extraction: -1.244 ns and func hold -0.051, shift hold -0.095 before; -0.066 after pass 1; shift hold repaired to a 0.10 ns margin; figures the stage's own"
yser_fld-signoff-7,yser_fld,sign-off,0.111,,0.100,,0,646609,"whole run on yser_fld-eco-6 with --record: SIGNOFF FAIL (26 passed) on the two pending rows of misses that it no longer has (slack, electrical; rows removed); open: gatesim test=modes and the routing tool row; drc passes; shift port skew 0.996 ns; IR 1.71%; own checks all pass"
yser_fld-pilot-4,yser_fld,functional ECO,0.159,0.000,0.100,0,0,,"on yser_fld-eco-6: 1094 cells in (58 fanout buffers), 510 out; +0.059 ns after the cones' route, +0.159 after one resizing pass (estimate +0.160); figures the stage's own"
yser_fld_eco-signoff-2,yser_fld,sign-off,0.206,,0.100,,0,653150,"whole run of signoff/yser_fld_eco.toml with --record: SIGNOFF FAIL (27 passed) on three pending rows of misses it no longer has (rows removed; --only slack,electrical,record passes); frozen and goals pass (1094 added, 6 moved, 2318 rerouted); open: gatesim test=modes and the routing tool row; 47 min"
yser_fld-extra-2,yser_fld,sign-off,,,,,0,,"the kit's extra rules in a run of their own on yser_fld-eco-6's GDS (patience 8, 93 min): drc passes, 3 of 3 items; 362 minimum-area markers inside the rake's outline, not counted"
rake-signoff-6,rake,sign-off,0.438,,0.030,,0,1089103,"whole build from a clean checkout with the Walsh queue of four chips (make -j4 signoff SIGNOFF_RECORD=1): SIGNOFF PASS (27 passed, record renewed); 10913 registers (+474), 65.2% of the core; IR 0.19%; mutants 86.7% and 90.0%; 29 min"
yser_fld-route-26,yser_fld,detailed route,,,,0,0,,"whole build on the rake with the new queue: 356 diodes at the rake's edge, overflow 0 after repair, detailed route 0 violations (46 min), no antenna net left"
yser_fld-eco-7,yser_fld,timing ECO,0.128,0.000,0.050,0,0,,"two passes on the flow's extraction: -1.635 ns before, -0.150 after pass 1's route, +0.128 after pass 2's; shift hold +0.101 before the last route; eco2 stopped once on taken delay-cell names (fixed); one sample trunk net 2.85 ns slew against 2.51 at its repeater"
yser_fld-signoff-8,yser_fld,sign-off,0.128,,0.050,,0,645248,"whole build at e909b88, on yser_fld-eco-7: SIGNOFF FAIL (24 passed); electrical: trunk repeater clkbuf_smp_south_east_trunk_2/A 2.848 ns against 2.507 (the trunk's 1.34 mm span across the rake routed round it in 5,247 um); clocks: clk_sample port skew 1.064 ns against 0.763 (far islands 4.03 to 4.25 ns, west 2.96 to 3.09); lvs error and levels fail only because the rake's own run had been stopped; drc passes; 62 min"
yser_fld-cts-17,yser_fld,clock tree,,,,,,,"sample trunks on the shortest path that crosses no macro: east over the rake's north side (6 repeaters), south-east in the channel between the rake and the SRAM band (7); islands estimated at 3.512 to 3.592 ns after the balance; a first version round the rake in the L's way estimated 3.777 ns and was stopped"
yser_fld-route-27,yser_fld,detailed route,,,,0,0,,"on yser_fld-cts-17: global route 40 over capacity, 0 after repair; 356 diodes at the rake's edge; detailed route 0 violations (49 min); no antenna net left"
yser_fld-eco-8,yser_fld,timing ECO,0.111,0.000,0.053,0,0,,"two passes on yser_fld-route-27: -0.424 ns before (SRAM reads, mended by the capture-gate delay cells), +0.036 after pass 1's route, +0.111 after pass 2's; a 740 um OR-tree net left at 2.664 ns slew by pass 2's antenna diode"
rake-signoff-7,rake,sign-off,0.438,,0.030,,0,1089103,"whole build at 33a52b6, rake unchanged: SIGNOFF PASS (27 passed), the same figures as rake-signoff-6; 31 min"
yser_fld-signoff-9,yser_fld,sign-off,0.111,,0.053,,,,"partial, on yser_fld-eco-8: clocks pass (13 of 13), slack passes; electrical fails on one OR-tree net (_27314_/A 2.664 ns against 2.507); stopped after 17 min for the third ECO pass"
yser_fld-eco-9,yser_fld,timing ECO,0.113,0.000,0.053,0,0,,"third pass (eco3) on yser_fld-eco-8: 2 buffers in 4 nets; the OR-tree net's slew mended; +0.113 ns and +0.053 ns after its route"
yser_fld-signoff-10,yser_fld,sign-off,0.134,,0.053,,,,"partial, on yser_fld-eco-9 at c5066a0: started while the rake's sign-off ran again, so lvs reported inside/rake in error (no finished rake run); electrical and clocks pass; stopped before drc"
rake-signoff-8,rake,sign-off,0.438,,0.030,,0,1089103,"whole build at c5066a0, rake unchanged: SIGNOFF PASS (27 passed, record renewed with the same figures); 33 min"
yser_fld-signoff-11,yser_fld,sign-off,0.134,,0.053,,0,643916,"whole build at c5066a0, on yser_fld-eco-9, run again after the rake's run had ended (--record): SIGNOFF OPEN (28 passed); open: gatesim test=modes (listed miss) and the routing tool row; clk_sample port skew 0.270 ns, shift port skew 0.848 ns; IR 1.78% VDD, 1.51% VSS; drc and lvs pass; 46 min"
yser_fld-own-11,yser_fld,own checks,-0.035,-0.084,0.053,,,,"on yser_fld-signoff-11's parasitics and yser_fld-eco-9's GDS: flat timing fails at slow func (-0.035 ns, u_rake/ds_sector[0] to u_combiner.in_i0[0]); strict antennas fail (2 gates at ratio 402 on Metal4, pil_sum_q[1] whose diode joins at Metal5); clk_sample insertion 2.975 to 3.441 ns and skew 0.466 ns, utilization 52.67%, top layer, scan shift and four-state reset pass"
yser_fld-pilot-5,yser_fld,functional ECO,0.130,0.000,0.053,0,0,,"whole build, on yser_fld-eco-9: 1096 cells in (60 fanout buffers), 510 out; first route 67 minutes (the detailed router at 4 to 8 Metal2 violations from its 13th to 42nd iteration, none at the 43rd); -0.006 ns after the cones' route, +0.128 after pass 1, +0.130 after pass 2"
yser_fld_eco-signoff-3,yser_fld,sign-off,0.131,,0.053,,0,650481,"whole build at c5066a0, on yser_fld-pilot-5 (--record): SIGNOFF OPEN (29 passed); open: gatesim test=modes and the routing tool row; frozen and goals pass (1096 added, 1 moved, 2327 rerouted); bench 11 of 11; IR 1.78%; 45 min"
yser_fld_eco-own-3,yser_fld,own checks,-0.043,-0.115,0.053,,,,"on yser_fld_eco-signoff-3: flat timing fails at slow func (-0.043 ns at the rake's edge, as the frozen chip); clk_sample, utilization 52.76%, top layer, scan shift, four-state reset and macro placement pass"
rake-signoff-9,rake,sign-off,0.438,,0.030,,0,1089103,"second build at 0c7c126, rake unchanged: SIGNOFF PASS (27 passed), the same figures as rake-signoff-8; 31 min"
rake-release-1,rake,sign-off,0.438,,0.030,,0,1089103,"signoff run --release on the rake's layout of rake-signoff-9: SIGNOFF PASS (28 passed)"
yser_fld-eco-10,yser_fld,timing ECO,0.114,0.000,0.052,0,0,,"115 buffers of the top's own at the rake's outputs with loads over 100 um from the pin (farthest 94.5 um from its pin), routed before the first pass; -0.433 before, -0.328 after pass 1's route (the combiner's in_i0 through ds_sector[0], now timed through a real driver), +0.094 after pass 2, +0.114 after pass 3"
yser_fld-signoff-12,yser_fld,sign-off,0.114,,0.052,,0,646333,"second build at 0c7c126, on yser_fld-eco-10: SIGNOFF OPEN (28 passed); open: gatesim test=modes and the routing tool row; clk_sample port skew 0.262 ns, shift port skew 0.864 ns; IR 1.78% VDD; 47 min"
yser_fld-own-12,yser_fld,own checks,0.114,0.000,0.052,,,,"on yser_fld-signoff-12: flat timing passes (+0.114 ns, rake edge +0.225 ns; was -0.035); strict antennas fail, 6 violations at two of the new buffers' inputs (387.9 and 370.5 on Metal4); clk_sample, utilization 52.70%, top layer, scan shift, four-state reset pass"
yser_fld-release-1,yser_fld,sign-off,0.114,,0.052,,0,,"signoff run --release on yser_fld-eco-10: SIGNOFF FAIL (29 passed); failed gatesim (test=modes) and routing (top_layer), the two pending rows, which a release run does not take"
yser_fld-pilot-6,yser_fld,functional ECO,0.161,0.000,0.052,0,0,,"on yser_fld-eco-10: 1096 cells in (60 fanout buffers), 510 out; first route 33 min; -0.244 after the cones' route, +0.161 after pass 1, +0.161 after pass 2; its sign-off (yser_fld_eco-signoff-4) stopped with the build"
yser_fld-eco-11,yser_fld,timing ECO,0.114,0.000,0.052,0,0,,"diodes stage on yser_fld-eco-10: 115 diodes at the rake's pins of the output buffers, in a band of the halo (farthest 13.9 um from its pin); one detailed-routing round, no antenna net; setup and hold unchanged"
rake-signoff-10,rake,sign-off,0.438,,0.030,,0,1089103,"second build at a03a9f0, rake unchanged: SIGNOFF PASS (27 passed); 28 min"
yser_fld-signoff-13,yser_fld,sign-off,0.114,,0.052,,0,646959,"second build at a03a9f0, on yser_fld-eco-11: SIGNOFF OPEN (28 passed); open: gatesim test=modes (listed miss) and the routing tool row; clk_sample port skew 0.263 ns, shift port skew 0.863 ns; IR 1.78% VDD, 1.51% VSS; drc and lvs pass; 56 min"
yser_fld-own-13,yser_fld,own checks,0.114,0.000,0.052,,,,"on yser_fld-signoff-13 and yser_fld-eco-11's GDS: every own check passes: flat timing (+0.114 ns, rake edge +0.213 ns, hold +0.052 ns), strict antennas (none above the allowance, 18 within, worst 202.3), clk_sample insertion 2.977 to 3.441 ns and skew 0.464 ns, utilization 52.71%, top layer, scan shift, four-state reset"
yser_fld-pilot-7,yser_fld,functional ECO,0.106,0.000,0.052,0,0,,"on yser_fld-eco-11: 1096 cells in (60 fanout buffers), 510 out; first route 49 min (the detailed router held 32 to 14 violations from its 8th to 17th iteration, none at the 18th); -0.106 after the cones' route, +0.064 after pass 1, +0.106 after pass 2"
yser_fld_eco-signoff-5,yser_fld,sign-off,0.106,,0.052,,0,653485,"second build at a03a9f0, on yser_fld-pilot-7 (--record): SIGNOFF OPEN (29 passed); open: gatesim test=modes and the routing tool row; frozen and goals pass (1096 added, 0 moved, 2376 rerouted); bench 11 of 11; clk_sample port skew 0.263 ns, shift 0.859 ns; IR 1.78%; drc and lvs pass; 60 min"
yser_fld_eco-release-1,yser_fld,sign-off,,,,,,,"signoff run --release on yser_fld-pilot-7, started before its sealed GDS was written in full: drc and lvs failed on the mismatch between database and GDS (22055 shapes, 2234 cells), gatesim and routing on the pending rows; void for drc and lvs"
yser_fld_eco-own-5,yser_fld,own checks,0.106,0.000,0.052,,,,"on yser_fld_eco-signoff-5 and yser_fld-pilot-7's GDS: every own check passes: flat timing (+0.106 ns, rake edge +0.212 ns, hold +0.052 ns), strict antennas (none above the allowance, 18 within, worst 202.3), clk_sample insertion 2.977 to 3.441 ns and skew 0.464 ns, utilization 52.80%, top layer (35,904 nets), scan shift, four-state reset, macro placement (269 in place)"
yser_fld_eco-release-2,yser_fld,sign-off,0.106,,0.052,,0,,"signoff run --release on yser_fld-pilot-7 with its finished GDS: SIGNOFF FAIL (30 passed); failed gatesim (test=modes) and routing (top_layer), the two pending rows, which a release run does not take; drc 3 of 3 and lvs 27 of 27 pass; 53 min"
yser_fld-extra-3,yser_fld,sign-off,,,,,0,,"the kit's extra rules (signoff/yser_fld_extra.toml --only drc) on release 1.0's final top GDS (yser_fld-eco-11): drc 3 of 3 pass, 3450 s; 752 markers where a bond pad meets its I/O cell inside the kit's pad cells, not counted"
yser_fld_eco-extra-1,yser_fld,sign-off,,,,,0,,"the kit's extra rules (signoff/yser_fld_eco_extra.toml --only drc) on release 1.0's changed chip's GDS (yser_fld-pilot-7): drc 3 of 3 pass"
yser_fld-pilot-8,yser_fld,functional ECO,,,,5825,,,"S and N on the three-burst filter, on yser_fld-eco-11: 3682 cells in the cones (3856 added); the cones' global route overflowed by 5825 over 1.23 m of wire and detailed routing held 32000 violations at 70% of its first pass; stopped"
yser_fld-pilot-9,yser_fld,functional ECO,,,,,,,"value-matched reuse of closed-database nets: 2875 cells in the cones; apply.tcl stopped on a reused net with 77 loads (FLW 969)"
yser_fld-pilot-10,yser_fld,functional ECO,,,,3497,,,"N summed in the squarer's accumulator, two levels of fanout buffers: 2578 cells (2748 added); the cones' global route overflowed by 3497 over 1.01 m; stopped"
yser_fld-pilot-11,yser_fld,functional ECO,,,,0,,,"new cells spread by a global placement of their own: no overflow over 0.32 m of wire; stopped in detailed routing for the diodes stage's new closed database"
yser_fld-diodes-2,yser_fld,diodes,0.096,0.000,0.052,0,0,,"second build's tree at dcec751: diodes at 191 gate pins over 150 in the strict estimate, then 4 more; no pin at 200 after the route; 115 rake-pin diodes as before; clock nets changed: 15 of 1876, largest 1.9 um"
yser_fld-signoff-14,yser_fld,sign-off,,,,,,,"on yser_fld-diodes-2: killed by the kernel when the machine ran out of memory (exit 137 after 2315 s) beside the extra-rule runs, the strict antenna checks and the changed chip's sign-off"
yser_fld-signoff-15,yser_fld,sign-off,0.096,0.000,0.052,,0,648009,"on yser_fld-diodes-2, run again alone: SIGNOFF OPEN (30 passed); open only the routing tool row; gatesim 18 of 18 (modes included); hold +0.101 ns in shift; shift port skew 0.861 ns; IR 1.78%; drc 3 of 3, lvs 27 of 27"
yser_fld-own-15,yser_fld,own checks,0.096,0.000,0.052,,,,"on yser_fld-signoff-15 and yser_fld-diodes-2's GDS: all pass; strict antennas held to the deck's limit: nothing at or above it (4880 s); clk_sample 3.023 to 3.497 ns, skew 0.474 ns; utilization 52.73%; time base at the wrap"
yser_fld-extra-4,yser_fld,sign-off,,,,,0,,"the kit's extra rules on yser_fld-diodes-2's sealed GDS: drc 3 of 3 pass, 3449 s"
yser_fld-pilot-12,yser_fld,functional ECO,0.121,0.000,0.052,0,0,,"on yser_fld-diodes-2: 2578 cells in the cones; first detailed route 6 min, no violation; sign-off yser_fld_eco-signoff-6 failed equivalence, the RTL comparison and gatesim on the weight stores of stream 8 (two false value matches) and paired 8 u_smp_buf registers wrongly (renumbered unnamed registers); 13 bench runs against 12"
yser_fld-pilot-13,yser_fld,functional ECO,,,,,,,"registers renamed by output net swapped two named job bits: the cone check failed"
yser_fld-pilot-14,yser_fld,functional ECO,0.171,0.000,0.052,0,0,,"value matches confirmed on 2^18 patterns (9 refuted), unnamed registers take the frozen names: 2587 cells in the cones, 2758 added (171 fanout buffers), 1745 removed, 3726 nets changed; -0.183 before the repair"
rake-signoff-11,rake,sign-off,0.438,,0.030,,0,,"second build's rake in the tree of the release 1.1 checks: SIGNOFF PASS (28 passed)"
yser_fld_eco-signoff-6,yser_fld,sign-off,,,,,,,"on yser_fld-pilot-12: failed design (13 bench runs, at most 12), equiv and rtl (weight stores of stream 8; 8 u_smp_buf registers paired wrongly), gatesim (symbol bytes); stopped to free memory"
yser_fld_eco-signoff-7,yser_fld,sign-off,0.171,,0.052,,0,659140,"on yser_fld-pilot-14, started by hand before the patched testbench copy and the except list were refreshed: SIGNOFF FAIL (24 passed); failed bench, coverage, mutants, gatesim (stale testbench: unknown test filter), frozen (6 resized cells moved), goals (5865 nets rerouted, goal 4500), record (2 more exceptions); equiv, rtl, slack, lvs, drc pass"
yser_fld_eco-signoff-8,yser_fld,sign-off,,,,,,,"--only bench,coverage,mutants,gatesim on yser_fld-pilot-14 with the refreshed testbench copy: 4 passed; bench 17 of 17, gatesim 24 of 24"
yser_fld_eco-signoff-9,yser_fld,sign-off,,,,,,,"--only frozen on yser_fld-pilot-14 with the except list of eco/frozen_except.tcl (1745 removed, 6 resized and moved): 6 of 6 pass; figures cells_added 2758, cells_moved 6, cells_resized 8, nets_rerouted 5865"
yser_fld_eco-own-7,yser_fld,own checks,0.171,0.000,0.052,,,,"on yser_fld_eco-signoff-7 and yser_fld-pilot-14: flat timing, clk_sample, utilization 52.89%, top layer, scan shift, four-state reset and macro placement pass; strict antennas held to the deck's limit: nothing at or above it (5027 s)"
yser_fld_eco-extra-2,yser_fld,sign-off,,,,,0,,"the kit's extra rules on yser_fld-pilot-14's sealed GDS: drc 3 of 3 pass, 4127 s at -j 3; 752 markers inside the kit's pad cells not counted"
rake-signoff-12,rake,sign-off,0.438,,0.030,,0,1089103,"release 1.1 build from an empty build/ at 8a653ff: SIGNOFF PASS (27 passed, record renewed); the same figures as rake-signoff-10; IR 0.19%; 36 min"
rake-release-2,rake,sign-off,0.438,,0.030,,0,,"--release on the release 1.1 build's rake: SIGNOFF PASS (28 passed)"
yser_fld-eco-12,yser_fld,timing ECO,0.094,0.000,0.052,0,0,,"release 1.1 build: 115 buffers at the rake's outputs and three timing-ECO passes; setup -0.433 before the first, -0.328 before the second, +0.094 before the third; every route with overflow 0"
yser_fld-diodes-3,yser_fld,diodes,0.096,0.000,0.052,0,0,,"release 1.1 build: 115 rake-pin diodes, 187 then 5 at gate pins over the strict estimate; no antenna net after the route"
yser_fld-signoff-16,yser_fld,sign-off,0.096,0.000,0.052,,0,648009,"release 1.1 build: SIGNOFF OPEN (29 passed); open only the routing tool row; gatesim 18 of 18; hold +0.101 ns in shift; shift port skew 0.861 ns; clk_sample port skew 0.275 ns; IR 1.78%; drc 3 of 3, lvs 27 of 27; 74 min"
yser_fld-own-16,yser_fld,own checks,0.096,0.000,0.052,,,,"release 1.1 build: all pass; flat +0.096/+0.052 ns; clk_sample 3.023 to 3.497 ns, skew 0.474 ns; utilization 52.73%; strict antennas nothing at a limit of the deck (6299 s); time base at the wrap"
yser_fld-release-2,yser_fld,sign-off,,,,,,,"--release on the release 1.1 build's top, started beside the build's sign-off runs: stopped at 06:41 with 5 GB of memory left (void)"
yser_fld-pilot-15,yser_fld,functional ECO,0.171,0.000,0.052,0,0,,"release 1.1 build: 2758 cells added (171 fanout buffers), 1745 removed; 8 resized, 6 of them moved; route without violation or antenna net"
yser_fld_eco-signoff-10,yser_fld,sign-off,0.171,0.000,0.052,,0,659141,"release 1.1 build: SIGNOFF OPEN (30 passed); open only the routing tool row; frozen 6 of 6; goals 2758 added, 6 moved, 5865 rerouted; bench 17 of 17, gatesim 24 of 24; IR 1.78%; 65 min"
yser_fld_eco-own-8,yser_fld,own checks,0.171,0.000,0.052,,,,"release 1.1 build: flat timing, clk_sample, utilization 52.89%, top layer, scan shift, four-state reset, macro placement pass; strict antennas nothing at a limit of the deck (5944 s)"
yser_fld-release-3,yser_fld,sign-off,,,,,,,"--release on the release 1.1 build's top at -j 4, beside the extra-rule runs: gatesim 18 of 18 and rtl passed; stopped by the memory watchdog at 07:53 with 3.1 GB available (void)"
yser_fld-extra-5,yser_fld,sign-off,,,,,0,,"release 1.1 build: the kit's extra rules on the top's sealed GDS: drc 3 of 3 pass (SIGNOFF PARTIAL, --only drc), 3722 s; 752 markers inside the kit's pad cells not counted"
yser_fld_eco-extra-3,yser_fld,sign-off,,,,,0,,"release 1.1 build: the kit's extra rules on the changed chip's sealed GDS: drc 3 of 3 pass (SIGNOFF PARTIAL), 3784 s; the same 752 markers not counted"
yser_fld-release-4,yser_fld,sign-off,0.096,,0.052,,0,,"--release on the release 1.1 build's top: SIGNOFF FAIL (30 passed) on the routing tool row alone, which a release run does not take; gatesim 18 of 18, lvs, drc 3 of 3, record 16 of 16 pass; 68 min"
yser_fld_eco-release-3,yser_fld,sign-off,0.171,,0.052,,0,,"--release on the release 1.1 build's changed chip, after the build had ended: SIGNOFF FAIL (31 passed) on the routing tool row alone; frozen 6 of 6, goals 5 of 5, bench 17 of 17, gatesim 24 of 24, lvs, drc 3 of 3, record 17 of 17 pass; 61 min"
yser_fld_eco-routing-retry,yser_fld,sign-off,,,,,,,"signoff 1.6d --only routing on the release 1.1 changed chip, tried again: top_layer counts the same 36 bond-pad pins on TopMetal2 (tool row stands); 246 s"
yser_fld-pilot-16,yser_fld,pilot-filter ECO,,,,0,0,,"the pilot-filter ECO made again in a copy of the release 1.1 build after cones.py and apply.tcl changed: plan, 5_1_eco_apply.odb, 6_final.odb, .def, .v and .sdc byte for byte as yser_fld-pilot-15; routing logs equal but for times; 47 min at 8 threads"
yser_fld-decision-1,yser_fld,decision-point ECO,,,,,,,"first cone plan on the pilot-filter chip: read ten unnamed nets of the other synthesis by name; apply stopped with FLW-0971 (u_time_base.frame_cycle[5] is _41934_ in the closed database); cones.py --named-only and output-net fallback followed"
yser_fld-decision-2,yser_fld,decision-point ECO,0.172,0.000,,0,0,,"35 cells added, 4 removed; first route -1.885 ns at decide, one cell sized up to +0.172 ns; frozen except 4 removed, 0 moved; seal and fill 169 s; 39 min at 8 threads"
yser_fld_eco2-signoff-1,yser_fld,sign-off,,,,,,,"stopped by hand: design failed on bench runs, 16 listed where a sign-off bench takes 12 (eco/decision/signoff_runs.txt followed)"
yser_fld_eco2-signoff-2,yser_fld,sign-off,0.171,,0.052,,0,,"yser_fld-decision-2: SIGNOFF FAIL, 29 passed; electrical: slew at u_combiner.decide/D 3.255 ns (at most 2.507) from a 1,060 um cone output; routing tool row (pending row added during the run); record: no row for the new configuration; frozen 6 of 6, bench 17 of 17, gatesim 24 of 24, lvs 27 of 27"
yser_fld_eco2-own-1,yser_fld,own checks,,,,,,,"yser_fld-decision-2: utilization 52.89%, top layer 36,362 nets, scan shift 15,511 flops, xprop, modes-xprop, reset bypass, macro placement 269, strict antennas nothing at a limit (6,401 s) pass; sim, modes and reset-bypass bad inputs fail as they must"
yser_fld-decision-3,yser_fld,decision-point ECO,,,,0,0,,"repeaters.tcl: sg13g2_buf_8 on the three cone nets over 300 um (1,060, 334 and 333 um); 38 cells added, 4 removed; no setup or hold violation before the repair; frozen except 4 removed, 0 moved"
yser_fld_eco2-signoff-3,yser_fld,sign-off,0.171,,0.052,,0,,"yser_fld-decision-3 at -j 10, 66 min: SIGNOFF FAIL, 30 passed, failed only record (no row for the new configuration before a --record run), open routing (tool row); electrical 19 of 19, frozen 6 of 6, goals 38 added, 0 moved, 87 nets rerouted; bench 17 of 17, gatesim 24 of 24, equiv 6 of 6, lvs 27 of 27, drc 3 of 3; IR 1.78%; shift port skew 0.855 ns"
yser_fld_eco2-own-2,yser_fld,own checks,0.171,,0.052,,,,"yser_fld-decision-3: flat timing +0.171 setup at slow, +0.052 hold at fast; clk_sample insertion 3.023 to 3.497 ns, skew 0.474 ns (as release 1.1); utilization 52.89%; top layer 36,365 nets; scan shift; xprop; modes-xprop; reset bypass; macro placement 269; strict antennas in six parallel runs, nothing at a limit (1,216 s); every failing input fails"
yser_fld-route-28,yser_fld,global route,,,,5645,,,"first layout trial of the folded RTL (858b53e: three-burst filter and fixed decision point in the RTL, before the mends), in a scratch build: placement probe overflow 3986 (band 2477, gap 62, 1713 s); flow global route 5645 over capacity after 30 extra iterations (Metal3 2946, Metal2 1176, Metal4 1107), almost all in gcells of capacity 0 over the band's top row and inside the rake; stopped before detailed routing"
yser_fld-place-9,yser_fld,detailed placement,-1.658,-49.964,-0.489,10,,,"release 1.1 RTL (f17a58c) with the same rake and scripts, for comparison: placement probe overflow 10, band 0, 461 s"
yser_fld-place-10,yser_fld,detailed placement,,,,,,,"present RTL (1ec4c99 top): placement probe had not ended after 38 minutes (congested as yser_fld-route-28); stopped"
yser_fld-place-11,yser_fld,detailed placement,,,,,,,"present RTL with the rake 8 rows further north (E3 channel of 24 rows): placement probe stopped on GRT-0229 (vertical edge usage 65535 at gcell 75,159)"
yser_fld-place-12,yser_fld,detailed placement,,,,,,,"present RTL with the islands grown by every cell whose inputs all come from the island (the sample FIFO's read multiplexer joins the west island, 957 cells for 670): placement probe stopped on GRT-0228 (horizontal edge usage 65535 at gcell 159,374)"
rake-final-6,rake,final,0.233,0.000,0.044,0,,956085,"present RTL (1ec4c99: standard Q code, next-start copy in each finger): 11,147 flops (+234), 39,434 cells without buffers; CTS WNS and hold from the flow; global route overflow 0; 31.6 min at 8 threads"
yser_fld-route-29,yser_fld,detailed route,-0.187,-0.205,0.030,0,0,,"present RTL with the islands' second global placement (islands.tcl), scratch build with the rake views of 858b53e: probe overflow 0 (35 s); first global route 0 over capacity (3.17 m of wire against 6.69 m), 0 after repair; WNS and hold at global-route estimates; detailed route 0 violations in 646 s at 4 threads"
yser_fld-place-13,yser_fld,detailed placement,0.250,0.000,-0.514,0,,,"build of the present RTL (2358887) on rake-final-6: placement probe overflow 0, band 0, gap 0"
rake-signoff-13,rake,sign-off,0.436,,0.054,,0,1122800,"rake-final-6 at -j 4, 70 min: SIGNOFF FAIL, 25 passed; mutants 73.3% of all (22 of 30, at least 85), control 80%, survivors in the next-start copy, the commit age, the first-report flags and two registers without reset, on the workload run alone; record: 42,257 synthesized cells against 39,748 recorded; IR, DRC, LVS, timing pass; 134.08 mW"
rake-signoff-14,rake,sign-off,0.436,,0.054,,0,1122770,"rake-final-6 at -j 6 with the rake bench of b1be8a6 (workload, resets, reassign, assign, fctl), --record: SIGNOFF FAIL, 25 passed, failed only mutants: 80% of all (24 of 30, at least 85), control 80%; the next-start copy's two survivors now caught; left: finger 5's return_first and start_first, finger 2's commit age, finger 1's next_number and start_phase, finger 5's Walsh half-slot bit at a flush, two registers without reset; record renewed; 72 min"
yser_fld-final-1,yser_fld,final,0.193,0.000,0.070,0,0,,"mended build (2358887 on rake-final-6), 03:00 to 04:50: probe 0, global route 0 after repair, detailed route 21 min, 108 buffers at the rake's outputs, three timing-ECO passes (flow extraction: setup -0.306/hold -0.072 before the first, +0.193/+0.070 before the second and third), diodes at 108 rake pins and 66 gate pins; one net over its slew limit left (reset bypass NAND, 5.9 ns against 2.51), which no pass repairs; sign-off not run"
yser_fld-own-17,yser_fld,own checks,,,,,,,"yser_fld-final-1: utilization 52.27% (44.02% by cells), top layer 34,401 nets, xprop 10 outputs, scan shift 15,744 flops in chains of 3,935 to 3,937 (seed 1455261410), modes-xprop pass; flat timing, clock sample, strict antenna and hand-off SDC not run (they read sign-off's exports)"
yser_fld-signoff-17,yser_fld,sign-off,0.195,,0.070,,,,"partial run on yser_fld-final-1 (--only all but bench, coverage, mutants, gatesim, rtl, drc, record; -j 10): slack 36 of 36 (setup +0.195 slow, hold +0.070 func fast, +0.092 shift); electrical fails on the reset bypass net (5.819 ns against 2.507, both modes); clocks fails on u_smp_buf.select_e1[5] CLK at typical (191 ps against 150); IR 1.77% VDD, 1.50% VSS; placement, grid, macros, crossings, equiv, antenna, parasitics, corners, constrained, sdc, exceptions, power pass; lvs, routing and levels not ended when the session stopped"
rake-mutants-1,rake,sign-off,,,,,,,"--only mutants on the RTL with the extended assign and fctl cases (finger 5 tracking down one chip while a word is unread, finger 1's commit at half slot 4, finger 2's commit five chips before a start event): all 93.3% (28 of 30, at least 85), control 90% (18 of 20); caught now: finger 5's return_first and Walsh half-slot bit at a flush, finger 2's commit age, finger 1's next_number; left: term_i and the Walsh queue without reset, start_first and start_phase, none of which a legal input exposes; 13 min at -j 4"
yser_fld-final-2,yser_fld,final,0.199,0.000,0.070,0,0,,"mended build from the clock tree on with the leaf fix (9b7989b) and the timing ECO's free test_mode (6d3bb0f), on yser_fld-final-1's placement and rake-final-6, 06:38 to 07:59 at 8 threads: 422 registers join a nearby leaf, 72 split buffers, farthest register 92.5 um from its split buffer; global route 0 after repair, detailed route 0 violations in 17 min; 108 buffers at the rake's outputs; timing-ECO passes on the flow's extraction: setup -0.210/hold -0.063 before the first (123 buffers in 66 nets by repair_design), +0.193/+0.070 before the second, +0.199/+0.070 before the third; only pad pins over a slew limit; diodes at 108 rake pins and 67 gate pins"
yser_fld-signoff-18,yser_fld,sign-off,0.201,,0.070,,0,613171,"yser_fld-final-2 at -j 6, --record, 80 min: SIGNOFF FAIL, 28 passed; failed only levels (it read the rake's run of rake-signoff-14, which failed mutants); routing open on top_layer alone under yser_fld:routing:top_layer, the other 5 items pass; electrical 19 of 19 and clocks 13 of 13 (worst clock pin 64.94 ps at typical); hold +0.098 in shift; IR 1.76% VDD, 1.50% VSS; mutants 90.0% and 85.0%; gatesim 24 of 24; drc 3 of 3, lvs 27 of 27; bench runs 49 s; 180.9 mW"
rake-signoff-15,rake,sign-off,0.436,,0.054,,0,1122770,"rake-final-6 with the bench of 025e07a at -j 4, --record, 87 min beside the top's sign-off: SIGNOFF PASS, 27 passed; mutants 93.3% (28 of 30) and 90% (18 of 20); record unchanged"
yser_fld-extra-6,yser_fld,sign-off,,,,,0,,"kit's extra DRC rules on yser_fld-final-2's sealed GDS (--only drc, -j 3): drc 3 of 3, SIGNOFF PARTIAL; 81 min"
yser_fld-own-18,yser_fld,own checks,,,,,,,"yser_fld-final-2: utilization 52.22% (43.97% by cells), top layer 34,251 nets, scan shift 15,744 flops in chains of 3,935 to 3,937 (seed 68780340), rake 11,147 (seed 1428199185), xprop and modes-xprop, time base, reset bypass, strict antenna on both levels (0 findings; the top's at ANTENNA_JOBS=3 in 40 min), flat timing +0.201 setup, +0.070 hold func, +0.085 shift, rake edge +0.529/+0.116, sample clock insertion 2.580 to 3.162 ns and skew 0.581 ns at slow; every failing input fails; hand-off SDCs: rake's six and the top's two pass to 1 ps and load in sta, the bad inputs fail"
ci-1,ci,landing checks,,,,,,,"clean clone of 025e07a with the grouped scripts/ci.sh, THREADS=8, beside sign-off runs: 9 of 9 steps in 2,222 s (top-function 2,221 s, bench-bad 1,453 s, rake-function 393 s, flow group 481 s)"
yser_fld-signoff-19,yser_fld,sign-off,0.201,,0.070,,0,613171,"yser_fld-final-2 again at -j 8, --record, after rake-signoff-15 passed, 66 min: SIGNOFF OPEN, 29 passed; open only routing's top_layer under yser_fld:routing:top_layer (5 of 6 items pass); levels passes; every other figure as yser_fld-signoff-18"
rake-signoff-16,rake,sign-off,0.438,,0.030,,0,,"f17a58c rebuilt from an empty build/ with the routing rows keyed to top_layer, -j 6, --record: SIGNOFF PASS, 26 passed; lock not applicable (no lock beside the worktree at its start); layouts as release 1.1"
yser_fld-frozen-routing,yser_fld,sign-off,,,,,,,"--only routing on the frozen chip of the f17a58c rebuild (byte for byte release 1.1's) with the row keyed yser_fld:routing:top_layer: routing OPEN, 5 of 6 items pass, only top_layer open on its tool: row; 252 s"
yser_fld_eco-signoff-11,yser_fld,sign-off,0.171,,0.052,,0,659141,"f17a58c rebuild, pilot-filter chip byte for byte release 1.1's, row keyed yser_fld_eco:routing:top_layer, -j 6, --record, 61 min: SIGNOFF OPEN, 30 passed; routing 5 of 6, only top_layer open; lock, frozen 6 of 6, goals 5 of 5 (2758 added, 6 moved, 5865 rerouted), bench 17 of 17, gatesim 24 of 24, mutants 90%/85%, lvs, drc 3 of 3"
yser_fld_eco2-signoff-4,yser_fld,sign-off,0.171,,0.052,,0,659430,"f17a58c rebuild, decision-point chip, row keyed yser_fld_eco2:routing:top_layer, -j 6, --record, 75 min: SIGNOFF OPEN, 30 passed; routing 5 of 6, only top_layer open; lock, frozen 6 of 6, goals 5 of 5 (38 added, 0 moved, 87 rerouted), electrical 19 of 19, bench 17 of 17, gatesim 24 of 24, mutants 90%/85%, lvs 27 of 27, drc 3 of 3; 184.08 mW"
