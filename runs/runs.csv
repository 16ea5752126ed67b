run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,runtime_s
synth_first_rtl,1effd22 with the core RTL uncommitted,synthesis,-6496,,,,,21432.7,41762,
synth_words,15b9d20 with uncommitted RTL edits,synthesis,-158,,,,,20720.0,37590,
ci_place_first,15b9d20 with uncommitted RTL edits,global and detailed placement,-37.4,-119.5,-5.7,,,22314,38069,
synth_guard_rebuilt,15b9d20 with uncommitted RTL edits,synthesis,3,,,,,20707.9,37772,
place_canonical,15b9d20 with uncommitted RTL edits,global and detailed placement,0.0,0.0,-8.3,,,22364,37772,
place_scan_en_free,4cabc3a with uncommitted flow edits,global and detailed placement with scan_en left free,-39.8,,,,,,,
layout_64_first,4cabc3a with uncommitted flow edits,synthesis,2,,,,,24379.9,43796,13
layout_64_first,4cabc3a with uncommitted flow edits,placement and scan stitch at SS,0.0,0.0,12.6,,,26217,47951,14
layout_64_first,4cabc3a with uncommitted flow edits,clock tree at SS,18.3,0.0,14.1,,,27269,59156,52
layout_64_first,4cabc3a with uncommitted flow edits,clock tree at FF,190.8,0.0,9.6,,,27269,59156,
layout_64_first,4cabc3a with uncommitted flow edits,route at SS (extracted),41.0,0.0,27.1,0,0,27469,61501,60
layout_64_first,4cabc3a with uncommitted flow edits,route at FF (extracted),217.5,0.0,9.1,0,0,27469,61501,
layout_64_first,4cabc3a with uncommitted flow edits,ECO and finish (worst of SS and FF),41.0,0.0,9.1,0,0,27469,61501,29
place_scan_en_free,2163114 with uncommitted flow edits,global and detailed placement with scan_en left free,-13.8,-34.7,16.4,,,,,
layout_64,2163114 with uncommitted flow edits,synthesis,1,,,,,24401.7,44210,10
layout_64,2163114 with uncommitted flow edits,placement and scan stitch at SS,0.0,0.0,10.7,,,26273,48847,18
layout_64,2163114 with uncommitted flow edits,clock tree at SS,1.7,0.0,22.2,,,27300,60016,46
layout_64,2163114 with uncommitted flow edits,clock tree at FF,188.3,0.0,8.6,,,27300,60016,
layout_64,2163114 with uncommitted flow edits,route at SS (extracted),39.3,0.0,20.7,0,0,27547,62513,52
layout_64,2163114 with uncommitted flow edits,route at FF (extracted),214.2,0.0,7.3,0,0,27547,62513,
layout_64,2163114 with uncommitted flow edits,ECO and finish (worst of SS and FF),39.3,0.0,7.3,0,0,27547,62513,25
hold_margin_6,2163114 with a hold margin of 6 ps in a scratch copy of the flow,route at SS and FF (extracted),32.9,0.0,5.6,0,0,27424,60766,
layout_frozen,2163114 RTL with the frozen outline of the next commit,placement and scan stitch at SS,0.0,0.0,10.4,,,26289,,
layout_frozen,2163114 RTL with the frozen outline of the next commit,clock tree at SS,11.8,0.0,21.7,,,,,
layout_frozen,2163114 RTL with the frozen outline of the next commit,clock tree at FF,193.0,0.0,8.9,,,,,
layout_frozen,2163114 RTL with the frozen outline of the next commit,route at SS (extracted),33.8,0.0,22.0,0,0,27337,62463,
layout_frozen,2163114 RTL with the frozen outline of the next commit,route at FF (extracted),222.7,0.0,9.7,0,0,27337,62463,166
signoff_frozen,13919ee,whole sign-off (extracted; setup at SS and hold at FF),44.4,0.0,8.2,,0,,62463,5096
ir_context_grid,5b6315f,route at SS (extracted),63.0,0.0,18.0,,0,,,
ir_context_grid,5b6315f,route at FF (extracted),226.2,0.0,8.3,,0,,,
signoff_context_grid,5b6315f,whole sign-off (extracted; setup at SS and hold at FF),68.6,0.0,6.7,,0,,64510,5099
leftover_during_drop,e3794e2,route at SS (extracted),39.2,0.0,15.1,,0,,,
leftover_during_drop,e3794e2,route at FF (extracted),219.2,0.0,8.2,,0,,,
leftover_during_drop,e3794e2,whole sign-off (extracted; setup at SS and hold at FF),42.1,0.0,7.5,,0,,63144,3228
scan_tree_order,4613f8b,route at SS (extracted),46.9,0.0,16.1,,0,,,
scan_tree_order,4613f8b,route at FF (extracted),222.9,0.0,7.9,,0,,,
scan_tree_order,4613f8b,sign-off slack placement and routing (extracted; setup at SS and hold at FF),54.5,0.0,7.8,,0,,55115,
pacing_review,fe52110 with a scratch timing script,placement at SS (port path to the tready flop),16.6,,,,,,44176,
mutants_closure,f05846f,whole sign-off (extracted; setup at SS and hold at FF),42.2,0.0,5.3,,0,9004.2,53501,2077
release_1.0,59e28bf,whole sign-off from a clean checkout (extracted; setup at SS and hold at FF),42.2,0.0,5.3,,0,9004.2,53501,1940
ci_time,5cfaab1,CI on a clean clone (make ci THREADS=8),,,,,,,,583
release_1.0.1,a7389bf,make views and the view and skew cases from a clean checkout (layout of release 1.0),,,,,,,,137
eco1,76aef6d,ECO 1 whole sign-off from a clean checkout (extracted; setup at SS and hold at FF),42.2,0.0,5.3,,0,9007.4,53540,
release_1.1,76aef6d,make signoff of the release and ECO 1 from a clean checkout; then the ECO's release run,42.2,0.0,5.3,,0,9007.4,53540,5763
ci_release_1.1,ea6c1f4,CI on a clean clone (.ci/run with make ci THREADS=8; ECO bench check included),,,,,,,,689
release_1.1.1,b49daa1,crossing report on the sign-off parasitics and port credit table of release 1.1's databases (no layout change),,,,,,,,
grade_1200_layout0,9a1db56,grade at 833.3 ps with the pin placer's own pins; sign-off stopped after the slack check,67.4,0.0,2.6,,,,53642,
grade_1200_layout1,c87a4c3,grade with release 1.1's pins; whole sign-off (mutants and record open),43.7,0.0,6.5,,0,9020.4,53635,1664
grade_1200_layout2,d3ea2f2,grade with the route stage's setup repair kept to failing paths; sign-off slack check,38.8,0.0,3.2,,,,52353,
release_1.2,e29d331,make signoff of the release and ECO 1 and the grade from a clean checkout; then the grade's release run,38.8,0.0,3.2,,0,8906.6,52353,6271
ci_release_1.2,e29d331,CI on a clean clone (.ci/run with make ci THREADS=8; 17 steps; machine shared with the release run),,,,,,,,1072
ci_release_1.2_idle,485340a,CI on a clean clone (.ci/run with make ci THREADS=8; 17 steps; machine otherwise idle),,,,,,,,971
spare_trial_stubs,af0b8d9 with the spare stage uncommitted,spare stage with the flops in their islands and no limit on flops per leaf; the stage's own timing,18.6,0.0,2.6,,0,,55026,
spare_trial_stubs_two,af0b8d9 with the spare stage uncommitted,spare stage with the flops in their islands and two a leaf; the stage's own timing,7.0,0.0,7.4,,0,,55026,
spare,10122cf,spare stage with the flops beside their leaves; sign-off slack check,42.2,0.0,5.3,,0,9161.5,55026,1830
eco2_first,51188e6,ECO 2 with a patch of 54 cells (the stage's own timing); sign-off equivalence failed on s_axil_rdata[3] and the gate-level errors run failed,31.3,0.0,7.3,,0,,55026,
eco2,fe4d671,ECO 2 with eco_patch --same-support (58 cells) (the stage's own timing); equivalence and frozen checks pass,31.3,0.0,7.3,,0,,55026,
ci_release_1.3,abcfd35,CI on a clean clone (.ci/run with make ci THREADS=8; 20 steps; machine shared with the release run),,,,,,,,1287
release_1.3,abcfd35,make signoff of releases 1.0 and 1.1 and the grade and the spare layout and ECO 2 from a clean checkout; then ECO 2's release run,42.2,0.0,5.3,,0,9161.5,55026,13660
ci_release_1.3_idle,6c774c3,CI on a clean clone (.ci/run with make ci THREADS=8; 20 steps; machine otherwise idle),,,,,,,,1286
ci_release_1.3.1_first,5f0fab4,CI on a clean clone (.ci/run with make ci THREADS=8; 20 steps; bench checks side by side); failed: coverage stopped at the failing latency run without a pending row,,,,,,,,727
ci_release_1.3.1,cf17fbe,CI on a clean clone (.ci/run with make ci THREADS=8; 20 steps; bench checks side by side; machine shared with the release run),,,,,,,,814
release_1.3.1,cf17fbe,make signoff of releases 1.0 and 1.1 and the grade and the spare layout and ECO 2 from a clean checkout (every final DEF as recorded; guard latency case fails); then ECO 2's release run,42.2,0.0,5.3,,0,9161.5,55026,9245
ci_release_1.4,3f2cb07,CI on a clean clone (.ci/run with make ci THREADS=8; 20 steps; five bench checks side by side; machine shared with the release run),,,,,,,,975
release_1.4,06b967d,make signoff of releases 1.0 and 1.1 and the grade and the spare layout and ECO 2 and ECO 3 from a clean checkout (started at 3f2cb07; every earlier final DEF as recorded; ECO 3 SIGNOFF OPEN on mutants and equiv); then ECO 3's release run,38.8,0.0,5.3,,0,9161.5,55026,13193
eco4_global,before 4bf0be5 (patch lines without the set inverter),ECO 4 stage to global route (router estimate; hold into CORE_RESET -27.9 ps at FF with the buffered rst_n pin),7.3,0.0,-38.6,0,,,,
eco4,4bf0be5,ECO 4 stage and finish (router extraction; 7 spares; 32 nets rerouted; 0 route violations),25.3,0.0,7.3,0,0,,,
eco4_signoff,4bf0be5,whole sign-off of ECO 4 with --record (extracted; setup at SS and hold at FF; SIGNOFF OPEN on mutants and equiv),38.8,0.0,5.3,,0,9161.5,55026,2017
rebuild_1.5,4bf0be5,make build/eco4/flow/6_final.odb from a clean clone with an empty HOME (THREADS=4; final DEFs of ECO 3 and ECO 4 as on this machine; sign-off shared the machine),,,,,,,,612
ci_release_1.5,4bf0be5,CI on a clean clone (make ci THREADS=8; 21 steps; ECO 4's coverage and mutants beside five bench checks; machine otherwise idle),,,,,,,,904
