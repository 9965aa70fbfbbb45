run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
holes_6,2026-12-24,ec167d1+,rau_part,synth,,,,,,264438,14054,HOLES=6 trial from a package copy; cells are logic cells (buffers and ties aside)
holes_8,2026-12-24,ec167d1+,rau_part,synth,,,,,,289990,15319,HOLES=8 (committed value)
holes_10,2026-12-24,ec167d1+,rau_part,synth,,,,,,314139,16580,HOLES=10 trial; nearest 16000
holes_12,2026-12-24,ec167d1+,rau_part,synth,,,,,,339579,17787,HOLES=12 trial
part_synth_modules,2026-12-24,84acaf9+,rau_part,synth,,,,,,298428,16331,ABC per module then flatten; deepest cone 56 levels
part_synth_flat,2026-12-24,d030659+,rau_part,synth,,,,,,292930,15866,flatten before ABC; deepest cone 41 levels; kept
part_place_1,2026-12-24,84acaf9+,rau_part,place,-2.545,-441.959,-0.515,,,404631,22972,outline 1312.8 x 937.4 from 18% growth; no repair_timing; 64.2% at placement
part_place_2,2026-12-24,84acaf9+,rau_part,place,-0.908,-74.673,-0.459,,,407746,23083,scan area counted (outline 1376.2 x 982.8); repair_timing before legalization
part_place_3,2026-12-24,d030659+,rau_part,place,-0.901,-90.770,-0.438,,,406560,23077,flat synthesis; 23 rebuffer cells in a row on the worst path
part_repair_skipbuf,2026-12-24,d030659+,rau_part,place,-1.150,-135.230,,,,,,repair_timing -skip_buffering on the part_place_3 database (experiment)
part_repair_unchain,2026-12-24,d030659+,rau_part,place,-0.850,-99.080,,,,,,24 chained rebuffers removed and repaired again (experiment)
part_place_4,2026-12-24,d030659+,rau_part,place,0.250,0.000,-0.425,,,396238,21689,new hole-loop RTL; legalize then repair; scan_en net unbuffered (99 ns slew)
part_place_5,2026-12-24,ec167d1+,rau_part,place,0.081,0.000,-0.358,,,400180,22211,scan_en freed for the whole stage with an input delay; slew and cap margins 10%
part_order_trial,2026-12-24,ec167d1+,rau_part,place,-0.068,-0.243,-0.358,,,400175,22211,same inputs as part_place_5 with repair before legalization (experiment)
part_place_6,2026-12-24,ec167d1+,rau_part,place,0.089,0.000,-0.461,,,400422,22306,scan_en and test_mode freed only for repair_design; no electrical violation
top_place_1,2026-12-24,ec167d1+,rau_top,place,-9.327,-4619.564,-9.811,,,485069,28798,partition view from the bare clock net (14.4 ns tree delay)
top_place_2,2026-12-24,ec167d1+,rau_top,place,0.105,0.000,-0.674,,,480783,28688,partition view with a quick tree (2.3 to 2.7 ns); test_mode net unbuffered
top_place_3,2026-12-24,ec167d1+,rau_top,place,0.105,0.000,-0.674,,,480838,28691,test_mode freed for repair; no electrical violation; east strip 250 um
top_place_4,2026-12-24,ec167d1+,rau_top,place,0.189,0.000,-0.659,,,482594,28704,east strip 200 um as planned; die 1610.4 x 4585.1
part_place_7,2026-12-24,d0cefbf+,rau_part,place,0.103,0.000,-0.532,,,417180,23144,HOLES=9; outline 1381.4 x 986.6; chains 987 each
top_place_5,2026-12-24,d0cefbf+,rau_top,place,0.155,0.000,-0.704,,,481103,28570,on the HOLES=9 partition view; die 1626.2 x 4630.5
top_place_6,2026-12-24,aaa6c07+,rau_top,place,0.343,0.000,-0.600,,,481495,28628,TOP_CHAINS=4: top chains 4 x 1059 against the partition's 987 (within 10%)
part_groute_trial,2026-12-24,0612d82,rau_part,groute,,,,359,,,,global route by hand on part_place_7; overflow at the macro column's west edge and channel mouths (runs/part_groute_trial.rst)
part_groute_1,2026-12-25,e83ad3b+,rau_part,groute,,,,389,,,,first flow global route after the tree; 40 um channels; window straps every 20 um; adjustments 0.65/0.5/0.15
part_groute_2,2026-12-25,e83ad3b+,rau_part,groute,,,,201,,,,50 um channels and window straps every 40 um (trial)
part_cts_1,2026-12-25,e83ad3b+,rau_part,cts,0.075,0.000,0.044,,,464214,25065,outline 1428.96 x 1020.60 from 32% growth; 60.48 um channels; 54.1%
part_groute_3,2026-12-25,e83ad3b+,rau_part,groute,,,,259,,,,on part_cts_1 with adjustments 0.65/0.5/0.15
part_groute_4,2026-12-25,e83ad3b+,rau_part,groute,,,,151,,,,adjustments 0.5/0.35/0.1 (trial)
part_groute_5,2026-12-25,e83ad3b+,rau_part,groute,,,,219,,,,adjustments 0.5/0.35/0.1 with placement density 0.55 (trial)
part_groute_6,2026-12-25,e83ad3b+,rau_part,groute,,,,3,,,,adjustments 0.45/0.25/0 (trial)
part_groute_7,2026-12-25,e83ad3b+,rau_part,groute,,,,0,,,,adjustments 0.4/0.2/0 and 100 congestion iterations
top_cts_1,2026-12-25,e83ad3b+,rau_top,cts,,,-2.380,,,,,partition clock muxes placed by the placer; 5.5 ns unbuffered wire to u_part3/clk; hold repair ran out of buffers
top_cts_2,2026-12-25,e83ad3b+,rau_top,cts,0.076,0.000,-0.248,,,528549,30850,partition clock muxes moved to the partitions' clock pins; latency 2.5 to 7.9 ns (trial on the placed partition's views)
top_cts_3,2026-12-25,335dce9+,rau_top,cts,-0.225,-0.496,-0.006,,,532421,31122,delay-buffer derate 0; 54 delay buffers still inserted; latency 2.6 to 7.8 ns
top_groute_0,2026-12-25,335dce9+,rau_top,groute,,,,198,,,,on top_cts_3; core clock branch nets across partition 0 (trial on the placed partition's views)
top_cts_4,2026-12-25,335dce9+,rau_top,cts,-0.207,-0.243,0.037,,,542440,31802,hard blockages in the column's channels; 60 um shared egress channel (trial on the placed partition's views)
top_groute_1,2026-12-25,335dce9+,rau_top,groute,0.159,0.000,0.045,0,,548497,32220,no overflow; hold buffers 6.8% (trial on the placed partition's views)
part_droute_1,2026-12-25,f16b369,rau_part,droute,,,,,389,,,stopped after 15 of at most 64 iterations; Metal5 shorts over the macro column (runs/part_droute.rst)
top_droute_1,2026-12-25,f16b369,rau_top,droute,,,,,0,,,six threads; 231 antenna nets after routing (placed partition's views)
top_antenna_1,2026-12-25,f16b369+,rau_top,antenna,,,,,0,,,three rounds of diodes and detailed route: 231 then 14 then 3 then 0 nets over the ratio (placed partition's views)
top_signoff_trial,2026-12-25,fadbe96+,rau_top,signoff,-0.657,,-3.649,,0,,,signoff --only timing and layout groups on the placed partition's views; shift hold unrepaired (runs/top_signoff_trial.rst)
part_droute_2,2026-12-25,fadbe96,rau_part,droute,,,,,836,,,capped at 10 iterations for a first dirty layout; 38 antenna nets left (no repair rounds)
part_final_1,2026-12-25,fadbe96,rau_part,final,-1.716,-18.046,-0.182,,836,471739,25681,on part_droute_2 (dirty); OpenRCX slow corner; GDS and three views written
part_groute_8,2026-12-25,c03bb9d+,rau_part,groute,,,,,,,,hand-run on part_cts_1 with Metal4 0.9 and Metal5 0.3 reserved over the macros; still in extra congestion iterations at 46 of 100; stopped (runs/part_route_strip.rst)
part_groute_9,2026-12-25,c03bb9d+,rau_part,groute,-0.293,-13.439,0.008,0,,479887,26137,trial strip60: column 60 um in from the east edge; first route 0 overflow after 4 extra iterations; capacitance x1.12 at slow
part_cts_2,2026-12-25,fafe457,rau_part,cts,0.054,0.000,0.048,,,468585,25420,strip; clock pin buffer after the tree; hold with scan_en free; 0.75% hold buffers
part_groute_9b,2026-12-25,fafe457+,rau_part,groute,,,,,,,,adjustments 0.65/0.5 on Metal2/Metal3 and 0.15 above: still in extra congestion iterations at 68 of 100; stopped
part_groute_10,2026-12-25,fafe457+,rau_part,groute,,,,92,,,,Metal4 Metal5 TopMetal1 kept 15% in reserve: 92 overflowed edges at the column's west end; stopped
part_groute_11,2026-12-25,fafe457,rau_part,groute,-0.077,-1.171,-0.042,0,,472345,25675,no reserve above Metal3 (as part_groute_9); 55.1% utilization
part_droute_3,2026-12-25,fafe457,rau_part,droute,,,,,1938,,,on part_groute_11 (strip inside the old outline); 17043 8249 8773 2869 2402 2256 2077 1993 1938 markers after iterations 0 to 8; stopped
part_groute_12,2026-12-25,fafe457+,rau_part,groute,-0.430,-23.378,0.006,0,,,25230,outline widened by the 60 um strip (1488.96 x 1020.60); Metal4 capacity over the macros wrapped negative (GRT-0053 -14672%)
part_droute_4,2026-12-25,fafe457+,rau_part,droute,,,,,8287,,,on part_groute_12; 17812 11747 14170 8287 after iterations 0 to 3; stopped for the wrapped Metal4 capacity
part_groute_13,2026-12-25,fafe457+,rau_part,groute,-0.373,-23.712,0.041,0,,466831,25276,widened outline; Metal5 alone reserved over the macros; 50.8% utilization
part_droute_5,2026-12-25,cab4377,rau_part,droute,,,,,10671,,,on part_groute_13; 16897 10671 after iterations 0 and 1; stopped to cap the route at 10 iterations in time
part_droute_6,2026-12-25,cab4377,rau_part,droute,,,,,4143,,,on part_groute_13; capped at 10 iterations: 16897 10671 11797 5665 5161 4883 4713 4456 4374 4238 then 4143; nearly all over the window macros
part_final_2,2026-12-25,f405ed0,rau_part,final,-0.296,-6.152,0.201,,4143,466831,25276,on part_droute_6 with no antenna round and no ECO; extracted with capacitance x1.12; outline 1488.96 x 1020.60 um; 50.8%
top_cts_5,2026-12-25,cab4377,rau_top,cts,0.055,0.000,0.043,,,535872,31394,on the partition's early abstract; test clocks: AHB tree +7 delay cells; forwarded phases 4 4 5 6 6 cells; phase 4 input hold -0.706 ns left
top_groute_2,2026-12-25,cab4377,rau_top,groute,-0.190,-1.977,-0.143,0,,542255,31727,die 1733.76 x 4785.48 um
top_droute_2,2026-12-25,cab4377,rau_top,droute,,,,,0,,,22432 9824 9585 371 4 1 1 0 markers; antenna 0 nets after 2 rounds
top_final_1,2026-12-25,cab4377,rau_top,final,-0.302,-0.631,0.045,,0,545674,32181,after the ECO (84 cells added, 586 nets routed again, 0 markers); 31.6%
part_signoff_1,2026-12-25,cab4377,rau_part,signoff,-0.296,,-0.011,,,466830,,signoff FAIL: gatesim (bench), structure (unread test_mode), slack, electrical, record; open routing, antenna, drc, lvs; power 19.76 mW; IR judged 0.156%
top_signoff_1,2026-12-25,cab4377,rau_top,signoff,-0.302,,-4.172,,,545674,,stopped by the out-of-memory killer in DRC; slack, clocks, electrical, antenna (17 ECO nets), ir (3.90% VDD), macros (abstract LEF) failed or open; power, routing, crossings, equiv passed
part_droute_m4obs,2026-12-25,cab4377+,rau_part,droute,,,,,4430,,,trial: Metal4 obstruction over the window macros; 15977 8931 10510 4922 4630 4573 4501 4430 after iterations 0 to 7 (part_droute_6: 16897 10671 11797 5665 5161 4883 4713 4456); stopped at the session's end
part_signoff_2,2026-12-25,aed4442,rau_part,signoff,-0.296,,-0.011,,,466831,,signoff run --record: SIGNOFF OPEN, 23 passed, open routing antenna drc lvs slack electrical (all in signoff/pending); runs/signoff.csv written
part_cts_6,2026-12-25,f8c2b36+,rau_part,cts,-0.761,-7.205,0.048,,,466361,25229,channels hold only the macros' own cells; a chain of 36 rebuffer cells on u_holes.fresh -> load_last added 3.8 ns
part_cts_7,2026-12-25,8f331a2,rau_part,cts,0.053,0.000,0.048,,,466056,25187,setup repair removes its rebuffer chains (42 cells) and repairs again; 50.7%
part_groute_14,2026-12-25,8f331a2,rau_part,groute,-0.473,-37.755,-0.126,0,,469057,25380,Metal4 obstructed over the window macros; in-column macro crossings 63 / 86 / 85 over macros 0 to 2 (93 / 179 / 142 before)
part_droute_7,2026-12-25,8f331a2,rau_part,droute,,,,,1071,,,on part_groute_14; 15541 6913 7239 1736 1401 1345 1326 1298 1246 1201 1071 after iterations 0 to 10; stopped
part_groute_15,2026-12-25,12c3431,rau_part,groute,-0.539,-38.926,-0.116,0,,473722,25695,Metal4 and TopMetal1 obstructed over the window macros; TopMetal1 demand 1404 (10076); 51.5%
top_groute_3,2026-12-25,8f331a2,rau_top,groute,,,,54,,,,Metal4-to-TopMetal2 stacks every 42 um on every strap; overflow beside the egress macros at the strap columns; stopped
top_groute_4,2026-12-25,8f331a2+,rau_top,groute,,,,72,,,,stacks on straps over 500 um only; overflow in the egress macros' shared channel (60 um)
top_groute_5,2026-12-25,8f331a2+,rau_top,groute,,,,28,,,,no Metal5 reserve over the SRAMs; still in the shared channel
top_cts_6,2026-12-25,12c3431,rau_top,cts,-0.258,-0.258,0.045,,,533818,31179,80 um shared channel; SRAM clocks then moved to the register tree (egress read path -0.087 ns after the move)
top_groute_6,2026-12-25,12c3431,rau_top,groute,0.106,0.000,0.009,0,,539799,31479,die 1733.76 x 4804.38 um; 30.7%
part_droute_8,2026-12-25,12c3431,rau_part,droute,,,,,0,,,on part_groute_15; converged in 13 iterations (16733 6592 6835 507 140 81 28 19 17 17 15 15 0 ) in 3262 s on 7 threads
top_droute_3,2026-12-25,12c3431,rau_top,droute,,,,,0,,,on top_groute_6; converged in 9 iterations (22366 9364 9001 505 15 4 2 2 0 ) in 2522 s on 7 threads
top_eco_3,2026-12-25,46154e3+,rau_top,final,-3.790,-1322.280,0.181,,0,542304,31896,ECO with repair_design on the extracted wires: buf_1 fanout cells driving up to 392 fF; before the ECO -0.259 ns; repair_design taken out
part_antenna_1,2026-12-25,12c3431,rau_part,antenna,,,,,8,,,three rounds: 43 then 6 nets repaired; 3 nets over the ratio left; 8 markers left all on net8156 (Metal4 at the south edge of macro 1 against its VDD rail and the obstruction)
part_eco_1,2026-12-25,fadd414,rau_part,eco,,,,,4,,,extracted before the ECO -0.443 / -21.267 ns setup and -0.059 ns hold; 17 hold cells; route ended with 4 markers; its antenna rounds still routing after 40 min and stopped; ECO_REPAIR 0 for the partition
part_final_3,2026-12-25,fadd414+,rau_part,final,-0.443,-21.267,0.063,,8,474375,25815,antenna stage's database (no ECO); 51.6%; the routed LEF's obstructions cover the whole die (0 to 1028.16 um) against the early abstract's 3.15 to 1025.01 um
top_final_2,2026-12-25,fadd414,rau_top,final,-0.189,-0.432,0.181,,0,542188,31882,after the ECO (17 cells, 170 nets routed again, 0 markers, 0 antenna nets after its rounds); 30.8%; built on the partition's early abstract
top_signoff_2,2026-12-25,4cb6c4f,rau_top,signoff,-0.189,,-0.382,,,542190,,signoff run --only (all but lock design bench coverage mutants drc lvs levels goals faults record rebuilt frozen): SIGNOFF FAIL; passed structure crossings equiv grid power (53.75 mW) ir (VDD 0.75% VSS 0.67% at the worst node) antenna sdc constrained exceptions gatesim rtl; routing (one VDD-VSS short on TopMetal1) slack clocks (port skew 1.083 ns) electrical macros open
part_signoff_3,2026-12-25,4cb6c4f,rau_part,signoff,-0.443,,-0.056,,0,474370,,signoff run --record: SIGNOFF FAIL with the pending list of its start; 22 passed incl. drc (the kit's deck finds nothing), ir (judged 0.096%), power 19.65 mW, mutants, bench, coverage; open routing and lvs (one short of net8156 with VDD), antenna (3 nets), slack, electrical; clocks failed (clock-pin slew 234 ps at typ on 4 pins, now in signoff/pending); runs/signoff.csv rewritten
top_pdn_5,2026-12-25,46a53b1+,rau_top,pdn,,,,,,,,grid stacks copy the smallest via of each kind at a strap and keep 3 um from the other net: 124 on VDD and 171 on VSS; no VDD shape overlaps a VSS shape on Metal4 to TopMetal2
top_groute_7,2026-12-25,46a53b1+,rau_top,groute,-1.510,-7.243,-0.284,0,,542315,31668,first port-clock balancing took nets of the AHB clock's tree too and moved an egress register to hclk (eg_tready to record_out_ptr then a bus crossing); stopped at detailed route
top_groute_8,2026-12-25,46a53b1+,rau_top,groute,0.025,0.000,-0.393,0,,541285,31616,port clocks balanced on the register tree alone (66 leaves moved; 0.220 ns from the mean at the placement estimate); hold -0.393 ns at the fast corner on a scan path between two egress registers; 30.8%
top_droute_4,2026-12-25,cc48539,rau_top,droute,,,,,0,,,on top_groute_8; converged in 8 iterations (22932 9917 9104 511 14 3 3 0) in 2677 s on 8 threads
part_eco_2,2026-12-25,cc48539,rau_part,eco,-0.163,-2.812,0.047,,0,474974,25836,first ECO of this pass (one round): 12 drivers stronger; setup repair by sizing -0.443 -> +0.052 on the antenna stage's parasitics; 13 hold cells; net8156 and the 3 antenna nets routed again with Metal5 held off macro 1 beside the short: 0 markers; 0 antenna nets after one round; signoff --only (part_s5_check): setup -0.163 ns (56 endpoints) after the route; hold met; 11 slew misses at macro inputs (0.807 ns); 1 clock pin 202 ps at typ; one hold cell at 313 fF
top_antenna_2,2026-12-25,cc48539,rau_top,antenna,,,,,0,,,three rounds on top_droute_4: 216 then 4 then 1 nets over the ratio; 0 left; 1378 s
top_final_3,2026-12-25,6fdaed4,rau_top,final,0.069,0.000,0.170,,0,546798,32218,after the shift-mode hold sessions (63 cells at slow from -0.405 ns, 125 at fast from -0.089 ns) and two ECO rounds (first: 9 loads buffered incl. the egress macros' read data, 3 drivers stronger, 423 nets routed again, 0 markers, 0 antenna nets; second: 2 nets); 31.1%
part_eco_3,2026-12-25,6fdaed4+,rau_part,eco,,,,,0,,,two ECO rounds on part_antenna_1: first 18 macro inputs buffered 12 drivers stronger 1 clock pin moved 16 hold cells setup repair +0.052 on its parasitics 234 nets routed; its antenna rounds left 18 markers (shorts at macro 1's south edge) and 3 antenna nets; second round 5 nets routed with Metal5 held off beside each marker 40 nets 0 markers 0 antenna nets
part_final_4,2026-12-25,6fdaed4+,rau_part,final,-0.274,-12.342,0.212,,0,475625,25905,after part_eco_3; 51.7%; signoff --only (part_s5_check2): routing antenna clocks pass; setup -0.274 ns (120 endpoints); hold +0.045 ns; 2 slew misses (0.602 ns at A_DIN[20]) and 1 capacitance miss (316 fF)
top_port_clocks_1,2026-12-25,6fdaed4+,rau_top,eco,,,,,0,,,routed top after top_antenna_2: mean clk arrival 4.953 ns at the slow corner; target 4.853; 84 leaves moved in one pass; 8 tree buffers removed; 48 nets routed; 0 markers
top_eco_4,2026-12-25,6fdaed4+,rau_top,eco,,,,,0,,,after top_port_clocks_1 and the shift-mode hold sessions (placed and routed in their own sessions); first round: 9 loads buffered 3 drivers stronger 4 hold cells setup -0.548 -> -0.243 ns 102 nets routed 0 markers 0 antenna nets; second round: 68 hold cells setup -0.942 ns left (egress buffer 1 read into its BIST capture flops) 180 nets routed 0 markers 0 antenna nets
top_final_4,2026-12-25,6fdaed4+,rau_top,final,-0.935,-9.199,0.064,,0,550122,32404,after top_eco_4; worst path egress buffer 1 A_DOUT[7] into mbist_egress1_q[7]: the SRAM's clock stays on a late leaf (6.33 ns) while the capture flops' leaf moved with the port registers to 4.33 ns; 31.3%
part_signoff_4,2026-12-26,6fdaed4+,rau_part,signoff,-0.274,,0.045,,0,475625,,signoff run --record on part_final_4: SIGNOFF OPEN; 27 passed incl. drc lvs routing antenna clocks ir (judged 0.094%) power (19.72 mW) bench coverage mutants gatesim; open slack (setup -0.274 ns, 120 endpoints) and electrical (2 slew misses 0.602 ns at macro inputs, 1 capacitance miss 316 fF); runs/signoff.csv rewritten
own_checks_5,2026-12-26,16051e2,both,checks,,,,,,,,on part_final_4 and top_final_4: scan_shift PASS (20 chains 987 to 1059 flops 2154 shifts); bist_gate PASS (19 macros; planted bad read in macro 9 detected); layout_measures PASS (partition utilization 51.55% channel max 41.58 um hold cells 1.448% partition skew 0.447 ns slow; top hold 4.852% top skew 1.787 ns slow latency 4.683 to 6.471 ns); tm2_spacing PASS (partition none; top 45 wide lines 0 violations)
ci_5,2026-12-26,a66cb6c,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: ci: 9 passed 0 failed in 15.9 min
flat_timing_5,2026-12-26,16051e2,both,checks,-0.935,,-0.176,,,,,flat_timing FAIL on part_final_4 inside top_final_4 (8 sessions, every net annotated): setup -0.935 ns func and bist slow (egress buffer 1 A_DOUT[7] into mbist_egress1_q[7]); hold -0.129 ns func and bist slow and -0.053 ns fast (u_part0/dr_data into u_merge.in_data); hold -0.176 ns shift and capture slow and -0.107 ns fast (eg_tready into u_egress.beat_valid); the same misses as the top's sign-off views
antenna_strict_5,2026-12-26,16051e2,rau_top,checks,,,,,244,,,scripts/antenna_strict.sh on top_final_4's GDS: FAIL markers=244 worst_ratio=4474.5 gates_above_200=56 gates_above_220=48 other_markers=0; worst on Metal4 and Metal5 at x 1520.3 um (the partitions' input pins on their east edge); 1535 s
top_signoff_3,2026-12-26,fddf0ec,rau_top,signoff,-0.935,,-0.176,,0,550122,,signoff run --record -j 3 on top_final_4 (first top run with DRC and LVS to completion; 5,507 s): SIGNOFF FAIL; 24 passed incl. drc (the kit's main and extra rules) lvs routing antenna macros grid power (132.55 mW with the four partitions) bench coverage mutants gatesim equiv rtl sdc; open slack clocks (port skew 1.078 ns) electrical levels (the partition's run is OPEN); failed ir (VDD 1.129%) and goals (ir_drop_judged 1.41), now in signoff/pending; runs/signoff.csv rows for rau_top written
top_shift_power_3,2026-12-26,daa561d,rau_top,signoff,,,,,,,,shift variant --only power ir on top_final_4: 92.55 mW on the shift run; drop 0.608% VDD and 0.533% VSS (passes 1%); the run ends FAIL only because the pending row rau_top:ir of the functional run does not fail here
part_shift_power_4,2026-12-26,6fdaed4+,rau_part,signoff,,,,,,,,shift variant --only power ir on part_final_4: 9.95 mW; drop 0.020% VDD and 0.019% VSS; SIGNOFF PARTIAL
ci_6,2026-12-26,daa561d,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: ci: 9 passed 0 failed in 14.2 min
top_port_clocks_trial_6,2026-12-26,81bc248+,rau_top,eco,,,,,0,,,two-pass port-clock trial on top_final_4's antenna database (each pass on the extraction of the one before; a net takes one moved leaf a pass; leaves that stay move their port registers one by one): after pass 1 (62 leaves) 228 of 317 port registers over 0.5 ns (4.387 to 6.461 ns; mean 5.025); after pass 2 (45 leaves 16 registers) 181 over (4.520 to 6.363; mean 5.008); the one-pass database of top_final_4 measured the same way: 124 over (4.761 to 6.341; mean 4.950). The moved leaves load the upper branch (clkbuf_3_4_0 to clkbuf_7_66_0 at 0.19 to 0.21 ns a level), which slowed; not taken
ci_7,2026-12-26,c4208fe,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: ci: 9 passed 0 failed in 15.7 min
part_eco_4,2026-12-26,81bc248,rau_part,eco,,,,,14,,,two ECO rounds with ECO_SETUP_MARGIN 0.35 and ECO_MACRO_INPUT_SLEW 0.55 on part_antenna_1: round 1 44 macro inputs buffered 12 drivers stronger 16 hold cells setup +0.176 ns on its parasitics (136 sized 113 pin swaps) 61 cells 497 nets 0 markers 2 antenna nets; round 2 3 macro inputs 7 hold cells setup +0.210 (22 sized 80 swaps) 10 cells 80 nets 14 markers (Metal5 wires of 5 untouched nets under the round's new obstructions at macro 1's south edge)
route_clean_1,2026-12-26,ff985df,rau_part,eco,,,,,12,,,routing clean-up by routing the 5 nets of part_eco_4's markers again: 12 markers after 30 iterations (net7484 onto macro 1's VSS rail on Metal4); stopped
route_clean_2,2026-12-26,fcff0bd,rau_part,eco,,,,,0,,,routing clean-up removing the 2 ECO obstructions under part_eco_4's markers: 0 markers 0 antenna nets; 249 s
part_final_5,2026-12-26,fcff0bd,rau_part,final,-0.297,-10.010,0.215,,0,476456,25921,after route_clean_2; 51.8%; worst path u_holes.fresh into ev_alloc_gen through a sg13g2_nand3_1 driving 81 fF
part_s6_check,2026-12-26,fcff0bd,rau_part,signoff,-0.297,,0.051,,0,,,signoff --only slack electrical clocks routing antenna ir goals on part_final_5: electrical clocks routing antenna ir (0.094% judged) goals pass; setup -0.297 ns (117 endpoints 10.01 ns in all); the pending row rau_part:electrical no longer fails and is removed
eco_annotation_1,2026-12-26,fcff0bd,rau_part,eco,,,,,,,,setup repair as the ECO's on eco_first.odb with its extraction: 0 partially unannotated drivers before and 157 after (83 pin swaps), repair reads -0.40 -> +0.145 ns; with -skip_pin_swap annotation whole and -0.366 ns (116 sized; the path's sg13g2_nand3_1 has no stronger cell); with buffering RSZ-0074 at once
top_pdn_6,2026-12-26,81bc248,rau_top,pdn,,,,,,,,grid with TopMetal1 straps under the east strip's TopMetal2 straps: 124 VDD and 171 VSS Metal4-to-TopMetal2 stacks; 8 VDD and 12 VSS via6 arrays of the partition grid's kind (1021 um) at the partitions' spans outside every block
top_place_7,2026-12-26,81bc248,rau_top,place,0.131,0.000,-0.677,,,490296,29081,on top_pdn_6; 27.9%
top_cts_7,2026-12-26,81bc248,rau_top,cts,-0.258,-0.258,0.045,,,533818,31179,tree test clocks and macro clocks as before; 30.4%
top_groute_9,2026-12-26,81bc248,rau_top,groute,-0.034,-0.034,-0.008,0,,544937,32332,732 diodes beside the partitions' inputs before the first global route (max displacement 14.8 um); no overflow; 31.0%
top_droute_5,2026-12-26,81bc248,rau_top,droute,,,,,0,,,on top_groute_9; 16438 9576 9586 516 30 0 violations at the end of each iteration; 2542 s on 8 threads
top_antenna_3,2026-12-26,81bc248,rau_top,antenna,,,,,0,,,three rounds on top_droute_5: 234 then 9 then 2 antenna violations; 0 nets left; 1685 s
top_port_clocks_2,2026-12-26,fcff0bd,rau_top,eco,,,,,0,,,on top_antenna_3 with the routed partition views: mean clk 4.883 ns; target 4.783; 82 leaves moved and 2 kept by the setup-slack guard (leaf_35 and leaf_13); 9 tree buffers removed; 48 nets routed; 0 markers; 769 s
top_eco_5,2026-12-26,fcff0bd,rau_top,eco,,,,,0,,,two rounds on top_port_clocks_2 with the routed partition views: round 1 1 macro input buffered 1 driver stronger 6 loads buffered 122 hold cells setup -0.605 -> -0.339 ns (mbist_egress1_q[7]: egress buffer 1's clock at 6.04 ns and the capture leaf moved to 4.81) 129 cells 324 nets 0 markers 0 antenna nets; round 2 5 hold cells setup -0.591 -> -0.171 ns 5 cells 35 nets 0 markers 0 antenna nets
top_test_hold_2,2026-12-26,fcff0bd,rau_top,eco,,,,,0,,,scan-test hold after the ECO rounds, one corner a session: slow 36 cells 72 nets; fast 84 cells 168 nets; 0 markers; 0 antenna nets; 679 s and 609 s
top_final_5,2026-12-26,fcff0bd,rau_top,final,-0.342,-12.060,0.065,,0,551434,32986,after top_test_hold_2 and route_clean (no marker); 31.4%; hold buffers 4.24% of cell area
top_s6_check,2026-12-26,fcff0bd,rau_top,signoff,-0.342,,0.009,,0,,,signoff --only slack clocks electrical ir goals routing antenna on top_final_5: routing antenna pass; ir passes (VDD 0.758% at wire15859 (1537.2 3779.49) um; VSS 0.601%); goal ir_drop_judged 0.947; hold met everywhere; setup -0.342 ns (87 endpoints; cfg_timeout[7] into u_timeouts.age[4]); port skew 0.884 ns slow (53 of 324) and 0.521 typ (1); 1 capacitance miss 67.03 fF at egress buffer 1 A_DOUT[59]; the rows rau_top:ir and rau_top:goals no longer fail and are removed
make_signoff_6,2026-12-26,2cd464d,both,signoff,,,,,,,,make signoff as one command in the working build (every stage current): signoff: 12 passed 2 failed; part_signoff OPEN (28 passed; open slack) top_signoff killed when its DRC (KLayout 25 GB) ran the 47 GB out beside the partition's run and the strict antenna check; flat_timing FAIL; runs/make_signoff.rst
part_signoff_5,2026-12-26,2cd464d,rau_part,signoff,-0.297,,0.051,,0,476456,,signoff run --record -j 6 on part_final_5 inside make_signoff_6 (2091 s): SIGNOFF OPEN; 28 passed incl. drc lvs routing antenna clocks electrical ir (0.075% 0.094% judged) power (19.73 mW) bench coverage (99.39% lines 98.74% branches) mutants (27/30 19/20) gatesim equiv rtl; open slack (setup -0.297 ns 117 endpoints); runs/signoff.csv rewritten for rau_part
part_shift_power_5,2026-12-26,2cd464d,rau_part,signoff,,,,,,,,shift variant --only power ir on part_final_5: 9.95 mW; drop 0.020% VDD 0.018% VSS; PARTIAL
top_signoff_4,2026-12-26,2cd464d,rau_top,signoff,-0.342,,,,,,,signoff run --record -j 3 on top_final_5 inside make_signoff_6: killed after 2426 s (out of memory in DRC); passed before that: lock design size structure crossings placement equiv grid antenna bench parasitics power corners coverage routing; electrical and slack open as in top_s6_check; drc lvs ir clocks macros mutants gatesim rtl sdc constrained exceptions levels goals record not finished; runs/signoff.csv keeps top_signoff_3's top rows
top_shift_power_4,2026-12-26,2cd464d,rau_top,signoff,,,,,,,,shift variant --only power ir on top_final_5: 92.59 mW; drop 0.592% VDD 0.520% VSS; PARTIAL (no pending row rau_top:ir now)
own_checks_6,2026-12-26,2cd464d,both,checks,,,,,,,,inside make_signoff_6 on part_final_5 and top_final_5: scan_shift PASS (20 chains 987 to 1059 2154 shifts); bist_gate PASS (19 macros; planted bad read in macro 9 detected); tm2_spacing PASS (top 45 wide lines 0 violations); layout_measures PASS (partition 51.65% channel max 41.58 um hold 1.448% and top 4.396% skew partition 0.443 ns top 1.800 ns slow)
antenna_strict_6,2026-12-26,2cd464d,rau_top,checks,,,,,34,,,scripts/antenna_strict.sh on top_final_5's GDS with the partition-input diodes: PASS markers=34 worst_ratio=202.5 gates_above_200=8 gates_above_220=0 other_markers=0; 1565 s
flat_timing_6,2026-12-26,2cd464d,both,checks,-0.342,,-0.065,,,,,flat_timing FAIL on part_final_5 inside top_final_5 (8 sessions; every net annotated): setup -0.342 ns func and bist slow (cfg_timeout[7] into u_timeouts.age[4]); hold -0.065 ns shift and capture fast (port rx3_key[66] into u_part3/key[66]); func and bist hold met (0.056 slow 0.033 fast)
ci_8,2026-12-26,01d4f60,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: ci: 9 passed 0 failed in 15.8 min
top_signoff_7,2026-12-26,2b21b6e,rau_top,signoff,-0.342,,,,14964,,,signoff run --record -j 3 on top_final_5 alone (stopped after drc at 5336 s once the layout was superseded; no record written): passed lock design size structure antenna placement grid crossings equiv bench parasitics corners coverage routing gatesim power (133 mW with the workload) macros lvs constrained exceptions sdc rtl; open electrical slack clocks as pending; FAIL ir (VDD 1.0897% at delaybuf_3_clk (1537.2 2758.89) um in the east strip; the quick checks without the power check read 0.758% on 53.6 mW without the workload's activity); FAIL drc (14964 TV2.b TopVia2 space 1.06 um: stack via6 under the long via6 arrays of the east strip)
part_s7_check,2026-12-26,2b21b6e+,rau_part,signoff,0.076,,0.051,,,,,signoff --only slack clocks electrical on part_final_6: electrical clocks pass; slack fails only on the stale pending row rau_part:slack (setup +0.076 ns); the row is removed
part_eco_last_1,2026-12-26,5799b52,rau_part,eco_last,-0.042,,,,0,,,last ECO on route_clean.odb and its extraction: 4 rounds 21 changes (12 sg13g2_buf_8 beside drivers with no stronger twin; 9 sizings); estimate -0.042 ns; 45 nets routed 0 markers 0 antenna nets; 462 s; run again at 5799b52 inside the top make with the same database
part_final_6,2026-12-26,5799b52,rau_part,final,0.076,0.000,0.215,,0,476799,25933,after part_eco_last_1; fast corner hold +0.055 ns; no slew or capacitance miss; 51.9%; built again at 23ec81e with the same DEF netlist and parasitics (the SPEF's date aside)
top_eco_last_1,2026-12-26,2b21b6e+,rau_top,eco_last,0.008,,,,0,,,last ECO with a capture reach of 200 um: func 51 changes (hold16303 moved to its scan pin; fanout tree one step stronger; 20 read captures to later leaves); scan test fast 25 delay cells at partition inputs slow none; one route of 183 nets 0 markers 0 antenna nets (1067 s) (the working version before 5799b52: capture reach ECO_CLOCK_PIN_REACH)
top_final_6,2026-12-26,2b21b6e+,rau_top,final,-0.026,-0.026,0.074,,0,552372,33028,after top_eco_last_1; 1 endpoint (mbist_egress1_q[24] found no later leaf within 200 um); final removed 243 stack via6 under the long via6 arrays
part_signoff_7,2026-12-26,5799b52,rau_part,signoff,0.076,,0.051,,0,476799,,signoff run --record -j 6 on part_final_6 (1828 s): SIGNOFF PASS rau_part; 29 passed (drc lvs routing antenna clocks electrical slack ir 0.075% judged 0.094% power 19.73 mW bench coverage 99.39% lines 98.74% branches mutants 27/30 19/20 gatesim equiv rtl sdc); not applicable frozen rebuilt levels faults record; runs/signoff.csv rewritten for rau_part
part_shift_power_7,2026-12-26,5799b52,rau_part,signoff,,,,,,,,shift variant --only power ir on part_final_6: 9.95 mW; drop 0.020%; PARTIAL (two checks run)
top_eco_last_2,2026-12-26,5799b52,rau_top,eco_last,0.099,,,,0,,,last ECO with a capture reach of 400 um: func 51 cell changes and 19 read captures moved (3 to their SRAM's own clock net); estimate +0.099 ns; scan test fast 25 delay cells at partition inputs and slow none; one route of 192 nets 0 markers 0 antenna nets
top_final_7,2026-12-26,5799b52,rau_top,final,0.045,0.000,0.075,,0,552405,33030,after top_eco_last_2; final removed 243 stack via6 under the long via6 arrays; 31.4%; hold buffers 4.33% of cell area
top_s7_check,2026-12-26,5799b52,rau_top,signoff,,,,,,,,signoff --only slack clocks electrical levels on top_final_7: setup and hold met in every mode (rows rau_top:slack and rau_top:levels stale and removed); port skew 0.915 ns slow (53 of 324) 0.538 typ (1); 1 capacitance miss 64.76 fF at egress buffer 1 A_DOUT[16]
ci_9,2026-12-26,5c1c3a5,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the top's last ECO route: ci: 9 passed 0 failed in 18.5 min
own_checks_7,2026-12-26,5799b52,both,checks,,,,,,,,on part_final_6 and top_final_7 beside top_signoff_8: scan_shift PASS (20 chains 987 to 1059 2154 shifts 188 s); bist_gate PASS (19 macros; planted bad read in macro 9 detected; 267 s); tm2_spacing PASS (partition no TopMetal2; top 45 wide lines 0 violations); antenna_strict PASS (markers 34 worst 202.5 8 over 200 none over 220; 1366 s)
top_signoff_8,2026-12-26,5799b52,rau_top,signoff,,,,,3,,,signoff run --record -j 3 on top_final_7 (stopped after drc at 4233 s; no record written): FAIL routing lvs parasitics on 17 open nets made by the last ECO's func session (routed only in its last session; no guide); FAIL drc 3 TM1.a (TopMetal1 width 1.64 um) at y 1112.51 um on the VSS straps x 1565.94 1641.54 1717.14 where the removed stack via6 left a neck (TV2.b gone); ir open VDD 1.0876% at delaybuf_4_clk (1549.2 2758.89); passed lock design size placement grid antenna structure crossings equiv bench power corners slack coverage macros constrained exceptions sdc gatesim rtl; electrical and clocks open as pending
ci_10,2026-12-26,23ec81e,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the top's last ECO route: ci: 9 passed 0 failed in 15.4 min
top_eco_last_3,2026-12-26,23ec81e,rau_top,eco_last,0.099,,,,0,,,last ECO routing in each session: func as top_eco_last_2 (51 cell changes; 19 read captures moved; estimate +0.099 ns) 141 nets routed 0 markers 0 antenna nets after 3 antenna rounds (1624 s); scan test slow no change; fast 25 delay cells at partition inputs and 3 hold cells 53 nets routed 0 markers (365 s); every touched net has wires
top_final_8,2026-12-26,23ec81e,rau_top,final,0.040,0.000,0.084,,0,552487,33043,after top_eco_last_3; final replaced 243 stack via6 under the long via6 arrays by their TopMetal1 and TopMetal2; 31.4%; hold buffers 4.33%
top_s8_check,2026-12-26,23ec81e,rau_top,signoff,,,,,,,,signoff --only electrical slack on top_final_8: slack passes in every mode at every corner; 1 capacitance miss 64.76 fF at egress buffer 1 A_DOUT[16] (pending row holds)
top_signoff_9,2026-12-26,23ec81e,rau_top,signoff,0.040,,,,,552487,,signoff run --record -j 3 on top_final_8 alone; stopped at 15:47 after 2 h 10 min with drc lvs ir gatesim rtl mutants levels goals and record not finished (no record written): one KLayout rule group of 16.6 GB was killed for memory at 15:18 with the run alone on the machine; passed lock design size structure grid antenna placement crossings equiv coverage bench routing parasitics slack corners macros power exceptions constrained sdc; open electrical (64.76 fF A_DOUT[16]) and clocks (port registers 0.917 ns slow 53 of 324; 0.540 typ) as pending
flat_timing_7,2026-12-26,23ec81e,both,checks,0.040,,-0.022,,,,,flat_timing FAIL on part_final_6 inside top_final_8 (8 sessions one at a time 1066 s; every net annotated): setup met in every mode (func and bist slow +0.040 ns); hold -0.022 ns func and bist fast from the port rx0_data[27] into u_part0/beat_data[27] (a partition input in func mode which the last ECO holds to 0.15 ns only in the scan test); shift and capture fast +0.014 ns (was -0.065)
layout_measures_7,2026-12-26,23ec81e,both,checks,,,,,,,,layout_measures PASS on part_final_6 and top_final_8: partition 51.69% channel max 41.58 um hold 1.447% skew 0.482 ns slow 0.334 fast; top hold 4.484% skew 1.803 ns slow 0.789 fast (latency 4.636 to 6.438 ns slow)
ci_11,2026-12-26,ab4367e,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: ci: 9 passed 0 failed in 15.1 min
part_gds_8,2026-12-26,2e66a58,rau_part,gds,,,,,,,,GDS written again without time stamps (flow/gds.sh): the partition's GDS streamed at 13:20 in the seventh session differed in its dates from the one part_signoff_7 signed off so the top's sign-off took neither its power nor its verdict; the same DEF now gives the same bytes (two streams compared)
part_signoff_8,2026-12-26,2e66a58,rau_part,signoff,0.076,,0.051,,0,476799,,signoff run --record -j 6 on part_final_6 with the GDS of part_gds_8: SIGNOFF PASS rau_part; 29 passed; runs/signoff.csv rewritten with the same figures
ir_estimate_8,2026-12-26,0b6fc44,rau_top,pdn,,,,,,,,drop estimate of the flow's own (analyze_power_grid on VDD of top_final_8 with the kit's resistances and top_signoff_9's instance powers plus 19.73 mW a partition; not a sign-off figure): as built 1.09% (equal to top_signoff_7); straps 20 um 0.82%; 20 and bars 15 um 0.76%; 22 and 12 um 0.76%; 24 and 12 um 0.74%; 22 and 12 um with taps moved east 0.68%
top_pdn_8,2026-12-26,0b6fc44,rau_top,pdn,,,,,,,,grid with TopMetal2 straps 22 um and bars 12 um; taps VDD north x 318.5 998.9 1603.7 south 620.9 1528.1 and VSS north 658.7 1490.3 south 280.7 1036.7 1565.9; 8 VDD and 12 VSS TopMetal1 straps with via6 arrays in the east strip; stacks 122 VDD (96 without via6 on an array) and 171 VSS (147); TopMetal2 spacing check passed; every shape connected; the partition's grid database byte for byte as before the split
ir_estimate_8b,2026-12-26,0b6fc44,rau_top,droute,,,,,,,,drop estimate of the flow's own on the new grid's routed top (droute of the rebuild; instance powers of top_signoff_9 by name plus 19.73 mW a partition; cells new since then count nothing): VDD 0.77% at (1531.7 2759.4) um and VSS 0.73% at delaybuf_4_clk (1549.2 2756.0) um; the east strip's middle still the worst at 8.3 to 9.2 mV against 4.4 to 6.0 elsewhere
top_signoff_10,2026-12-26,11d7bf1,rau_top,signoff,0.040,,0.013,,0,552487,,signoff run --record -j 2 on top_final_8 (6818 s) beside the top's rebuild; the first top record run to finish: SIGNOFF OPEN rau_top 26 passed (drc 862 rules lvs routing antenna grid parasitics slack corners macros power 132.65 mW bench coverage 97.47% lines 96.37% branches mutants 26/30 16/20 gatesim equiv rtl levels sdc constrained exceptions crossings); open as pending: ir (VDD 1.090% at delaybuf_4_clk; VSS 0.933%) goals (1.363 judged) electrical (64.76 fF A_DOUT[16]) clocks (port registers 0.917 ns slow 53 of 324 and 0.540 typ); runs/signoff.csv rewritten for rau_top
ci_12,2026-12-26,4b0a10f,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the top's last ECO: ci: 9 passed 0 failed in 17.8 min
top_rebuild_8,2026-12-26,0b6fc44,rau_top,droute,,,,0,0,,,the top from its grid stage on the new grid (top_pdn_8): place 274 s; tree 120 s with macro clocks 335 s (estimate wns -0.258 ns); global route 195 s with 0 overflow (estimate wns -0.468 ns); detailed route 0 violations; antenna rounds 800 s with 0 nets over the ratio after 2 rounds
top_eco_8,2026-12-26,1084eb4,rau_top,eco,,,,,0,,,port clocks (mean 4.809 ns on the extraction; 83 leaves moved; 11 tree buffers removed; 50 nets routed 0 markers); two ECO rounds and the scan-test hold sessions as before; 0 violations; the partition's stages ran again and gave the same layout byte for byte
top_eco_last_4,2026-12-26,1084eb4,rau_top,eco_last,,,,,,,,stopped: the func session put 93 delay cells on partition inputs, two of them on u_part0/clk (a clock pin whose hold the session timed at 0.057 ns); setup rounds ended at -0.348 ns on the estimate (eg_tready into skid_data and eg_tdata)
top_eco_last_5,2026-12-26,7fab017,rau_top,eco_last,-0.348,,,,0,,,clock pins left out: func 170 changes (setup rounds 187 25 3 2 changes and still -0.348 ns on the estimate at eg_tready into skid_data[20] behind hold16244; 1 partition input delay cell) 365 nets routed 0 markers; scan test slow no change; fast 19 delay cells at partition inputs 43 nets routed 0 markers (1120 s)
top_final_9,2026-12-26,7fab017,rau_top,final,-0.201,-1.543,0.057,,0,553076,33021,the rebuilt top on the new grid: final report setup -0.201 ns at eg_tready into u_egress.u_slice.skid_data[20] (the port-clock step left the slice's leaves 1.15 ns ahead of the input's reference register and a 0.59 ns hold delay cell heads the port's fanout); hold +0.057 ns; 31.5%; hold buffers 4.34%; final removed 0 via6 (the grid left them out)
tm2_spacing_9,2026-12-26,7fab017,rau_top,checks,,,,,,,,tm2_spacing PASS on top_final_9's GDS: 45 wide TopMetal2 lines of 22 um 0 violations
top_s9_check,2026-12-26,7fab017,rau_top,signoff,-0.201,-1.543,0.005,,,553076,,signoff run --only slack electrical clocks power ir goals on top_final_9 with the new taps: power 132.64 mW; ir VDD 0.76% VSS 0.70% (judged 0.955%; the goal passes); electrical no miss; setup -0.201 ns func and bist slow at eg_tready into skid_data[20] (11 endpoints); hold +0.005 ns; port registers 1.016 ns slow (56 of 324) and 0.599 typ (10); the rows electrical ir and goals of signoff/pending stood stale there and are removed
flat_timing_8,2026-12-26,7fab017,both,checks,-0.055,,0.020,,,,,flat_timing FAIL on part_final_6 inside top_final_9 (8 sessions two at a time; every net annotated): hold met in every mode (+0.020 ns shift and capture fast; func +0.030 fast) so the partition inputs hold now; setup -0.055 ns func and bist slow at eg_tready into u_egress.u_slice.skid_data[20] (the same path that sign-off reads at -0.201 ns with the partition's views)
ci_13,2026-12-26,06513a9,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the rebuilt top's DRC: ci: 9 passed 0 failed in 15.1 min
top_s9_drc,2026-12-26,7fab017,rau_top,signoff,,,,,7,,,signoff run --only drc lvs routing on top_final_9 (-j 2): routing PASS (0 opens 0 shorts 0 violations); lvs PASS (12 items); drc: front and wells groups 0 markers; back group 7 TM1.a markers (TopVia1 arrays of 1.26 x 12 um copied along the straps whose TopMetal1 pad stands out of the TopMetal1 under it: 3 at the ends of the east strip's via6 arrays at y 1109.56 to 1114.47 where the stack has no via6 now, 4 at x 847.74 um in the north margin under a via6 of 22 x 2 um); the extra group was still running when the session landed
top_eco_last_6,2026-12-26,79312d6+,rau_top,eco_last,,,,,0,,,the last ECO with delay cells shortened and test-hold kept off func-critical nets (stage figure 0.3 ns; the code of 08978fc otherwise): func 160 changes incl. 4 delay cells shortened to dlygate4sd1 (hold16244 at eg_tready) and 1 moved; 2612 nets under 0.8 ns listed; scan test slow no change; fast 19 partition-input delay cells and 2 hold cells; the partition's stage ran again and gave the same database GDS and views byte for byte
top_final_10,2026-12-26,79312d6+,rau_top,final,-0.002,-0.004,0.058,,0,552775,33008,final report setup -0.002 ns at mbist_egress1_q[35] from egress buffer 1 behind wire13883 (sg13g2_buf_4 0.287 ns under the 0.3 ns stage figure); eg_tready paths met; 5 TopMetal1 patches over narrow TopVia1 pads; superseded by top_final_11
top_eco_last_7,2026-12-26,08978fc,rau_top,eco_last,0.085,,0.052,,0,,,stage figure 0.25 ns at the top: func 223 changes (200 sizings 17 buffers 4 delay cells shortened 1 moved 1 partition-input delay cell) estimate +0.085 ns 484 nets routed 0 markers 0 antenna nets after 2 rounds (1547 s); 2586 nets listed; scan test slow no hold miss; fast 19 partition-input delay cells and 2 hold cells 37 nets routed 0 markers
top_final_11,2026-12-26,08978fc,rau_top,final,0.012,0.000,0.062,,0,553185,33027,final report setup +0.012 ns hold +0.062 ns; 31.5%; hold buffers 4.33%; final patched 5 TopVia1 pads (2 VDD at x 847.74 north margin; 3 VSS at the east strip's via6 array ends) and removed 0 via6
top_s10_check,2026-12-26,08978fc,rau_top,signoff,0.012,,0.010,,,553185,,signoff run --only slack electrical clocks power ir goals on top_final_11 (-j 4): slack met in every mode and corner (setup +0.012 ns func and bist slow at mbist_egress1_q[12]; hold +0.010 ns func and bist fast at u_merge.in_data[0][32] from u_part0/dr_data[32]; eg_tready into skid_data[20] +0.290 ns) and failed only on the stale pending row; power 132.62 mW; ir passes (0.955% judged); clocks open 1.0135 ns slow (55 of 324) 0.598 typ (10); electrical 1 capacitance miss egress buffer 1 A_DOUT[2] 65.01 fF (limit 64); goals not measurable without the bench (--only)
own_checks_11,2026-12-26,08978fc,both,checks,,,,,,,,on top_final_11 and part_final_6: scan_shift PASS (20 chains 987 to 1059 flops; 2154 shifts); bist_gate PASS (19 macros; the bad read planted in macro 9 reported); tm2_spacing PASS (45 wide TopMetal2 lines 0 violations); antenna_strict PASS on the top's GDS (16 markers worst ratio 202.5; 4 gates over 200 and none over 220; 1464 s)
top_shift_power_11,2026-12-26,08978fc,rau_top,signoff,,,,,,,,shift-power variant (--only power ir -D power_mode=shift workload=shift power_scale=1.0) on top_final_11 beside the record run: power 92.58 mW (macros 79.21); ir PASS 0.365% (4.38 mV) on the rebuilt grid (0.592% on top_final_5)
ci_14,2026-12-27,08978fc,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the top's record run: ci: 9 passed 0 failed in 14.8 min
flat_timing_9,2026-12-27,08978fc,both,checks,0.012,,0.020,,,,,flat_timing PASS on part_final_6 inside top_final_11 (8 sessions two at a time; every net annotated): setup +0.012 ns func and bist slow at egress buffer 1 A_DOUT[12] into mbist_egress1_q[12] (the same path and figure as sign-off); hold +0.020 ns shift and capture fast at rx3_key[54] into u_part3/key[54]; the first flat timing to pass
layout_measures_9,2026-12-27,08978fc,both,checks,,,,,,,,layout_measures PASS: partition utilization 51.69%; channels 37.80 to 41.58 um (limit 50); hold buffers 1.447% (partition) and 4.481% (top); skew slow 0.482 ns partition (latency to 2.462) and 1.794 ns top (latency 4.531 to 6.325 mean 5.048; 4145 registers) fast 0.334 and 0.801 ns
top_signoff_11,2026-12-27,08978fc,rau_top,signoff,0.012,,0.010,,0,553185,,signoff run --record -j 2 on top_final_11 (6231 s; beside the shift-power variant flat timing and CI): SIGNOFF OPEN rau_top 28 passed (drc 862 rules 0 markers; lvs; routing; antenna; grid; parasitics; slack setup +0.012 ns hold +0.010 ns in every mode and corner; corners; macros; power 132.62 mW; ir VDD 0.764% VSS 0.702% at delaybuf_4_clk; goals (0.955% judged); bench; coverage 97.47% lines 96.37% branches; mutants 26/30 16/20; gatesim; equiv; rtl; levels; sdc; constrained; exceptions; crossings; placement; structure); open as pending: clocks (1.0135 ns slow 55 of 324; 0.598 typ 10) and electrical (A_DOUT[2] 65.01 fF); runs/signoff.csv rewritten for rau_top
capfix_1,2026-12-27,08978fc+,rau_top,eco_last,0.012,,,,0,,,trial outside the flow (scratch folder): the func session's capacitance step run at the start of the slow scan-test session on top_final_11's eco_last_func database and extraction: A_DOUT[2] buffered (sg13g2_buf_4); 2 nets routed 0 markers; new extraction slow func: no capacitance violator; mbist_egress1_q[2] +0.032 ns; worst setup +0.012 ns; not in the flow
part_eco_steps_1,2026-12-27,6c2ba53,rau_part,eco_last,,,,,0,,,ECO rounds and routing clean-up on the shared steps of flow/eco_route.tcl: make eco route_clean eco_last from copies of the main build's antenna database and reports (those of part_final_6); eco_first eco route_clean and eco_last databases the same byte for byte as the main build's; reports and extractions the same (SPEF date aside); eco_first 9319 s and eco 2402 s on a loaded machine
top_test_hold_steps_1,2026-12-27,6c2ba53,rau_top,eco,,,,,0,,,scan-test hold sessions on the shared steps of flow/eco_route.tcl from top_eco_8's second-round database and extraction: slow 49 cells 98 nets fast 78 cells 156 nets 0 markers 0 antenna nets after 1 round each; test_hold and eco databases and every hold-session report the same byte for byte as the main build's; 1342 s and 1098 s
