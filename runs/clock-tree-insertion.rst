Clock trees to the insertion budget
===================================

Release 1.0 signed off both levels with the sign-off command, but clock_report failed insertion at ss: clk_smp 3.833 ns at its latest register against 3.5, and clk_adc 3.626 ns against 3.0 (signoff-core-7). This record takes the latest paths of that release apart, stage by stage, and follows the tree structures that were tried at the tree stage before the release 1.1 build.

Release 1.0, stage by stage
---------------------------

The paths were read with OpenSTA on sign-off's own exports of signoff-core-7 and signoff-canceller-9 (routed, extracted, ss, late arrival with the 5% derate). Span is the width plus the height of the pins on the stage's output net, from the routed databases. clock_report takes the midpoint between early and late arrival, so its figures are about 5% lower than these.

Latest clk_smp register at the top (delay_ofdm[8]_reg, 4.025 ns late):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load (pF)
     - Span (um)
     - Delay (ns)
     - Arrival (ns)
   * - port, driven by buf_4 (constraints)
     -
     - 0.109
     - 368
     - 0.369
     - 0.369
   * - clock_root
     - clkbuf_16
     - 0.048
     - 196
     - 0.454
     - 0.822
   * - clkbuf_0_clock_root_net
     - clkbuf_16
     - 0.210
     - 1076
     - 0.471
     - 1.293
   * - clkbuf_1_1_0_clock_root_net
     - clkbuf_16
     - 0.378
     - 1513
     - 0.709
     - 2.002
   * - clkbuf_leaf_4_clock_root_net
     - clkbuf_16
     - 0.046
     - 77
     - 0.597
     - 2.599
   * - u_regs.g_write[3].u_gate
     - sdlclkp_1
     - 0.015
     - 32
     - 0.401
     - 3.000
   * - two levels below the gate
     - clkbuf_16
     - 0.029, 0.021
     - 57, 36
     - 0.329, 0.239
     - 3.568
   * - two balance buffers
     - clkbuf_16
     - 0.015, 0.022
     - 27, 39
     - 0.225, 0.231
     - 4.025

Latest register inside the canceller, on its own (u_history.entry[443]_reg, 3.150 ns late from a buf_4 at its pin):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load (pF)
     - Span (um)
     - Delay (ns)
   * - pin, driven by buf_4
     -
     - 0.133
     -
     - 0.446
   * - clkbuf_0_clk_smp
     - clkbuf_16
     - 0.077
     - 261
     - 0.529
   * - clkbuf_1_0__f_clk_smp
     - clkbuf_16
     - 0.251
     - 498
     - 0.520
   * - clkbuf_leaf_15_clk_smp
     - clkbuf_16
     - 0.034
     - 54
     - 0.440
   * - delaybuf_1_clk_smp
     - clkbuf_16
     - 0.006
     - 13
     - 0.221
   * - u_history.entry_reg[13].u_gate
     - sdlclkp_1
     - 0.012
     - 20
     - 0.346
   * - clkbuf_0 below the gate
     - clkbuf_16
     - 0.053
     - 98
     - 0.341
   * - clkbuf_2_2__f below the gate
     - clkbuf_16
     - 0.057
     - 110
     - 0.303

Latest clk_adc register (u_rx_front.u_cic_i.comb_delay4[3]_reg, 3.808 ns late): the port and eight clkbuf_4 balance buffers take 1.951 ns, because the balance delayed clk_adc until it met clk_smp's crossing registers at 3.6 ns, and the builder's own tree then adds 0.310, 0.243 and 0.292 ns, the gate 0.351 ns and two levels below it 0.348 and 0.310 ns. clk_adc's own tree is under 1.9 ns, so its insertion follows clk_smp's.

Causes
------

- At the top, the port drove the root buffer 368 um away and the canceller's trunk, 0.109 pF, and the builder's level-one branch along the arm drove nine loads over 1.5 mm (0.378 pF, 0.709 ns), whose slow edge added to the next stage.
- Every gate in both levels had two levels of its own below it (0.5 to 0.65 ns) because its registers are spread over 100 to 300 um, and the builder balanced the free registers with delay buffers.
- The top's registers set the latest figure (3.87 ns mean before balancing at the tree stage), and the canceller was delayed to them. clk_adc was delayed to clk_smp.

Structures tried at the tree stage
----------------------------------

Every variant ran the tree stage from the placement of the release build (the tree stage script without its repair steps), and was measured with placement parasitics at ss, late arrival. The canceller's figures include the buf_4 at its pin (about 0.05 ns once a root buffer sits at the pin, about 0.46 ns without). The top was timed against release 1.0's canceller views.

.. list-table:: exc_canceller, registers of clk_smp
   :header-rows: 1

   * - Run
     - Structure
     - Mean (ns)
     - Latest (ns)
   * - canceller-cts-1
     - builder as in release 1.0 (reference)
     - 2.929
     - 3.087
   * - canceller-cts-2
     - builder with -delay_buffer_derate 0
     - 2.929
     - 3.087
   * - canceller-cts-3
     - gates as sdlclkp_4, one level of leaf buffers below each gate, builder above
     - 3.026
     - 3.385
   * - canceller-cts-4
     - 476 gate clones of up to six registers, builder above
     - 2.885
     - 3.130
   * - canceller-cts-5
     - as 4, builder clustering 10 gates within 80 um, no delay buffers
     - 2.854
     - 3.103
   * - canceller-cts-6
     - as 4, builder clustering 30 registers within 80 um and 16 gates within 100 um
     - 2.865
     - 3.072
   * - canceller-cts-7
     - 476 clones, tree from the sinks up (eight per group, span doubling from 300 um), root at the pin
     - 2.406
     - 2.930
   * - canceller-cts-8
     - as 7 with clones limited to 60 um (1,093 clones)
     - 2.429
     - 2.756
   * - canceller-cts-9
     - as 8, levels of 8 within 300 um, 4 within 500 um, 4 within 1 mm
     - 2.507
     - 2.876
   * - canceller-cts-10
     - as 8, levels of 6, 4, 3 and 3 within 200 to 1,400 um, root of three
     - 3.077
     - 3.317
   * - canceller-cts-11
     - as 8, levels of 12 within 400 um, 4 within 800 um, 3 within 1.6 mm
     - 2.892
     - 3.195
   * - canceller-cts-12
     - as 8 with each buffer pulled towards its driver
     - 2.372
     - 2.677
   * - canceller-cts-13
     - as 12 with clones limited to 100 um (718 clones), taken
     - 2.326
     - 2.598

The builder kept three loaded levels above the gates in every variant (canceller-cts-3 to 6), and a gate that drives its own leaf buffers over its whole group is slower than the two levels it replaces: sdlclkp_4 took 0.781 ns into 0.140 pF in canceller-cts-3. Clones without a span limit left one clone with 0.119 pF and 0.715 ns (canceller-cts-7). Deeper or wider levels than those of canceller-cts-8 were slower. In canceller-cts-13 the latest path is the root (0.317 pF, 0.564 ns), two levels (0.602 and 0.515 ns), one local level (0.414 ns) and a clone (0.448 ns).

The release build's tree stage with this structure and its repair steps (canceller-cts-14) left the registers between 1.961 and 2.556 ns, a spread of 0.595 ns against the skew limit of 0.6, from a few leaves of one or two registers behind a fast leaf buffer (1.961 ns for a single sdfrtp_4). Leaf buffers of clkbuf_4 instead of clkbuf_8 changed nothing (1.979 to 2.586 ns before repair). Padding every early leaf with clkbuf_16 beside its first register displaced clones in the dense banks by up to 220 um and raised the latest register to 2.960 ns. Padding beside each leaf's driver with small buffers kept the latest at 2.598 ns and narrowed the spread to 0.417 ns with clkbuf_4 and a band of 0.4 ns (canceller-cts-15, 126 leaves) and to 0.358 ns with clkbuf_2 and 0.35 ns (canceller-cts-16, 236 leaves). clkbuf_4 with 0.35 ns was taken, because a clkbuf_2 with ten registers would exceed 150 ps at tt: with repair, that tree stage (canceller-cts-17) leaves 2.211 to 2.556 ns, a spread of 0.345 ns, setup +0.067 ns at ss and hold +0.091 ns at ff, and a mean latency of 2.294 ns for the top against release 1.0's 2.441. The release build was restarted from its tree stage with it.

.. list-table:: exc_core, clk_smp registers outside the canceller
   :header-rows: 1

   * - Run
     - Structure
     - Latest leaf before balancing (ns)
     - Mean at the first balance round (ns)
   * - core-cts-1
     - builder as in release 1.0 (reference, the build's own tree stage)
     - 4.080
     - 3.869
   * - core-cts-2
     - 672 gate clones, builder above
     - 4.606
     - 4.393
   * - core-cts-3
     - clones, tree from the sinks up, eight per group, span doubling from 300 um, root of four
     - 4.181
     - 3.944
   * - core-cts-4
     - as 3, levels of 6, 6, 4, 3 and 3 within 250 um to 3 mm, root of three
     - 4.156
     - 3.931
   * - core-cts-5
     - buffers pulled towards their drivers, levels of 8, 8, 4 and 3 within 300 um to 2.4 mm
     - 3.707
     - 3.478
   * - core-cts-6
     - as 5 without moving late gates up the tree
     - 3.648
     - 3.428
   * - core-cts-7
     - as 6, levels of 10 within 300 um, 8 within 700 um, 6 within 1.5 mm, root of five
     - 3.306
     - 3.086
   * - core-cts-8
     - as 6, levels of 8 within 300 um, 8 within 600 um, 6 within 1.4 mm, root of six
     - 3.322
     - 3.092
   * - core-cts-9
     - as 7 with the root's loads shared two to a clkbuf_16, and clk_adc stopped at 2.85 ns, taken
     - 3.067
     - 2.888
   * - core-cts-10
     - as 9, levels of 10, 8 and 4 within 300 um to 1.2 mm, root of eight
     - 4.133
     - 3.937

core-cts-4's latest path turned back at the centre of every group above it: a leaf 1.26 mm from the pin was reached through 3.2 mm of wire (root at 1616, 1338 um, then 483, 1183; 421, 1727; 714, 1882; 958, 2198; 1169, 2192). Pulling each buffer to the point of its loads' bounding box nearest its driver (core-cts-5) took 0.45 ns off. The balance's step that moved a late gate's clock pin up the tree then put 23 loads on one upper net (0.361 pF), so it was removed (core-cts-6). In core-cts-7 the root drove four loads, 0.447 pF, in 0.722 ns with a 0.673 ns edge. Sharing them between roots at the pin (core-cts-9) took another 0.24 ns. core-cts-10 was not examined further.

In core-cts-9 the latest top register is 3.272 ns late at the tree stage: port 0.075, a balance buffer in front of the roots 0.297, root 0.549 (0.289 pF), three upper levels 0.573, 0.492 and 0.442 ns, one local level 0.381 ns and a clone 0.463 ns. The top's registers lay between 2.93 and 3.27 ns and the SRAM clock pins between 2.91 and 3.12 ns, and clk_adc ended at 2.879 ns, four balance steps short of clk_smp's crossing registers at 3.135 ns. The canceller was timed there with release 1.0's views, so its branch is settled in the release build.

With the canceller's new mean latency (2.294 ns, canceller-cts-17) and the whole tree stage with its repair steps (core-cts-11), the canceller and the top agreed at the first round (2.861 against 2.888 ns), no buffer went in front of the roots or on the canceller's trunk, and the top's registers lay between 2.76 and 3.05 ns. clk_adc ended with its crossing registers at 2.789 ns and its latest register at 2.932 ns, 0.14 ns above the balance's figure after repair. Its cap was lowered from 2.85 to 2.7 ns for that reason before the release build reached the top. Setup was +0.019 ns at ss and hold -0.034 ns at ss after the stage's last legalization, which the global route stage repairs.

Release 1.1 build, first results
--------------------------------

A clean checkout ran the canceller's flow from RTL into an empty build folder, started at d19dabf and restarted from its tree stage at 4c946ae when the padding went in (2026-12-22 06:00 to 07:48 UTC, three ECO passes). The top's flow started at 87d5cbb at 08:25 and had reached its ECO stage at 09:51. The canceller's whole sign-off ran with ``--record`` on that build (signoff-canceller-10, 08:25 to 08:38 UTC, outside the project's folder, so the lock check was N/A):

.. list-table::
   :header-rows: 1

   * - Figure (exc_canceller, ss unless stated)
     - Release 1.0 (signoff-canceller-9)
     - signoff-canceller-10
   * - clk_smp insertion at the latest register, from its own pin (clock_report)
     - 3.000 ns
     - 2.562 ns
   * - earliest register, skew
     - 2.704 ns, 0.295 ns
     - 2.218 ns, 0.344 ns
   * - insertion at tt, ff
     - 1.653, 1.086 ns
     - 1.410, 0.925 ns
   * - clock-pin slew at tt
     - 134 ps
     - 147.4 ps (limit 150)
   * - setup func, ss / tt / ff
     - +0.885 / +4.883 / +5.944 ns
     - +0.893 / +4.816 / +5.903 ns
   * - setup shift, ss / tt / ff
     - +27.992 / +28.799 / +29.098 ns
     - +27.500 / +28.547 / +28.937 ns
   * - hold, ss / tt / ff (both modes)
     - +0.503 / +0.182 / +0.077 ns
     - +0.394 / +0.167 / +0.087 ns
   * - cell area, placed cells
     - 301,553 um2, 36,439
     - 311,769 um2, 37,126 (718 gate clones)
   * - power at tt over the workload
     - 19.9 mW
     - 23.5 mW (clock 9.3 mW)
   * - static IR drop
     - 0.015%
     - 0.027% (limit 1%)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on electrical alone; 25 checks passed, clocks, slack, equivalence (rtl), LVS, DRC and antenna among them

The electrical miss is one net pair, which the third ECO pass buffered half way along a route that went round congestion (2.164 ns before the buffer) with no pass after it to see the result::

    fail slew/func/ss_100C_1v60: 14 pins over; worst _57047_/C1 2.664 ns (at most 1), _57046_/Y 2.664 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 3 pins over; worst _57046_/Y 79.18 fF (at most 43.04), _57047_/Y 131.6 fF (at most 103.5)

The canceller's second and third ECO passes each still found long nets (17 and 16 touched), where release 1.0's passes two and three found none, so the ECO needs a pass that repeats until no net is over its limit, or a stronger driver for the detoured nets. The power rose by 3.6 mW, which the review's finding D4 expected from the clones. clock-pin slew is 2.6 ps under its limit.

Not yet run on this build: the top's sign-off and clock_report (the top's build was in its ECO stage), flat timing, scan shift, the four-state simulation, the views and the Liberty check. The insertion item therefore stays pending for exc_core.

The top's build ended at 10:34 UTC (rc 0, GDS written). Its clock arrivals were then read with OpenROAD on the top's final database and the flow's own extraction (final_spef), midway between early and late arrival as clock_report takes them, for the top's register and SRAM clock pins only. The canceller's registers behind its pin were not in this reading, and it is not the sign-off's extraction, so it stands in for clock_report only until that runs:

.. list-table::
   :header-rows: 1

   * - Clock (exc_core pins, ns)
     - ss
     - tt
     - ff
     - Release 1.0 at ss (clock_report, signoff-core-7)
   * - clk_smp
     - 2.577 to 3.142
     - 1.444 to 1.790
     - 0.955 to 1.169
     - 3.311 to 3.833
   * - clk_adc
     - 2.371 to 2.500
     - 1.297 to 1.388
     - 0.855 to 0.924
     - 3.399 to 3.626
   * - clk_stl
     - 1.621 to 1.946
     - 0.884 to 1.063
     - 0.585 to 0.707
     - 2.106 to 2.306
   * - clk_ring
     - 1.703 to 2.042
     - 0.922 to 1.147
     - 0.601 to 0.763
     - 2.181 to 2.490

Every clock is under its insertion limit at ss on these pins, and clk_smp's spread on them is 0.565 ns against 0.6, which leaves little room once the canceller's registers are counted. The top's sign-off, the flat clock_report with the canceller, flat timing, scan shift, the four-state simulation and the views have not run on this build.

Clean build at a913e09
----------------------

A working tree whose flow, RTL and constraints were those of a913e09 ran ``make -j3 final-core abstract-canceller`` into an empty build folder (15:55 UTC on 2026-12-22; it stopped at the top's floorplan, which needs the canceller's views after its placement had finished), and a checkout of a913e09 then ran ``make signoff`` in that folder from 16:06 to 18:40 UTC. The canceller's sign-off is run signoff-canceller-11 and the top's signoff-core-8. This was the first flat clock_report with the canceller's registers on the new trees:

.. list-table::
   :header-rows: 1

   * - Clock (scripts/clock_report.tcl, exc_core with the canceller)
     - ss, earliest to latest
     - tt
     - ff
     - skew ss / tt / ff
   * - clk_smp, 6,671 registers
     - 2.577 to 3.151
     - 1.443 to 1.804
     - 0.960 to 1.181
     - 0.573 / 0.360 / 0.222
   * - clk_smp, nine SRAM clock pins
     - 2.618 to 3.011
     - 1.462 to 1.704
     - 0.972 to 1.123
     - within the registers' range
   * - clk_adc, 687 registers
     - 2.367 to 2.486
     - 1.298 to 1.383
     - 0.857 to 0.922
     - 0.119 / 0.085 / 0.066
   * - clk_stl, 1,053 registers
     - 1.620 to 1.943
     - 0.885 to 1.065
     - 0.588 to 0.709
     - 0.323 / 0.180 / 0.122
   * - clk_ring, 189 registers
     - 1.711 to 2.114
     - 0.940 to 1.193
     - 0.613 to 0.793
     - 0.402 / 0.253 / 0.180
   * - exc_canceller alone, 3,603 registers from its pin
     - 2.220 to 2.564
     - 1.225 to 1.411
     - 0.807 to 0.926
     - 0.343 / 0.186 / 0.119

Every clock is within its insertion limit at ss (release 1.0: clk_smp 3.833 ns, clk_adc 3.626 ns), and every domain within 0.6 ns of skew. clock_report failed on the crossing alone::

    clk_smp and clk_adc at the crossing registers
    corner          smp   adc smp min smp max adc min adc max   skew
    ss_100C_1v60     35    35   2.805   3.046   2.415   2.461  0.631  skew over 0.6

The balance had stopped clk_adc at its cap of 2.7 ns (tree stage: crossing registers at 2.582 ns against clk_smp's 2.905 ns), and the routed crossing registers came out 0.12 to 0.17 ns earlier than that estimate. The cap is now 2.9 ns, the clk_adc figure of the insertion budget, which leaves one more step of the balance under the specification's 3.0 ns.

Timing passed at both levels and flat. Func setup at ss / tt / ff: canceller +0.893 / +4.765 / +5.903 ns, top +0.886 / +2.852 / +3.592 ns, flat +0.886 / +2.852 / +3.592 ns. Hold, both modes: canceller +0.394 / +0.167 / +0.089 ns, top +0.216 / +0.079 / +0.048 ns, flat +0.216 / +0.062 / +0.022 ns. Shift setup at ss: canceller +27.502 ns, top +20.008 ns. Hold-repair cells 0.122% of the canceller's area and 0.454% of the top's at every corner. IR drop 0.027% and 0.046% (0.073% together). Scan shift (8 and 16 chains) and the four-state simulation passed. Power 95.5 mW at tt over the workload, 23.5 mW of it in the canceller.

The sign-off verdicts were both SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Tool's line
   * - exc_canceller, clocks
     - ``fail slew/func/tt_025C_1v80: 218.27 ps (at most 150), u_history.entry[553]_reg/CLK; 4 of 3603 pins over``
   * - exc_canceller, electrical (pending row)
     - ``fail slew/func/ss_100C_1v60: 20 pins over; worst u_history.entry[553]_reg/RESET_B 1.493 ns (at most 1)``
   * - exc_core, lvs
     - ``fail macro/exc_canceller: 1 faults at the macro's edge: a wire touches its inner met2 at (862.27, 2003.21)``
   * - exc_core, drc
     - ``fail rule/m4.2: 3 of 'm4.2 : min. m4 spacing : 0.3um' at (860.88, 1997.50) in exc_core, (860.89, 1965.54) in exc_core, (860.88, 1933.58) in exc_core``
   * - exc_core, electrical
     - ``fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_corr.u_corr_hist0.u_macro/dout0[28] 51.97 fF (at most 27.56)``
   * - exc_core, levels and record
     - the canceller's verdict, and power and endpoint counts that differ from release 1.0's record

Causes
~~~~~~

The canceller's ECO did not converge in the dense corner under its test pins. Each pass buffered the nets over 0.95 ns at ss, and the routes of the new cells and of the nets rerouted round them made new long nets (canceller-eco-3). Reading the databases showed why: with every other cell locked, the legalizer had put the detour buffers 26 to 126 um from the points chosen on their routes, and an a221oi that repair upsized 300 um from its driver and load, so their new routes ran there and back. A change that put such cells back and let their neighbours make room (commit 13aab72, canceller-eco-4) brought them within 1 to 11 um, but the reroutes of the moved neighbours still made new long nets, and its fourth pass stopped on the global router::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

.. list-table::
   :header-rows: 1

   * - ECO pass (nets over 0.95 ns at ss that the pass found, worst)
     - 1
     - 2
     - 3
     - 4
     - after the last pass
   * - canceller-eco-3 (a913e09, cells locked around legalization)
     - 4, 1.966 ns
     - 4, 1.779 ns
     - 2, 2.164 ns
     - 5, 2.663 ns
     - 20 pins over 1 ns, worst 1.493 ns; clock pin 218 ps at tt (signoff-canceller-11)
   * - canceller-eco-4 (13aab72, far cells put back)
     - 4, 1.966 ns
     - 2, 1.010 ns
     - 3, 1.208 ns
     - 7, 2.219 ns
     - stopped by GRT-0232 in pass 4
   * - signoff-canceller-10 (three passes, cells locked)
     - 4
     - 4
     - 2
     -
     - one net pair at 2.664 ns, clocks passed

The canceller therefore finishes from its third pass again (commit 86d98d9), which left one net pair over the limit and no clock pin over it in signoff-canceller-10, and the legalization change was taken out. The top's ECO converged (its fourth pass found no net over 0.95 ns).

The LVS fault and the three m4.2 markers lie 2 to 3.5 um inside the canceller's west edge. The abstract LEF's obstructions began at the core's west edge (x = 5.52 um in the block), while the block's own routes use the margin west of it, so the top's router placed met2 and met4 wires over them. The LEF's obstructions now cover the whole die.

The SRAM read data net u_corr.read_data0[28] runs from the SRAM's pin at (518, 442) to a buf_2 that repair placed at (601, 458), with 49 fF of wire. The ECO's repair_design did not buffer it. This miss is not fixed yet.

Build at 86d98d9
----------------

The build folder of the run above was copied, and a checkout of 86d98d9 ran ``make signoff`` and ``make views`` in it from 18:57 to 20:21 UTC. make kept the canceller's stages up to its third ECO pass, whose inputs had not changed, and redid its finish stage and views and the whole top from its floorplan (the canceller's LEF had changed). The canceller is the same layout as in signoff-canceller-10: its whole sign-off, run first with ``--record`` (signoff-canceller-12) and again in ``make signoff`` (signoff-canceller-13), gave SIGNOFF OPEN, with the one net pair at 2.664 ns as the only miss. The top's sign-off (signoff-core-9) passed DRC, LVS and electrical this time, and failed only on record (power 95.4 mW against 89.8 mW recorded, and more timed endpoints) with levels open behind the canceller. The same databases, signed off again with ``--record`` (signoff-core-10), gave SIGNOFF OPEN with every check passed but levels. Flat timing, scan shift, the four-state simulation, hold_area, ir_share, the views and the Liberty check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-core-8 (a913e09)
     - signoff-core-9 (86d98d9)
   * - clk_smp at ss, earliest to latest register (clock_report)
     - 2.577 to 3.151 ns, skew 0.573 ns
     - 2.277 to 3.196 ns, skew 0.919 ns
   * - clk_smp skew at tt, ff
     - 0.360, 0.222 ns
     - 0.539, 0.333 ns
   * - clk_adc at ss
     - 2.367 to 2.486 ns
     - 2.627 to 2.760 ns
   * - crossing skew at ss / tt / ff
     - 0.631 / 0.355 / 0.221 ns
     - 0.295 / 0.119 / 0.073 ns
   * - clk_stl, clk_ring latest at ss
     - 1.943, 2.114 ns
     - 1.963, 2.021 ns
   * - setup func ss / tt / ff (top)
     - +0.886 / +2.852 / +3.592 ns
     - +1.134 / +3.081 / +3.809 ns
   * - hold func ss / tt / ff (top)
     - +0.216 / +0.079 / +0.048 ns
     - +0.139 / +0.081 / +0.026 ns
   * - flat func setup, hold at ss / tt / ff
     - +0.886 / +2.852 / +3.592, +0.216 / +0.062 / +0.022 ns
     - +0.893 / +3.081 / +3.809, +0.139 / +0.091 / +0.026 ns
   * - shift setup at ss, hold ss / tt / ff (top)
     - +20.008, +0.216 / +0.079 / +0.048 ns
     - +20.320, +0.205 / +0.081 / +0.026 ns
   * - hold-repair cells (top)
     - 0.454%
     - 0.567%
   * - DRC, LVS, electrical (top)
     - 3 m4.2 markers, 1 fault, 1 SRAM pin
     - pass, pass, pass

runs/exc_core-final-86d98d9.png and runs/exc_canceller-final-86d98d9.png are the layout pictures of these final databases, written by scripts/dump_instances.tcl and scripts/layout_units.py as ``make pictures`` writes them (registers coloured by unit, SRAMs and the canceller dark).

The raised clk_adc cap closed the crossing skew, and the wider obstructions the LVS and DRC misses. The SRAM read data net came out short this time, so that miss went away with the new placement rather than by a fix. clk_smp's spread, however, grew to 0.919 ns. 1,337 of the 6,680 clk_smp registers lie under 2.55 ns at ss, the earliest in u_stl_fifo and u_corr.u_pps near the west edge. Their clock path has the same cells in both builds (clock_root, clock_tree_l4_1, l3_2, l2_4, l1_8, leaf_21), but the root's net, from the root at (1615.5, 1338.2) to clock_tree_l4_1 at (793.5, 835.0), was extracted at 0.487 pF in the first build and 0.190 pF in the second. The tree stage balanced the leaves on placement estimates, and the first build's long route on that one net happened to match them. The balance therefore rests on the routing of the longest upper nets, which the tree stage does not see. The estimates were read again on that build's tree-stage and global-route databases:

.. list-table::
   :header-rows: 1

   * - Wire capacitance (pF)
     - tree stage (placement estimate)
     - global route estimate
     - extracted, signoff-core-9
     - extracted, signoff-core-8
   * - clock_root_net
     - 0.272
     - 0.276
     - 0.190
     - 0.487
   * - clock_tree_l4_1_net
     - 0.121
     - 0.125
     - 0.062
     - 0.062
   * - clock_tree_l3_2_net
     - 0.146
     - 0.152
     - 0.092
     - 0.092
   * - clock_tree_l2_4_net
     - 0.124
     - 0.129
     - 0.081
     - 0.082

Both estimates put 40 to 95% more capacitance on the long upper clock nets than extraction finds, and the west branch has the longest of them, so the balance padded the rest of the tree to meet a west branch that is in fact 0.3 to 0.4 ns faster. In the first build the router's detour on the root net made up for it by chance. The clock wires' resistance and capacitance per unit length in the tree stage's estimate must therefore be set from what extraction gives on met3 and met4 clock routes, and the balance judged again at global route, before the top can meet 0.6 ns at ss reliably. This is not done yet; it changes the tree stage of both levels.

ECO attempts on the canceller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more changes to the ECO's legalization were tried on copies of the canceller's routed database, through the ECO passes only:

.. list-table::
   :header-rows: 1

   * - ECO pass (nets over 0.95 ns at ss that the pass found, worst)
     - 1
     - 2
     - 3
     - 4
   * - canceller-eco-5: a resized cell legalized over 20 um away keeps its old size and place
     - 4, 1.966 ns
     - 2, 1.780 ns
     - 1, 1.960 ns
     - 1, 2.670 ns
   * - canceller-eco-6: the same, and a new cell legalized over 20 um away goes back, its neighbours making room
     - 4, 1.966 ns
     - 1, 1.072 ns
     - 1, 0.988 ns
     - 1, 1.427 ns

In canceller-eco-5 the a221oi pair no longer appeared, but each detour buffer for one net (_21214_) was legalized far from its place, and the next pass buffered the detour that this made. canceller-eco-6 narrowed the misses to one net (_20619_), but its fourth pass found that net at 1.427 ns behind the third pass's own detour buffer, so it did not converge either. Neither change has been through a finish stage or sign-off, and neither is in the flow. In every attempt the last long nets are ones that the ECO itself rerouted in the corner under the test pins, so the next attempt is at the placement: more free sites in that corner before routing, rather than more ECO passes.

Clock wire estimate from extraction (experiment core-cts-12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of the 86d98d9 build, the top's tree stage, global route, detailed route and extraction were run again with the clock wire estimate taken from the extraction rules at a neighbour spacing of 1.5 um on met3 and met4 (0.118 fF/um at ss, against about 0.2 fF/um at the track spacing), which is what extraction gave on the long upper clock nets. The canceller's views and its clock_latency.txt were those of 86d98d9, estimated with the old figure. Arrivals were read with OpenROAD at the route stage on the flow's own extraction, midway between early and late as clock_report takes them; on the 86d98d9 build the same reading at the route stage gave 2.276 to 3.181 ns, against 2.277 to 3.196 ns from clock_report after the ECO, so it predicts the final figure closely:

.. list-table::
   :header-rows: 1

   * - At ss, route stage (ns)
     - 86d98d9 build
     - core-cts-12
   * - clk_smp, the top's 3,068 registers
     - 2.276 to 3.181 (0.905)
     - 2.759 to 3.387 (0.628)
   * - clk_smp, SRAM clock pins
     - 2.352 to 3.025
     - 2.900 to 3.301
   * - canceller pin, and its registers behind it (2.218 to 2.562 ns)
     - 0.628, so 2.846 to 3.190
     - 0.339, so 2.557 to 2.901
   * - clk_adc
     - 2.626 to 2.760
     - 2.802 to 2.931

The top's own spread fell from 0.905 to 0.628 ns, but the latest register rose to 3.387 ns, clk_adc's to 2.931 ns, and the canceller's registers now arrive early, because the balance still took the canceller's latency from its tree stage with the old estimate. With the canceller's registers the spread would be 0.830 ns. The estimate alone therefore does not close the skew. Both levels' tree stages need it, and the balance of the top's upper levels has to be checked and trimmed on global-route parasitics before detailed routing. This is not in the flow.

Room for the canceller's gate clones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The canceller's remaining transition miss came from the ECO's reroutes in its north half, so that half's cell area was read in 50 um bins on the 86d98d9 build, at placement and after the ECO (percent of the bin's area in cells other than fill, taps and decaps). The north half went from 60 to 77% at placement to 74 to 99% at the end, the south half stayed between 26 and 75%. The cells added after placement were counted by name: in the north half the gate clones of the coefficient bank (10,202 um2) and of the history bank (5,293 um2), the tree (3,178 um2 of upper levels, 853 um2 of leaves), the tree's padding buffers (1,772 um2), the repairs and the diodes, about 26,000 um2 in all, against about 4,500 um2 in the south half. The placer had spread the cells evenly at its target density before any of this existed.

Two trial global placements from the canceller's power grid database (not timing-driven, 4 threads) tried to keep room there. Three sites of set_placement_padding on each of the 2,695 registers behind a clock gate gave a placement identical to one without it, so the placer does not read instance padding (canceller-gpl-1). A partial placement blockage at a maximum density of 80% over the north 42% of the core brought both halves to about 52% (canceller-gpl-2; about 63% north and 47% south before). The level now sets place_reserved_regions for that blockage, which global placement creates and removes again.

The canceller was then built from its floorplan at 8e19a47 with the blockage (canceller-eco-7). The north half ends at 50 to 84% per bin, and the ECO converged: its first pass touched three nets and the second and third none, where the 86d98d9 build's passes touched 16 to 24 nets and chased new long nets. Its sign-off (signoff-canceller-14) passed electrical, and failed only because the electrical pending row had nothing left under it and the recorded wire length had moved (1.238e6 um against 1.277e6). With the row removed and the figures recorded, the same databases gave SIGNOFF PASS with 27 checks (signoff-canceller-15)::

    PASS  electrical   14 of 14 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS exc_canceller: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - exc_canceller
     - 86d98d9 (signoff-canceller-12)
     - 8e19a47 (signoff-canceller-15)
   * - func setup at ss / tt / ff (ns)
     - +0.893 / +4.816 / +5.903
     - +0.911 / +4.848 / +5.944
   * - hold at ss / tt / ff, both modes (ns)
     - +0.394 / +0.167 / +0.087
     - +0.461 / +0.202 / +0.095
   * - transition at ss
     - 14 pins over 1 ns, worst 2.664 ns
     - none over
   * - sign-off's clocks check
     - pass
     - pass (clock_skew 0.411 ns, clock-pin slew 140.2 ps at tt)
   * - power at tt, IR drop
     - 23.5 mW
     - 23.2 mW, 0.023%
   * - cells placed, utilization
     - 37,126, 66.4%
     - 36,872, 66.0%

The clock wire estimate from the extraction rules at 1.5 um spacing (experiment core-cts-12) went into both levels with this build. In the canceller it set the tree stage's mean latency at 1.906 ns, where the routed registers lie 2.038 to 2.460 ns behind the pin at ss (clkbuf_16 at the pin, from the new clock_arrivals_ss.txt), so in the canceller's dense rows the lighter estimate is about 0.4 ns short. The top therefore balances the canceller against those final arrivals instead of the tree stage's figure.

The top on the lighter estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree stage at 7bde527 put its registers at a mean of 2.623 ns at ss (latest leaf 2.541 ns). Routed and extracted they came out 2.496 to 3.437 ns, with the canceller's registers at 2.380 to 2.801 ns. The latest register (u_delay.fm_write_data[0][13]_reg) is reached through the root, three upper levels and two local ones, each 0.1 to 0.26 ns slower than estimated (late arrival at ss, ns):

.. list-table::
   :header-rows: 1

   * - Stage (driver, net)
     - tree stage
     - routed
     - net wire, estimate / extracted (pF)
   * - clock_root_1
     - 0.428
     - 0.723
     - 0.158 / 0.380
   * - clock_tree_l4_2
     - 0.413
     - 0.611
     - 0.066 / 0.101
   * - clock_tree_l3_3
     - 0.374
     - 0.528
     - 0.079 / 0.203
   * - clock_tree_l2_11
     - 0.357
     - 0.623
     - 0.052 / 0.237
   * - clock_tree_l1_31
     - 0.304
     - 0.434
     - 0.024 / 0.032
   * - clock_tree_leaf_59 to the register
     - 0.292
     - 0.285
     -

The extra capacitance is length, not spacing. clock_root_1_net runs from the root beside the notch corner to l4_2 west of the canceller, whose abstract blocks met1 to met4, and routed 1,837 um for a half-perimeter of 1,348 um. clock_tree_l2_11_net joins loads 457 um apart across the composite SRAMs on the west edge and routed 1,216 um. The tree stage estimates every net as a straight tree, so neither figure per unit length balances it, and in the 86d98d9 build the same kind of error ran the other way. The balance therefore has to be corrected on the routed clock nets, which the ECO now does (Extraction and ECO in the flow chapter).

The first form of the trim timed the clock again after each round of buffers within one ECO pass. On a copy of the a913e09 top's routed database it took the top's registers from 2.549-3.115 to 2.771-3.146 ns at ss on the next extraction (core-eco-6). On the 7bde527 build it did not converge (core-eco-7): the new nets had no extracted wires within the pass, so a buffered leaf looked about 0.1 ns faster than it was, the next round buffered it again, and after the pass the registers lay between 2.971 and 4.460 ns with the canceller's pin at 1.150 ns (0.342 before). The trim now runs once per pass on that pass's extraction, and counts the buffers from the shortfall at 0.25 ns each (a clkbuf_16 ahead of a leaf took 0.19 to 0.26 ns at ss once extracted, mean 0.24). The canceller is placed first, with clkbuf_2 steps of about 0.17 ns, because its own registers spread by 0.42 ns and leave little room in the band. On the 7bde527 routed database this plans 3 clkbuf_2 ahead of the canceller and 559 clkbuf_16 at the top in the first pass.

Build at f8f04f2 and c67db5a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was run again from its ECO with the trim once per pass (f8f04f2), on the routed database of the 7bde527 build, whose tree stage and routes the trim does not change. The first pass put 3 clkbuf_2 ahead of the canceller and 559 clkbuf_16 at the top, the second 8 more, and the third and fourth passes repaired hold only. Its whole sign-off (signoff-core-11) failed on record and on one SRAM read data pin::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_corr.u_corr_hist0.u_macro/dout0[27] 66.87 fF (at most 27.56)

and passed every other check. The project's own checks on its exports passed, clock_report at both levels among them:

.. list-table::
   :header-rows: 1

   * - clk_smp at ss (clock_report, ns)
     - 86d98d9 (signoff-core-9)
     - f8f04f2 (signoff-core-11)
   * - registers of both levels
     - 2.277 to 3.196 (skew 0.919)
     - 2.936 to 3.388 (skew 0.452)
   * - skew at tt, ff
     - 0.539, 0.333
     - 0.312, 0.192
   * - SRAM clock pins
     - 2.355 to 3.042
     - 3.014 to 3.321
   * - crossing skew at ss, tt, ff
     - 0.295, 0.119, 0.073
     - 0.345, 0.217, 0.141
   * - clk_adc, latest register
     - 2.760
     - 2.958
   * - canceller behind its own pin
     - 2.218 to 2.562
     - 2.081 to 2.493
   * - top's power at tt
     - 95.4 mW
     - 99.2 mW

The top's power at tt rose by 3.8 mW with the trim's 570 buffers in place. The trim's own share was not measured apart. Setup at ss fell from +1.134 to +0.684 ns at the top, where the delayed leaves capture later than their launching registers. clk_adc ends 0.042 ns under its insertion limit, because the tree stage's balance put its crossing registers at 2.695 ns and routing added 0.26 ns.

The read data net of u_corr_hist0's dout0[27] ran from the SRAM's pin at (505, 442) to a buf_2 at (544, 450) through 54 fF of wire, with eleven antenna diodes, and the ECO's repair_design did not buffer it. The ECO now puts a buf_4 beside every macro pin that the timing check lists over its capacitance limit, which takes over the net (c67db5a). The first ECO pass found this one pin, and sign-off's electrical and slack checks then passed on the rebuilt top (signoff-core-12, --only, setup +0.647 ns, hold +0.052 ns).
