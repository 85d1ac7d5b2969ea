record,variant,input,stage_reached,result,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,utilization_pct,std_cells
01_first_placement,main,RTL LANES=6,3_5_place_dp,all checks pass,-8.076,-4608.062,-0.132,0 (global route),0,1161166,63,66630
02_flow_checks,main,flow SDC without tdo output delay,1_3_constraints,FLW-0502,,,,,,,,
02_flow_checks,main,flow SDC with a missing register,1_3_constraints,FLW-0501,,,,,,,,
02_flow_checks,main_bad,bank 5 off grid and bank 11 on bank 10,2_2_floorplan_macro,FLW-0306,,,,,,,,
02_flow_checks,main_bad,no VDDARRAY! connection,2_4_floorplan_pdn,FLW-0404,,,,,,,,
02_flow_checks,main_bad,no SRAM grid,2_4_floorplan_pdn,PSM-0069,,,,,,,,
02_flow_checks,main_bad,TopMetal2 straps 3 um apart,2_4_floorplan_pdn,TM2.bR,,,,,,,,
03_timing_driven,nr,RTL LANES=6 no placement drivers,3_5_place_dp,timing only,-8.083,-3937.953,-0.147,,0,,63,
03_timing_driven,td,RTL LANES=6 timing driven,3_5_place_dp,timing only,-8.072,-16.105,-0.541,6984 after 5 iterations (GRT-0229 at 6),0,,63,65946
03_timing_driven,tdnr,RTL LANES=6 timing driven no routability,3_5_place_dp,timing only,-8.073,-20.619,-0.544,,0,,63,
03_timing_driven,main,RTL LANES=6 250 um central gap,3_5_place_dp,all checks pass,-8.128,-16.123,-0.375,7791 (global route),0,1122420,62,62473
04_four_lanes,main,RTL LANES=4 density 0.54,3_5_place_dp,all checks pass,-8.173,-43.693,-0.139,1371 (global route),0,925677,57,50985
04_four_lanes,l4s,RTL LANES=4 density 0.45,3_5_place_dp,timing only,-8.165,-79.753,-0.278,185 (global route),0,931654,57,
05_current_rtl,main,RTL LANES=4 with queue and parser fixes,3_5_place_dp,all checks pass,-4.601,-9.069,-0.307,120 (global route),0,922437,57,47984
06_scan_enable_and_clock_pads,main,RTL LANES=4 eef17bb bist before fix,3_5_place_dp,bist SCE fanout,-6.308,-4376.063,-0.501,,,,,
06_scan_enable_and_clock_pads,main,RTL LANES=4 eef17bb,3_5_place_dp,func and bist met,0.000 (clk_core +1.20),0.000,-0.501,not routed,,906545,56.2,
07_trial_clock_tree,ctsprobe,run 06 placement,4_1_cts (stock),trial only,0.000,0.000,-5.70,,,,,
08_scan_stitch,main,run 06 placement,3_9_scan,8 chains balanced 0.09%,,,,,,,,
09_clock_tree,main,trunk and taps with buffers every 200 um,4_cts,insertion 4.279 ns and skew 1.676 ns at slow,,,,,,1043443,60.0,51864
09_clock_tree,ck14,balancer with feeders and buffers every 400 um,4_cts,insertion 3.593 ns and skew 0.516 ns at slow,,,,,,,,
10_first_full_pass,main,RTL eef17bb flow 721e27c,6_final and cat_chip.gds,not signed off (decks running when recorded),-1.773,-136.6,-0.172,2 (global route),0 (router),1049224,60.1,
10_first_full_pass,release,clean clone of 67305ea (make signoff),cat_chip.gds,structure and antenna and grid pass; full sign-off run unfinished,,,,,,,,
11_clean_make_signoff,release,clean clone of a98473e (make signoff),cat_chip.gds and the whole sign-off,SIGNOFF FAIL (ir row stale and no runs/signoff.csv; open: slack clocks electrical drc routing goals),-11.683,,-1.886,30 (global route),0 (router),1077792,60.9,57766
12_clock_tree_and_eco,main,tree 8d0d30f ECO 09a4fb4 sign-off b7ebfd0,cat_chip.gds and the whole sign-off,SIGNOFF OPEN (23 checks pass; open: slack clocks electrical drc routing goals),-2.958,-459.6,-0.031,26 (global route),0 (router),1077090,60.9,57709
13_bist_tree_and_fill,run13,run 12 routed database; ECO 863dfd3; fill 4eebe4a; sign-off 87fc869,cat_chip.gds and the whole sign-off,SIGNOFF FAIL on a stale drc row (OPEN with the committed pending list; 24 checks pass),-1.929,-47.9,-0.030,26 (global route),0 (router),1080020,61.0,57625
14_outline_placement,main,RTL 4cf2336 (BIST copies) 2725 um die,3_place and a global route,placed; 0 overflow at either reserve; hard regions stop with GPL-0301,0.000,0.000,-0.347,0 (global route),,910446,49.6,
15_clock_spine,clk5,run 14 placement; spine 3dca227 without repair changes,5_1_grt,insertion 3.237 ns and skew 0.601 ns at slow (global route),,,,0 (global route),,,,
15_clock_spine,int1,run 14 placement; tree step with mode-by-mode repair,4_cts,func and jtag met after the clk_half hold fix; scan hold -0.019 ns at fast,0.210,,-0.019,,,,,
17_eco_setup_rounds,run17,run 16 routed database; ECO 05b398e,6_final and cat_chip.gds; sign-off stopped,func and bist setup +0.082 ns in the ECO (run 16: -0.527); no sign-off figure,0.082,,0.087,0 (global route),0 (router),,,
16_closing_make_signoff,main,clean clone of 0beaf12 (make signoff SIGNOFF_FLAGS=--record),cat_chip.gds and the whole sign-off,SIGNOFF FAIL (17 pass; drc M3Fil.h; lvs and routing 19 open clock nets; timing items timed out; open: slack clocks electrical routing),-2.227,,-1.190,0 (global route),0 (router; 47 Min_Area at sign-off),1076689,53.7,57494
18_eco_trials,trial1,run 16 routed database; ECO fd3a6b1,6_final; sign-off routing and timing items,no open or rule marker; hold into clk_half met; setup -1.669 ns at slow behind an o21ai_1,-1.669,,0.028,0 (global route),0 (router),,,
18_eco_trials,trial2,run 18 routed database (equal to run 16's); ECO 3619dec,6_final; sign-off routing and timing reports,as run 19,-1.581,,0.032,0 (global route),0 (router),,,
18_eco_trials,trial3,run 16 routed database; ECO 3183129,6_final; sign-off routing and timing reports,setup -0.796 ns; slew/cap/fanout 31/9/6 at slow; scan bound -0.589 ns,-0.796,,0.010,0 (global route),0 (router),,,
19_release_make_signoff,main,clean clone of 3619dec (make signoff SIGNOFF_FLAGS=--record; release 1.0),cat_chip.gds and the whole sign-off,SIGNOFF FAIL (24 pass; slack fails; open: routing tool row clocks electrical),-1.581,-41.0,0.032,0 (global route),0 (router and sign-off),1079804,53.8,57671
20_eco_two_rounds,trialA,run 19 routed database; ECO ad8e32a (round 1) and 9d66057 (round 2) with 383 leaf clock buffers moved,6_final; sign-off routing antenna slack electrical clocks items,accumulator setup repaired; recovery -2.197 ns on rst_n's test-mode bound; scan hold -0.364 ns; insertion 3.654 ns and skew 0.986 ns; clock-pin slew 676 ps on 21 pins,-2.197,,-0.364,0 (global route),0 (router),,,
21_closing_make_signoff,main,clean clone of 9d66057 brought forward to cdce7fa before the ECO read it (make signoff SIGNOFF_FLAGS=--record),cat_chip.gds and the whole sign-off,SIGNOFF OPEN (24 pass; open: routing tool row slack clocks electrical),-0.232,-0.320,0.064,0 (global route),0 (router and sign-off),1083291,53.8,57895
20_eco_two_rounds,trialB,run 19 routed database; ECO ca4bfac (no leaf move; matched names; jumpers first),6_final; sign-off routing antenna and timing reports (jtag unfinished),func setup +0.036 ns; scan bound -0.064 ns; 1 capacitance pin; insertion 3.343 ns and skew 0.718 ns,-0.064,,0.062,0 (global route),0 (router),,,
20_eco_two_rounds,trialC,run 19 routed database; ECO 956648c (changed-net estimates x1.5; scattered leaf clock nets split),6_final; sign-off routing antenna slack electrical clocks items,sign-off: slack and clocks pass; electrical open on 2 bank-input slew pins (0.605 ns against 0.595 ns); scan bound +0.508 ns; insertion 3.568 ns and skew 0.938 ns (make figures-clocks),0.017,,0.011,0 (global route),0 (router),,,
22_closing_make_signoff,main,clean clone of 503cc50 (make signoff SIGNOFF_FLAGS=--record),cat_chip.gds and the whole sign-off,SIGNOFF OPEN (24 pass; open: routing tool row slack clocks electrical); own: skew 0.718 ns fails and insertion 3.343 ns passes,-0.064,-0.121,0.062,0 (global route),0 (router and sign-off),1081870,53.8,57803
23_trial_d_make_signoff,main,clean clone of 47772f8 (trial D's ECO; make signoff SIGNOFF_FLAGS=--record),cat_chip.gds and the whole sign-off,SIGNOFF FAIL (24 pass; electrical failed only on its stale pending row; open: routing tool row slack clocks); func setup -0.742 ns on 32 endpoints; scan bound +0.209 ns; clock-pin slew 385.95 ps on 9 pins; own: insertion 3.621 ns and skew 0.985 ns fail; not kept,-0.742,-6.91,0.069,0 (global route),0 (router and sign-off),,,
23_trial_d_make_signoff,trialE,run 22 first-round result (5_4_eco_1); ECO 00c8be5 second round alone (func arrivals),5_route and the ECO's own extraction,skew 0.770 ns by func arrivals on the ECO's extraction (2.619 to 3.389 ns); no sign-off run,,,,,,,,
23_trial_d_make_signoff,trialE2,run 22 first-round result (5_4_eco_1); ECO b82bc63 second round alone (upper-net early registers delayed),5_route and the ECO's own extraction,skew 0.625 ns by func arrivals on the ECO's extraction (2.794 to 3.419 ns); no sign-off run,,,,,,,,
24_trial_f_make_signoff,trialF,run 22 first-round result (5_4_eco_1); ECO 72b9757 second round alone (trial F),5_route and the ECO's own extraction,skew 0.598 ns by func arrivals on the ECO's extraction (2.811 to 3.409 ns); no sign-off run,,,,,,,,
24_trial_f_make_signoff,main,clean clone of 72b9757 (trial F's ECO; make signoff SIGNOFF_FLAGS=--record),cat_chip.gds and the whole sign-off,sign-off reports: func setup +0.246 ns; SIGNOFF FAIL (24 pass; failed slack and electrical whose pending rows were out at its commit; open: routing tool row and clocks 370.87 ps on 54 pins); scan bound -0.373 ns on 21 endpoints; 1 capacitance pin (302.2 fF); own on its parasitics: insertion 3.347 ns and skew 0.503 ns pass; kept,-0.373,-5.801,0.043,0 (global route),0 (router and sign-off),,,
25_touchup_first_run,main,clean clone of 30515d4 at run 24's checkout path with a copy of run 24's build (touch-up stage; make signoff SIGNOFF_FLAGS=--record),cat_chip.gds; sign-off stopped after 11 items,stopped: touch-up left the clk_core trunk and spine nets to the incremental router which cut them (spine net 0.049 pF against 0.375 pF); make figures-clocks on sign-off's parasitics: insertion 3.275 ns and skew 0.903 ns fail; touch-up's own reading: scan_shift no endpoint within 0.1 ns after 3 drivers sized up; not kept,,,,0 (global route),0 (router),,,
26_touchup_make_signoff,main,clean clone of 150ab54 at run 24's checkout path with a copy of run 24's build (touch-up with the trunk routed whole; make signoff SIGNOFF_FLAGS=--record),cat_chip.gds and the whole sign-off,SIGNOFF OPEN (26 pass; open: routing tool row and clocks 371.95 ps on 25 pins); func setup +0.261 ns; scan modes +0.295 ns; no electrical miss; own make figures-clocks: insertion 3.478 ns met and skew 0.624 ns fails; kept,0.261,0,0.042,0 (global route),0 (router and sign-off),1098282,54.21,58661
26_touchup_make_signoff,trialG,run 24 ECO result (5_route); touch-up with 1.5 estimate scale and split bound at the latest register and delay-buffer nets as leaves (not committed),touch-up split judgement only (stopped while routing),7 of 18 splits kept; every search offset clock split taken back at 3.402 to 3.755 ns against 3.347 ns; bank splits taken back for hold (0.009 and 0.011 ns); not measured after routing,,,,,,,,
27_touchup_sizing_make_signoff,main,clean clone of c8627a3 at run 24's checkout path with a copy of run 24's build (touch-up with its sizing and no clock split; make signoff SIGNOFF_FLAGS=--record),cat_chip.gds and the whole sign-off,SIGNOFF OPEN (26 pass; open: routing tool row and clocks 371.04 ps on 54 pins); func setup +0.244 ns; scan modes +0.361 ns; no electrical miss; own make figures-clocks: insertion 3.347 ns and skew 0.493 ns met; 19 of 19 own steps pass; kept,0.244,0,0.042,0 (global route),0 (router and sign-off),1097551,54.19,58630
27_touchup_sizing_make_signoff,trialH,run 24 placement (3_place); tree step with scattered clock gates' registers in place groups behind buffers (three variants; not committed; runs/27_trial_h3_clock_groups.patch),4_cts (tree step only),clock pins over 150 ps at typical by placement parasitics 72 to 42 or 43 (search unit 29 to 1); clk_core registers at slow up to 4.076 / 4.235 / 4.159 ns against 3.955 ns; a second tree builder call stops with CTS-0065; not kept,,,,,,,,
29_mended_rtl_layout,run28a,clean clone of 96f188f (mended RTL with two-flop link reset synchronizers; make chip NUM_CORES=12),1_3_constraints,FLW-0502: 2 unconstrained endpoints (link_rst_n into sync_2ff first stages); fixed by reset synchronizers at 95039ec,,,,,,,,
29_mended_rtl_layout,run28b,clean clone of 95039ec (make chip NUM_CORES=12),5_1_grt (stopped),stopped to build from the final RTL (9741e96) after the strobe assertion changed cat_core.sv; not kept,,,,,,,,
29_mended_rtl_layout,main,clean clone of 9741e96 into an empty build (make chip NUM_CORES=12) to the ECO; then make signoff SIGNOFF_FLAGS=--record in the same clone at c181b7e (same RTL and flow),cat_chip.gds and the whole sign-off,SIGNOFF FAIL (25 pass; failed: electrical 4 slew pins at 2.539 ns against 2.507 ns on beam 2's accumulator read_bin_q[2] net; open: routing tool row and clocks 286.38 ps on 2 pins); own make figures-clocks fails: insertion 3.550 ns and skew 1.066 ns; 17 of 18 other own steps pass,0.110,0,0.008,0 (global route),0 (router and sign-off),1107400,53.75,
29_mended_rtl_layout,trialclock,run 29 ECO result (5_route); clock balance of the touch-up (runs/29_trial_clock_balance.patch) as a scratch script without routing,clock balance judged by extraction and estimates,clk_core 2.702 to 3.219 ns (from 2.484 to 3.550); func setup +0.110 ns; scan_shift hold -0.071 ns at fast before hold repair; not routed or signed off,,,,,,,,
29_mended_rtl_layout,trialecospeed,run 29 ECO round 1 input; runs/29_trial_eco_speed.patch,5_4_eco_1 only,database byte for byte equal to run 29's in 89 min against 97 min (both on the machine at once); not kept,,,,,,,,
30_touchup_clock_balance,main,run 29's clone and build (copy) at 9703ec3: make signoff SIGNOFF_FLAGS=--record NUM_CORES=12 SIGNOFF_JOBS=12 from the touch-up on (touch-up clock balance and driver buffers),cat_chip.gds and the whole sign-off,SIGNOFF FAIL (25 pass; failed: slack removal clk_core into clk_half -0.00062 ns at fast on 2 endpoints; open: routing tool row and clocks 385.34 ps on 16 pins); electrical passes; own clock figures by hand: insertion 3.308 ns met and skew 0.620 ns,0.111,0,-0.00062,0 (global route),0 (router and sign-off),1108100,,
30_touchup_clock_balance,trialhalfhold,run 30 6_final.odb with sign-off's fast SPEF; flow/half_hold.tcl alone,clk_half hold judged at fast,-0.001 ns to +0.104 ns with 10 delay cells; not routed,,,,,,,,
30_touchup_clock_balance,trialfarregs,run 30 6_final.odb with sign-off's SPEF; clk_move_far_registers alone with estimates for changed nets,clock arrivals judged by extraction and estimates,9 registers moved; clk_core 2.688 to 3.241 ns (skew 0.553 ns); not routed,,,,,,,,
31_empty_build_feed_splits,main,clean clone of 12e450c with an empty build folder: make eco NUM_CORES=12; then at cedbed1 make signoff SIGNOFF_FLAGS=--record NUM_CORES=12 SIGNOFF_JOBS=12,touch-up (running when recorded),ECO as run 29 (4 router shorts mended; 2341 and 281 nets routed again with 0 violations); touch-up balance by its estimates 2.518 to 3.240 ns after pass 2; no sign-off verdict,,,,0 (global route),0 (ECO router),,,
31_empty_build_feed_splits,trialsplitkeep,run 31 5_4_eco_1 with its extraction; whole clock balance with the ECO's late splits kept (scratch; 4 threads),clock arrivals and slews at slow by extraction and estimates,2.706 to 3.396 ns; 6 clock pins over 0.150 ns at slow; not routed,,,,,,,,
31_empty_build_feed_splits,trialsplitundo,as trialsplitkeep with every late split taken back (run 30's step),clock arrivals and slews at slow by extraction and estimates,2.694 to 3.194 ns; 8 clock pins over 0.150 ns at slow (g_beam[2].base_q[1] 0.264 ns); not routed,,,,,,,,
31_empty_build_feed_splits,trialsplitfeed,as trialsplitkeep with late splits fed from the net above their leaf buffer where it takes a load (9 of 13) and the rest taken back,clock arrivals and slews at slow by extraction and estimates,2.706 to 3.208 ns; 6 clock pins over 0.150 ns at slow (none above the start); taken into the flow at cedbed1; not routed,,,,,,,,
32_empty_build_tag_cache,main,clean clone of 861f722 with an empty build folder: make signoff SIGNOFF_FLAGS=--record NUM_CORES=12 SIGNOFF_JOBS=12; clone at 14350ee from 02:20; stopped at 04:25 in ECO round 1 and started again at f3cd3c1; sign-off stopped by the session end after mutants and run again at d548b25 (stages stood by hash),cat_chip.gds and the whole sign-off,"SIGNOFF OPEN (26 pass; no failed item; open: routing tool row and clocks 280.18 ps on 6 of 9150 pins at typical); slack 99 of 99 (setup +0.096 ns, hold +0.079 ns scan at fast; removal into clk_half not among the five worst, all >= +0.211 ns into clk_core); make figures-clocks insertion 3.260 ns and skew 0.572 ns (2.688 to 3.260); 0 of 19 steps failed; touch-up: 26 delay buffers, 7 registers moved, clk_half hold +0.208 ns at fast with 22 delay cells, 217 nets routed again with 0 violations",0.096,0,0.079,0 (global route),0 (router and sign-off),1108600,53.78,
32_empty_build_tag_cache,checkpathtags,run 32 5_1_grt.odb in func with global-route estimates; make check-path-tags at f3cd3c1 (1 thread),clock_arrival against the full tag walk,72240 readings (4 clocks; latest and earliest; 9030 pins); 0 differ; 174.0 s for 8 readings against 879.7 s for the full walk of both sides; fails with latest and earliest swapped (18060 differ),,,,,,,,
