Release 1.2
===========

Release 1.2 is the commit that adds this record, with the documents that report it (named in the release notes). Its databases were built by make from a clean checkout of 9ce6605 into an empty build folder, and its sign-off is that one ``make signoff`` run, at both levels, followed by ``make views`` and ``make converter-timing`` on the same build. No RTL, flow, constraint, bench or sign-off configuration file differs between 9ce6605 and the release commit, which changes documents, records and the text of the pending row, and adds scripts/cell_kinds.tcl, a count of cells by kind that no make target runs.

Clean build
-----------

A clean clone of commit 9ce6605, with the specification's locked limits in their folder beside it, an empty build folder in the machine's cache and an empty HOME, ran ``make signoff``, then ``make views`` and ``make converter-timing``, at the Makefile's thread counts (8 for the flow's stages, 6 for the sign-off command). The machine had been replaced since the builds in the project's folder (OpenROAD 26Q2, Yosys 0.69, OpenSTA 3.1.0, signoff 1.6d).

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Result
   * - ``make signoff``: both levels from RTL to GDS, both sign-off runs, scan shift, four-state simulation, own checks
     - 2026-12-23 23:19:50
     - 2026-12-24 02:59:11
     - make exits 0. exc_canceller SIGNOFF PASS, 28 passed (signoff-canceller-19); exc_core SIGNOFF PASS, 31 passed (signoff-core-17); scan shift PASS (8 and 16 chains); four-state PASS; flat_timing (both modes), clock_report, hold_area (both levels) and ir_share PASS
   * - ``make views``: hand-off views of both levels and the Liberty check
     - 2026-12-24 02:59:11
     - 2026-12-24 03:05:23
     - make exits 0; every view written, liberty_check PASS at every corner of both levels, 126 lines, each within 0.5 ps (0.000 ns as printed)
   * - ``make converter-timing``
     - 2026-12-24 03:05:23
     - 2026-12-24 03:06:00
     - make exits 0; converter_timing PASS, the converter views agree with the SDC's budgets within 11 ps at every corner (adc_data[10] at ss, 0.011 ns)

Both sign-off runs checked the lock and compared their figures with runs/signoff.csv, as recorded from signoff-canceller-18 and signoff-core-16 in the project's folder, and passed; this time the top's record did not need a second run (release 1.1's did)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS exc_canceller: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exc_core: 31 passed; not applicable: frozen, rebuilt, faults

The build repeated the builds in the project's folder stage for stage on the new machine, as far as their logs were kept: the canceller's synthesis gave 20,192 cells, its tree stage setup +0.059 ns and hold +0.341 ns at ss and hold +0.073 ns at ff, its global route -0.529 ns setup at ss (TNS -47.1 ns), and its ECO made the one twin of clock_tree_l3_3; the top's ECO found setup -0.753 ns at ss before its first pass, placed 146 trim buffers at the top and one ahead of the canceller, took one clk_adc root buffer out, and left clk_adc's latest register at 2.957 ns with a crossing skew of 0.335 ns, as in core-build-area-2. Every figure of both sign-off runs and of the own checks below is the one that the builds in the project's folder gave (signoff-canceller-18 and signoff-core-16, runs/area-recovery.rst) to the last digit printed. The databases of those builds were lost with the old machine, so they were not compared file by file.

Figures
-------

Timing with extracted parasitics, 5% derates and the specification's uncertainty, in ns (sign-off's slack check, and scripts/flat_timing.tcl for the flat rows):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - setup ss / tt / ff
     - hold ss / tt / ff
   * - exc_canceller, func
     - +0.103 / +4.920 / +5.983
     - +0.467 / +0.198 / +0.098
   * - exc_canceller, shift
     - +27.727 / +28.648 / +29.034
     - +0.467 / +0.198 / +0.098
   * - exc_core, func
     - +0.020 / +2.919 / +3.710
     - +0.294 / +0.128 / +0.054
   * - exc_core, shift
     - +19.928 / +21.921 / +22.712
     - +0.294 / +0.128 / +0.054
   * - flat, func
     - +0.020 / +2.919 / +3.710
     - +0.294 / +0.128 / +0.054
   * - flat, shift
     - +19.928 / +21.921 / +22.712
     - +0.294 / +0.128 / +0.054

Clock insertion and skew per domain (scripts/clock_report.tcl, midway between early and late arrival, ns):

.. list-table::
   :header-rows: 1

   * - Domain
     - ss
     - tt
     - ff
   * - clk_smp, both levels' registers and the SRAM clock pins (6,671 registers, 9 SRAM pins)
     - 2.950 to 3.476, skew 0.526
     - 1.634 to 1.960, skew 0.325
     - 1.083 to 1.291, skew 0.208
   * - clk_smp, SRAM clock pins alone
     - 3.069 to 3.262
     - 1.713 to 1.828
     - 1.139 to 1.196
   * - clk_smp, exc_canceller behind its own pin (3,603 registers)
     - 2.268 to 2.644, skew 0.375
     - 1.265 to 1.461, skew 0.197
     - 0.838 to 0.968, skew 0.130
   * - clk_adc (687 registers)
     - 2.831 to 2.958, skew 0.126
     - 1.552 to 1.637, skew 0.085
     - 1.022 to 1.088, skew 0.066
   * - clk_smp / clk_adc crossing registers (35 and 35)
     - skew 0.338
     - skew 0.217
     - skew 0.144
   * - clk_stl (1,053 registers)
     - 1.630 to 1.964, skew 0.334
     - 0.890 to 1.075, skew 0.185
     - 0.589 to 0.713, skew 0.124
   * - clk_ring (189 registers)
     - 1.687 to 1.988, skew 0.301
     - 0.915 to 1.119, skew 0.204
     - 0.597 to 0.747, skew 0.150

Other figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - exc_canceller
     - exc_core
   * - synthesized cells (sign-off's record)
     - 20,192
     - 20,774 outside the canceller
   * - cells placed, without taps and fill (last ECO pass's detailed placement)
     - 26,529
     - 28,835 outside the canceller
   * - cells by the sign-off's size check, buffers and ties aside
     - 18,914
     - 20,064 outside the canceller (38,978 in both levels)
   * - cell area, um2
     - 326,164
     - 322,013 outside the canceller
   * - power at tt over the workload
     - 29.2 mW (vectors=random.hex)
     - 103.2 mW for the whole core (test=workload), the canceller counted at the 29.2 mW of its own run and the SRAMs at their views
   * - hold-repair cells (scripts/hold_area.tcl), every corner
     - 46 cells, 460 um2, 0.141%
     - 141 cells, 1,411 um2, 0.438%
   * - clock-pin slew at tt, worst
     - 116.7 ps
     - 132.2 ps
   * - transition at ss, worst pin
     - 0.989 ns (a gate clone's GATE pin)
     - 0.656 ns (an SRAM address pin)
   * - static IR drop (scripts/ir_share.py)
     - 0.026%
     - 0.029% (0.055% together)
   * - utilization (cells and taps, and the macros at the top, over the core)
     - 69.4%
     - 39.5% over the L; die 8,520,577 um2 against the frozen 8,520,600
   * - DRC (kit's deck), router markers, LVS, antenna, placement
     - 0, 0, pass, pass, pass
     - 0, 0, pass, pass, pass
   * - bench, coverage (lines, branches)
     - 5 of 5, 100% / 100%
     - 17 of 17, 100% / 98.7%; 56 cycles a sample in transmit and receive
   * - mutants, all and control
     - 100%, 100%
     - 96.7%, 95%; the two survivors are those listed in doc/verification.rst
   * - gate simulation
     - pass
     - pass
   * - scan shift (``make scan-shift``)
     - 8 of 8 chains, 450 and 451 registers
     - 16 of 16 chains, the canceller's eight inside
   * - four-state simulation (``make test-four-state``)
     -
     - 27,601 clk_smp cycles, no control or DAC output unknown

The size check's counts are the sign-off command's own (cells of the netlist, buffers and ties aside) and differ from the synthesized counts of the record.

Before and after
----------------

Release 1.1 (runs/release-1.1.rst: signoff-canceller-16 and signoff-core-15) against this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - exc_canceller cells, synthesized / placed
     - 33,138 / 36,872
     - 20,192 / 26,529
   * - exc_core cells outside the canceller, synthesized / placed
     - 20,774 / 29,089
     - 20,774 / 28,835
   * - both levels, synthesized / placed / size check
     - 53,912 / 65,961 / 52,176
     - 40,966 / 55,364 / 38,978
   * - cell area, exc_canceller / exc_core outside it, um2
     - 310,094 / 328,272
     - 326,164 / 322,013
   * - power at tt, exc_canceller / whole core, mW
     - 23.2 / 99.2
     - 29.2 / 103.2
   * - exc_canceller setup func, ss / tt / ff
     - +0.911 / +4.848 / +5.944
     - +0.103 / +4.920 / +5.983
   * - exc_canceller setup shift, ss / tt / ff
     - +27.788 / +28.696 / +29.050
     - +27.727 / +28.648 / +29.034
   * - exc_canceller hold, both modes, ss / tt / ff
     - +0.461 / +0.202 / +0.095
     - +0.467 / +0.198 / +0.098
   * - exc_core setup func, ss / tt / ff
     - +0.647 / +2.920 / +3.719
     - +0.020 / +2.919 / +3.710
   * - exc_core setup shift, ss / tt / ff
     - +19.826 / +21.922 / +22.721
     - +19.928 / +21.921 / +22.712
   * - exc_core hold, both modes, ss / tt / ff
     - +0.275 / +0.124 / +0.052
     - +0.294 / +0.128 / +0.054
   * - flat hold, both modes, ss / tt / ff
     - +0.275 / +0.112 / +0.045
     - +0.294 / +0.128 / +0.054
   * - clk_smp, both levels, ss
     - 2.931 to 3.379, skew 0.448
     - 2.950 to 3.476, skew 0.526
   * - clk_smp, both levels, tt
     - 1.609 to 1.917, skew 0.308
     - 1.634 to 1.960, skew 0.325
   * - clk_smp, both levels, ff
     - 1.060 to 1.251, skew 0.191
     - 1.083 to 1.291, skew 0.208
   * - clk_smp, canceller behind its pin, ss / tt / ff
     - 2.081 to 2.493 (0.411) / 1.148 to 1.376 (0.228) / 0.756 to 0.901 (0.145)
     - 2.268 to 2.644 (0.375) / 1.265 to 1.461 (0.197) / 0.838 to 0.968 (0.130)
   * - clk_adc, ss / tt / ff
     - 2.830 to 2.958 (0.129) / 1.546 to 1.637 (0.090) / 1.018 to 1.087 (0.070)
     - 2.831 to 2.958 (0.126) / 1.552 to 1.637 (0.085) / 1.022 to 1.088 (0.066)
   * - crossing skew, ss / tt / ff
     - 0.346 / 0.218 / 0.141
     - 0.338 / 0.217 / 0.144
   * - clk_stl, ss / tt / ff
     - 1.617 to 1.942 (0.325) / 0.883 to 1.064 (0.181) / 0.586 to 0.709 (0.122)
     - 1.630 to 1.964 (0.334) / 0.890 to 1.075 (0.185) / 0.589 to 0.713 (0.124)
   * - clk_ring, ss / tt / ff
     - 1.742 to 2.076 (0.333) / 0.953 to 1.167 (0.214) / 0.621 to 0.775 (0.154)
     - 1.687 to 1.988 (0.301) / 0.915 to 1.119 (0.204) / 0.597 to 0.747 (0.150)
   * - hold-repair share, exc_canceller / exc_core
     - 0.13% (40 cells) / 0.56% (185 cells)
     - 0.14% (46 cells) / 0.44% (141 cells)
   * - clock-pin slew at tt, exc_canceller / exc_core
     - 140.2 / 134.8 ps
     - 116.7 / 132.2 ps
   * - IR drop, exc_canceller / exc_core / together
     - 0.023% / 0.049% / 0.072%
     - 0.026% / 0.029% / 0.055%

Insertion and skew are in ns, the skew in brackets.

The layout pictures runs/exc_canceller-placed.png, runs/exc_canceller-final.png, runs/exc_core-placed.png and runs/exc_core-final.png were drawn from this run's databases by ``make pictures``. Three came out byte for byte the same as those committed from the builds in the project's folder; runs/exc_canceller-placed.png had still shown release 1.1's placement and is replaced by this run's.

What the release leaves open
----------------------------

- The cell count as placed (signoff/pending, cells): the synthesized counts meet the specification's size within 10% (20,192 of at most 20,900 in the canceller, 40,966 of at most 41,800 in both levels), but the two levels place 55,364 cells without taps and fill. scripts/cell_kinds.tcl, run on this run's final databases, counts them by master: 8,600 scan registers (3,603 and 4,997), 5,956 clock buffers, clock inverters and gate clones (3,070 and 2,886), 5,788 buffers and delay cells (2,547 and 3,241), 4,644 antenna diodes (2,064 and 2,580) and 30,376 other logic cells (15,245 and 15,131).
- Thin margins on these databases: setup at ss has 20 ps at the top (u_stl_fifo.empty_reg, a path 1.4 mm to a gate beside the notch corner and back), the latest clk_smp register lies 24 ps under the 3.5 ns insertion at ss, and clk_adc's 42 ps under 3.0 ns.
- The canceller's power rose from 23.2 to 29.2 mW at tt and its cell area by 5%. Set beside release 1.1's canceller built again from 5099b6c (canceller-power-1.1 in runs/area-recovery.rst), 4.9 mW and 18,600 um2 of the rise are in the clock network, which grew with the recovered placement (1,362 gates and clones where release 1.1 had 816, 292 clkbuf_16 tree levels where it had 154), and the logic is 18,900 um2 smaller at 0.2 mW more. Nothing was done to bring the clock power back.
