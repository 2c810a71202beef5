run,commit,stage reached,setup WNS ps (SS),setup TNS ps (SS),hold WNS ps (FF),global route overflow,DRC count,cell area um2,cells,record
trial synthesis,911d10c,synthesis,,,,,,13575,55130,01_trial_synthesis.rst
first placement,20ec0c7,placement (ideal clocks),74.9,0,-19.4 (not repaired),,,,54219,02_first_placement.rst
scan placement,2877172,placement with scan flops (ideal clocks),182.8,0,-15.0 (not repaired),,,,54568,04_scan_placement.rst
first route (no scan),78e4e3a,GDS and whole sign-off (SIGNOFF FAIL),88.7 (+95.5 sign-off),0,-0.2,0,0,9447,65429,05_first_route.rst
scan order by clock gate,ff43ad0,global route,59.4,0,10.0,0,,,62108,06_scan_order.rst
first scan route and whole sign-off,03ab7ad,GDS and whole sign-off (SIGNOFF FAIL: electrical),86.3 (+86.3 sign-off),0,+1.5 (sign-off),0,0,10789,72166,07_scan_signoff.rst
chains by clock gate route and whole sign-off,228b0e4,GDS and whole sign-off (SIGNOFF FAIL: electrical and clocks),81.0 (+81.0 sign-off),0,+2.8 (sign-off),0,0,10058,62113,08_scan_order_signoff.rst
clean checkout with tie and leaf fixes,3582cbd,detailed route; ECO stopped on DRT-1231,75.8,0,-9.3 (flow),0,0,,62152,09_eco_access.rst
whole sign-off with delay-cell hold repair and full-reroute ECO,be411eb (from 730c53c),GDS and whole sign-off (SIGNOFF FAIL: routing 1 marker; pending rows to remove),84.0 (+84.0 sign-off),0,+8.6 (sign-off),0,0 (router); 1 (sign-off),9972,60083,10_hold_cells_signoff.rst
clean-checkout sign-off,9cf9bb7 (sign-off on 000ecce),GDS and whole sign-off (SIGNOFF PASS),82.4 (+82.4 sign-off),0,+9.0 (sign-off),0,0,9979,60097,12_clean_signoff.rst
mutant proofs,f9f9f7b,formal proofs on the RTL of 598d7ef (both survivors proven equivalent),,,,,,,,15_mutant_proofs.rst
incremental ECO trials on copies of runs 09 and 12; closure attempt,6a443af (ECO trials on 6_route.odb copies),ECO (incremental route: 0 router violations; sign-off found 1 M2 short in the closure attempt),78.4 (flow),0,+10.0 (flow),,0 (router); 1 short (sign-off),,,14_eco_incremental.rst
closure attempt with the trunk stage and the incremental ECO,349ea9b (ECO at 6a443af),GDS and whole sign-off (SIGNOFF FAIL: routing and lvs on one M2 short),58.8 (sign-off),0,+10.0 (sign-off),0,0 (router); 1 short (sign-off),9987,60167,16_release_signoff.rst
release 1.0 (closure sign-off under the release bars),8997ffb,GDS and whole sign-off --release (SIGNOFF PASS; layout identical to run 12),82.4 (+82.4 sign-off),0,+9.0 (sign-off),0,0,9979,60097,16_release_signoff.rst
release 1.1 ECO on release 1.0's database (development build) and its sign-off with --record,dafc2a1 to cd8730d,ECO (2 cells added; 5 nets rerouted; 0 router violations; window check 0 new markers) and whole sign-off --record (SIGNOFF PASS),82.3 (+82.3 sign-off),0,+9.0 (sign-off),,0,9979,60099,17_release_1_1_eco.rst
release 1.1 and release 1.0 from an empty build folder (one make signoff --release),cd8730d,GDS of both releases and whole sign-off --release of both (SIGNOFF PASS; 1.0 DEF and netlist digests equal to release 1.0's; every project script passed),82.3 (release 1.1; 82.4 release 1.0),0,+9.0 (sign-off),0,0,9979,60099,18_release_1_1_signoff.rst
1.2 GHz grade: release 1.1's final database timed at 833 ps (plan),0eb882c (database of run 18),STA at SS with sign-off's SPEF (121 failing endpoints),-84.7,-2346.1,,,,,60099,19_grade_1g2.rst
1.2 GHz grade: first build from synthesis at 833 ps,0eb882c,global route,-1.7,-1.7,-0.4,0,,,60163,19_grade_1g2.rst
1.2 GHz grade: detailed route,0eb882c,detailed route (sign-off slack on 6_route.odb: -3.5 ps setup),+1.5,0,+0.6,,0,,60163,19_grade_1g2.rst
1.2 GHz grade: ECO run 1 (port delay cells balanced before repair only),0eb882c with the balance step (committed in 02439c8),ECO (81 cells; 175 nets routed incrementally; 0 violations),-1.4,-1.4,+1.2,,0,,60244,19_grade_1g2.rst
1.2 GHz grade: ECO run 2 and sign-off --record,02439c8,GDS and whole sign-off (SIGNOFF FAIL: electrical 9 slew pins and clocks port skew),+16.4 (sign-off),0,+1.2 (sign-off),,0,10020,60244,19_grade_1g2.rst
1.2 GHz grade: ECO run 3 (chain heads; slew margin),7e2f60f,GDS and sign-off stopped after electrical and clocks failed again,+18.6 (flow),0,+4.1 (flow),,0,,60279,19_grade_1g2.rst
1.2 GHz grade: ECO run 4 (slow net split; both chain ends) and sign-off --record,713926f,GDS and whole sign-off (SIGNOFF PASS; project clock check FAIL: insertion 364.3 ps at SS),+16.2 (sign-off),0,+7.8 (sign-off),,0,10022,60273,19_grade_1g2.rst
"release run of 1.0, 1.1 and 2.0: release 1.0 from an empty build folder",070838b,GDS and whole sign-off --release (SIGNOFF PASS; DEF and netlist digests equal to run 18's),+82.4 (sign-off),0,+9.0 (sign-off),0,0,9979,60097,20_release_run.rst
"release run of 1.0, 1.1 and 2.0: the 1.2 GHz grade (gated subtree roots beside their gates)",070838b,GDS and whole sign-off --release (SIGNOFF FAIL: slack hold -4.4 ps and clocks slew 93.2 ps; project clock check FAIL: insertion 356.0 ps at SS; ECO fell back to a whole-block reroute on DRT-1231),+21.6 (sign-off),0,-4.4 (sign-off),0,0,10027,60310,20_release_run.rst
1.2 GHz grade: tree stage with the 15 um leaf limit,29d4e57,clock tree (no leaf buffer over 12.1 um outside its loads' box),-2.5,-5.5,+4.5,,,,,20_release_run.rst
1.2 GHz grade: global route with the 15 um leaf limit,29d4e57,global route (0 overflow; latest clock pin 394.5 ps and slowest 122.8 ps slew with global-route parasitics),-5.0,-8.1,-0.4,0,,,60210,20_release_run.rst
1.2 GHz grade: global route with the 15 um leaf limit and leaf copies for loads over 40 um,8fdb2c7,global route (0 overflow; latest clock pin 389.5 ps and slowest 93.3 ps slew with global-route parasitics),-4.8,-7.4,-0.6,0,,,60244,20_release_run.rst
1.2 GHz grade run 21: tree stage with dummy loads beside their leaf,f5ce517,clock tree (145 leaves moved; 1257 dummy loads placed beside their leaf),-1.5,-3.4,+4.2,,,,59971,21_grade_dummy_loads.rst
1.2 GHz grade run 21: global route,f5ce517,global route (0 overflow; latest clock pin 395.2 ps and slowest flop clock slew 48.4 ps with global-route parasitics),-1.6,-1.6,-0.6,0,,,60217,21_grade_dummy_loads.rst
1.2 GHz grade run 21: detailed route,f5ce517,detailed route (0 violations; 36 minutes),-14.4,-14.4,+3.2,,0,,60217,21_grade_dummy_loads.rst
1.2 GHz grade run 21: ECO with healed nets left free,f5ce517,GDS and partial sign-off (incremental route 0 violations but 9 opens on healed nets found by sign-off routing and lvs; insertion 359.7 ps and clock-pin slew 43.6 ps TT),+3.9 (sign-off),0,+3.2 (sign-off),,0,,60285,21_grade_dummy_loads.rst
1.2 GHz grade run 21: ECO with healed nets frozen and sign-off,0f115a2,GDS and whole sign-off (SIGNOFF PASS; project clock check FAIL: insertion 359.7 ps at SS; ECO incremental route without fallback),+3.9 (sign-off),0,+3.2 (sign-off),,0,10026,60285,21_grade_dummy_loads.rst
1.2 GHz grade trial: wide gated subtree roots split in two (not committed),f5ce517 with a trial step,global route (0 overflow; latest clock pin 429.1 ps with global-route parasitics against 395.2 ps),-2.0,-5.4,+1.3,0,,,60338,21_grade_dummy_loads.rst
1.2 GHz grade trial: deep clock gates hung one level above their leaf (not committed),f5ce517 with a trial step,global route (0 overflow; latest clock pin 406.6 ps with global-route parasitics against 395.2 ps; 2300 more cells),-8.2,-8.2,+9.7,0,,,62518,21_grade_dummy_loads.rst
1.2 GHz grade trial: clock nets on M6 and M7,5dcd814,global route (0 overflow; latest clock pin 377.5 ps with global-route parasitics against 395.2 ps),-2.2,-3.7,+4.7,0,,,60200,21_grade_dummy_loads.rst
1.2 GHz grade run 22: detailed route with the clock nets on M6 and M7,5dcd814,detailed route (0 violations; project clock check on the routed layout: insertion 346.9 ps at SS; skew 63.7 ps),+2.1,0,-8.5,,0,,60200,22_grade_clock_layers.rst
1.2 GHz grade run 22: ECO and final layout,5dcd814,final layout (project clock check PASS: insertion 349.2 ps at SS; flow hold -8.3 ps at FF at scan_in[7]; sign-off not run),+20.4,0,-8.3,,0,,60247,22_grade_clock_layers.rst
"run 23: release 1.0 from an empty build folder, scan_en timed in the shift mode",f49dab7,GDS and whole sign-off --release (SIGNOFF PASS after the record of exceptions and timed endpoints was renewed; DEF and netlist digests equal to run 18's),+82.4 (sign-off),0,+9.0 (sign-off),0,0,9979,60097,23_scan_enable_signoff.rst
"run 23: release 1.1's ECO on it, scan_en timed in the shift mode",f49dab7,whole sign-off --release (SIGNOFF PASS; DEF and netlist digests equal to run 18's; the ECO first stopped on a procedure name that the grade's ECO had taken),+82.3 (sign-off),0,+9.0 (sign-off),,0,9979,60099,23_scan_enable_signoff.rst
"run 23: the 1.2 GHz grade, run 22's layout rebuilt, scan_en timed in the shift mode",f49dab7,whole sign-off with --record (SIGNOFF OPEN: hold -4.8 ps at FF from scan_in[7]; project scripts PASS with insertion 349.2 ps at SS),+19.9 (sign-off),0,-4.8 (sign-off),0,0,10026,60247,23_scan_enable_signoff.rst
"run 24: release 1.0 with the clock pin one track wide and 38 nm M3 landings before routing",9ba3e72,GDS and whole sign-off --release (SIGNOFF FAIL: slew 348.4 ps on one net; routing passed in a run of its own; short-edge check 0 gaps),+82.3 (sign-off),0,+8.6 (sign-off),0,0,9976,60074,24_layout_rule_faults.rst
"run 24: release 1.1's ECO on it",9ba3e72,whole sign-off --release (SIGNOFF FAIL: the same slew miss; every other check passed; short-edge check 0 gaps),+81.9 (sign-off),0,+8.6 (sign-off),,0,,60076,24_layout_rule_faults.rst
"run 25: release 1.0 with the ECO's slew margin ahead of its whole-block route and its check after it",d1e6e5e,GDS and whole sign-off --release (SIGNOFF PASS; worst slew 256.4 ps at SS; one ECO round; drc --seed 28 PASS; project scripts PASS),+83.6 (sign-off),0,+8.7 (sign-off),0,0,9977,60080,25_eco_slew_rounds.rst
"run 25: release 1.1's ECO on it",d1e6e5e,whole sign-off --release (SIGNOFF PASS; drc --seed 28 PASS),+83.5 (sign-off),0,+8.7 (sign-off),,0,9977,60082,25_eco_slew_rounds.rst
"run 25: the ECO's second round by hand on run 24's rerouted release 1.0",d1e6e5e,ECO round 2 (13 slew violations in; one net split; 0 router violations; 0 slew and 0 capacitance violations out; not signed off),+82.4 (flow),0,+10.0 (flow),,0,,,25_eco_slew_rounds.rst
"run 25: the grade's ECO again on run 24's route, with the round check",d1e6e5e,GDS (one ECO round; 0 slew and 0 capacitance violations; final DEF and netlist equal to run 24's; sign-off deferred),+21.2 (flow),0,-4.3 (flow),,0,,,25_eco_slew_rounds.rst
