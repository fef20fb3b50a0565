Third whole sign-off of both levels
===================================

Both levels were built again with the committed flow, the canceller from its netlist (runs/canceller-route-3.rst, runs/canceller-eco-2.rst) and the top from its netlist against the canceller's final views. Nothing was held: every stage ran with the scripts of the commit that the run names. Two scripts changed for the top after the canceller had passed those stages, and both changes act only where the canceller has nothing to act on: the floorplan's edge-strip blockages need a macro, and the ECO's twin drivers for clock branches over 0.9 ns at ss found none on the canceller. Its floorplan stage and its ECO stage were each run again with the changed script, the ECO at the same thread count in a scratch folder, and each wrote a database identical byte for byte to the one the canceller was signed off on, so its later stages stood.

The canceller
-------------

signoff-canceller-4 failed on two antenna nets and on LVS, because the GDS had not been streamed again after the ECO (runs/canceller-eco-2.rst). After three antenna rounds in the ECO and a new GDS, signoff-canceller-5 passed every check but record, whose figures (core and die area, cell area, wire length, power) moved with the larger core. signoff-canceller-6 ran the whole configuration again with ``--record``::

    SIGNOFF PASS exc_canceller: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table:: exc_canceller, signoff-canceller-3 against signoff-canceller-6
   :header-rows: 1

   * - Figure
     - signoff-canceller-3
     - signoff-canceller-6
   * - setup, func, ss / tt / ff (ns)
     - +0.749 / +4.241 / +5.554
     - +0.885 / +4.883 / +5.944
   * - setup, shift, ss / tt / ff (ns)
     - +27.165 / +28.325 / +28.774
     - +27.992 / +28.799 / +29.098
   * - hold, func and shift, ss / tt / ff (ns)
     - +0.436 / +0.146 / +0.058
     - +0.503 / +0.182 / +0.077
   * - clock-pin slew at tt
     - 190 ps, 54 pins over 150
     - 134 ps, none over
   * - transition at ss
     - 501 pins over 1 ns, worst 4.13 ns
     - none over, worst 0.894 ns
   * - clk_smp latency at ss, own pin (scripts/clock_report.tcl)
     - 2.487 to 3.102, skew 0.615
     - 2.704 to 3.000, skew 0.295
   * - hold-repair cells (scripts/hold_area.tcl)
     - 0.23%
     - 0.21% (64 cells, 641 um2)
   * - antenna, DRC, LVS
     - pass
     - pass
   * - power at tt, IR drop
     - 19.3 mW, 0.015%
     - 19.9 mW, 0.015%
   * - die, utilization, placed cells
     - 680.80 x 680.00 um, 67.3%, 36,208
     - 705.64 x 704.48 um, 64.3%, 36,439

The top
-------

The top was built from its netlist against the canceller of signoff-canceller-6. Its first global route overflowed beside the composite SRAMs until the edge strips were blocked (runs/core-route-6.rst). The global route stage's antenna repair with jumpers took the antenna nets from 473 to 19 before detailed routing (2,282 diodes, 32 jumpers), the route stage's round left 4 and the ECO's rounds none. The ECO found setup +1.248 ns and hold +0.019 ns at ff on the extracted routes, gave the level-one branch clknet_1_0_0_clock_root_net (24 sinks, 1.24 ns at ss on its far clock buffers after global route) a twin driver for 12 of them, repaired slew, setup and hold, and routed 169 nets again with 0 violations.

signoff-core-3 ran the whole configuration with ``--record``::

    SIGNOFF FAIL exc_core (not signed off): 27 passed; failed: placement, slack; open: electrical; not applicable: frozen, rebuilt, faults, record

.. list-table:: exc_core, signoff-core-2 against signoff-core-3
   :header-rows: 1

   * - Figure
     - signoff-core-2
     - signoff-core-3
   * - setup, func, ss / tt / ff (ns)
     - +1.192 / +3.660 / +4.176
     - +1.245 / +3.206 / +3.897
   * - setup, shift, ss / tt / ff (ns)
     - +21.374 / +22.662 / +23.177
     - +20.433 / +22.207 / +22.898
   * - hold, func and shift, ss / tt / ff (ns)
     - +0.309 / +0.132 / +0.060
     - +0.117 / -0.057 / -0.094 (1 and 3 endpoints)
   * - clock-pin slew at tt
     - 226 ps on 12 pins
     - 138 ps, none over
   * - transition at ss
     - 24 pins over, worst 1.247 ns
     - 47 pins over on three nets, worst 1.426 ns
   * - antenna
     - 17 nets
     - 0
   * - placement
     - pass
     - one cell without a tap on its well
   * - level check
     - open
     - pass
   * - clk_smp at ss, latest register, skew (scripts/clock_report.tcl)
     - 4.375, 0.772 (1.900 with the SRAM pins)
     - 4.030, 1.007 (1.267 with the SRAM pins)
   * - clk_adc at ss, latest register; crossing skew
     - 3.987; 0.213
     - 3.758; 0.378
   * - hold-repair cells (scripts/hold_area.tcl)
     - 0.59%
     - 0.85% (267 cells, 2,673 um2)
   * - DRC, router markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - power at tt, IR drop
     - 92.1 mW, 0.029%
     - 91.1 mW, 0.031% (0.046% with the canceller's)
   * - utilization, placed cells
     - 39.0%, 27,517
     - 39.4%, 28,780

Causes of what failed
---------------------

Hold. The three endpoints lie in the correlator, for example u_corr.capture0[1]_reg/Q to u_corr.u_gate_capture1.enable_reg/SCD. The ECO's twin moved half of the level-one branch's sinks, among them correlator clock gates, after the stage had read the extracted parasitics, so its hold repair timed those registers with the clock arrivals from before the change. The twin should come before the extraction that the repairs use, or the ECO should repair hold again on parasitics that include it.

Taps. wire3992 sits at (9.66, 1732.64), in the free part of the west strip just below u_delay_fm0. The strip blockage ends at the SRAM's edge, inside a row pair whose two rows share a well, and the taps removed from the blocked row left that well without one near the cell. The blockage edges should fall on row-pair boundaries.

Transition. The three nets over 1 ns at ss carry diodes that the ECO's antenna rounds added after its slew repair (ANTENNA_478 to ANTENNA_487 on the net of _26116_/A1). A slew repair after the last antenna round, with its own short reroute, is the fix.

Skew. The twin took load off both halves of the level-one branch after the tree had been balanced at placement, so the registers behind it arrive up to 1 ns before the others at ss (clk_smp 3.023 to 4.030 ns).

None of these was attempted again in this build. The scan shift simulation passed on both levels (16 chains at the top, 8 in the canceller), the four-state simulation passed, make views wrote every view and its Liberty check passed on both levels (run liberty-check-4), flat timing failed on the same hold endpoints as the top, and ir_share and hold_area passed.
