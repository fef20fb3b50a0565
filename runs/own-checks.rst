Own sign-off scripts
====================

The design is signed off when both levels pass their whole sign-off runs and four scripts of the project pass on those runs. ``make own-checks`` runs them in this order and fails if any of them fails.

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Fails on
   * - scripts/flat_timing.tcl (sta, once per mode)
     - layout/final.v, parasitics/CORNER.spef and report.json of both sign-off runs, the kit's Liberty, the SRAM views, constraints/exc_core.MODE.sdc
     - negative flat setup or hold slack at any corner, a missing file or figure, a failed link, a loaded net without parasitics
   * - scripts/clock_report.tcl (sta, once per level)
     - the same files, flat for exc_core, the canceller's alone for exc_canceller, functional mode
     - insertion delay over 3.5 ns (clk_smp) or 3.0 ns (other clocks), skew over 0.6 ns in a domain, with the SRAM clock pins or between clk_smp and clk_adc at their crossing registers
   * - scripts/hold_area.tcl (openroad, once per level)
     - layout/final.odb and report.json of the level's sign-off run
     - hold-repair cells (hold*) over 8% of the standard-cell area, a missing file or hold figure
   * - scripts/ir_share.py
     - report.json of both sign-off runs
     - ir_drop_pct over 2% (exc_core) or 1% (exc_canceller), their sum over 3%, a missing figure

Flat timing links exc_canceller as a module inside exc_core and reads the canceller's parasitics under its instance, so the paths that cross the partition edge and the canceller's registers on the top's clock tree are timed together. The netlists are sign-off's own export of each layout, because its parasitics were extracted from exactly that export and carry its names. The figures are printed beside each level's setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns. In the flat session the top's port budgets count the canceller's registers and the SRAM clock pins in the mean clk_smp arrival, which the top's own run leaves out.

A pin's clock latency is taken midway between its early and late arrival, which takes out the derates. The skew of the scratch canceller below, 0.988 ns at ss, equals sign-off's clock_skew_ns of the same layout (0.98756 ns). One netlist serves every corner, so hold_area reports the same area at each corner beside that corner's hold slack in both modes.

Test data
---------

No level had been routed by the flow when the scripts were written. They were run on these inputs:

- the canceller's placed database (build/exc_canceller/place.odb, TAPS = 32, 3,603 flops), given a clock tree, hold repair and one pass of detailed routing in a scratch session (8,269 router violations left). ``signoff run`` on a copy of its configuration pointing at that database, with ``--only parasitics,slack,clocks`` and later ``--only power,ir``, wrote the layout export, SPEF, figures and IR drop used below.
- the top after global placement, before its scan chains were stitched, with a netlist and placement-estimated parasitics written in a scratch session, and a stand-in report.json (setup 0.500 ns, hold 0.020 ns at every mode and corner, drop 1.5%).
- the canceller's clock-tree database from the flow (build/exc_canceller/cts.odb), with placement-estimated parasitics.

Runs on these inputs
--------------------

Flat timing of the routed scratch canceller inside the placed top linked, annotated every loaded net at all three corners, and failed, since the top had no clock tree and clk_smp reached its registers 28 to 68 ns after the port::

    corner          flat set flat hold     top set  top hold    canc set canc hold
    ss_100C_1v60    -155.553   -36.287       0.500     0.020      -0.613     0.533
    tt_025C_1v80     -84.681   -20.140       0.500     0.020       3.712     0.186
    ff_n40C_1v95     -62.963   -14.121       0.500     0.020       5.245     0.076
    flat_timing func: FAIL

The clock report of the same canceller failed on skew at ss, where routing detours around the router's violations stretched the tree. On the flow's own tree, with placement-estimated parasitics, it passed.

.. list-table:: clk_smp of exc_canceller at ss_100C_1v60 (3,603 registers)
   :header-rows: 1

   * - Input
     - Latency min (ns)
     - Latency max (ns)
     - Skew (ns)
     - Result
   * - scratch route, sign-off parasitics
     - 2.420
     - 3.407
     - 0.988
     - FAIL, skew over 0.6
   * - flow's cts.odb, estimated parasitics
     - 2.450
     - 2.928
     - 0.478
     - PASS

The hold-repair area of the scratch canceller passed (38 hold* cells, all sky130_fd_sc_hd__dlygate4sd3_1)::

    corner         cells   hold um2   cells um2 share %     func    shift
    ss_100C_1v60      38      380.4    289149.8   0.132    0.533    0.533
    ff_n40C_1v95      38      380.4    289149.8   0.132    0.076    0.076

The flow's cts.odb holds 58 hold cells, hold4303 to hold4360, which are exactly the rows of build/exc_canceller/reports/hold_cells.txt.

The IR share passed with the scratch canceller's figure (0.014% at 19.3 mW, fed over its met4 pins) and the stand-in top figure. With the top's early run (build/signoff/early_core), which has no IR figure, it failed::

    exc_core: no ir_drop_pct in build/signoff/early_core/report.json (KeyError: 'ir_drop_pct')
    ir_share: FAIL

Note that the canceller's locked limits already hold its own ir check to 1% ("0.013778 % (at most 1)" in that run), so the script adds the sum of both levels.

Failures on bad inputs
----------------------

Each script was run once on an input made wrong on purpose. Every case ended with exit status 1.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Line reported
   * - flat_timing
     - a canceller netlist whose module is named exc_canceller_renamed
     - Error: flat_timing.tcl, 56 exc_core does not link
   * - flat_timing
     - copies of the canceller's SPEF without the net _00099_
     - unannotated at ss_100C_1v60: u_canceller/_51919_/Y, then FAIL
   * - flat_timing, clock_report
     - ``make own-checks`` before any whole sign-off run
     - missing file: build/signoff/exc_canceller/layout/final.v
   * - clock_report
     - the placed top, flat, without clock trees
     - clk_smp ss_100C_1v60 6671 27.814 68.040 3.5 40.226 insertion over 3.5 skew over 0.6
   * - hold_area
     - a copy of the scratch clock-tree database with 2,500 more dlygate4sd3_1 cells named hold_extra*
     - hold_area exc_canceller: FAIL, 8.086% of the standard-cell area is hold repair
   * - hold_area
     - a folder without report.json
     - missing file: .../report.json
   * - ir_share
     - a copy of the canceller's report.json with ir_drop_pct set to 1.2
     - exc_canceller 1.200 1.0 MISS
   * - ir_share
     - the canceller's folder given for both levels
     - exc_core: ... is the report of exc_canceller

Two traps of the installed OpenSTA shaped flat_timing. A second read_spef with -corner replaces the corner's parasitics instead of adding to them, which left 21,650 drivers unannotated, most of them in the top, once the canceller's file was read. The canceller's file is therefore read with -name set to the corner, which adds to the parasitics that the first read created. link_design returns 0 on a failure without raising an error, so the script tests its result.

The scripts have not yet run on a whole sign-off run of either level, on a routed top, or on a top with its clock trees. No flat figure, clk_smp/clk_adc crossing skew or IR share of the top above is therefore a measurement of the design. In the placed top the crossing part of clock_report found 35 clk_smp and 35 clk_adc registers, timed without a tree.

Runs on signoff-core-2 and signoff-canceller-3
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/flat_timing.tcl, func
     - PASS, setup +0.749 / +3.660 / +4.176 ns, hold +0.309 / +0.132 / +0.060 ns (ss / tt / ff), equal to the top timed with the canceller's views
   * - scripts/flat_timing.tcl, shift
     - PASS, setup +21.374 / +22.662 / +23.177 ns, hold +0.309 / +0.132 / +0.060 ns
   * - scripts/hold_area.tcl
     - PASS, 0.23% in the canceller, 0.59% at the top, at every corner
   * - scripts/ir_share.py
     - PASS, 0.015% + 0.029% against 1% + 2%
   * - scripts/clock_report.tcl
     - FAIL, clk_smp insertion 4.375 ns and skew 0.772 ns (1.900 with the SRAM clock pins) at ss, clk_adc insertion 3.987 ns at ss, canceller skew 0.615 ns at ss; crossing skew 0.213 ns passes
   * - tests/scan_shift (``make scan-shift``)
     - PASS, 8 canceller chains alone and 16 chains with the canceller inside the top
