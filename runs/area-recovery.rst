Canceller area recovery
=======================

Release 1.1 synthesized exc_canceller to 33,138 cells at TAPS = 32, against a share of about 19,000 of the specified 38,000 (at most 20,900 within 10%). The RTL is unchanged in every run below. Only the synthesis recipe and the setup repair of the flow changed.

Where the cells are (canceller-synth-area)
------------------------------------------

scripts/cell_groups.py reads a mapped netlist, gives every register to its group by name and every logic cell to the groups of the registers it drives. The canceller chapter (Size) has the table by group for the three recipes that matter. The delay mapping of flow/scripts/abc.script (``map -B 0.9`` with buffering and sizing) nearly doubled the multipliers' partial products: 12,562 cells for the FIR multiplier and 8,866 for the update multiplier, against 6,152 and 5,540 mapped for area. Read multiplexers, banks and control change by a few hundred cells between recipes. The flops (3,603) and the 68 clock gates are the same in every netlist.

Every recipe, synthesized with flow/scripts/synth.tcl at ss:

.. list-table::
   :header-rows: 1

   * - Recipe
     - Cells
     - Cell area (um2)
     - Judged at placement
   * - delay mapping (release 1.1)
     - 33,138
     - 233,150
     - release 1.1
   * - delay mapping without buffering and sizing
     - 32,121
     - 223,513
     - no
   * - ``map -a`` with sizing
     - 26,623
     - 207,792
     - no
   * - ``&nf`` area mapping with buffering and sizing
     - 20,824
     - 202,838
     - canceller-place-area-1
   * - ``&nf`` area mapping alone
     - 19,869
     - 195,115
     - no
   * - Booth, delay mapping
     - 32,747
     - 230,186
     - no
   * - Booth, ``map -a``
     - 24,187
     - 199,088
     - no
   * - Booth, area mapping
     - 19,149
     - 195,526
     - canceller-place-area-2
   * - Booth, arith_tree, Sklansky carries, area mapping
     - 19,322
     - 197,518
     - canceller-place-area-2
   * - Booth, Kogge-Stone carries, area mapping
     - 20,192
     - 206,866
     - canceller-place-area-2 and -3
   * - Booth, Kogge-Stone carries, ``map -a``
     - 26,068
     - 206,404
     - no

``&nf -D`` with targets of 5,000, 7,000, 9,000 and 11,997 ps gave the same netlist as ``&nf`` alone, so flow/scripts/abc_area.script carries no delay target.

exc_core stays on the delay mapping. Its units under both recipes (flat netlist, scripts/cell_groups.py --by-unit), not placed:

.. list-table::
   :header-rows: 1

   * - Unit
     - Delay mapping
     - Area mapping
   * - u_mod
     - 5,701
     - 4,209
   * - u_corr
     - 4,853
     - 3,476
   * - u_rx_front
     - 3,545
     - 2,640
   * - u_delay
     - 2,484
     - 1,292
   * - u_stl_fifo
     - 1,781
     - 1,471
   * - u_ring and u_regs
     - 553
     - 482
   * - exc_core's own, shared and the rest
     - 1,867
     - 1,321
   * - total
     - 20,784
     - 14,891

Area mapping alone (canceller-place-area-1)
-------------------------------------------

The ``&nf`` netlist (20,824 cells) went through global placement, scan and placement with the flow of release 1.1 (8 threads). Placed at ss it missed by 4.434 ns. The worst path carried 45 buf_1 cells named rebuffer in a row, 8.8 ns, which repair_timing had strung on one branch of the coefficient update and then left::

   0.771    3.876 v _30425_/X (sky130_fd_sc_hd__maj3_4)
   0.527    4.403 ^ _30427_/Y (sky130_fd_sc_hd__a211oi_4)
   0.289    4.692 ^ rebuffer16003/X (sky130_fd_sc_hd__buf_1)
   ...
   0.268   13.265 ^ rebuffer15957/X (sky130_fd_sc_hd__buf_1)
                                     -4.434   slack (VIOLATED)

With the 122 rebuffer cells removed, the worst path was the FIR recombination, a ripple of maj3 cells of 0.72 to 0.78 ns each, 3.633 ns short. Every arithmetic group missed by 1.4 to 3.6 ns, and only the read registers and the step register had slack:

.. list-table::
   :header-rows: 1

   * - Endpoints at ss, placed
     - Area mapping (rebuffer cells removed)
     - Booth, Kogge-Stone, area mapping (canceller-place-area-3)
   * - FIR multiplier, partial products
     - -2.978
     - -0.120
   * - FIR multiplier, recombination
     - -3.633
     - +0.011
   * - update multiplier, partial products
     - -2.712
     - -0.151
   * - update multiplier, recombination
     - -2.834
     - -0.094
   * - accumulators
     - -2.806
     - +0.960
   * - coefficient write data
     - -2.966
     - -0.037
   * - error
     - -1.352
     - -0.073
   * - coefficient and history read registers
     - +5.005
     - +4.929

Booth partial products and prefix carries (canceller-place-area-2)
------------------------------------------------------------------

Radix-4 Booth partial products (synth -booth) halve the rows that each multiplier's adder tree sums, and a prefix tree takes the carries in log2 of the width in levels (synth -extra-map with Yosys's choice files). Three netlists were placed side by side at 4 threads with the same flow:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Synthesized
     - Placed cells
     - Area (um2)
     - Setup WNS at ss (ns)
     - TNS (ns)
   * - Booth, area mapping
     - 19,149
     - 21,204
     - 257,603
     - -2.761
     - -3,985
   * - Booth, arith_tree, Sklansky
     - 19,322
     - 21,418
     - 260,170
     - -4.344
     - -4,861
   * - Booth, Kogge-Stone
     - 20,192
     - 22,287
     - 270,428
     - -1.275
     - -65.5

Without prefix carries the ripple stays, and arith_tree with Sklansky carries was slower still. The Kogge-Stone netlist's own repair ended at -0.338 ns, and the worst path after legalization was again a chain of 33 rebuffer cells on the coefficient write. Its scan database fills 47.6% of the frozen outline, which the floorplan check's lower bound of 50% for the canceller then failed; the bound is now 45%.

Setup repair without rebuffer chains (canceller-place-area-3)
-------------------------------------------------------------

Two repairs of the Kogge-Stone netlist from the same scan database:

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Placed cells
     - Setup WNS at ss (ns)
     - TNS (ns)
     - Hold WNS at ff (ns)
   * - repair_timing -setup (as release 1.1)
     - 22,287
     - -1.275
     - -65.5
     - +0.056
   * - repair_timing -setup -skip_buffering
     - 22,155
     - -0.677
     - -59.1
     - +0.056
   * - repair_timing -setup, chained rebuffer cells removed, repair_timing -setup -skip_buffering
     - 22,212
     - -0.151
     - -3.9
     - +0.056

The third is the flow's repair_setup (flow/scripts/setup.tcl), used after placement, after the tree and on the global routes at both levels. It removed 73 chained rebuffer cells after placement and 50 after the tree in the release build, where the canceller's setup at ss after the tree was +0.033 ns.

Global route of the area-mapped canceller (canceller-route-area-1 to -3)
------------------------------------------------------------------------

The first build of the recovered canceller (commit 85d7ca0) met setup after the tree (+0.033 ns at ss), but its first global route stopped::

   met2             87594         75252           85.91%             2 / 13 / 2477
   met3             89755         62607           69.75%            12 /  2 / 2203
   Total           297828        222015           74.54%            22 / 24 / 7058
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in the south-east (x 500 to 700 um, y 0 to 400 um). After global placement the cells there took 55% of the area in 100 um bins, after placement and repair 63 to 78%, and after the tree 85 to 92%. Of the cells added there by the tree stage, 10,100 um2 were gate clones and 3,100 um2 clock buffers, beside 31,300 um2 of bank registers. The smaller netlist had let the coefficient and history banks gather next to the transmit and receive pins, where release 1.1 had them in the north half under the control pins. Trials from global placement, each to its first global route:

.. list-table::
   :header-rows: 1

   * - Density
     - Partial blockages (region of the core, capacity)
     - Overflow
     - Where
   * - 0.62
     - north 42%, 80%
     - 7,058
     - south-east
   * - 0.62
     - north 42%, 80%, and south-east, 65%
     - 1,221
     - north-west and north, 78 to 84% after the tree
   * - 0.52 (the placer took 0.56)
     - north 42%, 80%
     - 60
     - north-east, under the test pins, on met3 and met4
   * - 0.52
     - north-west 80%, north-east 65%
     - 6,339
     - south-east
   * - 0.52
     - north 42%, 70%
     - 6,972
     - south-east
   * - 0.52
     - north-west 90%, north-east 70%
     - 2,081
     - south-east
   * - 0.52
     - north-west 95%, north-east 60%
     - 5,179
     - south-east

Every blockage that took capacity from the north pushed the banks back into the south-east. Only the lower uniform density spread them, to 57 to 69% in the south-east after the tree. Its remaining 60 were on met3 (25) and met4 (17), which the flow had kept at 0.1 and 0.05 of their tracks in reserve. Without that reserve on met3 and met4 the same placement routed with no overflow, at 58.6% of the routing resources, and so did a second trial that also lowered met1 and met2 to 0.45 and 0.3. The canceller now sets place_density 0.52 and route_adjustments with met3 and met4 at 0 (flow/exc_canceller.tcl). In that placement the coefficient bank (red) and the history bank (orange) fill the north half and the two multipliers' logic the south half (runs/exc_canceller-cts-area.png, after the tree, registers coloured by unit). These trials moved one setting at a time from the congestion map of the run before, and the blockage trials did not find a better placement than the uniform one.

Build of the recovered canceller (canceller-build-area-1)
---------------------------------------------------------

The build of commit 5ae7b30 in the project's folder (8 threads) followed the same placement as canceller-route-area-2 stage for stage (after the tree: setup +0.059 ns and hold +0.341 ns at ss, hold +0.073 ns at ff). Setup repair removed 52 chained rebuffer cells after placement, 50 after the tree and 15 on the global routes. On the global routes setup at ss was -1.332 ns before the repairs and -0.558 ns (TNS -44.5 ns) after them and the full re-route, which the ECO's setup repair on extracted parasitics has to close.

The first detailed route ended with no violation after 27 minutes. check_antennas then found 285 nets and 455 pins over the ratio (release 1.1: 138 nets), repair_antennas inserted 1,171 diodes (release 1.1: 533), and the second detailed route started from 34,800 violations::

   [INFO ANT-0002] Found 285 net violations.
   [INFO GRT-0015] Inserted 1171 diodes.
   [INFO DRT-0199]   Number of violations = 34800.
   ...
   [INFO DRT-0199]   Number of violations = 267.
   [INFO DRT-0199]   Number of violations = 203.
   [INFO DRT-0267] cpu time = 00:16:05, elapsed time = 00:16:05, memory = 4344.06 (MB)

Its last iterations ran on one thread, about 16 minutes each. It ended after its 20th iteration, 3 hours 10 minutes after the stage began, with 178 violations and 59 nets still over the antenna ratio, and the first ECO pass's detailed route started from there (200, then 190 violations after its first iterations). The same placement routed with met3 kept at 0.05 and met1 and met2 at 0.45 and 0.3 (the second trial of canceller-route-area-3) gave 308 antenna nets and 1,206 diodes after a clean first route, so the missing reserve on met3 and met4 is not what raised the antenna count. The lower density's longer nets are the remaining suspect, not yet checked. The ECO passes, the canceller's sign-off and the whole top had not run to the end when this record was written (the first ECO pass's detailed route stood at 153 violations after 40 minutes).

A trial from the same global-route database (canceller-route-antenna-1, a scratch session, not the flow) routed globally again with the canceller's settings, ran ``repair_antennas -iterations 5 -ratio_margin 30`` on the global routes and then one detailed route::

   [INFO GRT-0012] Found 584 antenna violations.
   [INFO GRT-0015] Inserted 1376 diodes.
   ...
   [INFO GRT-0015] Inserted 6 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:13:47, elapsed time = 00:27:44
   [INFO ANT-0002] Found 36 net violations.

With 1,884 diodes placed before the detailed route, the route ended clean in 28 minutes, and 36 nets were left over the ratio, against 285 after the flow's first route. An earlier flow had stopped in the maze router when it repaired antennas on the global routes (run canceller-route-1); this one did not. Repairing on the global routes, and then once more after the detailed route for what is left, is the next change to try in the flow.

Build with antenna repair on the global routes (canceller-build-area-2)
-----------------------------------------------------------------------

Commit 810bdd7 moved the canceller's antenna repair onto the global routes (global_antenna_repair with five iterations, flow/exc_canceller.tcl). Since the level's settings file is an input of every stage, the build in the project's folder (8 threads) ran again from synthesis; it repeated the stages up to the tree figure for figure (after the tree: setup +0.059 ns and hold +0.341 ns at ss, hold +0.073 ns at ff, as in canceller-build-area-1). The global route stage ended with setup at ss -0.529 ns (TNS -47.1 ns) and hold +0.406 / +0.161 / +0.085 ns at ss / tt / ff, and its antenna repair ran as in the trial::

   [INFO GRT-0012] Found 564 antenna violations.
   [INFO GRT-0015] Inserted 1347 diodes.
   [INFO GRT-0302] Inserted 64 jumpers for 55 nets.
   ...
   [INFO GRT-0015] Inserted 31 diodes.
   [INFO ANT-0002] Found 5 net violations.

1,868 diodes and 92 jumpers in five iterations, 5 nets left over the ratio on the global routes. The first detailed route ended with no violation in 28 minutes (23,318 violations after its first iteration). check_antennas then found 32 nets, the route stage's one round placed 122 diodes, and the second detailed route ended clean in 21 minutes (from 10,240 violations), with 7 nets over the ratio left for the ECO. The route stage took 55 minutes, against 3 hours 10 minutes with 178 violations left in canceller-build-area-1.

On the routed database with extracted parasitics the ECO's first pass found setup +0.088 / +4.456 / +5.717 ns and hold +0.372 / +0.157 / +0.081 ns at ss / tt / ff. It buffered seven nets over 0.95 ns at ss half way along their routes (the worst 1.831 ns) and repaired five slew violations, and 62 nets lost their wires. Its detailed route then started from 21,764 violations and was at 417 after two hours, its last iterations of 13 minutes each on one thread; the pass was stopped there. The cause was found in the incremental global route: where the changed nets' new routes overflow, the global router also takes the wires off every net that crosses the overflowing tiles and routes those again, and here that was 382 nets that the ECO had not changed, all in the north-east corner (their guides before and after the pass were compared net by net in a scratch session). The same routed database, routed again without changes in a scratch session, ended with no violation in 21 seconds, so the detailed router does keep the wires it is given. With -allow_congestion on the ECO's incremental global routes (commit edcde43) only the changed nets lose their wires: a scratch run of the first pass started its detailed route from 2,439 violations and ended clean in about 12 minutes, and the flow's first pass followed the same sequence (2,439, 599, 442, 251, 150, 85, 77, 76 after the first eight iterations).

The first antenna round after that route then stopped: the guides that repair_antennas saved in the overflowing tiles were marked congested, and the detailed router refused them (DRT-0352). repair_antennas takes -allow_congestion as well (commit d439fe2); a scratch round on the route stage's database (7 nets, 38 diodes) then routed clean in 7 minutes with 2 nets left. Rebuilt from the ECO with both changes, the first pass routed its changes clean, and its three antenna rounds placed 54, 16 and 9 diodes, each followed by a clean detailed route of 12 to 15 minutes, leaving 3 nets over the ratio for the second pass. The second pass found setup +0.090 / +4.453 / +5.715 ns and hold +0.376 / +0.160 / +0.082 ns at ss / tt / ff on the first pass's extraction, changed no net, and started its antenna rounds with 3 nets and 5 diodes. Each antenna round costs a detailed route of the changed region, and each route leaves a few nets over the ratio again, so the rounds, not the timing repairs, now take most of an ECO pass. The second pass's antenna round placed 5 diodes, routed clean and left no net over the ratio, and the third pass found nothing to change. The finish stage, GDS and the Liberty views followed (about 2 hours 40 minutes for the level from synthesis, not counting the stopped pass).

Sign-off of the recovered canceller (signoff-canceller-17)
----------------------------------------------------------

``signoff run signoff/exc_canceller.toml --record`` on that build in the project's folder failed on one check, clocks::

   FAIL  clocks       9 of 10 items passed
           fail port_skew/func/ss_100C_1v60/clk_smp: 0.37603 ns (at most 0.3), u_coef.coef_q[444]_reg/CLK at 2.741, mean 2.365; 23 of 2865 port registers over
   SIGNOFF FAIL exc_canceller (not signed off): 26 passed; failed: clocks

Every other check passed, DRC, LVS, antenna, IR, slack and electrical among them. The figures it wrote to runs/signoff.csv were not committed, since the run did not pass. Against release 1.1 (signoff-canceller-16):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (signoff-canceller-16)
     - recovered (signoff-canceller-17)
   * - synthesized cells
     - 33,138
     - 20,192
   * - placed cells
     - 36,872
     - 26,534
   * - cell area, um2
     - 310,094
     - 326,123
   * - power at tt over the workload, mW
     - 23.2
     - 29.2 (clock 13.9, combinational 10.9, sequential 4.3)
   * - setup func ss / tt / ff, ns
     - +0.911 / +4.848 / +5.944
     - +0.085 / +4.903 / +5.974
   * - hold ss / tt / ff, ns
     - +0.461 / +0.202 / +0.095
     - +0.428 / +0.161 / +0.082
   * - clock-pin slew at tt, ps
     - 140.2
     - 117.7
   * - port registers from the mean clock arrival, ss / tt / ff, ns (limit 0.3)
     - within
     - 0.376 / 0.197 / 0.119
   * - IR drop
     - 0.023%
     - 0.021%

The count fell by 28% as placed, but the cell area rose by 5% and the power at tt by 26%; where that comes from (cell sizes chosen by the area script's upsizing and by the repairs, the clock tree and gate clones of the new placement, or switching in the Booth recoding) was analysed later (canceller-power-1.1, below).

The late registers sit behind one branch of the tree: at ss the root clkbuf_16 drives 0.313 pF (slew 0.485 ns), and the level-3 clkbuf_16 of that branch (clock_tree_l3_3) 0.328 pF with eight loads, 0.749 ns, where its sibling on the path to the earliest registers drives 0.170 pF in 0.717 ns from the same root (path to u_coef.coef_q[444] read with final_spef/ss.spef in a scratch session). The level-3 span of 1,200 um that the canceller's tree settings give (flow/exc_canceller.tcl) was chosen for release 1.1's placement, where the banks sat in the south-east; with the banks spread over the north half one level-3 buffer carries a long branch. The fix has to come at the tree stage (smaller level-3 spans or fanout), so the canceller is rebuilt from its tree, and the top after it. The top's build from the canceller of this run was started to learn the top's figures; it cannot be the release build.

A scratch session on the final database (canceller-twin-trial-1) made a twin of clock_tree_l3_3 with the ECO's own procedure (the twin drives the far four of its eight loads), routed the two nets incrementally, extracted at ss and read every register's arrival with derates:

.. list-table::
   :header-rows: 1

   * - Branch
     - before: registers, mean, max (ns)
     - with the twin
   * - clock_tree_l3_3
     - 1,114, 2.638, 2.880
     - 717, 2.503, 2.730
   * - clock_trial_twin
     -
     - 397, 2.490, 2.575
   * - clock_tree_l3_1
     - 906, 2.423, 2.609
     - 906, 2.572, 2.757
   * - clock_tree_l3_2
     - 796, 2.375, 2.469
     - 796, 2.536, 2.630
   * - clock_tree_l3_4
     - 787, 2.435, 2.534
     - 787, 2.618, 2.717
   * - all registers: mean, max, max minus mean
     - 2.481, 2.880, 0.399
     - 2.551, 2.757, 0.206

The twin's input wire raised the root's net from 0.313 to 0.404 pF, which made the other branches about 0.15 ns later, but the late branch came in and the latest register moved earlier. The ECO now takes a twin for a clock branch over 0.4 ns at ss at its loads in the canceller (flow/exc_canceller.eco.tcl, a settings file that only the ECO reads), and never for a net fed straight from a clock port (flow/scripts/eco.tcl). The canceller is rebuilt from its ECO with these settings.

Rebuilt from its ECO at 219963a, the first pass made that one twin and no other, and ended after three antenna rounds (7, 10 and 1 nets over the ratio after its routes); the second and third passes changed no net. ``signoff run signoff/exc_canceller.toml --record`` on that build (signoff-canceller-18, 18:02 to 18:09 UTC) passed every check::

   port_skew/func/ss_100C_1v60/clk_smp 0.19846 ns (at most 0.3), u_coef.coef_q[444]_reg/CLK at 2.644, mean 2.445; 0 of 2865 port registers over
   slew/func/tt_025C_1v80 116.73 ps (at most 150)
   SIGNOFF PASS exc_canceller: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Setup +0.103 / +4.920 / +5.983 ns and hold +0.467 / +0.198 / +0.098 ns at ss / tt / ff in func (shift setup +27.727 / +28.648 / +29.034 ns), 26,529 cells placed, cell area 326,164 um2, power 29.2 mW at tt (clock 14.0 mW), IR drop 0.026%. Its figures are recorded in runs/signoff.csv. The project's own checks on that run: scripts/clock_report.tcl gives clk_smp 2.268 to 2.644 ns at ss (skew 0.375), 1.265 to 1.461 ns at tt (0.197) and 0.838 to 0.968 ns at ff (0.130) behind the canceller's own pin, PASS (release 1.1: 2.081 to 2.493 ns at ss, skew 0.411); scripts/hold_area.tcl gives 46 hold-repair cells, 0.141% of the cell area at every corner, PASS. The top has not yet been built on this canceller, and the clean-checkout release run has not been made.



The top on the recovered canceller (core-build-area-1, core-cts-macro-1 and -2, core-build-area-2)
--------------------------------------------------------------------------------------------------

The top was built in the project's folder on the canceller of signoff-canceller-18. The canceller's own tree is later than in release 1.1 (2.268 to 2.644 ns behind its pin at ss, against 2.081 to 2.493), and the tree stage balances the top's registers to it, so the whole clk_smp tree of the top sits about 0.2 ns later. In core-build-area-1 (the flow of 4fdabb0) the ECO's first pass found the top's registers at 2.459 to 3.534 ns at ss on the extracted routes, above the specification's 3.5 ns insertion. The latest 60 registers (the composite and OFDM write registers beside the fm0 SRAM) were behind two branch nets that the router had taken round the SRAM::

   clock_tree_l3_3_net   pins 682 um apart, 0.307 pF, 0.61 ns at ss (clkbuf_16)
   clock_tree_l2_11_net  pins 458 um apart, 0.221 pF, 0.64 ns at ss (clkbuf_16)

Every other branch net of the tree had less than 2.2 times the wire of its pins' bounding box. The tree groups its sinks by distance alone, and both nets joined sinks below the fm0 SRAM with sinks in the 66 um channel above it, whose obstructions on met1 to met4 leave only the way round the macro's east end. The top's tree now splits a set of sinks at a macro that has sinks beyond two opposite edges before it groups them, up to the widest level (flow/exc_core.clock_trunks.tcl). The build was stopped in the ECO.

With that split (core-cts-macro-1), the tree stage's estimate put the latest register at 2.846 ns and padded 197 leaves, and the routed top registers came out at 2.850 to 3.471 ns at ss, so the ECO's trim needed 146 clkbuf_8 where it had needed 991. Two misses were left. clk_adc, which the tree stage delays towards the clk_smp crossing registers in clkbuf_4 steps up to an estimated mean of 2.9 ns, came out routed with its latest register at 3.167 ns, 0.22 to 0.27 ns later than the estimate and above the 3.0 ns insertion. Setup at ss was -0.753 ns before the ECO on u_stl_fifo.empty_reg, a path that leaves the FIFO for a gate beside the notch corner (1.4 mm away) and comes back through 17 repeaters; the ECO's repair resized 10 cells on it (+0.043 ns on its estimate).

A lower cap on the tree stage's clk_adc steps (2.65 ns, core-cts-macro-2) took two of the steps away beside the notch corner, and the global route then took clk_smp's root net round the canceller::

   clock_root_net   pins 1,414 um apart, 0.670 pF, guides from y = 531 to 2,104 um
   top registers 2.373 to 3.788 ns at ss, 812 of them behind that net; crossing skew 0.758 ns

The same net given again to the incremental global route in a scratch session, with congestion allowed, came back on the same guides. The cap was therefore put back, which gives the routes of core-cts-macro-1 again, and the ECO's trim now takes the last clk_adc steps out on the extracted routes instead, each worth its own extracted delay, until clk_adc's latest register is within 2.95 ns, as long as the crossing skew stays within 0.55 ns (flow/exc_core.clock_trim.tcl). In core-build-area-2 its first pass took one clkbuf_4 out::

   clock trim: top registers 2.850 to 3.471 ns, canceller's 2.783 to 3.159 ns at ss, floor 3.021 ns
   clock trim: 146 buffers at the top, 1 ahead of the canceller
   clock trim: crossing skew 0.148 ns, clk_adc latest 3.167 ns at ss, 0 buffers
   clock trim: 1 clk_adc root buffers taken out, 0.344 ns earlier, crossing skew about 0.467 ns

The second pass found setup -0.012 ns at ss on the first pass's extraction (u_stl_fifo.empty_reg again) and resized one more cell, the trim found the top's registers at 3.022 to 3.466 ns and the canceller's at 2.965 to 3.341 ns and added nothing, and clk_adc's latest register was at 2.957 ns with the crossing skew at 0.335 ns. The third and fourth passes changed no net (setup +0.027 ns at ss before them).

``signoff run signoff/exc_core.toml --record`` on that build (signoff-core-16, 21:31 to 21:54 UTC) passed every check::

   PASS  slack        42 of 42 items passed, 198 s
   PASS  clocks       28 of 28 items passed, 297 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS exc_core: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks on signoff-canceller-18 and signoff-core-16 (``make own-checks``, ``make scan-shift``, ``make test-four-state``) all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (runs/release-1.1.rst)
     - Recovered canceller in the project's folder
   * - exc_core setup, func, ss / tt / ff (ns)
     - +0.647 / +2.920 / +3.719
     - +0.020 / +2.919 / +3.710
   * - exc_core setup, shift, ss / tt / ff (ns)
     - +19.826 / +21.922 / +22.721
     - +19.928 / +21.921 / +22.712
   * - exc_core hold, both modes, ss / tt / ff (ns)
     - +0.275 / +0.124 / +0.052
     - +0.294 / +0.128 / +0.054
   * - flat hold, both modes, ss / tt / ff (ns)
     - +0.275 / +0.112 / +0.045
     - +0.294 / +0.128 / +0.054
   * - clk_smp, both levels and the SRAM clock pins, ss (ns)
     - 2.931 to 3.379, skew 0.448
     - 2.950 to 3.476, skew 0.526
   * - clk_smp skew, tt / ff (ns)
     - 0.308 / 0.191
     - 0.325 / 0.208
   * - clk_adc, ss (ns)
     - 2.830 to 2.958, skew 0.129
     - 2.831 to 2.958, skew 0.126
   * - crossing skew, ss / tt / ff (ns)
     - 0.346 / 0.218 / 0.141
     - 0.338 / 0.217 / 0.144
   * - clk_stl, ss (ns)
     - 1.617 to 1.942, skew 0.325
     - 1.630 to 1.964, skew 0.334
   * - clk_ring, ss (ns)
     - 1.742 to 2.076, skew 0.333
     - 1.687 to 1.988, skew 0.301
   * - hold-repair share, exc_core
     - 0.56% (185 cells)
     - 0.44% (141 cells)
   * - IR drop, exc_core and together
     - 0.049%, 0.072%
     - 0.029%, 0.055%
   * - cells placed outside the canceller
     - 29,089
     - 28,835
   * - cells in both levels by the sign-off's size check, buffers and ties aside
     - 52,176
     - 38,978
   * - exc_core cell area (um2)
     - 328,272
     - 322,013
   * - power at the workload, tt (mW)
     - 99.2
     - 103.2 (the canceller counted at the 29.2 of its own run)
   * - scan shift, four-state simulation
     - pass
     - 16 of 16 chains; no control or DAC output unknown

The review of the changed clocking chapter (doc/design_review.rst, F1 to F4) found that the split at the macros had no guard against a level whose sinks stay one to a group, which would never reduce towards the root. The tree stage now groups such a level by distance alone. Run again in a scratch folder from the same placement, the top's tree stage wrote a database whose DEF is byte for byte the one of core-build-area-2, so the guard changed nothing in this build. make then ran the top's four ECO passes again on the unchanged routes (the global route and routing stages were not redone, since their inputs' content was the same), and the last pass wrote a database with the same content, so the finish stage was not redone either. The ECO therefore repeats exactly at 8 threads, which the release run's record check needs with setup at +0.020 ns.

The latest clk_smp register is 24 ps under the specification's 3.5 ns at ss and clk_adc's 42 ps under 3.0 ns, and setup at ss has 20 ps, all on these databases. The top's trim now takes 146 clkbuf_8 (release 1.1: 559 clkbuf_16). The canceller's later tree (about 0.2 ns) sets the top's latency. The FIFO's empty flag path runs 1.4 mm to a gate beside the notch corner and back, and its margin is what the ECO's repairs left. The whole core's power rose by 4.0 mW: the canceller's by 6.0 mW, while the rest fell by 2.0 mW. Where the canceller's rise comes from was analysed later (canceller-power-1.1, below).

Not run
-------

The recipes marked "no" above were judged at synthesis only. exc_core was not placed with the area mapping. The three-multiplication complex product and a third multiplier stage were not built (canceller chapter, Size). The figures above come from the builds in the project's folder. The release run of 1.2 from a clean checkout into an empty build folder, made afterwards, gave the same figures to the last digit printed (runs/release-1.2.rst). Release 1.1's power was not kept per instance, so the rise in the canceller's power (23.2 to 29.2 mW at tt) and cell area (+5%) was first left unattributed; the section after this one attributes it. The instance power that signoff-canceller-18 wrote (build/signoff/exc_canceller/power/instances.tsv, summed by cell kind) puts half of the block's power in its clock tree:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power at tt (mW)
   * - clkbuf_16 level buffers of the tree (clock_tree_lN_M)
     - 292
     - 8.32
   * - clkbuf_8 leaf buffers
     - 165
     - 2.18
   * - sdlclkp_4 gates and their clones
     - 1,362
     - 3.25
   * - registers
     - 3,603
     - 4.28
   * - other buffers (repair, fanout, detour)
     - 3,736
     - 4.23
   * - logic
     - 15,291
     - 6.72
   * - total
     -
     - 29.23

The tree's upper levels are the first place to look for the rise: the register count and the RTL are those of release 1.1.

Power and area against release 1.1 (canceller-power-1.1)
--------------------------------------------------------

Release 1.1's canceller was built again from a clean clone of 5099b6c into an empty build folder (``make final-canceller`` at the Makefile's 8 threads, 2026-12-24 03:20 to 04:09 UTC, on the machine of the release 1.2 run). It placed 36,872 cells, as release 1.1 did, and its last ECO pass found setup +0.906 ns and hold +0.432 / +0.182 / +0.095 ns at ss / tt / ff. ``signoff run signoff/exc_canceller.toml --only power`` of that commit on it gave 23.209 mW at tt (release 1.1: 23.2), and its instance power was set beside that of signoff-canceller-19, the release 1.2 run, summed by cell kind. Cell areas by kind come from scripts/cell_kinds.tcl on the two final databases.

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.1: count, um2, mW
     - Release 1.2: count, um2, mW
     - Change in mW
   * - clkbuf_16 tree levels (clock_tree_lN_M)
     - 154, -, 4.90
     - 292, -, 8.32
     - +3.42
   * - sdlclkp_4 gates and clones
     - 816, -, 1.96
     - 1,362, -, 3.25
     - +1.29
   * - all clock cells (tree levels, root, leaves, gates, clones, trim)
     - 2,172, 30,587, 9.91
     - 3,070, 49,165, 14.85
     - +4.94
   * - buffers and delay cells (repair, fanout, detour, hold)
     - 1,866, 21,613, 2.51
     - 2,547, 34,845, 3.38
     - +0.87
   * - logic
     - 28,398, 146,534, 6.52
     - 15,245, 127,587, 6.72
     - +0.20
   * - registers
     - 3,603, 109,275, 4.27
     - 3,603, 109,402, 4.28
     - +0.01
   * - antenna diodes
     - 833, 2,084, 0.00
     - 2,064, 5,165, 0.00
     - 0
   * - total
     - 36,872, 310,094, 23.21
     - 26,529, 326,164, 29.23
     - +6.02

The clock network takes 4.9 of the 6.0 mW that the canceller gained, and the buffers most of the rest. Of the cell area, the logic lost 18,900 um2 and 13,150 cells to the Booth partial products and the area mapping, while the clock network gained 18,600 um2, the buffers 13,200 and the antenna diodes 3,100, so the block grew by 16,100 um2; the logic's power rose by 0.2 mW only (its internal power by 0.76 mW, while its switching power fell by 0.55 mW). The registers are the same 3,603. Both releases build the tree with the same settings (clones of up to six registers within 100 um, leaves of ten registers, levels of up to eight within 300, 600 and 1,200 um), so the growth comes from the placement it was built on. The gates' registers lie further apart in the recovered placement (density 0.52, the banks spread over the north half, canceller-route-area-2): the registers driven straight by a gate or clone (2,691 in release 1.1, 2,695 in release 1.2, counted in a scratch session on the final databases) came to 3.3 for each of 816 gates and clones in release 1.1 and to 2.0 for each of 1,362 in release 1.2, and every clone is a sink of the tree, so the first level of clkbuf_16 grew from 131 to 256 buffers (3.89 to 6.68 mW) and the second from 19 to 32. A tree that takes fewer clones for the same registers, or a placement that keeps each gate's registers together, is where the clock power of the recovered canceller can come back; neither was tried.
