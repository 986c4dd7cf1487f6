run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place_first_rtl,placement,-113.99,-57216,-3.67,,,,"RTL of 84,271 cells, test_mode and scan_en timed at the core clock"
place_first_rtl,placement,16.50,0,-3.47,0.098,,,"RTL of 84,525 cells, test_mode held low, after setup repair (-62.64 before)"
place_first_rtl,placement,21.19,0,-6.49,0.099,,34095,"RTL of 60,985 cells, scan_en on ten core periods, after setup repair (-40.67 before)"
place_first_rtl,placement,30.74,0,-3.39,0.099,,33689,"RTL of 58,560 cells, after setup repair (-60.61 before)"
place_first_rtl,placement,46.63,0,-2.16,,,34001,"RTL of 58,838 cells, after setup repair (-90.19 before)"
place_first_rtl,placement,24.37,0,-5.27,,,,"RTL of 55,528 cells, after setup repair (-91.30 before)"
route_first,clock_tree,30.01,0,10.01,,,33571,"RTL of 55,528 cells; macros on their own row trees, 26-34 ps ahead at FF; 688 port buffers"
route_first,global_route,23.52,0,10.49,73,,33840,"-6.75 / -44.67 before repair; overflow is gcell edges over the adjusted capacity, all with free tracks"
route_first,detailed_route,29.96,0,7.43,,0,33840,"extracted; signals on M2 to M7"
route_first,final,29.33,0,7.45,,0,33840,"extracted, after fill; 82,898 cells, 5,952 hold cells (287 at SRAM inputs)"
a0_rework,placement,39.36,0,-6.40,0.100,,,"layout of 4844278; early selects, density 0.38 from the cell density, suffix row one halo up; -40.28 ps and -807 ps TNS before setup repair"
a0_rework,clock_tree,29.38,0,10.02,,,,"north macro row 38-43 ps ahead at FF, south row 32-36 ps; 724 port buffers"
a0_rework,global_route,36.61,0,10.79,53,,,"-1.46 before repair; overflow 70/61/53 gcell edges over the adjusted capacity at the stock reserve, none beyond it"
a0_rework,detailed_route,41.47,0,8.22,,0,,"extracted; signals on M2 to M7"
a0_rework,final,41.25,0,8.20,,0,11237,"extracted, after fill; 84,690 cells, 4,691 hold cells (491 at SRAM inputs)"
a0_1_1,placement,39.36,0,-6.40,0.100,,,"layout of 72f6d33; placement as a0_rework"
a0_1_1,clock_tree,29.37,0,-55.42,,,,"no hold repair at this stage; the tree and macro branch as a0_rework"
a0_1_1,global_route,6.59,0,4.28,50,,,"-5.76 before repair; hold to 4 ps only at the 770 ends that missed (1,175 delay cells), setup repaired again after; overflow 84/66/50 gcell edges over the adjusted capacity, none beyond the reserve"
a0_1_1,detailed_route,18.52,0,-2.80,,0,,"extracted; 17 ends under the 4 ps margin (16 at FF)"
a0_1_1,post_route_hold,18.52,0,4.09,,0,,"extracted after the post-route hold stage: 18 delay cells, 36 nets routed again; hold +4.97 SS, +4.09 FF"
a0_1_1,final,18.29,0,4.06,,0,10942,"extracted, after fill; 80,430 cells, 1,206 hold cells (0 at SRAM inputs); sign-off setup +27.9, hold +2.19 FF"
a0_1_1,extraction,24.26,,3.49,,,,"release 1.1 final layout extracted again at one metal layer of surroundings (make extract, commit d293000); sign-off setup +27.9, hold +2.19 FF"
a0_1_2,placement,46.94,0,-6.40,,,,"layout of 88226c1; scan chains ordered by clock branch (36 hops between branches); -30.09 before setup repair"
a0_1_2,clock_tree,28.85,0,-55.95,,,,"SLVT ICGx2 gates, free tree aim 3 ps built as skew, double-width rule on every level; no hold repair at this stage"
a0_1_2,global_route,45.22,0,5.45,135,,,"+1.83 before repair; setup repaired to 30 ps, hold to 5 ps only at ends that miss; overflow 181/140/135 gcell edges over the adjusted capacity, none beyond the reserve"
a0_1_2,detailed_route,56.86,0,2.46,,0,,"extracted at one layer of surroundings; 2 ends under the 5 ps margin at FF"
a0_1_2,post_route_hold,56.86,0,6.39,,0,,"1 delay cell, 2 nets routed again"
a0_1_2,final,56.61,0,6.38,,0,11059,"extracted, after fill; 80,581 cells, 827 hold cells (78 at SRAM inputs); sign-off setup +58.8, hold +6.36 FF; make clock-skew within budget"
b0_1_2,eco,56.61,0,5.13,,0,11061,"ECO at 88226c1 with transition repaired to 17% under 120 ps: 18 instances added, 81 upsized; sign-off setup +58.8, hold +4.71 FF, worst transition 101.8 ps (at a 2% margin sign-off read 125.6 ps on one net)"
a0_1_2,extraction,50.36,,6.80,,,,"release 1.2 final layout extracted again at two metal layers of surroundings (make extract, commit 8db5f85); sign-off setup +58.8; over 4,714 data nets above 80 ps sign-off/flow transition at most 1.112, margin 10.1% (1.303 and 23.3% at one layer)"
b0_trial_17,eco,50.36,0,5.10,,0,,"trial ECO at 17% on the release 1.2 A0 extracted at two layers: 18 instances added; sign-off slack and electrical pass, setup +58.8, hold +3.35 FF, worst transition 100.6 ps (flow 99.3)"
b0_trial_11,eco,50.36,0,5.10,,0,,"trial ECO repairing transition to 11% under 120 ps (ECO_TRIAL_SLEW_LIMIT=128.675) on the release 1.2 A0 extracted at two layers: 15 instances added; sign-off slack and electrical pass, setup +58.8, hold +3.68 FF, worst transition 104.85 ps (flow 106.67); make slew-correlation-b0 SLEW_MARGIN=11 PASS"
grade_9600_floorplan,placement,19.30,0,-12.44,,,,"outline sized at 53%: die 297.324 x 231.66 um, 68,878 um2 over the 68,640 goal; -147.83 before setup repair"
grade_9600_floorplan,placement,22.68,0,-12.51,,,,"release 1.2's die box 297.324 x 230.85 um, 53.15% of the L-shaped core; -120.78 before setup repair"
grade_9600_1,global_route,1.51,,5.07,126,,,"builder's BUFx4f trunk read 124.5 ps on global routes: stage stopped on limits; overflow 213/195/126"
grade_9600_2,final,22.57,0,5.13,,0,,"trunk BUFx24; 773 hold cells, none on SRAM inputs; partial sign-off: setup +13.5, hold +4.67 FF, electrical failed on rnd_ready's port buffer"
grade_9600_3,placement,22.68,0,-12.51,,,,"layout of fba22ee (release RTL); 58.57% of the L-shaped core; -120.78 before setup repair"
grade_9600_3,clock_tree,-23.04,-73.83,-52.41,,,,"BUFx24 trunk, SRAM rows tuned on each macro's lead (41.0 to 48.7 ps), rnd_ready buffer put back; STAGE_SLACK=off"
grade_9600_3,global_route,-21.10,-890.12,5.03,114,,,"-25.53 before repair; data nets to 99.6 ps; hold 5 ps over 10 ps; overflow 183/161/114, none beyond the reserve"
grade_9600_3,detailed_route,21.08,0,-2.41,,0,,"extracted; 24 ends under the 5 ps margin at FF"
grade_9600_3,post_route_hold,21.06,0,5.09,,0,,"24 delay cells, 48 nets routed again"
grade_9600_3,final,21.06,0,5.09,,0,11877,"91,264 cells, 782 hold cells (none on SRAM inputs), worst transition 96.8 ps; partial sign-off 7 of 7 checks pass: setup +15.2, hold +4.65 FF"
a0_each_macro_trial,final,46.12,0,5.93,,,,"A0 placement with per-macro SRAM tuning, three threads: 0 SRAM hold cells (78 in release 1.2), south leads 45.2 to 48.5 ps"
grade_rtl_mul,placement,7.10,,,,,,"array and prefix pipeline (lane operand registers, checkpoint result register, hold on lower-priority jobs): -189.0 before setup repair, all of it in cycle store to builder paths"
grade_rtl_merged,placement,13.45,,,,,,"array, prefix, builder, stores, ingest and round accumulator changes together (try-merge of 0cea374 and d54752a): -22.79 before setup repair, 62,019 synthesized cells, 13,628 registers"
grade_rtl_merged,final,40.05,0,5.22,148,0,,"same RTL to GDS: clock tree +26.63, global route +31.80 (overflow 198/190/148, none beyond the reserve), macro leads 35.3 to 46.4 ps; trial sign-off: rtl check could not map the builder's per-lane addend array"
release_1_3,final,,,,,0,,"make signoff SIGNOFF_FLAGS=--release from a clean clone of e2fd8f9 in 111 minutes: SIGNOFF PASS for A0 (29), the grade (29) and B0 (30) with the project's checks; A0 and B0 DEFs as in release 1.2, the grade's as its record run; make views 72 checks"
spares_a0_low_box,placement,,,,,,,"A0 with spare islands in a box sized from the area (230.58 um high, one row low): -25.11 before setup repair"
spares_grade_issue_select,placement,,,,,,,"grade with the J2 select and a registered array readiness, no spares: -69.46 before setup repair on another end; the readiness change was dropped"
spares_grade,final,37.92,0,5.08,101,0,12540,"grade with spares at ff6edca: -3.58 before setup repair, 152/154/101 gcell edges over, tree bound 60 um; sign-off setup +36.8, hold +4.7 (FF), insertion 432.1 ps mean at SS"
spares_a0,final,55.19,0,6.38,147,0,11023,"A0 with spares at c5df5ae: -80.89 before setup repair, 218/209/147 gcell edges over, 91 inner tree buffers upsized; sign-off setup +59.5, hold +6.5 (FF); clock skew budget over"
b1_trial_1,final,,,,,,,"B1 on the first B0, signals by cell name: 12 spares, 30 nets; response_rdata[4] not equivalent, 29 pins over 120 ps (557 ps)"
b1_trial_2,final,,,,,,,"B1 on the first B0, the spare flop renamed as the register: response_rdata[4] still not equivalent"
b1_trial_3,final,,,,,,,"B1 on the first B0, signals checked by function: frozen and equivalence pass"
b1_trial_4,final,50.72,,4.49,,,,"B1 on the first B0 with taps: 22 spares, 43 nets; 2 pins over 120 ps (199.7 ps over 70 um)"
b1_trial_5,final,50.21,,4.49,,,,"B1 on the first B0 with repeaters every 40 um: 27 spares, 52 nets; electrical, slack, frozen and equivalence pass"
a0_tree_big_aim3,final,53.16,,5.19,,,,"A0 with notch BUFx4 pairs, tree buffers BUFx12f and up, free tree aimed 3 ps: placed -31.68 before repair; one branch -11.3 ps at FF (flow extraction)"
a0_tree_big_aim0,final,48.26,,6.06,,,,"the same, aimed 0 ps: two branches up to +11.3 ps at SS"
a0_tree_big_aim1_5,final,50.60,,5.26,,,,"the same, aimed 1.5 ps: one branch -13.3 ps at FF, local skew 25.0 ps at FF"
a0_tree_big_aim2,final,50.62,,5.31,,,,"the same, aimed 2 ps: within budget on the flow's extraction; sign-off PASS 28, value gate -10.4 ps at FF on sign-off's extraction"
a0_value_gate_buffer,final,51.59,,6.37,,,,"a BUFx4f ahead of the value gate after the tree: branch +17.1 ps at SS (flow extraction)"
a0_value_gate_lvt,final,50.62,,5.31,,,,"the value gate as LVT ICGx2 after routing: branch +7.8 ps at SS, -6.6 ps at FF on sign-off's extraction; commit da40c33"
grade_bound_80,final,37.79,,5.15,,,,"grade with notch BUFx4 pairs, 80 um tree bound: insertion 370.5 ps at SS, placed -47.60 before repair; commit 328efe9"
grade_bound_80_big,final,19.33,,5.13,,,,"the same with tree buffers BUFx12f and up: insertion 367.7 ps, clock power 16.7 mW"
b0_da40c33,final,50.62,,5.36,,,,"B0 ECO on A0 of da40c33: 8 delay cells, 29 resized, worst transition 103.3 ps (flow extraction)"
b1_da40c33,final,,,,,,,"B1 on B0 of da40c33: 27 spares, 51 nets, held route check pass, worst changed-net transition 95.8 ps (sign-off extraction)"
a0_macro_each,final,43.97,,6.97,,,,"A0 of da40c33 from its placement, macro branch tuned macro by macro (as the grade): 0 hold cells on SRAM inputs at the tree stage and on the final layout, clock skew within budget (flow extraction); not taken into release 1.4"
release_1_4,final,,,,,0,,"make signoff SIGNOFF_FLAGS=--release from a clean clone of 31db018 in 122 minutes: SIGNOFF PASS for A0 (29), the grade (29), B0 (30) and B1 (30) with the project's checks; final DEFs those of da40c33; make views 96 checks"
grade_window_first,final,30.85,,5.30,133,0,,"grade of commit 21e4a89 (hold only for a challenge that the window will accept), full tree list: placed -87.37 before setup repair, overflow 179/166/133; sign-off setup +36.0, hold +1.2 (FF); clock skew over budget on sign-off's extraction (local 30.2/28.5 ps, branches to +12.0 ps)"
grade_window_no_bufx4f,final,42.75,,5.39,87,0,12902,"the same placement with no BUFx4f in the tree (commit fafb377): overflow 183/147/87, branches -8.5 to +3.1 ps on the flow's extraction; sign-off setup +48.3, hold +2.8 (FF), clock skew within budget; SIGNOFF OPEN on the listed pass-time goal"
signoff_c1aa263,final,,,,,0,,"make signoff from a clean clone of c1aa263 in 127 minutes: SIGNOFF PASS for A0 (28), B0 (29) and B1 (29) with --record on release 1.4's final DEFs, the grade SIGNOFF OPEN (27 passed, goals open on the listed pass-time miss) on DEF 8b4315bc2cf4874d; the project's checks passing; B1's mask comparison stopped without PDK_ROOT and passed in the same clone at 8c8594c"
