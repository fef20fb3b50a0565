run,level,stage reached,cells,area um2,utilization %,setup WNS ns (ss),setup TNS ns (ss),hold WNS ns (ff; ideal clocks before the tree),congestion estimate,global route overflow,DRC,record
polygon-outline,test L 200 x 200 um,detailed route,8,,,,,,,,0,polygon-outline.rst
canceller-place-a,exc_canceller,placement,37260,333123,62,-3.163,-1357.0,-0.044,,,,canceller-place-1.rst
canceller-place-b,exc_canceller,placement,37260,386975,72,0.035,0.0,0.041,,,,canceller-place-1.rst
canceller-place-c,exc_canceller,placement,37260,335628,62,0.537,0.0,-0.235,,,,canceller-place-1.rst
canceller-place-d,exc_canceller,placement,37260,337686,63,-2.859,-1559.3,0.049,,,,canceller-place-1.rst
canceller-place-e,exc_canceller,placement,37260,341166,63,-2.132,-1525.3,0.056,,,,canceller-place-1.rst
canceller-place-f,exc_canceller,placement,37260,341155,63,-0.048,-3.1,0.056,,,,canceller-place-1.rst
core-pdn-1,exc_core,power grid (failed),,,,,,,,,,core-pdn-turned-srams.rst
core-pdn-2,exc_core,power grid,,,,,,,,,,core-pdn-turned-srams.rst
core-global-place-1,exc_core,global placement (failed),,,,,,,,,,core-global-place-reset.rst
core-global-place-2,exc_core,global placement (check failed),,,,,,,,,,core-check-setup.rst
canceller-place-g,exc_canceller,placement,34476,278978,62,-0.065,-1.29,0.040,,,,canceller-place-1.rst
core-place-a,exc_core,placement,23492,3245886,46.9,0.364,0.0,-0.278,1.113,,,core-place-1.rst
core-place-pins,exc_core,placement (failed),,,,,,,,,,core-floorplan-pins.rst
core-place-1,exc_core,placement,23516,3246537,46.9,0.117,0.0,-0.279,1.027,,,core-place-1.rst
checks-bad-inputs,both,floorplan check,,,,,,,,,,floorplan-check-failures.rst
core-cts-a,exc_core,clock tree (quadrant trunks; not kept),,,,,,,,,,core-clock-tree.rst
core-cts-b,exc_core,clock tree (builder tree from the pin),,,,,,,,,,core-clock-tree.rst
core-route-1,exc_core,global route (overflow),,,,,,,,1771,,core-route-1.rst
canceller-route-1,exc_canceller,global route (antenna repair stopped after 20 min),,,,,,,,0,,canceller-route-1.rst
core-cts-c,exc_core,clock tree (gate taps and leaf padding),,,,0.190,0.0,0.070,,,,core-clock-tree.rst
core-route-1b,exc_core,"global route (flush SRAMs, no macro extension)",,,,,,,,782,,core-route-1.rst
canceller-route-2,exc_canceller,"detailed route, 3 antenna rounds",36208,294178,67.3,-0.116,-0.237,0.073,,0,0,canceller-route-1.rst
core-route-2,exc_core,"detailed route, 1 antenna round (20 passes)",,,,0.049,0.0,0.084,,0,717,signoff-1.rst
signoff-canceller-1,exc_canceller,whole sign-off (ECO database without router patches),,,,,,,,,893,signoff-1.rst
signoff-canceller-2,exc_canceller,whole sign-off,36208,294178,67.3,0.749,0.0,0.058,,0,0,signoff-1.rst
signoff-core-1,exc_core,whole sign-off,26952,297050,38.8,1.327,0.0,-0.080,,0,194 DRC; 315 router,signoff-1.rst
canceller-eco-1a,exc_canceller,"ECO on the old routes: slew/load repair and leaf clock buffers (not taken, DRT-0206)",,,,,,,,,,canceller-eco-1.rst
canceller-eco-1b,exc_canceller,"ECO on the old routes: leaf clock buffers (not taken, 557 router violations)",,,,,,,,,557,canceller-eco-1.rst
signoff-canceller-3,exc_canceller,"whole sign-off (routes of signoff-canceller-2, ECO report only, views from the final routes)",36208,294178,67.3,0.749,0.0,0.058,,0,0,canceller-views.rst
core-place-2,exc_core,"placement, SRAMs upright or flipped",,3253397,38,0.155,0.0,-0.692,,,,core-floorplan-upright.rst
core-cts-d,exc_core,clock tree,,3291245,39,0.077,0.0,0.073,,,,core-floorplan-upright.rst
core-route-3,exc_core,global route (overflow),,,,,,,,20,,core-floorplan-upright.rst
core-route-4,exc_core,"global route, met3/met4 reserve 0.1/0.05, second repair on the final routes",,3293848,39,0.088,0.0,0.075,,0,,core-floorplan-upright.rst
core-route-5,exc_core,"detailed route, 20 passes, one antenna round",,,,,,,,0,9,core-floorplan-upright.rst
core-eco-1,exc_core,"ECO: leaf clock buffers and repairs (not taken, 58 router violations)",,,,,,,,,58,canceller-eco-1.rst
core-eco-2,exc_core,"ECO: 18 overlapping cells legalized and their nets routed again, repairs off",,,,1.241,0.0,0.062,,,0,signoff-2.rst
signoff-core-2,exc_core,whole sign-off (upright floorplan; verdict FAIL on four stale pending rows),27517,312706,39.0,1.192,0.0,0.060,,0,0,signoff-2.rst
signoff-core-2b,exc_core,"sign-off of slack and routing alone, pending rows updated",,,,1.192,0.0,0.060,,,,signoff-2.rst
canceller-route-3,exc_canceller,"global route (680 um core, 20% margins; overflow)",,304952,68,0.432,0.0,0.076,,117,,canceller-route-3.rst
canceller-tree-a,exc_canceller,"clock tree variants (builder, sdlclkp_4 gates, gate clusters of 16; not taken)",,,,,,,,,,canceller-clock-tree.rst
canceller-route-4,exc_canceller,"global route (705 um core)",,308058,64,-0.064,-0.121,0.091,,0,,canceller-route-3.rst
liberty-check-3,both,"Liberty check, top views from a flat session (previous databases)",,,,,,,,,,liberty-check.rst
canceller-eco-2,exc_canceller,"detailed route and ECO (twin driver for one slow clock leaf, three antenna rounds)",36439,301553,64.3,0.865,0.0,0.074,,0,0,canceller-eco-2.rst
signoff-canceller-4,exc_canceller,"whole sign-off (FAIL: 2 antenna nets, GDS not streamed again after the ECO)",,,,,,,,,,canceller-eco-2.rst
signoff-canceller-5,exc_canceller,"whole sign-off (FAIL: record only, figures moved with the new core)",36439,301553,64.3,0.885,0.0,0.077,,0,0,signoff-3.rst
signoff-canceller-6,exc_canceller,"whole sign-off with --record: SIGNOFF PASS",36439,301553,64.3,0.885,0.0,0.077,,0,0,signoff-3.rst
core-route-6,exc_core,"global route (overflow 219 in the strip beside the composite SRAMs)",,,,,,,,219,,core-route-6.rst
core-route-7,exc_core,"global route with the edge-strip blockages",,3331456,39,0.130,0.0,0.082,,0,,core-route-6.rst
liberty-check-4,both,"Liberty check on this build's databases: every line within 0.0005 ns",,,,,,,,,,liberty-check.rst
signoff-core-3,exc_core,"whole sign-off with --record against signoff-canceller-6 (FAIL: hold at tt/ff on 3 endpoints, one cell's tap; transition open)",28780,316235,39.4,1.245,0.0,-0.094,,0,0,signoff-3.rst
signoff-canceller-7,exc_canceller,"whole sign-off with --record on this build's databases (floorplan, ECO and finish run again, same content): SIGNOFF PASS",36439,301553,64.3,0.885,0.0,0.077,,0,0,signoff-4.rst
signoff-core-4,exc_core,"whole sign-off with --record after the tree-stage branch twin, well taps and second ECO pass (FAIL: transition at ss, 42 pins on eight nets routed round the canceller)",28307,308582,39.3,0.363,0.0,0.027,,0,0,signoff-4.rst
core-route-8,exc_core,"global route after the well taps and the tree-stage branch twin (antenna repair: 199 jumpers, 2,089 diodes, 40 nets left for the detailed routes)",,,39,-0.436,-0.436,0.066,,0,,signoff-4.rst
core-build-a,exc_core,"clean checkout of a35ee09 to GDS, three ECO passes, leaf band 0.45 ns; its whole top run failed only on the pending row for transition and was stopped in DRC",,,,,,,,,,signoff-5.rst
signoff-canceller-8,exc_canceller,"whole sign-off in make signoff from a clean checkout of 3732c8a (final DEF byte for byte as signoff-canceller-7): SIGNOFF PASS",36439,301553,64.3,0.885,0.0,0.077,,0,0,signoff-5.rst
signoff-core-5,exc_core,"whole sign-off in make signoff from a clean checkout of 3732c8a, leaf band 0.35 ns, three ECO passes (FAIL only on the pending row with nothing under it and on the recorded setup figure)",28369,310575,39.3,1.060,0.0,0.040,,0,0,signoff-5.rst
signoff-core-6,exc_core,"whole sign-off with --record on the databases of signoff-core-5, transition row out of the pending list: SIGNOFF PASS",28369,310575,39.3,1.060,0.0,0.040,,0,0,signoff-5.rst
signoff-canceller-9,exc_canceller,"release 1.0: whole sign-off in make signoff at 509faec on the clean build's databases, lock checked: SIGNOFF PASS",36439,301553,64.3,0.885,0.0,0.077,,0,0,release-1.0.rst
signoff-core-7,exc_core,"release 1.0: whole sign-off in make signoff at 509faec on the clean build's databases, lock and record checked: SIGNOFF PASS",28369,310575,39.3,1.060,0.0,0.040,,0,0,release-1.0.rst
signoff-canceller-10,exc_canceller,"whole sign-off with --record on a clean build of the release 1.1 trees (d19dabf, restarted from the tree stage at 4c946ae): SIGNOFF FAIL on electrical alone; clock_report PASS, insertion 2.562 ns at ss",37126,311769,66.4,0.893,0.0,0.087,,0,0,clock-tree-insertion.rst
canceller-eco-3,exc_canceller,"ECO in four passes at a913e09, cells locked around legalization: each pass found new long nets (4, 4, 2, 5)",37149,311982,66.4,0.893,0.0,0.089,,0,0,clock-tree-insertion.rst
canceller-eco-4,exc_canceller,"ECO at 13aab72 with far-legalized cells put back: passes found 4, 2, 3 and 7 long nets; pass 4 stopped on GRT-0232",,,,0.840,0.0,0.074,,GRT-0232,,clock-tree-insertion.rst
signoff-canceller-11,exc_canceller,"whole sign-off in make signoff on the clean build at a913e09: SIGNOFF FAIL on clocks (clock pin 218 ps at tt) and electrical (20 pins over 1 ns at ss); clock_report PASS",37149,311982,66.4,0.893,0.0,0.089,,0,0,clock-tree-insertion.rst
signoff-core-8,exc_core,"whole sign-off in make signoff on the clean build at a913e09: SIGNOFF FAIL on drc and lvs at the canceller's west edge, one SRAM pin's capacitance, levels and record; clock_report FAIL on crossing skew 0.631 ns at ss, insertion within limits",28548,315486,39.4,0.886,0.0,0.048,,0,3,clock-tree-insertion.rst
canceller-eco-5,exc_canceller,"ECO passes on a copy of the routed database, far-legalized resized cells kept at their old size: 4, 2, 1, 1 long nets, one net chased by its detour buffers",,,,,,,,0,,clock-tree-insertion.rst
canceller-eco-6,exc_canceller,"ECO passes on a copy, resized cells kept and new cells put back with neighbours making room: 4, 1, 1, 1 long nets, the last at 1.427 ns",,,,,,,,0,,clock-tree-insertion.rst
signoff-canceller-12,exc_canceller,"whole sign-off with --record at 86d98d9 (canceller finished from its third ECO pass): SIGNOFF OPEN on electrical alone",37126,311769,66.4,0.893,0.0,0.087,,0,0,clock-tree-insertion.rst
signoff-canceller-13,exc_canceller,"whole sign-off in make signoff at 86d98d9 on the same databases: SIGNOFF OPEN on electrical alone; clock_report PASS",37126,311769,66.4,0.893,0.0,0.087,,0,0,clock-tree-insertion.rst
signoff-core-9,exc_core,"whole sign-off in make signoff at 86d98d9: SIGNOFF FAIL on record alone, levels open; DRC, LVS, electrical pass; clock_report FAIL on clk_smp skew 0.919 ns at ss, insertion within limits",28575,315730,39.4,1.134,0.0,0.026,,0,0,clock-tree-insertion.rst
signoff-core-10,exc_core,"whole sign-off with --record on the databases of signoff-core-9 (86d98d9): SIGNOFF OPEN, levels open behind the canceller, every other check passed",28575,315730,39.4,1.134,0.0,0.026,,0,0,clock-tree-insertion.rst
core-cts-12,exc_core,"experiment on a copy of the 86d98d9 build: clock wire estimate from extraction rules at 1.5 um spacing, tree stage to extraction: clk_smp top registers 2.759 to 3.387 ns at ss (spread 0.628), canceller registers early (0.830 with them)",,,,,,,,0,,clock-tree-insertion.rst
canceller-gpl-1,exc_canceller,"trial global placement from pdn.odb (not timing-driven), three sites of instance padding on the 2,695 gated registers: placement identical to none, the placer ignores instance padding",,,,,,,,,,clock-tree-insertion.rst
canceller-gpl-2,exc_canceller,"trial global placement, partial blockage at 80% over the north 42% of the core: about 52% cell area in 50 um bins in both halves (was about 63% north and 47% south)",,,,,,,,,,clock-tree-insertion.rst
core-eco-6,exc_core,"trial ECO pass with the clock trim (rounds timed in the pass) on the a913e09 top's routed database: top registers 2.549-3.115 to 2.771-3.146 ns at ss on extraction",,,,,,,,0,,clock-tree-insertion.rst
canceller-eco-7,exc_canceller,"build from the floorplan at 8e19a47 with the north-half blockage and the lighter clock wire estimate: ECO passes touched 3, 0 and 0 nets",36872,310094,66.0,0.911,0.0,0.095,,0,0,clock-tree-insertion.rst
signoff-canceller-14,exc_canceller,"whole sign-off of that build: SIGNOFF FAIL, electrical passes with its pending row left (nothing under it) and record on wire length 1.238e6 against 1.277e6 um",36872,310094,66.0,0.911,0.0,0.095,,0,0,clock-tree-insertion.rst
signoff-canceller-15,exc_canceller,"whole sign-off with --record on the same databases, pending row removed: SIGNOFF PASS, 27 checks",36872,310094,66.0,0.911,0.0,0.095,,0,0,clock-tree-insertion.rst
core-eco-7,exc_core,"ECO of the top built at 7bde527 with the trim timed again in each of four rounds: after pass 1 top registers 2.971 to 4.460 ns at ss on extraction, canceller pin 0.342 to 1.150 ns; stopped",,,,0.685,0.0,-0.466,,0,,clock-tree-insertion.rst
signoff-core-11,exc_core,"whole sign-off of the top built at f8f04f2 (clock trim once per ECO pass): SIGNOFF FAIL on electrical (one SRAM read data pin at 66.9 fF against 27.6) and record; clock_report PASS at both levels (clk_smp 2.936 to 3.388 ns at ss, skew 0.452, crossing 0.345), flat timing, hold_area and ir_share pass",29079,328357,39.6,0.684,0.0,0.054,,0,0,clock-tree-insertion.rst
signoff-core-12,exc_core,"sign-off's electrical and slack checks (--only) on the top rebuilt from its ECO at c67db5a, macro outputs over their load limit buffered: both pass, setup +0.647 ns and hold +0.052 ns",,,,0.647,0.0,0.052,,0,,clock-tree-insertion.rst
signoff-core-13,exc_core,"whole sign-off of the top rebuilt from its ECO at c67db5a (development build): SIGNOFF FAIL on record alone, 30 passed; own checks pass, clock_report clk_smp 2.931 to 3.379 ns at ss",29089,328272,39.6,0.647,0.0,0.052,,0,0,release-1.1.rst
signoff-canceller-16,exc_canceller,"whole sign-off in make signoff on the clean build of c67db5a: SIGNOFF PASS, 27 passed, figures as recorded",36872,310094,66.0,0.911,0.0,0.095,,0,0,release-1.1.rst
signoff-core-14,exc_core,"whole sign-off in make signoff on the clean build of c67db5a: SIGNOFF FAIL on record alone, 29 passed; scan shift, four-state and every own check pass",29089,328272,39.6,0.647,0.0,0.052,,0,0,release-1.1.rst
signoff-core-15,exc_core,"whole sign-off with --record in the project's folder on the databases of signoff-core-14: SIGNOFF PASS, 30 passed, lock included",29089,328272,39.6,0.647,0.0,0.052,,0,0,release-1.1.rst
canceller-synth-area,exc_canceller,"synthesis at ss under eleven recipes, same RTL (TAPS = 32): delay mapping 33,138 cells, area mapping 20,824, Booth with Kogge-Stone carries and area mapping 20,192 (taken)",20192,206866,,,,,,,,area-recovery.rst
canceller-place-area-1,exc_canceller,"placement of the area-mapped netlist (20,824 cells) with the release 1.1 flow: 45 chained rebuffer cells on the worst path; without them -3.633 ns in the FIR recombination (maj3 ripple)",22911,264923,55,-4.434,-3714.0,0.015,,,,area-recovery.rst
canceller-place-area-2-booth,exc_canceller,"placement, Booth partial products and area mapping (19,149 synthesized)",21204,257603,53,-2.761,-3985.5,-0.048,,,,area-recovery.rst
canceller-place-area-2-sklansky,exc_canceller,"placement, Booth, arith_tree and Sklansky carries, area mapping (19,322 synthesized)",21418,260170,54,-4.344,-4861.2,0.056,,,,area-recovery.rst
canceller-place-area-2-kogge-stone,exc_canceller,"placement, Booth and Kogge-Stone carries, area mapping (20,192 synthesized): 33 chained rebuffer cells on the worst path; scan database at 47.6% of the frozen outline",22287,270428,56,-1.275,-65.5,0.056,,,,area-recovery.rst
canceller-place-area-3,exc_canceller,"placement of the Kogge-Stone netlist, setup repair with the chained rebuffer cells removed and a second repair without buffering (repair_setup); without buffering at all -0.677 ns",22212,270464,56,-0.151,-3.9,0.056,,,,area-recovery.rst
canceller-route-area-1,exc_canceller,"first global route of the recovered canceller (85d7ca0, density 0.62, north blockage 80%): GRT-0116, banks at 85 to 92% in the south-east after the tree",,313144,65,0.033,0.0,0.092,,7058,,area-recovery.rst
canceller-route-area-1b,exc_canceller,"trials from global placement to the first global route with partial blockages moved into the south-east or the north-east: overflow 1,221 to 6,972, the hot spot moving with the blockage",,,,,,,,1221,,area-recovery.rst
canceller-route-area-2,exc_canceller,"density 0.52 (placer 0.56), north blockage 80%: overflow 60 in the north-east, met3 25 and met4 17",,,,0.059,0.0,0.073,,60,,area-recovery.rst
canceller-route-area-3,exc_canceller,"as canceller-route-area-2 with no track reserve on met3 and met4 (and a trial with met1 0.45, met2 0.3 as well): no overflow, 58.6% of routing resources; setup at ss -0.558 ns after the repairs on the global routes",,,,-0.558,-44.5,0.071,,0,,area-recovery.rst
canceller-build-area-1,exc_canceller,"build of 5ae7b30 in the project's folder: global route without overflow, setup at ss -0.558 ns after its repairs; first detailed route clean, 285 antenna nets, 1,171 diodes; second detailed route ended with 178 violations and 59 antenna nets after 20 iterations (its last on one thread); first ECO pass started from there; sign-off and top not yet run",,,,-0.558,-44.5,0.071,,0,178,area-recovery.rst
canceller-route-antenna-1,exc_canceller,"scratch trial on the global-route database of canceller-build-area-1: repair_antennas -iterations 5 -ratio_margin 30 on the global routes (1,884 diodes, 0 antenna nets), then one detailed route: 0 violations in 28 min, 36 nets over the antenna ratio",,,,,,,,0,0,area-recovery.rst
canceller-build-area-2,exc_canceller,"build of 810bdd7 in the project's folder (antenna repair on the global routes, five iterations): 1,868 diodes and 92 jumpers, route stage clean in 55 min (7 antenna nets left); first ECO pass's detailed route stalled at 417 violations after 2 h (382 unchanged nets lost their wires in the incremental global route), stopped; rerun with -allow_congestion (edcde43, d439fe2)",,,,-0.529,-47.1,0.085,,0,0,area-recovery.rst
canceller-eco-allow-1,exc_canceller,"scratch trials on the route database of canceller-build-area-2: routed again unchanged 0 violations in 21 s; first ECO pass with -allow_congestion on the incremental routes from 2,439 violations to 0 in about 12 min, then DRT-0352 in the antenna round; antenna round with repair_antennas -allow_congestion (7 nets, 38 diodes) from 1,688 violations to 110 in 5 iterations",,,,,,,,,,area-recovery.rst
signoff-canceller-17,exc_canceller,"whole sign-off with --record in the project's folder on the recovered canceller built at d439fe2 (canceller-build-area-2): SIGNOFF FAIL on clocks alone, 26 passed: port registers' clock arrival at ss 0.376 ns from the mean against 0.3 (23 of 2,865, u_coef.coef_q[444] at 2.741 ns, mean 2.365, behind a level-3 clkbuf_16 driving 0.328 pF); setup +0.085 / +4.903 / +5.974 ns, hold +0.428 / +0.161 / +0.082 ns; 26,534 cells placed, cell area 326,123 um2 (1.1: 310,094), power 29.2 mW at tt (1.1: 23.2); figures not committed",26534,326123,69.4,0.085,0.0,0.082,,0,0,area-recovery.rst
canceller-twin-trial-1,exc_canceller,"scratch session on the final database of signoff-canceller-17: a twin of clock_tree_l3_3 (4 of its 8 loads), routed incrementally and extracted at ss: that branch from 2.638 to 2.503 / 2.490 ns mean, the root net from 0.313 to 0.404 pF and the other branches about 0.15 ns later; latest register 2.880 to 2.757 ns, its distance from the mean of all registers 0.399 to 0.206 ns (arrival with derates at ss)",,,,,,,,,,area-recovery.rst
signoff-canceller-18,exc_canceller,"whole sign-off with --record in the project's folder on the canceller rebuilt from its ECO at 219963a (one twin of clock_tree_l3_3): SIGNOFF PASS, 27 passed; port registers within 0.198 / 0.102 / 0.066 ns of the mean at ss / tt / ff; setup +0.103 / +4.920 / +5.983 ns, hold +0.467 / +0.198 / +0.098 ns; 26,529 cells placed, cell area 326,164 um2, power 29.2 mW at tt; figures recorded in runs/signoff.csv",26529,326164,69.4,0.103,0.0,0.098,,0,0,area-recovery.rst
core-build-area-1,exc_core,"build of 4fdabb0 in the project's folder on the canceller of signoff-canceller-18, to the first ECO pass: top registers 2.459 to 3.534 ns at ss on the extracted routes (above the 3.5 ns insertion), the latest 60 behind two branch nets routed round the fm0 SRAM (0.307 and 0.221 pF for 682 and 458 um between their pins); setup +1.071 ns at ss before the ECO; stopped",,,,1.071,0.0,-0.037,,0,,area-recovery.rst
core-cts-macro-1,exc_core,"tree stage with sinks split at macros before grouping, to the first ECO pass: top registers 2.850 to 3.471 ns at ss (146 trim buffers), clk_adc latest 3.167 ns against 3.0; setup -0.753 ns at ss before the ECO (u_stl_fifo.empty_reg); stopped",,,,-0.753,-0.809,0.070,,0,,area-recovery.rst
core-cts-macro-2,exc_core,"as core-cts-macro-1 with the tree stage's clk_adc cap at 2.65 ns: clk_adc latest 2.760 ns, but clock_root_net routed round the canceller (0.670 pF for 1,414 um between its pins), top registers 2.373 to 3.788 ns, crossing skew 0.758 ns; rerouting that net incrementally in a scratch session gave the same guides; stopped",,,,1.089,0.0,0.061,,0,,area-recovery.rst
core-build-area-2,exc_core,"build of bdb6fdd in the project's folder (routes as core-cts-macro-1, the ECO takes one clk_adc root buffer out): four ECO passes, top registers 3.022 to 3.466 ns at ss after the trim, clk_adc latest 2.957 ns, crossing skew 0.335 ns; setup +0.027 ns at ss after the second pass",28835,322013,39.5,0.027,0.0,0.067,,0,0,area-recovery.rst
signoff-core-16,exc_core,"whole sign-off with --record in the project's folder on core-build-area-2: SIGNOFF PASS, 30 passed; setup +0.020 / +2.919 / +3.710 ns, hold +0.294 / +0.128 / +0.054 ns at ss / tt / ff; 28,835 cells placed outside the canceller, 38,978 in both levels by the level check; power 103.2 mW; figures recorded in runs/signoff.csv",28835,322013,39.5,0.020,0.0,0.054,,0,0,area-recovery.rst
signoff-canceller-19,exc_canceller,"release 1.2: whole sign-off in make signoff on the clean build of 9ce6605 with the lock beside it: SIGNOFF PASS, 28 passed, lock and record included (figures as recorded from signoff-canceller-18); setup +0.103 / +4.920 / +5.983 ns, hold +0.467 / +0.198 / +0.098 ns at ss / tt / ff; 29.2 mW at tt",26529,326164,69.4,0.103,0.0,0.098,,0,0,release-1.2.rst
signoff-core-17,exc_core,"release 1.2: whole sign-off in the same make signoff: SIGNOFF PASS, 31 passed, lock, levels and record included (figures as recorded from signoff-core-16); setup +0.020 / +2.919 / +3.710 ns, hold +0.294 / +0.128 / +0.054 ns; scan shift, four-state, flat timing, clock_report, hold_area and ir_share pass; make views and make converter-timing pass",28835,322013,39.5,0.020,0.0,0.054,,0,0,release-1.2.rst
canceller-power-1.1,exc_canceller,"release 1.1's canceller built again from a clean clone of 5099b6c (make final-canceller, 8 threads) and its sign-off's power check alone: 36,872 cells placed, setup +0.906 ns at ss before the last ECO pass, 23.209 mW at tt; by cell kind against signoff-canceller-19, the clock network 9.91 to 14.85 mW (816 to 1,362 gates and clones, 154 to 292 clkbuf_16 tree levels), buffers 2.51 to 3.38, logic 6.52 to 6.72",36872,310094,,0.906,0.0,0.095,,,,area-recovery.rst
signoff-canceller-20,exc_canceller,"the canceller rebuilt by make on the replaced machine (RTL and flow as release 1.2), sign-off: SIGNOFF FAIL on lock alone (tb/exc_core_tb.sv, held by the specification's lock, had been changed); every other check passed with release 1.2's figures",26529,326164,69.4,0.103,0.0,0.098,,0,0,receive-mends.rst
signoff-canceller-21,exc_canceller,"the same databases after the top-level bench went back to its locked content: SIGNOFF PASS, 28 passed, lock and record included; figures equal to signoff-canceller-19",26529,326164,69.4,0.103,0.0,0.098,,0,0,receive-mends.rst
core-receive-mends-1,exc_core,"RTL with the receive mends: tree stage stopped on STA-2204 (a port's input buffer taken for a crossing register), then from the tree stage through the fourth ECO pass, stopped by hand: clk_adc latest 3.103 ns at ss, no root buffer taken out (last step 0.329 ns would have left a crossing skew of 0.647 ns); global route setup +0.749 ns, hold +0.362 ns at ss",,,,0.749,0.0,0.077,,0,,receive-mends.rst
signoff-core-18,exc_core,"core-receive-mends-2 (from the tree stage with the inner root step taken out) signed off with --record: SIGNOFF PASS, 30 passed, record written; setup +1.377 / +3.395 / +4.010 ns, hold +0.297 / +0.101 / +0.032 ns; clk_adc latest 2.865 ns, crossing skew 0.519 ns at ss; scan shift, four-state, own checks, views and converter timing pass",29001,321777,39.5,1.377,0.0,0.032,,0,0,receive-mends.rst
signoff-core-19,exc_core,"the same databases as signoff-core-18, checked against the record it wrote: SIGNOFF PASS, 31 passed, lock, levels, goals and record (18 of 18) included; figures as signoff-core-18",29001,321777,39.5,1.377,0.0,0.032,,0,0,receive-mends.rst
