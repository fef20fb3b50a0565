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
