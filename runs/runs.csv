run,rtl,stage_reached,clk_det_wns_ps,clk_det_tns_ps,clk_smp_wns_ps,clk_smp_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
r01_first_synthesis,sector manager placeholder,synthesis,,,,,,,,20405,r01_first_synthesis.rst
r02_sector_manager_drivers,complete,synthesis stopped,,,,,,,,,r02_sector_manager_drivers.rst
r03_trial_placement,sector manager placeholder,placement,-0.1,-0.1,378.2,0.0,-3.7,not routed,not run,21524,r03_trial_placement.rst
r04_trial_clock_tree,sector manager placeholder,clock tree,-0.7,-0.7,348.7,0.0,-386.8,not routed,not run,22614,r04_trial_clock_tree.rst
r05_placement,complete,placement,3.8,0.0,352.0,0.0,17.2,not routed,not run,22827,r05_placement.rst
r06_trial_clock_tree,complete,clock tree,0.2,0.0,265.2,0.0,-0.8,not routed,not run,23985,r06_trial_clock_tree.rst
r07_clock_gating,complete,placement,14.9,0.0,194.7,0.0,23.4,not routed,not run,18369,r07_clock_gating.rst
r08_designed_clock_tree,complete,clock tree,3.1,0.0,189.6,0.0,-9.6,not routed,not run,19834,r08_designed_clock_tree.rst
r09_route,before freeze,detailed route stopped,-0.9,-0.9,170.1,0.0,-1.1,0,38300 after the first pass,19867,r09_route.rst
r10_frozen_rtl,frozen,global route,-0.7,-2.7,238.1,0.0,0.0,0,not run,20137,r10_frozen_rtl.rst
r11_spread_placement,frozen,clock tree (global route routed without overflow; hold repair unfinished),1.1,0.0,192.7,0.0,-229.1,0,not run,21028,r11_spread_placement.rst
r11_spread_placement (slow-corner hold copy),frozen,global route,-2.5,-9.9,181.8,0.0,-187.3,0,not run,21286,r11_spread_placement.rst
r12_stock_tree,frozen (OCC fix),clock tree (hold repair stopped after 62 minutes),0.0,0.0,,,-568.4 before repair,,not run,,r13_designed_clock_tree.rst
r13_designed_clock_tree,frozen (OCC fix),detailed route first pass (stopped in the second),0.1,0.0,247.7,0.0,-255.1,0,41137 after the first pass,20096,r13_designed_clock_tree.rst
r14_reset_synchronizer,frozen (OCC fix),clock tree,0.1,0.0,260.7,0.0,-248.7,,not run,20085,r14_reset_synchronizer.rst
r15_routing_layers,frozen (OCC fix),detailed route first pass (stopped in the second; no database written),-0.2,-0.2,239.7,0.0,-253.4,0,33626 after the first pass,20098,r15_routing_layers.rst
r16_tree_and_hold,frozen (OCC fix),global route (cut off in its setup repair),0.3,0.0,,,5.0,0 in the initial route,not run,21026,r16_tree_and_hold.rst
r17_routed,frozen (OCC fix),routed (one detailed-routing pass); full sign-off run,23.7,0.0,330.1,0.0,-20.3,0,34753 router markers after the single pass,21122,r17_routed.rst
r18_routed,frozen (OCC fix),routed (one detailed-routing pass); full sign-off run,29.1,0.0,323.8,0.0,-9.9,0,34103 router markers after the single pass,22209,r18_routed.rst
r19_four_detectors,frozen (four detectors),global route (clock nets on M4 to M7),0.1,0.0,129.9,0.0,-28.3,0,not routed,26135,r19_four_detectors.rst
r20_four_detectors,frozen (four detectors),global route (four complex cells kept out),0.2,0.0,148.0,0.0,-10.2,0,not routed,26512,r19_four_detectors.rst
r21_routed,frozen (four detectors),routed with the post-route ECO; full sign-off run,4.9,0.0,100.9,0.0,-2.8,0,0 router markers; DRC deck open on 9 rules,26534,r21_routed.rst
r22_clock_trial,frozen (four detectors),tree stage (clk_det insertion trial on r21's placement),-0.6,,,,,,not routed,,r22_clock_trial.rst
r23_clean_signoff,frozen (four detectors),make signoff from a clean checkout; SIGNOFF FAIL (stale pending rows and record),-20.3,-40.0,98.5,0.0,-1.9,0,0 router markers; routing check and DRC deck clean,26296,r23_clean_signoff.rst
r24_second_eco,frozen (four detectors),second post-route ECO round on r23 and sign-off with --record; SIGNOFF PASS,21.4,0.0,98.5,0.0,2.7,0,0 router markers; routing check and DRC deck clean,26302,r24_second_eco.rst
r25_release,frozen (four detectors),make signoff from a clean checkout of 59bfd79 and signoff run --release; SIGNOFF PASS in both,15.8,0.0,103.0,0.0,2.9,0,0 router markers; routing check and DRC deck clean,26302,r25_release.rst
r26_mended_ports,25402c6 (three port faults mended; 32-word FIFO),make signoff from a clean clone of 25402c6 pulled to c6f14d7 (eco2 slew repair and eco3); whole sign-off run on its database: 26 groups pass and rtl fails (SIGNOFF FAIL); clk_det from the sign-off slack reports,29.6,0.0,90.6,0.0,4.1,0,0 router markers; routing check and DRC deck clean,26710,r26_mended_ports.rst
r27_kept_flops,25402c6 with every flip-flop kept apart in synthesis (7623058),make signoff from a clean clone of 840714b pulled to 1e9767d (each ECO router attempt in a fresh process since 53cf11b) and its sign-off command run again alone; whole sign-off run: 26 groups pass and routing fails on two M7 spacing markers (SIGNOFF FAIL); clk_det from the sign-off slack reports and clk_smp from the finishing stage's report,16.9,0.0,112.8,0.0,1.5,0,0 router markers; sign-off routing check: 2 M7 Metal Spacing markers,26817,r27_kept_flops.rst
r28_trunk_spacing,25402c6 with every flip-flop kept apart in synthesis (7623058),make signoff in a copy of r27's build pulled to 7ae52b4: r27's databases to eco3_route and the trunk spacing stage (trunk and trunk_route) on them; whole sign-off run: 27 groups pass (SIGNOFF PASS); clk_det from the sign-off slack reports and clk_smp from the finishing stage's report,16.9,0.0,112.8,0.0,1.5,0,0 router markers; sign-off routing check clean,26817,r28_trunk_spacing.rst
