Second whole sign-off of both levels
====================================

Both levels were signed off whole again after this round's changes: the canceller as signoff-canceller-3, on its routes of signoff-canceller-2 with the ECO stage as a report (``ECO_REPAIR=0``), a new finish stage and views from the final routes; the top as signoff-core-2, built from the upright floorplan through placement, clock tree, global and detailed route against those views, with an ECO stage that mended 18 cells left overlapping by the global route stage's second repair and otherwise reported (``ECO_REPAIR=0``, runs/canceller-eco-1.rst). The make targets held the canceller's route and ECO databases and the top's global route and route databases (``make -o``) after the scripts of those stages changed, so a clean build will run those stages again with the committed scripts: the canceller's global route, route and ECO stages, and the top's global route and route stages with the fix for resized cells.

Worst slack per mode and corner (ns), with extracted parasitics, 5% derates and the specification's uncertainty:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup ss / tt / ff
     - Hold ss / tt / ff
     - signoff-core-1 / signoff-canceller-2 hold
   * - exc_canceller, func
     - +0.749 / +4.241 / +5.554
     - +0.436 / +0.146 / +0.058
     - the same
   * - exc_canceller, shift
     - +27.165 / +28.325 / +28.774
     - +0.436 / +0.146 / +0.058
     - the same
   * - exc_core, func
     - +1.192 / +3.660 / +4.176
     - +0.309 / +0.132 / +0.060
     - +0.044 / -0.070 / -0.080
   * - exc_core, shift
     - +21.374 / +22.662 / +23.177
     - +0.309 / +0.132 / +0.060
     - -0.806 / -0.436 / -0.287

The top's hold misses on the canceller's err_i and err_q outputs are gone with the views from the final routes (runs/canceller-views.rst). The shift-mode removal misses on the reset pins are gone because the shift constraints now hold the four resets inactive, as the tester does through shift (test protocol in the integration notes); the scan shift simulation drives them the same way and passes through all 16 chains.

Every other item of both runs:

.. list-table::
   :header-rows: 1

   * - Item
     - exc_canceller (signoff-canceller-3)
     - exc_core (signoff-core-2)
     - exc_core in signoff-core-1
   * - DRC (kit's deck), router markers
     - 0, 0
     - 0, 0
     - 194, 315
   * - LVS
     - pass
     - pass, the SRAM cells equal to the kit's GDS
     - 3 shorts, SRAM cells differing
   * - antenna
     - pass
     - 17 nets
     - 33 nets
   * - clock-pin slew at tt
     - 54 pins, 190 ps
     - 12 pins, 226 ps
     - 43 pins, 235 ps
   * - transition at ss
     - 501 pins, 4.13 ns
     - 24 pins, 1.25 ns (antenna diodes)
     - 124 pins, 3.12 ns
   * - gate simulation
     - pass
     - pass
     - fail (assertion before the first reset)
   * - crossings, equivalence, bench, coverage, mutants, power, IR drop, grid, placement, constraints
     - pass
     - pass
     - crossings open (names), the rest pass

The verdicts: exc_canceller OPEN on clocks and electrical, both in signoff/pending. exc_core FAIL, but only because four rows of the pending list (slack, routing, drc, lvs) were written for signoff-core-1 and nothing failed under them in this run; the rows are removed, and a run of slack and routing alone after that (signoff-core-2b, ``--only slack,routing``) passed both. What stays open at the top is antenna, clocks, electrical and the level check, which waits for the canceller.

