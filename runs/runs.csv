run,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,die area um2,note
01,8f154ed,placement,0.009,0.000,,0,,2277771,flow estimate at the slow corner after placement repair
02,0c9c676,GDS and full sign-off,-0.369,-2.118,-0.131,0,0,2277771,sign-off figures; electrical and slack failed
03,b8215c4,GDS and full sign-off,-1.546,-25.47,0.027,0,0,2277771,sign-off figures; hold and slew clean; setup and one capacitance pin failed
04,c4febe9,GDS and full sign-off,0.846,0.000,0.028,0,0,2277771,sign-off figures; flow of c4febe9 without the SRAM clock lead and the wire limit; one capacitance pin 339.5 fF
05,798aeca,global route,,,,4,,2277771,first clean make signoff; stopped with 4 overflowed edges at the SRAM column strip
06,9b00a30,GDS and full sign-off,0.603,0.000,-0.073,0,0,2277771,sign-off figures of the first complete make signoff from a clean clone; hold missed on 25 scan hops and 2 SRAM pin slews by 2.5 ps; views step out of order
07,6f7369c,GDS and full sign-off,0.603,0.000,-0.073,0,0,2277771,make signoff end to end from a clean clone in 73 min; the same layout and figures as run 06; every own step and the views pass
08,6f7369c,GDS and full sign-off,-0.294,-0.636,0.083,0,0,2277771,flow of 6f7369c with HOLD_SLACK_MARGIN = 0.2 (not kept); hold met but setup missed on 5 endpoints and 4 SRAM pin slews
09a,90a3fa6,tree stage,-1.024,-12.755,0.100,,,2362462,first placement of run 09 kept the placer's timing-driven buffers and blew up at the end of global placement (2.75 m against 1.74 m); stopped after the tree stage
09,726bc23,GDS and full sign-off,0.615,0.000,0.052,0,0,2362462,54% outline with lockup latches and the fitted clock estimate; hold and SRAM slews met; crossings failed on a lockup latch after the configuration reset synchronizer; idle ratio 12.6%
10,096a05a,GDS and full sign-off,0.523,0.000,0.035,0,0,2362462,flow of 5fe639e from a clean clone (continued from placement); make signoff and signoff run --release both SIGNOFF PASS; idle ratio 13.0%, half 56.5%; release 1.0
11,5233bac,GDS and full sign-off,0.523,0.000,0.035,0,0,2362462,make signoff from a fresh clone into an empty build folder in 70 min; the same layout and figures as run 10; SIGNOFF PASS and every own step
12,d8ce0ba,GDS and full sign-off,0.481,0.000,0.048,0,0,2362462,designed clock tree on run 11's placement; latency 1.72 to 2.38 ns; tree power 13.47 mW; failed fanout and clock slew on cfg_clk's gates (the tool built no tree below them) and rebuilt and record
13,a3fe2b0,GDS and full sign-off,0.388,0.000,0.049,0,1,2362462,release 1.1: make signoff from a clean clone of 5246206 into an empty build folder; SIGNOFF OPEN on TM2.c (the one DRC marker); latency 1.65 to 2.37 ns (target 2.2); SRAM lead 0.44 to 0.57 ns; tree 13.50 mW; idle 5.33 mW; check-views short of hold on three scan inputs
14,6e892e0,ECO and timing models,0.388,0.000,0.032,0,,2362462,run 13's routed database with the scan-input ECO (make eco then make final views-models); flow extraction after the ECO; make check-views passes (worst scan input hold +0.236 ns slow and +0.110 ns fast); not signed off
15,432e91d,GDS and full sign-off,0.413,0.000,0.044,0,1,2362462,release 1.1: latency trim and the scan-input ECO from the tree on (run 13's synthesis and placement); SIGNOFF OPEN on TM2.c; latency 1.63 to 2.20 ns (target 2.2); SRAM lead 0.42 to 0.53 ns; tree 13.80 mW; idle 5.48 mW; every own step passes
16,096a05a,GDS and full sign-off,0.523,0.000,0.035,0,0,2362462,release 1.0 rebuilt: make signoff from a clean clone of 096a05a into an empty build folder in 78 min; run 10's figures; SIGNOFF PASS and 12 of 12 own steps
17,eda2b10,GDS and full sign-off,0.413,0.000,0.044,0,1,2362462,make signoff from a fresh clone of eda2b10 into an empty build folder in 86 min; run 15's layout and figures to the last digit (latency 2.198 ns); SIGNOFF OPEN on TM2.c; 13 of 13 own steps
18,59fbccf,GDS and full sign-off,0.413,0.000,0.044,0,0,2362462,release 1.1.1: make signoff from a fresh clone of 59fbccf into an empty build folder in 81 min; run 15's layout and figures to the last digit; block configuration without the density deck: SIGNOFF PASS; density run: TM2.c only; 14 of 14 own steps
19,ed26682,ECO to GDS and full sign-off,0.410,0.000,0.044,0,0,2362462,release 1.2 ECO rounds 1 to 5 on run 18's build; round 5: dbr_eco SIGNOFF PASS with --record (31 passed); 113 cells added (110 cone and 3 flip-flops) and 15 antenna diodes; 22 swept; no cell moved
20,259a860,GDS and full sign-off of both levels,0.410,0.000,0.044,0,0,2362462,release 1.2: make signoff from a fresh clone of ed26682 (moved to 259a860 for views and record) into an empty build folder in 109 min; dbr run 18's figures and SIGNOFF PASS; dbr_eco SIGNOFF PASS (32 passed); both density runs TM2.c only; 16 of 16 own steps
21,1a573cc,GDS and full sign-off,0.399,0.000,0.073,0,0,2362462,release 1.3 first layout with 40 spare clusters; 27 checks passed; power and ir stopped on the bench run's new name; rebuilt and record failed on release 1.1.1's views and figures; floorplan check failed on an ECO hold buffer beside lane 3's odd bank
22,8f81e99,GDS and partial sign-off,0.520,0.000,0.067,0,,2362462,spare points follow the placed logic (place and route of b295f08); ECO keeps SRAM drivers in their channel and trims the tree on the extraction: latest register 2.251 to 2.110 ns with 5 buffers; record run of 16 checks
23,8874e8a,placement,,,,,,2362462,release run stopped during placement when the spare points changed
24,9b510d4,GDS and partial sign-off,0.454,0.000,0.052,0,,2362462,final spare points (south row from the channel's west end; lane registers within 220 um); latest register 2.114 ns; utilization 54.10% with spares and 53.69% without; views; spare map and record committed in 736394c
25,736394c,GDS and full sign-off,0.454,0.000,0.052,0,0,2362462,release 1.3: make signoff from a fresh clone of 736394c into an empty build folder in 68 min; run 24's layout and figures; SIGNOFF PASS (31 passed); density run TM2.c only; 19 of 19 own steps (spare check; ECO trial kept all 720 spares; latest register 2.114 ns; LEF equal to release 1.2's)
26,7129ae5,GDS and full sign-off,0.454,0.000,0.052,0,0,2362462,release 1.4 trial on run 25's build: 11 spare cells rewired (clusters 35 to 37); first routing with every role in cluster 37 left 14 router markers (held Metal2 over three spare output pins); remapped; 33 touched nets routed with 0 markers; masks Metal1 to Metal4 and Via1 to Via3 changed; dbr_mo SIGNOFF PASS (31 passed); views and record from this layout
27,893e0ae,GDS and full sign-off,0.454,0.000,0.052,0,0,2362462,release 1.4: make signoff from a fresh clone of 893e0ae into an empty build folder in 105 min; release 1.3 rebuilt and equal to run 25's layer fingerprints; run 26's change and figures; SIGNOFF PASS for dbr (30 passed) and dbr_mo (31 passed); both density runs TM2.c only; 42 of 42 steps of make signoff
28,e386fd4,GDS and full sign-off,0.454,0.000,0.052,0,0,2362462,rebuild of releases 1.3 and 1.4 on a replaced machine: make signoff from a fresh clone of e386fd4 into an empty build folder in 161 min beside other work; release 1.3 equal to run 25's layer fingerprints; SIGNOFF PASS for dbr (31 passed) and dbr_mo (32 passed); 42 of 42 steps; release 1.4's layer fingerprints committed from it
29,34bd5ee,GDS and full sign-off,0.454,0.000,0.052,0,0,2362462,release 1.5 trial on run 28's build: access_rdata's 32 reset pins moved to 4 spare constant outputs (two through their reset nets' buffers); first routing 6 markers (held Metal2 over two spare outputs and over two moved reset pins), second 1 (Min Area of a cut piece); 12 touched nets routed with 0 markers; masks Metal1 to Metal4 and Via1 to Via3; dbr_mo2 SIGNOFF PASS (31 passed); scan check kept spare tie cells after chain 2 failed with them dropped; views and record from this layout
30,7abb1c3,GDS and full sign-off,0.454,0.000,0.052,0,0,2362462,release 1.5: make signoff from a fresh clone of 7abb1c3 in 114 min with releases 1.3 and 1.4's layout stages copied from run 28's build (release 1.4's routing ran again and gave the same database); release 1.4 equal to its committed layer fingerprints; release 1.5's GDS byte for byte run 29's; SIGNOFF PASS for dbr (31), dbr_mo (32) and dbr_mo2 (32, record 18 of 18); three density runs TM2.c only; 63 of 63 steps
