Release 1.1
===========

Release 1.1 is the commit that adds this record, with the documents that report it (named in the release notes). Its databases were built by make from a clean checkout of c67db5a into an empty build folder, and its sign-off is that ``make signoff`` run and one ``--record`` run of exc_core's sign-off on the same databases.

Clean build
-----------

A clean checkout of commit c67db5a, with an empty build folder and an empty HOME, ran ``make signoff`` and then ``make views``:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Result
   * - ``make signoff``: both levels from RTL to GDS, both sign-off runs, scan shift, four-state simulation, own checks
     - 2026-12-23 00:50:21
     - 2026-12-23 03:11:05
     - exc_canceller SIGNOFF PASS, 27 passed (signoff-canceller-16); exc_core SIGNOFF FAIL on record alone, 29 passed (signoff-core-14); scan shift PASS (8 and 16 chains); four-state PASS; flat_timing (both modes), clock_report, hold_area (both levels) and ir_share PASS; make exits with an error for the top's record
   * - ``make views``: hand-off views of both levels and the Liberty check
     - 2026-12-23 03:11:18
     - 2026-12-23 03:16:33
     - every view written, liberty_check PASS at every corner of both levels, every line within 0.5 ps

The build repeated the development build of the same flow stage for stage: the canceller's sign-off compared its figures with those recorded from signoff-canceller-15 and passed, and the top's ECO logged the same trim (559 clkbuf_16 at the top and 3 clkbuf_2 ahead of the canceller in the first pass) and the same SRAM output buffer as in signoff-core-12. The lock check was not applicable in the checkout outside the project's folder.

exc_core's sign-off failed only on its record, because runs/signoff.csv held the top's figures of signoff-core-10 on the 86d98d9 build (setup +1.134 ns, power 95.4 mW, cell area 315,730 um2). Its sign-off was run again in the project's folder on the clean build's databases with ``--record`` (signoff-core-15, 03:02:19 to 03:16:44 UTC), which wrote the figures and passed every check, the lock among them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS exc_core: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks' logs of the clean build were the same line for line as those of the development build of the same flow (signoff-core-13), and both sign-off runs' figures the same as recorded from it and from signoff-canceller-15.

Figures
-------

Timing with extracted parasitics, 5% derates and the specification's uncertainty, in ns:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - setup ss / tt / ff
     - hold ss / tt / ff
   * - exc_canceller, func
     - +0.911 / +4.848 / +5.944
     - +0.461 / +0.202 / +0.095
   * - exc_canceller, shift
     - +27.788 / +28.696 / +29.050
     - +0.461 / +0.202 / +0.095
   * - exc_core, func
     - +0.647 / +2.920 / +3.719
     - +0.275 / +0.124 / +0.052
   * - exc_core, shift
     - +19.826 / +21.922 / +22.721
     - +0.275 / +0.124 / +0.052
   * - flat, func and shift
     - as exc_core
     - +0.275 / +0.112 / +0.045

Clock insertion and skew per domain (scripts/clock_report.tcl, midway between early and late arrival, ns):

.. list-table::
   :header-rows: 1

   * - Domain
     - ss
     - tt
     - ff
   * - clk_smp, both levels' registers and the SRAM clock pins
     - 2.931 to 3.379, skew 0.448
     - 1.609 to 1.917, skew 0.308
     - 1.060 to 1.251, skew 0.191
   * - clk_smp, exc_canceller behind its pin
     - 2.081 to 2.493, skew 0.411
     - 1.148 to 1.376, skew 0.228
     - 0.756 to 0.901, skew 0.145
   * - clk_adc
     - 2.830 to 2.958, skew 0.129
     - 1.546 to 1.637, skew 0.090
     - 1.018 to 1.087, skew 0.070
   * - clk_smp / clk_adc crossing registers
     - skew 0.346
     - skew 0.218
     - skew 0.141
   * - clk_stl
     - 1.617 to 1.942, skew 0.325
     - 0.883 to 1.064, skew 0.181
     - 0.586 to 0.709, skew 0.122
   * - clk_ring
     - 1.742 to 2.076, skew 0.333
     - 0.953 to 1.167, skew 0.214
     - 0.621 to 0.775, skew 0.154

Hold-repair cells take 0.56% of exc_core's cell area (185 cells) and 0.13% of exc_canceller's (40 cells) at every corner. IR drop is 0.049% at the top and 0.023% in the canceller (0.072% together). Power at tt over the workload is 99.2 mW, 23.2 mW of it in the canceller. Clock-pin slew at tt is 134.8 ps at the top and 140.2 ps in the canceller.

``make converter-timing`` ran on the clean build after the views (converter_timing PASS, the converter views agree with the SDC's budgets within 11 ps at every corner).
