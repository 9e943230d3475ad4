level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
lfe_bank,bank_place_1,da1e2c7,place,10.2,0,-12.1,0,,7705,12828,first placement at SS with ideal clock; hold not yet repaired
lfe_bank,bank_cts_1,1b24566,cts,1.0,0,-9.8,,,,,RSZ-0060 after 3035 hold buffers; SRAMs were clocked from a gated net
lfe_bank,bank_cts_2,1b24566,cts,0.4,0,-27.9,,,,,RSZ-0060 after 3025 hold buffers; SRAM clocks 70 ps after the flops
lfe_bank,bank_place_2,cc7e1f5,place,26.7,0,0.0,,,7699,12758,second placement with routability-driven global placement (432 s)
lfe_bank,bank_place_3,cc7e1f5,place,22.5,0,-0.2,0,,7701,12800,routability loop off (global placement 69 s)
lfe_bank,bank_cts_3,cc7e1f5,cts,9.6,0,5.0,,,7939,15490,tree and repair with SRAM taps; 2286 hold buffers; placement parasitics
lfe_bank,bank_grid_1,cc7e1f5,place,22.5,0,,0,,7701,12800,static IR 3.6% worst at the platform's strap pitch (vectorless); pitch study on this placement
lfe_bank,bank_place_4,cc7e1f5,place,27.8,0,0.0,0,,7701,12790,M5 straps at 1.62 um and M6 at 2.7 um; static IR 1.3% VDD and 1.5% VSS
lfe_bank,bank_cts_4,cc7e1f5,cts,8.9,0,4.8,,,7955,15596,2394 hold buffers; gated branches 60 ps apart; placement parasitics
lfe_bank,bank_place_5,fd7389a,place,14.7,0,,0,,7691,14645,outline redrawn to 149.98 x 99.9 um; 52.3% of the core; ideal clock; instances include taps
lfe_bank,bank_cts_5,fd7389a,cts,1.0,0,5.0,,,,,branch balance; SRAM tap loaded the write branch; port registers up to 34 ps after the mean
lfe_bank,bank_cts_6,fd7389a,cts,,,,,,,,RSZ-0060 after 3016 hold buffers at a 15 ps margin
lfe_bank,bank_cts_7,fd7389a,cts,10.4,0,4.9,,,7914,17053,branches 18 ps apart at SS and 5 at FF; 1984 hold buffers; first views for the top
lfe_bank,bank_grid_2,fd7389a,cts,,,,,,,,static IR 1.30% VDD and 1.42% VSS vectorless; falls only with the M5 pitch
burgos_lfe,top_place_1,bb5a914,place,-778.9,-850583,1.0,761534,,7070,50364,functional mode at SS with ideal clocks and bank stand-in views; control unit paths of 33 cells; spine centre cut 91% of raw tracks
burgos_lfe,top_place_2,bb5a914,place,,,,,,,,fence for the transport registers stopped global placement (GPL-0304); taken out
lfe_bank,bank_route_1,fd7389a,finish,-2.4,-3.4,6.2,0,0,7974,17875,routed and extracted; rst_n to copy data resets miss setup; 2806 hold buffers; views from the routed bank
lfe_bank,bank_signoff_1,fd7389a,signoff,-5.0,-16.6,8.1,0,0,7974,17875,SIGNOFF FAIL; rst_n setup, slew on the SRAM 3 enable, scan port buffers; IR 0.12%; mutants and coverage stopped by the workload run
burgos_lfe,top_place_3,bb5a914,place,-648.8,-742968,1.0,369113,,,,spine of 64 um as a measurement: overflow halved and centre cut still 84% of raw tracks
burgos_lfe,top_place_4,3f1cf2b,place,-301.8,-31681,2.0,171384,,,42893,control at the west end and real bank views; ideal clocks; repair trial -117.6 ps; ECC counter ripple adders and selector loop
burgos_lfe,top_place_6,a6b315d,place,-341.7,-30667,2.5,686523,,6996,49994,bank views from its own flow; error counters on a ripple chain of half adders; centre cut 89% of raw tracks
burgos_lfe,top_place_7,a6b315d,place,-282.1,-6097,1.8,,,,,adders mapped without the platform's adder map; left: reset term of req_ready and a hash select; not routed
burgos_lfe,top_place_8,2ff6660,place,-180.7,-3224,2.0,243103,,7364,49909,port reset synchronisers merged by synthesis so req_ready misses; next worst the selector at -78 ps; cut between columns 0 and 1 at 75% of raw tracks
burgos_lfe,top_place_9,d32e73f,place,-333.6,-27153.9,-0.2,100944,,,42602,56 um spine and density 0.40; copy OR kept nets not set; scan_out ends fail at 1 GHz; tree trial 214 nets; 11635 hold buffers at 10 ps
lfe_bank,bank_route_2,c927e5e,finish,,,,0,0,,15954,routed with setup and slew margins; scan port buffers broke the netlist's port connections
lfe_bank,bank_signoff_2,c927e5e,signoff,5.9,0,6.8,0,0,2297,15954,SIGNOFF FAIL; slew 328.2/320 ps on 3 pins, structure (scan port nets); setup and port buffers closed
burgos_lfe,top_place_10,e78f669,place,-36.9,-154.2,0.3,4800,,,44408,64 um spine and kept copy OR nets; only the register read mux misses
burgos_lfe,top_cts_1,962fd64,cts,10.5,,-187.9,,,,63884,trunk and leaf trees; balance built 111 of 4031 delay buffers (pin lookup); gated branches 453 to 831 ps; scan shift passes 106 chains
lfe_bank,bank_route_3,962fd64,finish,5.8,0,9.8,0,0,2300,15998,fixed scan ports and Or-opt chains; ECO stage found nothing to repair; every sign-off check passes; scan wiring 3.05%
lfe_bank,bank_signoff_4,1357fb2,signoff,5.8,0,9.8,0,0,2300,15998,SIGNOFF PASS on bank_route_3
burgos_lfe,top_cts_2,d774969,cts,10.0,,5.0,,,,,fixed branch balance: 1533 delay buffers; top 722.8 ps and banks 726.8 ps; 9650 hold buffers
burgos_lfe,top_grt_1,bbfd8a8,grt,-433.8,,-211.6,3179,,,,global-route probes of top_cts_2: NDR drops restart rounds; M7 closed over the banks (3150 overflow on 19 north scan nets); clock arrivals move 5 to 235 ps
burgos_lfe,top_cts_3,bbfd8a8,cts,2.6,,5.0,74,,,,placement density 0.30; 1456+80 balance buffers; 10429 hold buffers; probe with M7 open: overflow 74 after ten rounds
burgos_lfe,top_route_1,2bbef43,grt,-283.5,,-112.0,72,,,,own global route stage on top_cts_3: 15 rounds leave 72 overflow in 46 gcells; balance on global-route parasitics 284+44 buffers; repair session reached repair_timing (setup -140 to -51.2 ps); detailed route of the unbalanced database not finished
burgos_lfe,checks_bad_inputs,35dace4,rtl,,,,,,,,check-bad-inputs: BIST fails on read-0 and read-1 compare faults, a late fail address (78 for 77) and a kept last address (50 for 77) with faults in two SRAMs of bank 5; four-state fails on pslverr without reset; clean RTL passes both
burgos_lfe,top_route_2,60b6c9b,drt,-24.1,-522.0,-35.8,72,119,,67977,route stage repair on the balanced database of top_route_1 with buffer removal and last gasp skipped (setup -159.4 to -24.1 ps); about 2820 hold buffers; 150 ps of OCV derate on paths that part near the trunk root; detailed route on 12 threads: 49616 violations after iteration 0, 119 after iteration 13, 121 after iteration 14, stalled
lfe_bank,bank_route_4,601caab,finish,5.8,0,9.8,0,0,2300,15998,rebuilt from an empty build folder; same figures as bank_route_3; ECO found nothing to repair
lfe_bank,bank_signoff_5,601caab,signoff,5.8,0,9.8,0,0,2300,15998,SIGNOFF PASS on bank_route_4 with the figures of bank_signoff_4
burgos_lfe,free_race_mutants,2edf333,rtl,,,,,,,,bench with free_race: mutants 29 of 30 and 18 of 20 (free_exists caught); coverage 96.8% and 93.2%; three equivalent survivors
burgos_lfe,top_cts_4,03f3151,cts,,,5.0,,,,64202,rebuilt from an empty build folder on the bank's tree-stage views; target 689.4 ps; 1394 balance and 64 level buffers; 10135 hold buffers; setup repair table -13.6 ps with its 10 ps margin
burgos_lfe,top_route_3,e56bbb8,drt,-14.7,-56.8,-86.9,28,909,,67447,route stage on top_cts_4 (28 overflow; hold repair stopped on a scan port path); router bounded at iteration 11; 909 violations in one box over the directory's clock gates and 370 delay buffers; clean-up round stopped at 28552
burgos_lfe,top_grt_2,8a1336d,grt,,,,38,,,,probe on a copy of top_route_3: delay buffers halfway to their net's driver; box unchanged (370 buffers) and balance target 837.4 ps; not taken
burgos_lfe,top_signoff_1,8a1336d,signoff,-145.5,-10050,-112.4,,909,,67447,SIGNOFF FAIL on top_route_3: routing drc lvs macros crossings electrical slack clocks structure rtl levels record; flat timing runs after a13f8b2; scan and BIST pass on the final netlists
lfe_bank,bank_signoff_6,5625e3b,signoff,5.8,0,9.8,0,0,2300,15998,SIGNOFF PASS on bank_route_4 with the bench that adds free_race (13 min at -j 8); same figures
burgos_lfe,bench_bist_fix,15124f7,bench,,,,,,,,top bench 17 of 17 with the BIST controller that clears the pass flag and results at the start after an 80-cycle drain; TAP sequence 9494 clk cycles
burgos_lfe,bist_window,2f02102,bench,,,,,,,,new run bist_window passes (8 captures with done high inside the window); with the controller of e78f669 it fails with 4 errors (MBIST_RES reads zero at TCK edge 1 or 2 after req_ready falls where MBIST_CTRL reads done 1)
lfe_bank,bank_signoff_7,2f02102,signoff,5.8,0,9.8,0,0,2300,15998,SIGNOFF PASS on bank_route_4 with the bench that adds bist_window (-j 4 --record)
burgos_lfe,rtl_nofsm,d1f25c2,synth,,,,,,,,rtl check alone on the synthesised top: with FSM extraction FAIL (1329 of 9453 next states differ; one-hot recoding of six state machines); with -nofsm PASS (9894 of 9904 proved and 10 on 64 random runs of 20000 cycles; 6032 of 6032 macro inputs)
burgos_lfe,top_grt_3,e218f5b,grt,-52.3,-9396.6,-295.1,0,,,,delay buffers shared over whole leaf nets (292 at CTS against 1394): 0 overflow but registers 200 ps later at global route than at CTS; 74 late branches; leveling chased for 12 rounds; hold repair started at -295 ps and TNS -190906 ps; stopped
burgos_lfe,test_top_s2,2c42363,bench,,,,,,,,bench 17 of 17; coverage 96.8% lines and 93.1% branches; mutants 29 of 30 and 18 of 20 with the BIST controller of 15124f7 and the bench that adds bist_window
burgos_lfe,top_grt_4,42f6048,grt,-49.6,-8709.3,-406.8,0,,,,delay buffers shared only inside a 10 um square (609 at CTS) and levelling that stops on a change of side; the spine's write gate ran one tree of 400 um with its far leaves 400 ps late; hold repair started at -406.8 ps on u_spine_ctl.wr_addr; stopped
burgos_lfe,top_cts_5,2c42363,cts,,,5.0,,,,,-nofsm top (d1f25c2) with 11 clock gate clones per bank column and the tree builder's own clone connected; target 578.5 ps; 309 balance and 16 level buffers; 5469 hold buffers
burgos_lfe,top_grt_5,2c42363,grt,5.3,0,4.6,55,,,,global route stage on top_cts_5: 55 overflow after 15 rounds; balance target 699.2 ps; 32 level buffers; setup and hold met in the flow mode with 1853 hold buffers
burgos_lfe,top_route_4,efef265,drt,5.3,0,4.6,55,90,,,route stage of top_grt_5; router bounded at iteration 11 (68 min on 12 threads); 90 violations, 88 in the box of the directory's clock gates; clean-up round stopped at 13188; finish and GDS
burgos_lfe,top_eco_1,efef265,eco,5.2,0,5.0,,,,,ECO stage on a copy of top_route_4 (8 threads): setup from -71.2 to +5.2 ps and hold from -31.5 to +5.0 ps in the flow mode on the extracted top (171 buffers; 341 resized; 492 hold buffers); its route of 2211 nets was stopped by the out-of-memory killer while the sign-off DRC ran; not taken
burgos_lfe,top_signoff_2,a8001ee,signoff,-71.2,-3667,-29.3,,90,8635,,SIGNOFF FAIL on top_route_4 with 19 passed; rtl crossings macros levels record fail only on their stale pending rows (removed); routing fails on 22 shorts; open: drc (13 markers) lvs (17 shorts) slack clocks electrical; recorded
burgos_lfe,top_timing_4,3a98497,signoff,-71.2,-3667,-29.3,,,,,slack clocks electrical exceptions sdc alone on top_route_4 with trst_n rst_n presetn constants of the test modes and presetn into clk bounded by the tester cycle: shift passes but for scan_in hold; capture and bist fail on rst_n at speed (-0.63 ns at SS)
burgos_lfe,top_checks_2,b5909ff,checks,-138.6,,-28.7,,,,,SCAN PASS (106 chains of 277 to 291); BIST PASS after the check's race fix (TAP 9500 clk cycles; APB 2800); check-flat with the constraints of a8001ee fails all eight (func SS -138.6 setup; -28.7 hold); check-targets with those of b5909ff has 11 failures at the top (scan wiring 3.06%; flat skew 310 ps)
lfe_bank,bank_signoff_8,2193a98,signoff,5.8,0,9.8,0,0,2300,15998,SIGNOFF PASS on bank_route_4 with shift mode on the tester clock's 3 ns high phase (27 passed; -j 4 --record); a first run with scan_in max delay at 10% after the fall failed the sdc check against the locked 60% budget
burgos_lfe,top_eco_2,efef265,eco,,,,,,,,routing ECO stage on a copy of top_route_4 alone on 6 threads: before repair setup -71.23 ps and hold -31.45 ps in the flow mode; the router's first iteration ran over the whole die (6372 violations at 20%) and was stopped to free memory for the next build
burgos_lfe,top_timing_5,cbfe6f2,signoff,-71.2,-3669,-35.0,,,,,slack clocks electrical exceptions sdc on top_route_4 with a working copy of the constraints that bounded rst_n and presetn by the tester cycle into clk only (not committed; 2feb89b extends it to pclk and tck): capture still fails on rst_n into pclk and tck registers (setup -0.495 ns on 193 endpoints; recovery -0.370 ns)
burgos_lfe,top_timing_6,2feb89b,signoff,-71.2,-3669,-35.0,,,,,slack exceptions sdc on top_route_4 with rst_n and presetn bounded by 10 ns into clk pclk and tck in capture and bist: the rst_n misses are gone; capture and bist keep only the functional misses; exceptions and sdc pass
burgos_lfe,top_cts_6,cbfe6f2,cts,,,,,,,,146 clock gates of at most 16 registers drive them as ICGx2 without a tree; target 578.5 ps; 319 balance buffers; 5403 hold buffers; no tree buffer left in the directory's box (peak 10 um bin 0.51 against 0.58)
burgos_lfe,top_grt_6,ffb3807,grt,-36.4,-5961,-13.6,6,,,,global route stage on top_cts_6: 6 overflow; target 712.1 ps; repair on 25% more wire capacitance from -238.8 to -36.4 ps (2212 resized); clock slew of the direct gates read up to 273 ps at SS on 1304 clock pins; route started and stopped to size the gates
burgos_lfe,top_eco_vt_1,ffb3807,eco,-29.8,-51.6,-31.5,,,,,threshold ECO on a copy of top_route_4 (4 threads): setup -71.2 to -29.8 ps and TNS -3667 to -51.6 ps in the flow mode by 473 threshold swaps; SLVT 8.0 to 8.8% of cells; hold unchanged; a first try with the resizer's default moves made 4 upsizes and 8 pin swaps and the outline check stopped it
burgos_lfe,top_cts_7,8fb7951,cts,,,,,,,,direct gates as ICGx5 (up to 8 registers) or ICGx8DC and only for registers within 50 um: 31 gates drive 242 registers (the commit message of 8fb7951 gives the figures of top_cts_6 by mistake); target 578.5 ps; 346 balance buffers; 5431 hold buffers
burgos_lfe,top_grt_7,8fb7951,grt,-85.5,-2146,-7.8,47,,,,global route stage on top_cts_7: 47 overflow; target 733.4 ps; setup repair on 25% more wire capacitance ended at -83.7 ps on rst_n into u_frontend.u_selector.req_addr[7] through the synchronisers' bypass (bounded by 1 ns in the flow mode); func mode read -158.6 ps on the same database; the directory's box as dense as in top_route_4 (10 um bin 0.63); route started and stopped
burgos_lfe,top_cts_8,e93bd0a,cts,,,,,,,,direct gates for registers within 80 um: 145 gates drive 1154 registers; ICGx8DC above 40 um or 8 registers raised the directory's densest 10 um bin to 0.65; 347 balance buffers; 5835 hold buffers; stopped at the start of global route
burgos_lfe,top_cts_9,b183f4e,cts,,,,,,,,direct gates ICGx5 for up to 8 registers within 60 um and ICGx8DC otherwise: 145 gates drive 1154 registers (101 ICGx5; 44 ICGx8DC); densest 10 um bin 0.59; 331 balance buffers; 5658 hold buffers
burgos_lfe,top_grt_8,b183f4e,grt,-65.4,-3610,1.6,18,,,,global route stage on top_cts_9 with rst_n and presetn bounded by 10 ns in the flow mode (5aac4d5): 18 overflow; target 755.7 ps; 343 balance and 56 level buffers; setup repair on 25% more wire capacitance from -249.7 to -63.4 ps at u_selector.req_addr[7] (406 endpoints); 33 hold buffers
burgos_lfe,top_route_5,b183f4e,drt,,,,,,,,detailed route of top_grt_8 on 12 threads: 51566 12384 and 10048 violations after iterations 0 to 2 (top_route_4: 47606 11916 9206); ended with its build folder when the machine was replaced; not judged
lfe_bank,bank_route_5,e15f20d,finish,5.8,0,9.8,0,0,2300,15998,rebuilt by make bank-views from an empty build folder on a new machine in 52 minutes (4 threads); router 0 violations; ECO found nothing to repair; same figures as bank_route_4
lfe_bank,bank_signoff_9,e15f20d,signoff,5.8,0,9.8,0,0,2300,15998,SIGNOFF PASS on bank_route_5 (27 passed; -j 4 --record; 22 minutes); the recorded figures in signoff.csv are unchanged from bank_signoff_8
burgos_lfe,top_cts_10,e15f20d,cts,,,,,,,,rebuilt from an empty build folder by the targets of make signoff: 143 direct gates drive 1138 registers; target 572.2 ps; 290 balance buffers; 5762 hold buffers
burgos_lfe,top_grt_9,e15f20d,grt,-116.4,-2715,-3.2,9,,,,global route stage on top_cts_10: 9 overflow; target 714.8 ps; 247 balance and 40 level buffers; 43 branches still over 10 ps late; setup repair on 25% more wire capacitance from -358.4 ps on 3050 endpoints to -116.4 ps at dir_copy_bank[34] into u_selector.req_addr[7] (127 ps of launch-capture skew; 122 ps last wire); hold repair found 2285 endpoints and ended at -3.2 ps (RSZ-0064) with 25 buffers; routed as it stood
burgos_lfe,top_route_6,e15f20d,drt,-100.0,-1143,-36.7,9,23,,,detailed route of top_grt_9 on 12 threads (104 minutes): 49315 12752 9766 1730 1049 839 violations after iterations 0 to 5 (827 of the 839 in the directory's box) and 23 after the fifteenth (19 at x 276 um y 127 to 135 um where 38 direct gates and 55 delay buffers stood in 8 x 8 um); finish and GDS; slack from the threshold ECO's first reading on the extracted top in the flow mode
burgos_lfe,top_eco_vt_2,e37d409,eco,-87.6,-363,-36.7,,23,,,threshold ECO on top_route_6 in make's chain (12 threads): setup -100.0 to -87.6 ps and TNS -1143 to -363 ps in the flow mode by 142 threshold swaps; SLVT 11.9 to 12.1% of cells; hold unchanged; final report and GDS again
burgos_lfe,top_grt_probe_1,3c96528,grt,-111.9,-3024,1.3,12,,,,tree stage and global route again from the placement of top_route_6 with each direct gate on one of its registers (at most 2 in a 5 um square): densest 8 um square at the tree stage 0.50 with 9 clock gates and 10 delay buffers (0.79 with 47 and 53 in top_cts_10); 370 balance buffers; 5665 hold buffers; 12 overflow; setup repair from 2569 endpoints to -111.9 ps; hold +1.3 ps with 1146 buffers; not routed
burgos_lfe,top_signoff_3,e10f7da,signoff,-90.1,-408,-20.9,,23,8708,62256,SIGNOFF FAIL on top_route_6 after top_eco_vt_2 with 21 passed (-j 8 --record; 79 minutes): lvs routing and parasitics fail on 398 nets whose wires the threshold ECO's session took; routing 11 shorts in the box of direct gates; drc open 7 markers (370 of 1848 windows); slack open (func SS setup -90.1 ps from scan_in ports; hold -20.9 ps SS; -17.4 ps FF); clocks open (clock slew 231 ps TT; port skew 73 ps SS); electrical open (59 pins); crossings fail on rst_n and presetn in capture and bist and a stale trst_n entry; IR 1.17%
burgos_lfe,top_checks_3,80086ba,checks,-109.3,,-17.4,,,,,make checks on top_signoff_3 and bank_signoff_9: FOUR-STATE PASS; BIST PASS (TAP 9500 clk cycles; APB 2800); SCAN PASS (106 chains of 277 to 291); targets fail on scan wiring (bank 3.05%; top with banks 3.12%); bank skew 134.1 ps SS; flat skew 297.2 ps SS and 224.1 ps FF; 398 drivers without parasitics; flat func SS setup -109.3 ps; hold -9.7 ps SS and -17.4 ps FF; SLVT 4.0% of 190240 cells
burgos_lfe,top_cts_11,dbb2387,cts,10.1,,5.0,,,,,tree stage of top_route_7 from the placement of top_route_6 (8 threads; the stage now runs again on a change of its inputs' content): 143 direct gates on 1138 registers with at most 2 in a 5 um square; 370 balance buffers; 16 delay buffers between the top and the banks; 5665 hold buffers; worst register clock slew 253.6 ps at SS and 88 nets over 60 ps (placement estimate in the probe of top_clock_probe_1)
burgos_lfe,top_grt_10,dbb2387,grt,-111.9,-3024,1.3,12,,,,global route of top_cts_11 with the same figures as top_grt_probe_1 (same inputs): 12 overflow after the rounds; 237 balance buffers; setup repair to -111.9 ps; hold +1.3 ps with 1146 buffers; worst setup path ends on u_selector.req_addr[7] whose D wire runs 183 um from a BUFx24 (336 ps of slew)
burgos_lfe,top_route_7,dbb2387,drt,-82.7,-1089,-27.2,12,1,,,detailed route of top_grt_10 on 12 threads (120 minutes; 23.9 GB): 48580 11136 9090 729 162 66 violations after iterations 0 to 5 and 1 after the fifteenth (M3 metal spacing of u_copy_path.column_merged[888] to VSS at x 265.5 um y 110.1 um); finish and GDS; slack from the threshold ECO's first reading on the extracted top in the flow mode
burgos_lfe,top_eco_vt_3,dbb2387,eco,-79.8,-296,-27.2,,1,,,threshold ECO on top_route_7 in make's chain: swaps listed in the repair session and made in a session of their own (835ab55); setup -82.7 to -79.8 ps and TNS -1089 to -296 ps in the flow mode by 129 swaps; all 66846 nets with wires keep them; SLVT 11.7 to 11.9% of the top's cells; final report and GDS again
burgos_lfe,top_clock_probe_1,139d484,cts,10.3,,5.0,,,,,tree stage again from the placement of top_route_7 in a probe folder (4 threads) with long tree nets split (249 repeaters; 40 um; 6 buffer loads); 75 clock gates resized; direct gates over 30 um ICGx8DC; shared delay buffers sized by their loads; 541 balance buffers; 5838 hold buffers; worst register clock slew 253.6 to 65.9 ps at SS and 88 to 1 nets over 60 ps (placement estimate); worst input of a tree builder's buffer 306.5 to 57.5 ps; not routed
burgos_lfe,top_grt_probe_2,139d484,grt,-72.8,-5459,4.7,9,,,,global route of top_clock_probe_1 (4 threads): 9 overflow after the rounds (12 in top_grt_10); setup repair to -72.8 ps (-111.9); TNS -5459 ps (-3024); hold +4.7 ps with 1719 buffers (1146); not routed
burgos_lfe,top_grt_probe_3,f64bc11,grt,-56.5,,,,,,,repair step of top_grt_probe_2 again from its balanced database with repair_design -max_wire_length 120 (the grt_repair.tcl of f64bc11; that commit's message says the limit went out but its diff put it in; 20ca77d took it out): 3247 long wires; 4539 buffers on 3449 nets; setup after the setup repair -56.5 ps against -54.1 ps without the limit; not routed
burgos_lfe,top_signoff_4,90e95c1,signoff,-79.8,-296,-15.7,,1,8695,62104,SIGNOFF FAIL on top_route_7 after top_eco_vt_3 with 22 passed (-j 8 --record; 75 minutes): lvs and parasitics fail only on stale pending rows (no open net and no short); routing on two stale rows and the router's one M3 spacing; drc open 1 marker (V1.S.2; 370 of 1848 windows); slack open (func capture bist SS setup -79.8 ps on 11 endpoints; hold -7.2 ps SS and -15.7 ps FF); clocks open (clock slew 220.8 ps TT on 201 pins; port skew 68.5 ps SS); electrical open (39 pins at SS; worst 436 ps at req_addr[7] D); crossings pass; IR 1.17%
burgos_lfe,top_checks_4,90e95c1,checks,-87.2,-12484,-15.7,,,,,make checks on top_signoff_4 and bank_signoff_9: FOUR-STATE PASS; BIST PASS (TAP 9500 clk cycles; APB 2800); SCAN PASS (106 chains of 277 to 291); targets fail on scan wiring (bank 3.05%; top with banks 3.11%); bank skew 134.1 ps SS; flat skew 303.6 ps SS and 226.6 ps FF; flat func SS setup -79.8 ps; capture and bist SS setup -87.2 ps (SCAN_CONFIG through the bank's bypass against the 1 ns tck-to-clk bound); hold -7.2 ps SS and -15.7 ps FF; SLVT 3.9% of 190088 cells; every driver annotated
burgos_lfe,signoff_probe_lvs,cd53602,signoff,,,,,,,,signoff run --only lvs and parasitics (-j 4; own --out) on top_route_7 after the stale pending rows of top_signoff_4 were removed: lvs PASS 7 of 7 and parasitics PASS 3 of 3
burgos_lfe,flat_probe_scan_config,20ca77d,checks,-79.8,-487,-7.2,,,,,make check-flat FLAT_RUNS=capture/SS in its own folder on the folders of top_signoff_4 and bank_signoff_9 with SCAN_CONFIG bounded by 10 ns into clk in capture and bist: capture SS setup -87.2 to -79.8 ps and TNS -12484 to -487 ps; the worst path is the functional one of func (dir_mask[14]); every driver annotated
burgos_lfe,top_cts_12,20ca77d,cts,10.3,,5.0,,,,,tree stage in make's chain with the clock slew changes of 139d484 on the placement of top_route_7 (8 threads; 10 minutes): 541 balance buffers; 99 setup buffers and 358 resized; 5838 hold buffers; setup +10.3 ps and hold +5.0 ps (placement estimate), the figures of top_clock_probe_1
burgos_lfe,top_grt_11,20ca77d,grt,-72.8,-5459,4.7,9,,,,global route of top_cts_12 in make's chain without the 120 um wire cut: 9 overflow after the rounds (M2 4 and M6 5); balance to bank flops at 730 ps with 40 delay buffers; setup repair to -54.1 ps and -72.8 ps after hold repair (TNS -5459 ps); hold +4.7 ps with 1719 buffers; the figures of top_grt_probe_2
burgos_lfe,top_clean_probe_1,20ca77d,drt,,,,,,,,one clean-up round (route_clean.sh; 6 threads) on a copy of top_route_7 in a probe folder for its one M3 spacing: 488 signal nets within 1 um lost their wires; pin access 5.5 minutes; the router's first iteration ran over the whole die in 32 minutes with a peak of 19.9 GB and ended at 7759 violations; the second stood at 2719 at 80% when the round was stopped to leave memory to the detailed route of make's chain; a round costs the top about as much as its route, so the top still runs none
burgos_lfe,top_hold_probe_1,cd650d9,eco,,,-27.2,,,,,hold threshold swaps (eco_hold_vt.tcl) on the routed top of top_route_7 after top_eco_vt_3 with sign-off's SS and FF parasitics in the flow mode (one thread; 4 to 30 minutes a try): replace_cell stopped the session (an edge table assertion on 4 threads and a segmentation fault on one); with the launching clock's buffers taken 723 swaps left 30 of 78 hold misses but worst hold fell from -27.2 to -40.2 ps; registers swapped from LVT to RVT read a worst setup of -5530.6 ps; 20 swaps of combinational cells alone left 72 misses and worst hold -27.2 ps, with report_worst_slack at -715.65 ps while report_checks gave -79.8 ps, so the session's timing after a swap is not trusted; not in any stage
burgos_lfe,top_route_8,20ca77d,drt,,,,9,,,,detailed route of top_grt_11 in make's chain (12 threads; peak 25.1 GB): 50482 11929 9127 717 181 84 violations after iterations 0 to 5 in 87 minutes; the seventh iteration (index 6) took 60 minutes on one worker in a maze search and ended at 74; the eighth stood at 20% for 43 minutes on one thread; stopped after 3 h 18 min; 66 of the 84 violations after iteration 5 lie in a 20 x 30 um box at x 255 to 275 um and y 95 to 125 um (17 more within 20 um of it) above bank 5's pin edge where top_route_7 left its one; that box holds 888 cells with 61 of the tree's delay buffers against 13 in its western neighbour; not routed
burgos_lfe,flat_probe_scan_config_2,08bd8d9,checks,-79.8,-487,-15.7,,,,,make check-flat one run at a time (its own folder) on the folders of top_signoff_4 and bank_signoff_9 with the SDC of 20ca77d: func, capture and bist SS setup -79.8 ps (TNS -487 ps; capture and bist -87.2 ps and -12484 ps at the 1 ns bound in top_checks_4) and hold -7.2 ps; func, capture and bist FF hold -15.7 ps; shift SS and FF pass (hold +10.7 and +0.6 ps); every driver annotated
burgos_lfe,top_grt_12,e4d21e6,grt,,,,,,,,global route stage in make's chain with M2 adjusted to 0.5 in 12 um bands in front of every bank's pin edge (pin_edge.tcl; M2 derated 1393107 for 1616052): the router took the double spacing from one of the 13 kept leaf-tree roots after each 15 rounds and started again (GRT-0273; four roots, all in bank column 1's spine); stopped after 1 h 55 min and 58 rounds
burgos_lfe,top_grt_probe_4,e4d21e6,grt,,,,,,,,grt_probe.tcl with pin_edge.tcl at an M2 adjustment of 0.4 in a copy of the scripts (four threads; beside top_grt_12): two double-spacing rules taken in 37 rounds; stopped with top_grt_12
burgos_lfe,top_cts_13,373e15c,cts,,,,,,,,tree stage again in make's chain (config.mk changed): 541 balance buffers and 5838 hold buffers as in top_cts_12
burgos_lfe,top_grt_13,373e15c,grt,,,,2284,,,,rounds of the global route stage with the M2 bands and no double spacing (NDR_MIN_SPAN_UM 1000; 0 nets kept it): 15 rounds in 36.5 minutes without a restart; 2284 overflow (M2 844; M4 841; M6 593; 9 in top_grt_11); all 2102 congested gcells horizontal and 2098 of them at x 250 to 300 um over the whole height of the spine; stopped before the balance; the bands and the spacing change taken out (96db1cb)
burgos_lfe,top_cut_probe_1,1b254f5,grt,,,,,,,,make top-cut-demand on the global route of top_grt_11: signal nets across the spine 1562 at x = 120 um; 2487 at 275; 2190 at 327; 1623 at 430; 1279 at 540 (about 1280 planned at the worst cut); at 275: write data 510; copy OR 509; unnamed logic 417; hash group select 145; bank BIST failing addresses 124; directory 112; result lanes 212 (54 planned); lookup keys 191
burgos_lfe,check_equiv_1,1b254f5,rtl,,,,,,,,make check-equiv: the result-lane OR of 5185d77 equivalent to lfe_spine_res before it (111 of 111 equivalences proven); make check-equiv-bad fails with 54 unproven on one OR turned AND
burgos_lfe,test_top_s3,5185d77,bench,,,,,,,,bench 17 of 17; coverage 96.8% lines and 93.1% branches; mutants 29 of 30 and 18 of 20 with the result lanes ORed column by column (signoff run --only lock design bench coverage mutants; own --out)
burgos_lfe,top_place_11,1b254f5,place,,,,,,,,make top-grt in its own build folder from synthesis with the result lanes ORed column by column (5185d77) and the bank views of bank_route_5: synthesis area 68460.3 um2 (68464.3 before); 34 chains stitched; synthesis to placement 12 minutes; signal nets across the spine at placement 2213 at x = 275 um (2513 on the placement of top_route_7) and 2144 at 327 um (2150)
burgos_lfe,top_cts_14,1b254f5,cts,,,,,,,,tree stage of top_place_11 (9 minutes): 451 balance buffers (541 in top_cts_12); 5845 hold buffers (5838)
burgos_lfe,top_grt_14,1b254f5,grt,-47.7,-564,4.7,0,,,,global route stage of top_cts_14 (20 minutes): 0 overflow after its first round (GRT-0303 3 min 37 s; 9 overflow and 18 min in top_grt_11); demand 2658453 (2838294); 149 balance buffers at a target of 635.2 ps and 8 between the top and the banks; setup repair to -47.7 ps (-72.8) and TNS -564 ps (-5459); hold +4.7 ps with 878 buffers (1719)
burgos_lfe,top_cut_probe_2,1b254f5,grt,,,,,,,,make top-cut-demand on top_grt_14: 1481 signal nets at x = 120 um (1562 in top_cut_probe_1); 2220 at 275 (2487); 2134 at 327 (2190); 1544 at 430 (1623); 1103 at 540 (1279); the result lanes 54 at every cut
burgos_lfe,top_route_9,1b254f5,drt,-24.4,-99,-44.2,0,0,,,detailed route of top_grt_14 in make's chain in its own build folder (12 threads; 48 minutes; peak 22.8 GB): 33753 7378 5335 538 92 4 2 2 0 violations after iterations 0 to 8 (top_route_8: 50482 11929 9127 717 181 84 and stopped); wire 1539529 um; 851014 vias; finish and GDS 12 minutes; flow-mode slack on the extracted route
burgos_lfe,top_eco_vt_4,1b254f5,eco,-3.9,-4,-44.2,,0,,,threshold ECO on top_route_9 in make's chain: setup -24.4 to -3.9 ps and TNS -98.9 to -3.9 ps in the flow mode by 107 threshold swaps; SLVT 9.3 to 9.5% of the top's cells; every one of the 64985 wired nets kept its wire; hold unchanged (the flow mode leaves scan_en free)
burgos_lfe,top_checks_5,d54504d,checks,-10.7,-15,-4.3,,,,,make check-four-state check-bist check-scan and check-targets on top_route_9 after top_eco_vt_4 and bank_route_5 with the folders of top_signoff_5 and bank_signoff_9; flat timing one run at a time in its own folder: FOUR-STATE PASS; BIST PASS (TAP 9500 clk cycles; APB 2800); SCAN PASS (106 chains of 277 to 291); flat func capture and bist SS setup -10.7 ps (TNS -14.8 ps) and FF hold -4.3 ps; shift SS passes and shift FF hold -1.2 ps; targets fail on scan wiring (bank 3.05%; top with banks 3.17%); bank skew 134.1 ps at SS; flat skew 311.9 ps at SS and 186.9 ps at FF; SLVT 3.0% of 188177 cells (9.5% of the top's 60193)
burgos_lfe,top_signoff_5,d54504d,signoff,-3.9,-4,-4.3,,0,8540,60193,SIGNOFF FAIL on top_route_9 after top_eco_vt_4 with 23 passed (-j 8 --record; 55 minutes): routing (0 router violations) and drc (0 violations in 370 of 1848 windows; 2577 s) fail only on their pending rows of top_signoff_4 with nothing under them; levels fails since bank_signoff_9 is older than rtl/lfe_spine_res.sv; open: slack (setup -3.9 ps at SS on 1 endpoint; hold -4.3 ps at FF on 4); clocks (slew 88.1 ps at TT on 25 pins; port skew passes); electrical (18 slew pins at SS; worst 386.6 ps); lvs and parasitics pass; IR 1.17%
lfe_bank,bank_signoff_10,798941a,signoff,5.8,0,9.8,0,0,2300,15998,SIGNOFF PASS on bank_route_5 with the files of 798941a (27 passed; -j 4 --record; 16 minutes) so that the top's levels check reads a bank report newer than rtl/lfe_spine_res.sv; recorded figures unchanged
burgos_lfe,top_signoff_5b,798941a,signoff,,,,,0,,,signoff run --only routing drc levels (-j 8; own --out; 33 minutes) on top_route_9 after the stale routing and drc rows were removed and the bank's sign-off ran again (bank_signoff_10): routing PASS 5 of 5; drc PASS 3 of 3 (0 violations in 370 of 1848 windows); levels PASS
burgos_lfe,top_eco_route_probe_1,3af0b45,eco,,,,,,,,routing ECO tried on a copy of the sign-off ECO's first round (6 threads): ten buffers for the nets over a slew limit placed within 0.6 um of their targets and 20 nets marked for routing; the router stopped at 30% of its first iteration with DRT-1231 on u_spine_ctl.lkp_cpy_addr[61] SE (a net it was not given) and its fallback took the wires of all 64975 nets; stopped
burgos_lfe,top_eco_close_1,3af0b45,eco,2.2,0,3.0,,,,60193,sign-off ECO (make top-eco-vt after top_eco_vt_4 on top_route_9; 12 threads): timing one corner and mode a session reads sign-off's figures; three rounds of 126 7 and 1 threshold swaps took SS setup from -3.92 to +2.24 ps and hold from -4.27 to +3.00 ps at FF (+5.79 SS; +6.62 TT); slew over 320 ps from 18 to 5 pins at SS; clock pins over 60 ps at TT from 25 to 19 (worst 88.1 to 83.3 ps); SLVT 9.5 to 9.6% of the top's cells; routing part not run (its recipe came later)
burgos_lfe,top_signoff_6,3af0b45,signoff,2.2,0,3.0,,0,,60193,SIGNOFF FAIL on top_route_9 after top_eco_close_1 with 26 passed (-j 8 --record; 64 minutes): slack passes in every mode and corner (setup +2.237 ps; hold +3.004 ps) and fails only on its pending row (removed); open: clocks (83.3 ps at TT on 19 pins) and electrical (5 pins over 320 ps at SS; worst 346.8 ps at u_selector.req_addr[6] D); drc passes (3712 s)
burgos_lfe,top_eco_route_1,3af0b45,eco,,,,,,,,the sign-off ECO with its routing ECO on a copy of the build folder (make top-eco-vt; 12 threads): same swaps as top_eco_close_1; ten buffers placed; the router stopped on DRT-1231 at 30% of its first iteration as in top_eco_route_probe_1; the second route in the same session after the net on that pin lost its wires read 623 violations over the whole die after its first iteration and 507 at 30% of its second; stopped
burgos_lfe,top_checks_6,3af0b45,checks,-10.7,-11,1.2,,,,,make check-flat on top_signoff_6 and bank_signoff_9: func capture and bist SS setup -10.7 ps (TNS -10.9 ps; 2 endpoints); hold passes in every run (1.2 ps SS, 1.9 ps FF, shift 3.0 ps FF); the miss is u_spine_req.g_key[0].key_q[31] into bank 7's u_issue.input_key[31], where the top's wire reaches the bank pin so slowly that the bank's hold buffer behind it takes 266 ps
burgos_lfe,top_eco_route_2,9cf2c7b,eco,3.2,0,3.0,,0,,60203,routing ECO and the sign-off ECO after it on the top of top_eco_route_1's copy (make top-redo-eco-route then the final report top-redo-eco-close ECO_CLOSE_NAME=eco_close_routed the final report and the GDS one by one; 12 threads; files of 0b4250f for the route and 9cf2c7b after it): ten buffers placed within 0.6 um; the first route session stopped on DRT-1231 at u_spine_ctl.lkp_cpy_addr[61] SE and the second with that net added routed 21 nets to 0 violations in 7 iterations (492 27 28 5 1 1 0; 27.5 minutes); then no pin over 320 ps (worst 313.1 ps at SS) and no clock pin over 60 ps (57.8 ps at TT); 17 swaps in two rounds took setup from -10.76 to +3.25 ps at SS and hold to +3.00 ps at FF; 1330 bank input pins on 669 nets over 320 ps at SS (worst 717.9 ps) are reported and not repaired
burgos_lfe,top_signoff_7,9cf2c7b,signoff,,,,,,,60203,signoff run on top_eco_route_2 (-j 8 --record) stopped after 15 minutes to start again without the pending rows that it showed stale: slack 75 of 75 passed and electrical failed only on its pending row (nothing fails under it); lvs equiv rtl gatesim power corners passed; its flat and scan and BIST checks ran on its folders (top_checks_7)
burgos_lfe,top_checks_7,9cf2c7b,checks,-11.0,-12,1.4,,,,60203,make check-scan check-bist check-flat and check-targets on top_eco_route_2 with bank_route_5 (flat on top_signoff_7's folder): SCAN PASS (106 chains of 277 to 291); BIST PASS (TAP 9500 clk cycles; APB 2800); flat func capture and bist SS setup -11.0 ps (TNS -11.5 ps; 2 endpoints into bank 7 behind a slow wire to its pin) and hold passes in every run (1.4 ps SS; 2.0 ps FF; shift 3.0 ps FF); targets fail on scan wiring (bank 3.05%; top with banks 3.17%) bank skew 134.1 ps and flat skew 312.3 ps SS 187.1 ps FF; SLVT 3.1% of 188187 cells
burgos_lfe,top_signoff_8,9cf2c7b,signoff,3.3,0,3.0,,0,8542,60203,SIGNOFF PASS on top_eco_route_2 with 29 passed (-j 8 --record; 55 minutes) after the stale pending rows of electrical and clocks were removed: slack in every mode and corner (setup +3.254 ps; hold +3.003 ps); electrical 25 of 25; clocks 44 of 44 (clock-pin slew under 60 ps at TT); routing lvs parasitics pass; drc 0 violations in 370 of 1848 windows (2983 s); IR and power pass
burgos_lfe,top_eco_chain_1,ccb65ca,eco,3.3,0,3.0,,0,,60203,make top-eco-vt run whole on a copy of the build folder from the flow's filled database of top_route_9 (12 threads; 87 minutes): threshold ECO (107 swaps) sign-off ECO (126 7 1 swaps) routing ECO (first route session stopped on DRT-1231 at the same pin; second routed 21 nets to 0 violations in 7 iterations) and the sign-off ECO after it (14 3 swaps): every round chose the swaps of top_eco_close_1 and top_eco_route_2 and the final timing sessions read the same figures (SS setup 3.25 ps; FF hold 3.00 ps; no pin over 320 ps; clock pins worst 57.3 ps at TT)
lfe_bank,bank_views_1,0984131,views,,,,,,,,make -o bank-eco bank-views on a copy of bank_route_5 (its final database and SPEF unchanged): 18 sessions of write_timing_model (slow fast typ at 5 20 50 100 200 320 ps of input transition; no driving cell) joined by view_tables.py into 3004 check tables and a 320 ps max_transition on 753 data inputs for each corner (4 minutes); LEF as before; at SS a pin's setup rises 44 to 75 ps (median 59) and its hold falls by as much from 5 to 320 ps
burgos_lfe,top_views_probe_1,0984131,signoff,3.3,0,3.0,,,,60203,signoff run --only timing electrical (-j 4) on top_eco_route_2 with the views of bank_views_1: slack 75 of 75 as before (setup +3.254 ps SS; hold +3.003 ps FF); electrical fails on the bank pins' new limit in every mode (1330 pins over 320 ps at SS; 1089 TT; 937 FF; worst u_bank[3].u_bank/lkp_cpy_addr[4] 717.9 ps); clocks constrained exceptions sdc pass
burgos_lfe,top_grt_15,0984131,grt,-47.4,-2038,5.0,0,,,,the top rebuilt from synthesis on the views of bank_views_1 in its own build folder (make top-route; synthesis to global route 44 minutes): placement repair found 45 slew misses (41 in top_place_11); global route 0 overflow (demand 2643914); 526 buffers on 286 nets for slew and capacitance (472 on 439); setup repair from -212.1 ps on 1806 endpoints to -47.4 ps (-150.5 on 1193 to -47.6 in top_grt_14) and TNS -2038 ps (-517) on 348 endpoints (148); hold +5.0 ps with 855 buffers (878)
burgos_lfe,top_route_10,0984131,drt,-30.4,-98,,0,0,,,detailed route of top_grt_15 (12 threads; 96 minutes at 829% CPU; peak 22.9 GB): 34955 7823 6000 436 60 45 27 28 19 13 12 11 11 11 0 violations after iterations 0 to 14 (the 13 of the router's report after iteration 10 lay at x = 270 to 290 um and y = 118 to 164 um; 6 of them spacing to the supply straps); wire 1530886 um; 879591 vias; flow-mode slack on the extracted route -30.4 ps on 16 endpoints (TNS -97.9 ps)
lfe_bank,bank_signoff_11,bdacaa7,signoff,5.8,0,9.8,0,0,2300,15998,SIGNOFF PASS on bank_route_5 with the SDC of 0984131 (views mode without a driving cell; the other modes unchanged) (27 passed; -j 3 --record; 21 minutes): setup +5.821 ps; hold +9.794 ps; electrical 25 of 25; clocks 20 of 20; drc lvs ir pass; recorded figures unchanged
burgos_lfe,top_eco_route_3,bdacaa7,eco,5.4,0,3.0,,0,,,make top-eco-vt in make's chain on top_route_10 (12 threads; 70 minutes): threshold ECO 120 swaps (flow mode -30.4 to -3.7 ps); sign-off ECO rounds of 116 12 and 6 swaps (SS setup -3.67 to +2.27 ps; FF hold -5.21 to +2.99 ps; slew over 320 ps at SS from 10 pins to 1; no bank pin over 320 ps at any corner (worst 279.7 ps at SS); clock pins over 60 ps at TT from 35 to 28); routing ECO of 10 buffers (8 on directory and write clock gates; 2 data) and 20 nets routed to 0 violations in 6 iterations (371 47 39 24 3 3 0; 31.7 minutes); sign-off ECO after it 7 swaps: SS setup +5.43 ps; FF hold +3.00 ps; no pin over 320 ps; one clock pin over 60 ps at TT (63.9 ps on u_directory.g_group[41].g_copy[1].value[0] CLK; its SLVT ICGx8DC keeps the loads that the ECO's buffer did not take)
burgos_lfe,top_eco_route_4,2d2d6dc,eco,5.4,0,3.0,,0,,,second routing ECO pass on top_eco_route_3 (make top-redo-eco-route ECO_ROUTE_FROM=eco_close_routed ECO_ROUTE_LOG=eco_route_2 then the final report top-redo-eco-close ECO_CLOSE_NAME=eco_close_routed_2 the final report and the GDS one by one; 12 threads; 64 minutes): one BUFx12f_SL for the clock pin at 63.9 ps; 2 nets routed to 0 violations in 4 iterations (19 1 1 0; 32.2 minutes); sign-off ECO 1 swap (FF hold +0.09 to +3.00 ps): SS setup +5.43 ps; no pin over 320 ps (worst 314.9 ps at SS); no bank pin over 320 ps (worst 279.7 ps); clock pins worst 57.4 ps at TT
burgos_lfe,top_checks_8,2d2d6dc,checks,5.3,0,-1.2,,,,61572,make check-scan check-bist check-flat and check-targets on top_eco_route_4 with bank_route_5 (flat and targets on top_signoff_9's folder once its parasitics passed): SCAN PASS (106 chains of 277 to 291); BIST PASS (TAP 9500 clk cycles; APB 2800); flat setup passes in every run (SS +5.3 ps in func capture and bist; shift +377.9 ps) and FF hold fails (-1.2 ps on 2 endpoints in func capture and bist; -0.1 ps on 1 in shift; top scan_in ports into bank 6's chains); targets fail on scan wiring (bank 3.05%; top with banks 3.17%) bank skew 134.1 ps and flat skew 333.6 ps SS 205.9 ps FF; SLVT 3.1% of 189556 cells (top alone 9.6% of 61572)
burgos_lfe,top_signoff_9,2d2d6dc,signoff,5.4,0,3.0,,0,8670,61572,SIGNOFF PASS on top_eco_route_4 with 29 passed (-j 9 --record; 55 minutes) on the views of bank_views_1 and bank_signoff_11: slack in every mode and corner (setup +5.433 ps SS; hold +2.995 ps FF); electrical 25 of 25 (no bank pin over its 320 ps limit); clocks 44 of 44; routing lvs parasitics pass; drc 0 violations in 370 of 1848 windows (3300 s); IR 1.17% (VSS; VDD 0.98%); power 115.6 mW
lfe_bank,test_bank_s2,d9ef264,bench,,,,,,,,bench 15 of 15; coverage 100% lines and 100% branches; mutants 30 of 30 and 20 of 20 (make test; bank RTL unchanged)
burgos_lfe,test_top_s4,d9ef264,bench,,,,,,,,bench 17 of 17 with the runs unaligned_local wait_limit_write and bist_capture_race and the mended APB decode bounded wait and TAP crossing; coverage 96.97% lines and 93.24% branches; mutants 30 of 30 and 18 of 20 (make test); FOUR-STATE PASS (make check-four-state on the RTL)
lfe_bank,bank_route_6,448f983,finish,9.8,0,8.3,0,0,2301,16020,make bank-views from an empty build folder on a new machine with scan_in's minimum input delay at 0 and scan_en free in shift (44c90d5) in 60 minutes (4 threads): detailed route 0 violations after 7 iterations (30 minutes); the routed ECO found setup -1.80 ps extracted and took 1 slew buffer and 1 threshold swap with 3 nets routed again to 0 violations; 22 cells more than bank_route_5 (hold buffers on the scan_in paths)
lfe_bank,bank_views_2,448f983,views,,,,,,,,written by the same make from bank_route_6: 18 sessions of write_timing_model (slow fast typ at 5 20 50 100 200 320 ps; no driving cell) joined into 3004 check tables and a 320 ps max_transition on 753 data inputs for each corner (4 minutes)
lfe_bank,bank_signoff_12,448f983,signoff,9.8,0,8.3,0,0,2301,16020,SIGNOFF PASS on bank_route_6 (27 passed; -j 3 --record; 28 minutes alongside the top's flow): setup +9.808 ps; hold +8.318 ps; 8 exceptions; electrical 25 of 25; slack 72 of 72; drc lvs ir crossings pass
burgos_lfe,top_place_12,d9ef264,place,,,,,,,,make top-route from an empty top folder on bank_views_2 with the mended RTL: synthesis to placement 15 minutes; the early sign-off run on its placed database failed sdc on scan_en's 3 ns input delay in shift (limit at least 50%) and the crossings check (on a copy of the configuration pointed at 3_place.odb) found result_ready into u_done_sync's clear and SCAN_CONFIG into the banks' bypass in shift unlisted; with 159474a both pass (sdc 40 of 40; constrained 33; exceptions 3; crossings 33 of 33)
lfe_bank,targets_bank_6,a0f91af,checks,9.7,0,8.3,,,,16016,python3 scripts/check_targets.py lfe_bank on bank_route_6: scan wiring 3.09% (3979 of 128906 um; fails); clock skew 135.6 ps at SS (fails) and 80.0 ps at FF; insertion 139.7 to 275.2 ps at SS; chains 9 of 290 to 291 flops; slack passes in every mode (shift SS setup 2873.7 ps with scan_en timed); 0% SLVT
burgos_lfe,top_grt_16,159474a,grt,-117.9,-16488,4.2,0,,,,global route stage of top_place_12 (make top-route): 654 buffers on 368 nets for slew; setup repair from -245.5 ps on 3306 endpoints to -117.9 ps on 768 (top_grt_15: -212.1 on 1806 to -47.4); 1748 hold buffers for 1880 endpoints (855), after which setup -144.5 ps; balance target 650.1 ps with 30 of 225 branches more than 10 ps late; cause of the difference not found
burgos_lfe,top_route_11,159474a,drt,-97.0,-1048,,0,0,,,detailed route of top_grt_16 (12 threads; 78 minutes): 39350 9475 6547 ... 43 40 40 ... 1 0 violations, clean after iteration 12; flow-mode slack on the extracted route -97.0 ps (TNS -1.05 ns) on req_valid[1] into the ingress main gate's enable, whose OA33 stands at x = 194 um against the gate at 52 um and the pin at 0
burgos_lfe,top_eco_route_5,159474a,eco,-80.4,,-9.4,,0,,,make top-eco-vt on top_route_11: 276 threshold swaps; sign-off ECO 166 6 0 swaps (SS setup -79.78 ps; FF hold -1.51 func and -8.19 shift on SE pins of u_spine_ctl); routing ECO 8 buffers (5 on clock nets) routed clean after one DRT-1231; second pass clean; stage ends at SS setup -80.44 ps and FF hold -2.77 ps in func and -9.44 ps in shift; GDS written; sign-off and own checks not run (session time)
burgos_lfe,top_signoff_10,995ff07,signoff,-80.4,,-21.2,,,8636,,sign-off run on top_eco_route_5 without drc and the RTL checks (--only lock design size equiv structure crossings placement macros grid routing antenna power ir lvs corners parasitics slack clocks electrical sdc constrained exceptions levels goals; -j 6; about 25 minutes): SIGNOFF FAIL with 21 passed; slack fails on setup at SS on four clock-gate enables (u_ingress main gate -80.4 ps from req_valid[0]; skid gate -44.5; u_spine_ctl result gate column 0 -36.7; u_dir data gate 1 column 0 -14.7) and on hold or removal within 3 ps on 50 pins (shift: scan_en into 21 SE pins of u_spine_ctl and u_hits down to -21.2 ps at SS -14.4 at TT -9.4 at FF; func capture bist at FF: request ports into the ingress skid registers down to -2.8 ps; capture bist at FF and TT: presetn into u_mgmt.u_apb_reset removal -2.0 ps); electrical clocks crossings routing lvs parasitics ir (1.17%) power (115.4 mW) pass; goals errs for want of the bench figure (bench not in the run)
burgos_lfe,top_eco_patch_1,7e821f7,eco,-18.8,,2.4,,0,,,make top-redo-eco-patch on top_eco_route_5 (the body of make top-eco-patch): 80 edits of flow/burgos_lfe/eco_patch.txt (a copy of one OA21 and moves of two gates to the ingress clock gates; 21 BUFx12f; a NOR2 moved; 50 delay cells; 2 buffers removed); 74 cells legalised with every other cell locked (at most 0.8 um); 119 nets routed again in 26 minutes (637 51 48 0 violations); the sign-off ECO's first round chose no swap: SS func setup -18.83 ps on req_valid[1] into u_frontend.fe_idle (every other endpoint +4.4 ps or more), TT func +91.3 ps, FF hold +2.40 ps in func and shift; the four clock-gate enables pass (main +86.0 ps at the OA21 copy's output, skid +36.4 ps)
burgos_lfe,top_signoff_11,7e821f7,signoff,-18.8,,,,,,,sign-off run on a copy of top_eco_patch_1's database and GDS (--only lock design structure equiv placement routing antenna drc lvs corners parasitics slack clocks electrical; -j 4): slack fails only on setup at SS on req_valid[1] into u_frontend.fe_idle (-18.8 ps in func capture and bist; 1 endpoint); every hold and removal passes in every mode and corner; lvs parasitics electrical (25 of 25) corners structure placement design pass
