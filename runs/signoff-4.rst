Fourth whole sign-off of both levels
====================================

The three causes that runs/signoff-3.rst found at the top were each fixed in the flow, and both levels were built again with make. The canceller's floorplan, ECO and finish stages ran again with the changed scripts and wrote the same databases (its floorplan and ECO byte for byte, its final DEF and Liberty views with the same content), so its later stages stood. A clean checkout of commit 853ce22, built into an empty folder, reproduced the canceller's databases and views and the top's placement byte for byte before that run was stopped for the change below.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss in signoff-core-3
     - Cause
     - Change
   * - hold at tt and ff, -0.057 and -0.094 ns, three correlator endpoints
     - the ECO gave the level-one branch clknet_1_0_0_clock_root_net a twin driver after its extraction had been read, so its hold repair timed the branch's registers with the old arrivals
     - the tree stage gives a branch over 0.8 ns at ss a twin before the balance (1.033 ns, three of six sinks moved), and the ECO runs a second pass on the extraction of the first
   * - one cell without a tap on its p-well
     - the taps of the row beside a blocked strip were removed, and the short free row had none of its own
     - the floorplan adds a tap wherever a free row and its neighbour have none within 14.5 um (five at the top)
   * - transition over 1 ns at ss on three nets
     - diodes and routes of the ECO's antenna rounds came after its slew repair
     - the second ECO pass repairs on their parasitics

The top's placement, tree and routes are new with the floorplan's taps. Its global route stage ended at -0.436 ns at ss on one endpoint (u_stl_fifo.smp_holding_reg to u_stl_fifo.empty_reg) after its antenna repair (199 jumpers, 2,089 diodes), and the extracted routes gave +0.416 ns. The route stage left six antenna nets. The first ECO pass gave three clk_ring leaves a twin and repaired hold at ff from -0.008 ns, and its three antenna rounds left one net, net3236 into u_ring.stage_data[2]_reg/D, with a met2 side-area ratio of 619 against 400. The second pass started from +0.386 ns setup at ss and +0.029 ns hold at ff, twinned two more clk_ring leaves, added one hold buffer, and cleared net3236 in its own antenna rounds.

signoff-core-4
--------------

The whole run on that build, with ``--record``::

    SIGNOFF FAIL exc_core (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Slack, placement and antenna passed. Electrical failed on transition::

    fail slew/func/ss_100C_1v60: 42 pins over; worst _18687_/B 1.647 ns (at most 1), _25837_/A 1.646 ns (at most 1)
    fail slew/func/tt_025C_1v80: 3 pins over; worst _18687_/B 1.135 ns (at most 1), _25837_/A 1.135 ns (at most 1)

The 42 pins lie on eight nets. Each runs from one side of the canceller to the other, and the router took each round the canceller's north edge, since the canceller's abstract blocks met1 to met4. net886, from wire895 at (956, 1304) to _18687_ at (1581, 1470), goes up the canceller's west side to y = 2096 um and down its east side, about 2.2 mm of wire for ends 0.8 mm apart. The others (net694, net697, net700, net706, net747, net1502, net2428) join wire buffers placed at the canceller's west and east edges, 0.73 to 1.0 mm apart, with about 1.4 mm of route between them. repair_design buffers along the straight line between the pins, which crosses the canceller, so its buffers could only land at its edges. The ECO's repair_design on extracted parasitics found 8 slew violations in the second pass and changed nothing.

The ECO now finds each signal net over 0.95 ns at ss on the extracted parasitics, walks its detailed route from the driver to the slowest load, and inserts a buf_16 half way along it for the loads nearer to that point than to the driver. On signoff-core-4's final database the step found all eight nets and put the midpoints north of the canceller (for example net886 at (1142, 2080) um). The top was built again from its routed database with that ECO.

Own checks on signoff-core-4
----------------------------

flat_timing passed in both modes (func setup +0.363 / +3.259 / +3.912 ns and hold +0.190 / +0.101 / +0.027 ns at ss / tt / ff, the top's own figures), hold_area passed (0.62%, 192 cells), ir_share passed. clock_report failed on insertion at ss (clk_smp 3.791 ns at the latest register against 3.5, clk_adc 3.640 against 3.0) and on clk_smp skew at ss, 0.639 ns with and without the SRAM clock pins against 0.6. The skew was 1.007 ns in signoff-core-3, where the ECO's twin had unbalanced the tree; at tt and ff it is 0.372 and 0.244 ns, and the crossing skew is 0.194 ns at ss.

.. list-table:: exc_core, signoff-core-3 against signoff-core-4
   :header-rows: 1

   * - Figure
     - signoff-core-3
     - signoff-core-4
   * - setup, func, ss / tt / ff (ns)
     - +1.245 / +3.206 / +3.897
     - +0.363 / +3.259 / +3.912
   * - setup, shift, ss / tt / ff (ns)
     - +20.433 / +22.207 / +22.898
     - +20.565 / +22.260 / +22.914
   * - hold, func, ss / tt / ff (ns)
     - +0.117 / -0.057 / -0.094
     - +0.190 / +0.101 / +0.027
   * - hold, shift, ss / tt / ff (ns)
     - +0.117 / -0.057 / -0.094
     - +0.320 / +0.101 / +0.027
   * - transition at ss
     - 47 pins over on three nets, worst 1.426 ns
     - 42 pins over on eight nets, worst 1.647 ns
   * - clock-pin slew at tt
     - 138 ps
     - 147 ps
   * - placement taps
     - one cell without a tap
     - pass, farthest cell 13.8 um from a tap
   * - antenna, DRC, LVS
     - pass
     - pass
   * - clk_smp at ss, latest register, skew
     - 4.030, 1.007 (1.267 with the SRAM pins)
     - 3.791, 0.639 (0.639 with the SRAM pins)
   * - clk_adc at ss, latest register; crossing skew
     - 3.758; 0.378
     - 3.640; 0.194
   * - hold-repair cells
     - 0.85% (267 cells)
     - 0.62% (192 cells)
   * - power at tt, IR drop
     - 91.1 mW, 0.031%
     - 88.9 mW, 0.033%

signoff-canceller-7 ran the canceller's whole configuration again on its databases from this build and passed with the figures of signoff-canceller-6 (SIGNOFF PASS, 27 passed).

core-eco-5: detour buffers in two passes
----------------------------------------

The first pass of the new ECO buffered net747 (1.089 ns) and net1502 (1.227 ns) half way along their routes, and the second pass net741 (0.981 ns). The other nets of signoff-core-4 were under 0.95 ns on the routed database and on the first pass's extraction, and came out over 1 ns again on the final extraction::

    net886  1.648 ns at ss  (_18687_/B)
    net2428 1.156 ns
    net697  1.086 ns
    net700  0.993 ns

The second pass's new cells lay on the routes of these nets north of the canceller (net886 runs on met1 along y = 2080 um there), so they were routed again with the second pass's changes and took the same detour, after the last extraction that a repair reads. The whole sign-off run of this build was stopped before it ended, since the transition check would fail on those nets; the figures above come from a short OpenSTA session on the final database and its extraction. A third ECO pass now works on the second pass's extraction. Passes one and two were not run again for it: the change only tells a pass beyond the second where to find its input, and their hashes were brought up to date by hand.
