run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,2026-12-21,l2c_tile,synth,-,-,-,-,-,18201.7,20715,first synthesis of the RTL; area includes the 12 SRAMs (15752.5 um2)
001,2026-12-21,l2c_cluster,synth,-,-,-,-,-,-,41040,spine alone with l2c_tile as a blackbox; BANKS=8; spine area not kept
002,2026-12-21,l2c_tile,place,119.6,0.0,9.4,0.0985,-,19085,21305,scan_en left under case analysis and unbuffered (SE slew 27552 ps)
003,2026-12-21,l2c_tile,place,89.0,0.0,9.4,0.0985,-,19099,21397,scan_en freed in the flow; largest slew 322 ps
004,2026-12-21,l2c_cluster,place,-62.2,-1044.9,9.5,0.0989,-,285205,52866,test_mode freed in the flow opened the reset bypass (rst_l2_n to the reset tree)
005,2026-12-21,l2c_tile,place,76.8,0.0,9.6,-,-,-,21398,plan's tile port budgets
006,2026-12-21,l2c_cluster,place,-70.2,-1404.6,9.5,0.0995,-,284599,50182,test_mode held; link 1 output leg on the kit's average wire RC
007,2026-12-21,l2c_tile,place,124.2,0.0,9.6,0.0992,-,19087,21264,data SRAMs paired by slice as planned
008,2026-12-21,l2c_cluster,place,2.1,0.0,9.6,0.0989,-,284606,49280,signal wires estimated on M4 and M5; test_mode net unbuffered (slew 1538 ps)
009,2026-12-21,l2c_tile,place,124.2,0.0,9.6,0.0992,-,19087,21265,test_mode buffered during design repair
009,2026-12-21,l2c_cluster,place,-0.0,-0.0,9.7,0.0991,-,284604,49260,test_mode buffered; 12 slew misses left where timing repair removed buffers
010,2026-12-21,l2c_tile,place,205.7,0.0,9.7,0.0988,-,19295,22278,tile RTL of 11:16 (21617 cells at synthesis); design rules repaired again after timing repair
010,2026-12-21,l2c_cluster,place,-0.1,-0.1,9.6,0.0986,-,286522,49176,design rules repaired again after timing repair; 2 slews 0.2 ps over
011,2026-12-21,l2c_tile,place,121.9,0.0,9.7,0.0990,-,19294,22182,scan ports given func budgets; worst path rst_l2_n to u_dir/ack_sharers
011,2026-12-21,l2c_cluster,place,-1.9,-1.9,9.7,0.0996,-,286621,49265,spine RTL of 11:45 (40994 cells at synthesis); link 1 leg; 13 slews up to 31 ps over
012,2026-12-21,l2c_tile,place,159.7,0.0,9.5,-,-,19286,22143,SRAMs snapped to the row and site grid; repair buffers joined to the supplies; placement check passes
012,2026-12-21,l2c_cluster,place,-0.4,-0.4,9.7,-,-,286495,49027,tiles on the row grid (4.32 um south and north margins); die 976.752 x 384.480 um; placement check passes
013,2026-12-21,l2c_tile,signoff,20.6,0.0,9.0,0,0,19381.7,24483,first routed tile with its ECO; SIGNOFF FAIL on clock pin slew (114 ps at TT) and 25 scan pin slews; record not yet written
013,2026-12-21,l2c_cluster,cts,-94.5,-7051.3,9.8,-,-,288553,-,tiles as macro sinks of the tree; spine registers 720 to 1066 ps at SS; 17589 hold buffers; global route stopped in its overflow iterations
014,2026-12-21,l2c_cluster,grt,-,-,-,0,-,-,-,tiles on a trunk balanced against the spine; spine 600 to 860 ps and tile flops 734 to 780 ps at SS; 3362 hold buffers; setup -15.0 ps (TNS -49.6 ps) after the tree; global route without overflow after 45 extra iterations
014,2026-12-21,l2c_tile,signoff,10.1,0.0,9.4,0,0,19325.7,23980,leaves of at most 12 sinks; repair_design after the tree and in the ECO; SIGNOFF OPEN with clock pin slew 104 ps at TT and one scan pin slew 0.328 ns pending
015,2026-12-21,l2c_tile,signoff,10.2,0.0,8.4,0,0,19328.5,24012,clock leaf buffers moved to their sinks on the routed tile (57 moved) and a timing ECO; clock pin slew 58.0 ps at TT; both pending slew rows cured
015,2026-12-21,l2c_cluster,grt,-593.6,-32841.4,-27.5,0,-,287868,-,adjustment 0.1 on M4 to M7 and 0.25 on M2 and M3; 17 extra iterations in 8 minutes; 107 nets over 200 um of detour; with 0.25 on every layer 43 iterations in 78 minutes and setup -3314.7 ps over 334 detoured nets
015,2026-12-21,l2c_cluster,grt,-233.4,-23466.6,-40.9,0,-,287877,-,tile read as CORE by the global router so that M7 over the tiles is open; 3 extra iterations in 2 minutes; worst setup on link 1's output leg
016,2026-12-22,l2c_cluster,route,-229.4,-34624.8,-56.1,0,0,287877,60586,detailed route of run 015's fourth global route in 3 h 35 min on 8 threads; final stage's own timing at SS on extracted wires; routed ECO not run
016,2026-12-22,l2c_cluster,signoff,-229.4,-,-81.5,0,-,-,-,signoff run killed by the kernel for memory in its DRC step after 59 min; printed checks failed: gatesim rtl crossings macros electrical slack ir; flat timing func setup -227.3 hold -100.1; skew 310.4 ps SS
016,2026-12-22,l2c_tile,signoff,24.9,0.0,8.8,0,0,-,24033,clean build of commit 93ac506 in 158 min on 6 threads; SIGNOFF FAIL on one clock pin at 64.0 ps at TT (limit 60)
017,2026-12-22,l2c_tile,signoff,20.6,0.0,8.8,0,0,-,21621,rebuilt from synthesis after the MARK fix in about 145 min on 8 threads; SIGNOFF PASS (27 checks); cells are synthesized cells
018,2026-12-22,l2c_tile,signoff,20.6,0.0,8.8,0,0,-,21621,clean build of commit cb2eb9f in 120 min on 12 threads; same figures as run 017 (wire 307744 um); SIGNOFF PASS (27 checks) in 25 min
018,2026-12-22,l2c_cluster,cts,-0.3,-0.8,5.8,-,-,288148,-,spine clock branches padded (914 BUFx2) from 574-818 ps to 777-821 ps at SS; 8837 hold buffers; tiles balanced 24 ps early against the spine's mean
018,2026-12-22,l2c_cluster,grt,-273.4,-24623.3,-35.9,0,-,288152,-,M7 pairs every 10.612 um centred on the tiles; no overflow; worst setup on link 1's output leg (615 ps slew on an estimated-wire buffer)
018,2026-12-22,l2c_cluster,route,-,-,-,0,0,-,-,detailed route in 2 h 43 min on 14 threads (51427 violations after the first pass; 0 after 17 passes); 1.83 m of wire and 976189 vias; routed ECO not finished in the session
019,2026-12-23,l2c_cluster,route,-249.9,-,-85.5,-,-,-,-,run 018's detailed route extracted before its routed ECO; the ECO added or resized 9084 cells (mostly hold buffers) and stripped 67059 nets; its incremental global route had not ended after an hour and it was stopped
019,2026-12-23,l2c_cluster,signoff,-241.9,-,-88.2,0,0,-,64458,scratch sign-off of run 018's detailed route without its ECO on the tile-centred bump array in 3 h 5 min; SIGNOFF FAIL with 22 passed (drc lvs routing rtl macros pass); open ir (VDD 2.65% VSS 2.82%) electrical (1623 slews) slack clocks (port skew 79.5 ps) goals
019,2026-12-23,l2c_cluster,grt,-147.0,-2610.8,-18.1,0,-,-,-,new grid; 10% critical nets on low-resistance layers; repair on estimated wires
019,2026-12-23,l2c_cluster,grt,-48.0,-3219.6,4.8,0,-,288271,-,new grid; 10% critical nets on low-resistance layers; repair on the global routes and a second global route; 41 min on 6 threads
020,2026-12-23,l2c_tile,signoff,20.6,0.0,8.8,0,0,-,21621,clean build of commit 11d0099 in 128 min on 12 threads; same figures as runs 017 and 018; SIGNOFF PASS (27 checks)
020,2026-12-23,l2c_cluster,place,-3.3,-11.4,12.0,-,-,-,49270,hub fill fallback; tile-centred bumps; M7 pairs 0.616 um wide; 1182 SLVT (2.4%)
020,2026-12-23,l2c_cluster,cts,-0.3,-0.3,9.6,-,-,-,-,balance on the trunk's fork in 3 passes: registers 760 ps against the tiles' flops 755 ps at SS; 3862 hold buffers
020,2026-12-23,l2c_cluster,grt,-51.1,-2281.5,5.4,0,-,-,60579,repair on the first global route then a second route in 42 min on 12 threads; 944 hold buffers; 81 pins over the slew limit
020,2026-12-23,l2c_cluster,route,-,-,-,0,469,-,-,detailed route on 15 threads stopped after 9 passes (58159 violations after the first; 469 after the ninth) to end the session; not kept
021,2026-12-23,l2c_cluster,route,-,-,-,0,0,-,-,run 020's global route routed in detail on 15 threads: 28 passes in 4 h 37 min (58159 violations after the first); no antenna violation
021,2026-12-23,l2c_cluster,sinks,-,-,-,-,-,-,-,23 clock sinks up to 186 um from their leaf buffer hung on nearer leaves (15 nets stripped); two left; its ECO route read 3819 then 1693 violations after two passes and was stopped at the session's end; cause not traced then
022,2026-12-23,l2c_tile,signoff,20.6,0.0,8.8,0,0,-,21621,run 020's tile signed off again with the extra bench and --record; SIGNOFF PASS (27 checks); figures unchanged
022,2026-12-23,l2c_cluster,final,-137.4,-15683.5,-27.3,-,-,-,-,run 021's detailed route to GDS without its routed ECO (CLUSTER_ROUTED=5_2_route); the final stage's own timing at SS
022,2026-12-23,l2c_cluster,signoff,-137.4,-13530,-28.1,0,0,-,40986,whole sign-off of that layout in 2 h 14 min on six jobs; SIGNOFF FAIL with 25 passed (ir drop passes at VDD 1.48% VSS 1.67%); open slack electrical (1653 slews) clocks (port skew 67.0 ps; clock slew 96.0 ps at TT) goals; record fails with no cluster row; cells are synthesized cells
022,2026-12-23,l2c_cluster,checks,-284.0,-42658.8,-60.8,-,-,-,-,own checks on that layout: flat timing fails (SS func; shift hold -54.7 ps); clk_l2 skew 163.4 ps at SS and 123.0 ps at FF fails; scan flush (36 chains) reset x utilization and SLVT (2.78%) pass
022,2026-12-23,l2c_tile,eco,24.0,0.0,26.2,-,0,-,-,scratch copy of the tile's detailed route through both routed ECOs and the final stage with the new strip rules on 11 threads: leaf ECO 8 nets stripped and clean in 4 passes; timing ECO 580 nets (was 5643) and clean in 8 passes (30.0 min against 48.3); figures are the final stage's at SS; not taken to views
022,2026-12-23,l2c_cluster,eco,-155.6,-,-35.6,-,-,-,-,routed ECO with the far-sink moves merged (24 moved) on 6 threads: 934 slew violations and 275 setup endpoints repaired; the first start stripped 52256 nets with the old rule and was stopped; the second was in its incremental global route for about two hours at the session's end and was stopped; figures are before the repair
023,2026-12-23,l2c_tile,signoff,24.0,0.0,8.7,0,0,-,21621,clean build of commit 635a165 (routed ECOs strip only the wires that block a changed cell) in 101 min on 12 threads; SIGNOFF PASS (27 checks) with --record in 25 min on three jobs; wire 307865 um
023,2026-12-23,l2c_cluster,cts,-0.6,-1.0,7.6,-,-,288013,-,built on run 023's tile views; registers 761 to 827 ps at SS after padding; tiles' flops 801 ps against 813; 7131 hold buffers (run 020: 3862) not traced
023,2026-12-24,l2c_cluster,grt,-64.9,-3447.0,0.3,0,-,288137,-,repair on the first global route then the whole cluster routed again as in run 020; link 1's legs on M2; 88 slew pins (worst 997 ps)
023,2026-12-24,l2c_cluster,grt,-0.2,-0.2,8.0,0,-,288137,-,repair then only the 1740 moved nets routed again; 51 slew pins (worst 1046 ps) where the setup repair had removed the repeaters of link 1's input leg
023,2026-12-24,l2c_cluster,grt,-0.9,-1.1,6.5,0,-,288141,-,as committed: incremental route of the repaired nets and setup repair without buffer removal; 23 slew pins (worst 348 ps); 34 min on 14 threads
023,2026-12-24,l2c_cluster,route,-,-,-,0,58771,-,-,detailed route of the committed global route on 12 threads: pin access 4 min and first pass 41 min (58771 violations); stopped in its second pass to end the session; not kept
024,2026-12-24,l2c_cluster_eco,grt,-0.9,-,2.4,0,-,-,-,late change tried on run 023's global routes by make eco-trial on one thread; link 1 +101.1 ps; 3976 of 64179 spine instances touched (6.2%) with 2161 leg repeaters removed; 2 base paths left at -0.9 ps
025,2026-12-24,l2c_cluster,route,-,-,-,0,147,-,-,detailed route of run 023's global route on 14 threads: 58771 violations after pass 0 and 147 after pass 16 at 5 h 40 min; still running at the session's end; not kept
025,2026-12-24,l2c_cluster,cts,-,-,-,-,-,-,-,trial of trunk_tree on run 023's placement on one thread: tile pins spread over 26 ps before the branch balance (star trunk: 185 ps) with 4 delay buffers (34); not kept
026,2026-12-24,l2c_cluster,cts,0.1,0.0,9.5,-,-,-,58529,trial on run 023's placement on one thread with trunk_tree and -no_insertion_delay and pad_mixed: 521 hold endpoints before repair (run 023: 5434) and 1576 hold buffers (7131); cells without taps; not kept
026,2026-12-24,l2c_cluster,route,-,-,-,0,265,-,-,first part of the detailed route (passes 0 to 11) of run 023's global route on 14 threads in 3 h 45 min; written to 5_2_1_drt.odb
027,2026-12-24,l2c_cluster,signoff,-164.0,-10520,-54.7,-,232,-,64179,run 023 layout after the route's first 12 passes (265 router violations) to GDS without the routed ECO; SIGNOFF FAIL: routing and drc and lvs fail; slack and clocks and electrical and goals open; IR drop VDD 1.48% VSS 1.67%
027,2026-12-24,l2c_cluster,cts,-0.3,-0.5,9.6,-,-,-,60832,scratch rebuild with place_density 0.45 and trunk_tree and -no_insertion_delay and pad_mixed and link 0 registers at the link end: 2481 hold buffers (run 023: 7131)
027,2026-12-24,l2c_cluster,grt,0.0,0.0,6.7,0,-,-,62014,scratch rebuild: 886 hold buffers at global route; ECO trial on it touched 4.79% of the spine with setup +0.1 ps and hold +9.2 ps
027,2026-12-24,l2c_cluster,route,-,-,-,0,14096,-,-,scratch rebuild's detailed route on 12 threads: passes 0 to 2 left 51954 then 17392 then 14096 violations (run 026: 58771 then 22633 then 18789); 3309 in the search hub's patch (3095); not finished
028,2026-12-25,l2c_tile,synth,-,-,-,-,-,-,21612,mended RTL (WB poison and poisoned installs and eight transmit credits) synthesized from an empty build folder
028,2026-12-25,l2c_tile,place,48.1,0.0,9.4,-,-,19287,22193,853 SLVT (3.8%)
028,2026-12-25,l2c_tile,cts,19.7,0.0,10.0,-,-,19498,-,
028,2026-12-25,l2c_tile,grt,5.9,0.0,3.9,0,-,19512,-,
028,2026-12-25,l2c_tile,route,-,-,-,0,0,-,-,detailed route clean in 93 min on 8 threads (302954 um); the leaf ECO then stopped after four DRT-1231 rounds and was started again with ten allowed
028,2026-12-25,l2c_cluster,place,-342.4,-21851.7,15.5,-,-,-,-,scratch trial of per-instance padding on the search hub (earlier RTL and placed-tile views): global placement ignored it and the detailed placer crashed in its padding check; not kept
028,2026-12-25,l2c_tile,final,10.0,0.0,31.3,-,-,-,-,leaf ECO routed in its fifth round (ten allowed); timing ECO from -13.8 ps setup and -4.0 ps hold with 81 cells and 645 nets; the final stage's own report at SS
028,2026-12-25,l2c_tile,signoff,10.0,0.0,10.1,0,0,-,21600,mended RTL built from an empty build folder in 4 h 48 min (2 h in the leaf ECO's rounds); SIGNOFF PASS (27 checks) with --record in 13 min on seven jobs
029,2026-12-25,l2c_cluster,synth,-,-,-,-,-,-,51162,mended RTL (column slice with eight flits a tile and cut-through; link end count stopping at 63; SYNC exchange number); 18238 flops; spine alone with l2c_tile as a blackbox
029,2026-12-25,l2c_cluster,place,-0.6,-0.6,12.1,-,-,288505,60225,at place_density 0.45 (run 027 settings) on run 028's tile views; 1468 SLVT (2.4%); densest 10 um square 16.3 signal pins per um2 (search hub decoders and buffers at x 470 um y 190 um)
029,2026-12-25,l2c_cluster,cts,-0.5,-0.6,9.9,-,-,290013,71554,at place_density 0.45: registers 546 to 753 ps at SS before padding and 717 to 753 ps after three passes (1618 padding buffers); 2590 hold buffers
029,2026-12-25,l2c_cluster,grt,-3.0,-3.0,7.5,0,-,290118,72482,at place_density 0.45: no overflow (M2 31% and M4 35% used); 657 hold buffers; 34 min on 8 threads
029,2026-12-25,l2c_cluster,place,-,-,-,-,-,-,-,scratch trial of global_placement -routability_driven on the same floorplan: six routability passes and a reverted divergence; densest square 11.0 signal pins per um2 against 16.3 and the search hub's densest 10.3 against 11.6 (flow/report_crowding.tcl after global placement for both); not kept
029,2026-12-25,l2c_cluster,route,-,-,-,0,23724,-,-,at place_density 0.45 on 14 threads: passes 0 to 2 left 74069 then 28104 then 23724 violations (36 and 47 and 48 min); 13818 of them at x 380 to 500 um around the search hub; markers a 10 um square rose with its signal pins per um2 at global route (29 at 6 to 8; 328 at 10 to 12; 1296 at 16.7); stopped in pass 3; not kept
029,2026-12-25,l2c_cluster,place,-1.0,-1.1,12.2,-,-,288646,60886,place_density 0.30 on one thread from the same floorplan; densest square 8.8 signal pins per um2 after global placement (0.45: 16.3); 1609 SLVT (2.6%)
029,2026-12-25,l2c_cluster,cts,-2.0,-3.2,9.9,-,-,290242,72777,place_density 0.30 on one thread: registers 553 to 765 ps at SS before padding and 725 to 766 ps after (2210 padding buffers); 2282 hold buffers
029,2026-12-25,l2c_cluster,grt,0.1,0.0,8.3,0,-,290364,73654,place_density 0.30 on one thread: no overflow (M2 30% and M4 39% used); 583 hold buffers; densest square 11.5 signal pins per um2 (0.45: 16.7) and 7 squares above 8 (0.45: 164); 39 min
029,2026-12-25,l2c_cluster_eco,grt,3.3,-,10.0,-,-,-,-,late change by make eco-trial on run 029's global routes (place_density 0.30) on one thread in 6 min: the base read setup -113.8 ps on link 1 at the late change's budgets; 1196 added and 18 resized and 1606 leg repeaters removed: 2820 of 73654 spine instances (3.83%); link 1 +102.7 ps
029,2026-12-25,l2c_cluster,route,-,-,-,0,11184,-,-,at place_density 0.30 on 14 threads: passes 0 to 2 left 56899 then 15500 then 11184 violations (39 and 49 and 32 min; 0.45: 74069 and 28104 and 23724); 5624 around the search hub (13818); densest square 388 (1296); in pass 3 when recorded; no database written
030,2026-12-25,l2c_cluster,route,-,-,-,0,0,-,-,passes 0 to 11 on 14 threads from run 029's global routes (place_density 0.30) in 2 h 57 min: 56899 then 15500 then 11184 then 467 then 79 then 38 then 15 then 15 then 1 then 1 then 1 then 0 violations; 177 clock leaf buffers moved; no antenna violation; peak 24.7 GB
030,2026-12-25,l2c_cluster,route,-142.2,-11725.7,-8.1,-,-,-,-,5_2_route extracted before the routed ECO (both corners loaded; TNS at SS from an own report_checks session): worst column 0 in_flit[79] into tile 0's flit_rx_flit[79] through an OA222x2 driving 28.4 fF at 192 ps of slew; global route read +0.1 ps
030,2026-12-25,l2c_cluster,eco,-5.1,-5.1,10.0,-,-,-,-,routed ECO repairs on 14 threads as the repairs read them (new nets without parasitics): 1055 slew buffers and 773 resized and 680 hold buffers and 28 sinks moved; 2234 cells changed and 14199 nets stripped; its incremental global route (3309 nets) had not ended after more than an hour when recorded; no detailed route or final
031,2026-12-26,l2c_cluster,eco,-7.7,-7.7,10.0,-,-,-,-,routed ECO repairs on 14 threads with the changed nets estimated from placement and every other net on run 030's extraction: 1098 slew buffers and 381 resized and 28 buffers added and 29 removed by the setup repair and 78 hold buffers and 28 sinks moved; 1943 cells changed and 14406 nets stripped (repairs' own figures; one endpoint left at -7.7 ps)
031,2026-12-26,l2c_cluster,grt,-,-,-,0,-,-,-,ECO global route: of the stripped nets alone with the other nets' wires as obstructions 14414 nets in 11 min 44 s; with every wire off 76357 nets in 13 min 38 s (3 extra iterations); the incremental route with no overflow passes sat in maze routing for 8 min when stopped
031,2026-12-26,l2c_cluster,route,-,-,-,0,12374,-,-,routed ECO's detailed route with every wire off on the ECO's global routes on 14 threads: passes 0 to 2 left 57528 then 16885 then 12374 violations (41.7 and 59.1 and 40.5 min; run 030: 56899 and 15500 and 11184 in 26.6 and 35.2 and 25.1 min); stopped early in pass 3 of the first part (passes 0 to 4); no database written; with the unchanged nets' wires kept pass 0 stood at 68603 at 60% after about 36 min
032,2026-12-26,l2c_tile,route,-,-,-,0,0,-,-,detailed route clean in 91 min on 8 threads (302954 um) from an empty build folder; synthesis to global route repeated run 028 figure for figure
032,2026-12-26,l2c_tile,eco,14.3,0.0,10.0,-,-,-,-,"leaf ECO: legalization put all 24 moved leaf buffers back (19 sink centres over an SRAM), so no route (2 min); timing ECO on the route extraction from -12.9 ps setup and -3.8 ps hold, 81 cells and 650 nets, routed in its fifth round after four DRT-1231 rounds (1 h 54 min)"
032,2026-12-26,l2c_tile,final,8.8,0.0,25.1,-,-,-,-,final stage own report at SS; whole build 3 h 37 min on 8 threads (run 028: 4 h 48 min)
032,2026-12-26,l2c_tile,signoff,8.8,0.0,5.1,0,0,-,21600,"SIGNOFF PASS (27 checks) with --record in about 19 min on six jobs beside other runs; IR 0.46%, clock pin slew 47.6 ps, 302708 um"
032,2026-12-26,l2c_cluster,place,-1.2,-1.7,12.2,-,-,-,60999,current RTL (commit d2ae19b) on run 032 tile views from an empty build folder; 14 threads; 1526 SLVT (2.5%)
032,2026-12-26,l2c_cluster,cts,-0.5,-0.8,10.0,-,-,-,-,registers 559 to 785 ps at SS before padding and 748 to 812 ps after three passes (2211 padding buffers); 2426 hold buffers
032,2026-12-26,l2c_cluster,grt,0.3,0.0,7.0,0,-,290323,73488,no overflow (M2 29.5% and M4 39.6% used); 594 hold buffers; synthesis to global route 59 min on 14 threads
032,2026-12-26,l2c_cluster_eco,grt,3.1,-,10.0,-,-,-,-,late change by make eco-trial on run 032 global routes on one thread in about 7 min: base link 1 -113.6 ps at the late change budgets; 2838 of 73488 spine instances (3.86%)
032,2026-12-26,l2c_cluster,place,-,-,-,-,-,-,61076,"scratch on the placed tile views (VIEW_STAGE=3_place): placed at -1.0/+12.2 ps, then the repair after the tree stopped with RSZ-0060 after 30934 hold buffers (tile flops at 2279 ps in those views)"
