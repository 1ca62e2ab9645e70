run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first-synthesis,mce_bank,synthesis,4,,,,,2549.8,7871,layout estimate; CONFLICT_DEPTH 8
first-synthesis,sculpin_mce,synthesis,-35,,,,,5154.1,26534,layout estimate with ideal clocks; mce_bank as a black box
crossings-trial,sculpin_mce,placement,,,,,,,,crossing check alone; partition slow view stood in for its other corners
first-placement,mce_bank,placement,57.9,0,-6.7,0,,,,ideal clocks and placement wires; hold not yet repaired; overflow from a trial global route
first-placement,sculpin_mce,placement,72.3,0,-6.4,0,,,,ideal clocks and placement wires; hold not yet repaired; overflow from a trial global route
memory-clock-pins,mce_bank,clock tree,26.1,0,9.8,,,1440.6,9026,memories on the nearest leaf; 667 hold buffers; placement wires
memory-clock-pins,mce_bank,clock tree,29.4,0,9.8,,,1430.4,8891,one BUFx6f a memory; 527 hold buffers; placement wires
memory-clock-pins,mce_bank,clock tree,39.4,0,10.1,,,1422.7,8750,one BUFx12f a clock pin; 391 hold buffers; placement wires
macro-pin-access,mce_bank,routing,,,,0,232,,,register files on the track grid; no extraction
macro-pin-access,mce_bank,routing,,,,0,130,,,M4 closed over the pin strip; no extraction
macro-pin-access,mce_bank,routing,72.8,0,-3.4,0,0,1431.4,8836,M4 strip and M5 over the pins closed; extracted
first-route,sculpin_mce,routing,22.4,0,10.2,0,0,4756.6,37849,design repair after global route added 5067 buffers
register-clock-shift,sculpin_mce,final,45.1,0,-62.5,0,0,4383.4,33146,flat timing of both levels; hold in shift at FF
register-clock-shift,sculpin_mce,final,45.2,0,7.0,0,0,4382.7,33240,flat timing; reg_clk tree delayed by 7 buffers
first-route,mce_bank,final,63.0,0,9.2,0,0,1440.7,8992,flow timing with extracted parasitics
first-route,sculpin_mce,final,88.4,0,10.4,0,0,4378.3,33233,flow timing; partitions by their routed views; flat 63.0 and 8.3
first-signoff,mce_bank,sign-off,58.1,0,6.4,0,0,1432.6,8838,run 1; sign-off figures; bench could not build; ports unbuffered
first-signoff,mce_bank,sign-off,43.9,0,11.0,0,0,1442.0,9000,run 2; IR drop 0.80% against 0.4%
first-signoff,mce_bank,sign-off,67.2,0,9.1,0,0,1440.7,8992,run 3; M5 and M6 straps at 2.7 um; IR drop 0.27%
first-signoff,sculpin_mce,sign-off,94.1,0,8.0,0,0,4378.3,33233,run 1; partitions by their views; IR drop 2.30% and 2.56% against 2.0%
first-signoff,mce_bank,sign-off,67.2,0,9.1,0,0,1440.7,8992,run 4; same DEF as run 3; recorded
first-signoff,sculpin_mce,sign-off,-75.5,-130.4,4.0,0,101,4379.1,33293,run 2; scan_out budget of 0 ps; M7 straps too wide; IR drop VSS 2.40%
first-signoff,sculpin_mce,sign-off,49.5,0,5.8,0,0,4402.9,33545,run 3; IR drop 1.66% and 1.61%; fails sdc (scan_out entry) and levels
first-signoff,sculpin_mce,final,42.5,0,10.6,0,0,4402.9,33545,flow; 3 bump rows; M7 at 2.7 um; M8 and M9 at 6 um; flat 42.5 and 1.6
first-signoff,mce_bank,sign-off,67.2,0,9.1,0,0,1440.7,8992,run 5; same DEF; every check passes but a stale pending row
first-signoff,mce_bank,sign-off,67.2,0,9.1,0,0,1440.7,8992,run 6; same DEF; SIGNOFF PASS
first-signoff,sculpin_mce,sign-off,49.5,0,5.8,0,0,4402.9,33545,run 5; same DEF as run 3; fails a stale pending row; sdc open
conflict-depth-16,mce_bank,synthesis,0,,,,,2702.7,8539,layout estimate; CONFLICT_DEPTH 16
conflict-depth-16,sculpin_mce,synthesis,-19,,,,,5184.0,26986,layout estimate; mce_bank as a black box
conflict-depth-16,sculpin_mce,routing,,,,0,14,,,M6 straps of the band 62 nm from u_bank1
conflict-depth-16,mce_bank,sign-off,69.2,0,9.2,0,0,1641.2,9880,recorded; IR drop 0.24%
conflict-depth-16,sculpin_mce,final,31.6,0,9.5,0,0,4477.8,33902,flow; partition grid halo 0.5 um; flat 31.6 and 4.4
conflict-depth-16,sculpin_mce,sign-off,39.9,0,6.3,0,0,4477.8,33902,recorded; IR drop 1.70% and 1.54%; fails a stale pending row
skid-depth,mce_bank,synthesis,-1,,,,,2712.4,8631,layout estimate; 13-entry skid
skid-depth,mce_bank,final,29.3,0,10.6,0,0,1640.3,9810,flow; die 75.600 x 75.600
skid-depth,sculpin_mce,final,35.5,0,9.5,0,0,4443.3,33317,flow; die 361.800 x 144.720; flat 29.3 and 6.1
release-1.0,mce_bank,sign-off,33.1,0,10.6,0,0,1640.3,9810,clean checkout of 04f94e4 with --release; SIGNOFF PASS; IR drop 0.26%
release-1.0,sculpin_mce,sign-off,65.2,0,5.3,0,0,4443.3,33317,clean checkout of 04f94e4 with --release; SIGNOFF PASS; IR drop 1.68% and 1.46%; flat 29.3 and 6.1
handoff-sdc,mce_bank,final,,,,,,,,hand-off SDC against the committed constraints at SS and FF; largest port slack difference 0.39 ps
handoff-sdc,sculpin_mce,final,,,,,,,,hand-off SDC against the committed constraints at SS and FF; largest port slack difference 0.74 ps; tolerance 1.0
lef-routing-trial,sculpin_mce,final,,,,0,0,,,top LEF in a scratch die; 636 signal pins routed; 0 opens; 0 shorts; 0 pins without access
skid-depth,mce_bank,,,,,,,,,bench stress and skid monitor on the RTL; peak 12 of 13 with a pop in the same cycle; 11 entries overflow
release-1.0.1,mce_bank,sign-off,33.1,0,10.6,0,0,1640.3,9810,clean checkout of dfc7f4f with --release; SIGNOFF PASS; IR drop 0.26%; DEF identical to 1.0
release-1.0.1,sculpin_mce,sign-off,65.2,0,5.3,0,0,4443.3,33317,clean checkout of dfc7f4f with --release; SIGNOFF PASS; IR drop 1.68% and 1.46%; flat 29.3 and 6.1; DEF identical to 1.0
outline-recovery,sculpin_mce,routing,35.0,0,10.7,11,0,4431.6,33013,1.1 outline 329.4 x 131.76 um; store between the descriptor macros; global route after repair; overflow of the first global route (4 edges after repair); router's own timer
release-1.1,mce_bank,sign-off,33.1,0,10.6,0,0,1640.3,9810,clean checkout of 71d7572 with --release; SIGNOFF PASS; IR drop 0.26%; DEF identical to 1.0
release-1.1,sculpin_mce,sign-off,80.2,0,9.9,11,0,4460.9,33398,clean checkout of 71d7572 with --release; SIGNOFF PASS; IR drop 1.80% and 1.53%; flat 29.4 and 10.6; die 43402 um2; band 35.5%; first global route overflow 11 edges
functional-eco-A,sculpin_mce_eco1,eco,-18.5,,10.3,242,0,,33765,whole cones; 1453 gates added 1231 removed; new cells at their pins' mean; router's own timer
functional-eco-B,sculpin_mce_eco1,eco,52.6,0,8.2,0,0,,33765,whole cones; new cells spread by the placer at density 0.5; start cells fixed through repair; sign-off logic and timing passed (+79.5/+8.4 before start cells were kept fixed)
functional-eco-C,sculpin_mce_eco1,eco,0.3,0,9.6,2,0,,33742,old D behind a select for cones over 30 gates; 366 gates added 80 removed
functional-eco-D,sculpin_mce_eco1,eco,16.4,0,10.3,1,0,4504.7,33741,as C at density 0.35; the one edge over lies where the 1.1 route overflowed; sign-off logic and timing +41.4/+10.5
release-1.2,mce_bank,sign-off,33.1,0,10.6,0,0,1640.3,9810,clean checkout of 7ccfab9 with --release in one run; SIGNOFF PASS; DEF efb9f3c3 as 1.0 to 1.1
release-1.2,sculpin_mce,sign-off,80.2,0,9.9,4,0,4460.9,33398,clean checkout of 7ccfab9 with --release in one run; SIGNOFF PASS; DEF 2618f2cb as 1.1
release-1.2,sculpin_mce_eco1,sign-off,41.4,0,10.5,1,0,4504.7,33741,clean checkout of 7ccfab9 with --release in one run; SIGNOFF PASS; DEF a042ad77; patch unchanged
spare-cells-A,sculpin_mce_eco2,spares,17.1,0,9.8,0,0,4573.4,34411,grid points kept or moved to the nearest free site; reach 24.4 to 26.2 um below the east descriptor memory; router's own timer
spare-cells-A,mce_bank_eco2,spares,29.3,0,10.6,0,0,1661.1,10018,grid points kept; reach 19.41 um at most; nothing to repair
spare-cells-B,sculpin_mce_eco2,spares,17.1,0,9.8,0,0,,34411,region joined only where its rows are nearest; reach 20.55 um (north-edge port buffers between c41 and c42)
spare-cells-C,sculpin_mce_eco2,spares,17.1,0,9.8,0,0,,34411,off-row points to the minimax point of their grid cell; reach 20.38 um
spare-cells-D,sculpin_mce_eco2,spares,17.1,0,9.8,0,0,,34411,off-row points to the nearest rows in four directions judged on grid points; reach 20.28 um
spare-cells-E,sculpin_mce_eco2,spares,17.1,0,9.8,0,0,4573.4,34411,eight directions with placed clusters counted by their farthest cell; reach 19.33 um
spare-cells-E,mce_bank_eco2,spares,29.3,0,10.6,0,0,1661.1,10018,as the top; reach 18.55 um; sign-off with --record SIGNOFF PASS; nets rerouted 38
spare-cells-F,sculpin_mce_eco2,sign-off,41.0,0,6.9,0,0,4573.4,34411,sign-off with --record failed clocks alone: slew 74.9 ps at TT at spare_c16_sdfh_1/CLK (51.6 um stub); hold 6.9 ps against 10.5 in 1.2
spare-cells-G,sculpin_mce_eco2,sign-off,,,,0,0,,34427,16 clock buffers for far spare flops; net and cell of one name stopped the netlist reader
spare-cells-H,sculpin_mce_eco2,sign-off,41.0,0,10.8,0,0,4575.1,34427,buffer nets renamed; sign-off with --record SIGNOFF PASS; cells added 686; nets rerouted 183
release-1.3,mce_bank_eco2,sign-off,33.1,0,10.6,0,0,1661.1,10018,clean checkout of 758ed38 with --release in one run; SIGNOFF PASS; DEF 23cc1815; cells added 208; nets rerouted 38
release-1.3,sculpin_mce_eco2,sign-off,41.0,0,10.8,0,0,4575.1,34427,clean checkout of 758ed38 with --release in one run; SIGNOFF PASS; DEF d0b86671; cells added 686; nets rerouted 183; IR drop 1.80% and 1.53%; flat 24.9 and 10.6
metal-eco-A,sculpin_mce_eco3,final,13.5,0,10.7,,0,4575.1,34427,the layout's final report; 22 touched nets routed on M1 to M5; select net from a NOR2xp33 at 316.1 ps of slew at SS against 320
metal-eco-B,sculpin_mce_eco3,sign-off,38.9,0,10.9,,0,4575.1,34427,BUFx4 drives the shared select (36.6 ps); sign-off with --record SIGNOFF PASS; cells added 0; nets rerouted 23; frozen 15 of 15
release-1.4,mce_bank_eco2,sign-off,33.1,0,10.6,0,0,1661.1,10018,clean checkout of 1e83dec with --release in one run; SIGNOFF PASS; DEF 23cc1815 as 1.3
release-1.4,sculpin_mce_eco3,sign-off,38.9,0,10.9,,0,4575.1,34427,clean checkout of 1e83dec with --release in one run; SIGNOFF PASS; DEF 827e16ab; cells added 0; nets rerouted 23; IR drop 1.80% and 1.53%; flat 21.1 and 10.6
grade-1,mce_bank,final,42.3,0,10.6,,0,1674.2,9984,1000 ps from the 1.4 copy with SLVT available; outline fixed at 1.4's; pins from the placer
grade-1,sculpin_mce,final,-10.8,-53.1,10.1,,0,4518.6,34348,desc_ready through two hold buffers; scan_out from RVT partition exits across 290 um
grade-2,sculpin_mce,final,6.8,0,8.6,,0,4516.9,34258,partition scan exits in SLVT; sign-off --only slack +13.7 and +8.3 at the top and +52.4 and +10.6 at the partition
grade-3,mce_bank,final,16.7,0,10.7,,0,1667.6,10002,the grade's copy; every pin from the routed 1.1 partition
grade-3,sculpin_mce,final,28.6,0,10.3,,0,4646.5,34547,the grade's copy; every pin from the routed 1.1 top; spare reach 22.41 um beside the descriptor memories
grade-4,sculpin_mce,final,28.6,0,10.3,,0,4648.1,34563,one spare cluster added (c51); reach 19.58 um for every kind
grade-5,mce_bank_1ghz,sign-off,23.2,0,10.7,,0,1667.6,10002,sign-off with --record SIGNOFF PASS (29); IR drop 0.28% and 0.26%; power 37.2 mW
grade-5,sculpin_mce_1ghz,sign-off,33.4,0,9.7,,0,4648.1,34563,sign-off with --record SIGNOFF PASS (30); IR drop 1.96% and 1.66%; power 179.3 mW; flat 16.7 and 10.7
release-2.0,mce_bank_1ghz,sign-off,23.2,0,10.7,,0,1667.6,10002,clean checkout of 7aa3356 with --release in one run; SIGNOFF PASS; DEF 2375c667
release-2.0,sculpin_mce_1ghz,sign-off,33.4,0,9.7,,0,4648.1,34563,clean checkout of 7aa3356 with --release in one run; SIGNOFF PASS; DEF b4b1db09; 1.1 DEFs efb9f3c3 and 2618f2cb
enqueue-mark,mce_bank,synthesis,0,,,,,2713.9,8633,layout estimate at 1000 ps; the grade's copy with the enqueue mark at seven; 8568 cells and 2710.0 um2 at two
repairs-1,mce_bank_1ghz,sign-off,34.9,0,9.9,,0,1665.8,10029,refill; reset and enqueue repairs; DEF 6705ffe3; SIGNOFF PASS (29) with --record; IR drop 0.28% and 0.26%; power 37.2 mW
repairs-1,sculpin_mce_1ghz,final,3.8,0,10.0,,0,4701.8,35312,refill; reset and enqueue repairs; DEF 1ce3c287; sign-off failed crossings: rst_n through an OA222 with the consensus term into 1614 pins
repairs-2,sculpin_mce_1ghz,final,-8.0,-8.0,9.4,,0,4614.0,34284,reset bypass from kit cells; DEF 571d0072; scan_in[6] to the SI of a reg_clk flop 250 um away
repairs-3,sculpin_mce_1ghz,final,-2.2,-2.2,7.9,,0,4657.2,34803,scan entry through a clk flop; DEF 2e36967b; the ECO's small slew buffers on the entry net of scan_in[7]
repairs-4,sculpin_mce_1ghz,sign-off,38.1,0,7.0,,0,4657.7,34807,second ECO round on extracted wires (flow +30.5); DEF 2c7c8b47; SIGNOFF PASS (30) with --record; IR drop 1.96% and 1.67%; power 179.3 mW; flat 22.7 and 8.0
release-2.0.1,mce_bank_1ghz,sign-off,34.9,0,9.9,,0,1665.8,10029,clean checkout of 503e9ce with --release in one run; SIGNOFF PASS (30); DEF 6705ffe3
release-2.0.1,sculpin_mce_1ghz,sign-off,38.1,0,7.0,,0,4657.7,34807,clean checkout of 503e9ce with --release in one run; SIGNOFF PASS (31); DEF 2c7c8b47; 1.1 DEFs efb9f3c3 and 2618f2cb
