Release 1.0
===========

Release 1.0 is commit 509faec with the documents that report it. Its databases were built by make from a clean checkout into an empty build folder, and its sign-off is the ``make signoff`` run below on those databases.

Clean build
-----------

A clean checkout of commit 3732c8a, with an empty build folder, ran ``make signoff`` and then ``make views``:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Result
   * - ``make signoff``: both levels from RTL to GDS, both sign-off runs, scan shift, four-state simulation, own checks
     - 2026-12-21 20:53:19
     - 2026-12-22 00:38:52
     - exc_canceller SIGNOFF PASS (signoff-canceller-8); exc_core SIGNOFF FAIL on two record items (signoff-core-5); clock_report FAIL on insertion
   * - ``make views``: hand-off views of both levels and the Liberty check
     - 2026-12-22 00:38:52
     - 2026-12-22 00:50:19
     - every view written, liberty_check PASS at every corner of both levels (liberty-check-5)

exc_core's two misses were in the project's records, not in the layout: the pending row for transition had nothing left under it, and the recorded setup slack (0.363 ns, from signoff-core-4) was more than 0.24 ns from the new one (1.060 ns). Commit 509faec took the row out and recorded the figures (signoff-core-6, ``--record`` on the same databases, SIGNOFF PASS). It changes no file that the flow, the RTL, the constraints or the testbench reads::

    $ git diff --stat 3732c8a 509faec
     runs/converter-timing.rst |  11 +++++
     runs/exc_core-final.png   | Bin 16402 -> 16201 bytes
     runs/liberty-check.rst    |  12 +++++
     runs/signoff-5.rst        | 122 ++++++++++++++++++++++++++++++++++++++++++++++
     runs/signoff.csv          |  10 ++--
     signoff/pending           |   3 +-
     6 files changed, 151 insertions(+), 7 deletions(-)

Release run
-----------

``make signoff`` and ``make views`` then ran at commit 509faec in the project's folder, with the build folder of the clean build. Every stage's input hash was unchanged, so make rebuilt nothing, and the run consisted of the two sign-off runs, the scan shift and four-state simulations and the own checks. The lock check, which compares the locked limits and could not run in the checkouts outside the project's folder, ran here.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Result
   * - ``make signoff`` at 509faec
     - 2026-12-22 01:14:33
     - 2026-12-22 01:58:29
     - exc_canceller SIGNOFF PASS, 28 passed (signoff-canceller-9); exc_core SIGNOFF PASS, 31 passed (signoff-core-7); scan shift PASS (8 and 16 chains); four-state PASS; flat_timing (both modes), hold_area (both levels) and ir_share PASS; clock_report PASS for exc_canceller and FAIL for exc_core on insertion; make exits with an error for that check
   * - ``make views`` at 509faec
     - 2026-12-22 01:58:29
     - 2026-12-22 01:59:21
     - nothing to rebuild; views and Liberty checks of the clean build stand

Apart from the RTL simulation's run time, every figure in both levels' report.json was the same as in signoff-canceller-8 and signoff-core-5, and the own checks' logs were the same line for line. The verdicts::

    SIGNOFF PASS exc_canceller: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS exc_core: 31 passed; not applicable: frozen, rebuilt, faults
    clock_report exc_core: FAIL

Figures
-------

Every figure of the README's table, as this run gave it (converter timing from converter-timing-4, on the same databases):

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - exc_canceller (signoff-canceller-9)
     - exc_core (signoff-core-7)
   * - setup, func, ss / tt / ff
     - WNS 0
     - +0.885 / +4.883 / +5.944 ns, TNS 0
     - +1.060 / +3.125 / +3.850 ns, TNS 0
   * - setup, shift, ss / tt / ff
     - WNS 0
     - +27.992 / +28.799 / +29.098 ns
     - +20.177 / +22.127 / +22.852 ns
   * - hold, func, ss / tt / ff
     - 0 with 50 ps uncertainty
     - +0.503 / +0.182 / +0.077 ns
     - +0.218 / +0.111 / +0.040 ns
   * - hold, shift, ss / tt / ff
     - 0 with 50 ps uncertainty
     - +0.503 / +0.182 / +0.077 ns
     - +0.331 / +0.111 / +0.040 ns
   * - hold-repair cells (scripts/hold_area.tcl)
     - under 8% of cell area
     - 0.21% (64 cells, 641 um2) at ss, tt and ff
     - 0.57% (176 cells, 1,762 um2) at ss, tt and ff
   * - flat timing across both levels (scripts/flat_timing.tcl)
     - WNS 0
     - --
     - pass: func setup +0.939 / +3.125 / +3.850 ns (the worst at ss inside the canceller), hold +0.218 / +0.111 / +0.040 ns; shift setup +20.177 / +22.127 / +22.852 ns, hold +0.336 / +0.111 / +0.040 ns
   * - skew per domain, ss / tt / ff (scripts/clock_report.tcl)
     - 0.6 ns
     - clk_smp 0.295 / 0.160 / 0.106 ns
     - clk_smp 0.522 / 0.286 / 0.200 ns (0.522 / 0.291 / 0.209 with the SRAM clock pins); clk_adc 0.227 / 0.112 / 0.071; clk_stl 0.199 / 0.101 / 0.062; clk_ring 0.309 / 0.180 / 0.117
   * - clk_smp / clk_adc skew at the crossing registers, ss / tt / ff
     - 0.6 ns
     - --
     - 0.184 / 0.138 / 0.079 ns
   * - insertion delay at ss, latest register (tt in brackets)
     - 3.5 ns clk_smp, 3.0 ns others
     - 3.000 ns from its own pin (1.653)
     - clk_smp 3.833 (2.143), clk_adc 3.626 (1.976), clk_stl 2.306 (1.284), clk_ring 2.490 (1.374) ns
   * - clock-pin slew at tt
     - 150 ps
     - 134 ps, none over
     - 138 ps, none over
   * - transition at ss
     - 1 ns
     - none over, worst 0.894 ns
     - none over, worst 0.658 ns
   * - static IR drop (scripts/ir_share.py)
     - 1% canceller, 2% top, 3% together
     - 0.015%
     - 0.033% (0.047% together)
   * - power at the bench workload (tt)
     - --
     - 19.9 mW
     - 89.8 mW for the whole core, SRAMs at their views
   * - utilization
     - 46% at the start over the L
     - 64.3% of its core (705.64 x 704.48 um die)
     - 39.3% of the L's core (cells, taps and macros); die 8,520,577 um2 against the frozen 8,520,600
   * - cells
     - about 38,000
     - 33,138 synthesized, 36,439 placed
     - 20,774 synthesized and 28,369 placed outside the canceller; 52,176 cells in both levels by the level check
   * - DRC (kit's deck), router markers
     - none
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - pass
     - pass
   * - antenna
     - no net over
     - pass
     - pass
   * - placement
     - legal, taps
     - pass
     - pass, every cell within 13.8 um of a tap
   * - throughput, transmit and receive
     - 56 cycles a sample
     - --
     - 56 and 56 (run test=workload)
   * - testbench, coverage (lines, branches)
     - every run, 90%
     - 5 of 5 items, 100% / 100%
     - 17 of 17 items with 11 runs, 100% / 98.7%
   * - mutants, all and control
     - 85%, 70%
     - 100%, 100%
     - 96.7%, 95%
   * - gate simulation
     - passes
     - pass
     - pass
   * - scan shift through every chain (``make scan-shift``)
     - 16 chains
     - 8 of 8
     - 16 of 16, the canceller inside
   * - four-state simulation (``make test-four-state``)
     - no control output unknown after reset
     - --
     - pass
   * - Liberty views against flat timing (``make views``)
     - within 10 ps
     - every line within 0.5 ps at every corner (run liberty-check-5, in the release build)
     - every line within 0.5 ps at every corner, views from a flat session of both levels (run liberty-check-5, in the release build)
   * - converter timing views (``make converter-timing``)
     - agree with the SDC within 15 ps
     - --
     - agree at every corner, within 10 ps (run converter-timing-4, on the release build)

Not signed off
--------------

clock_report fails on insertion delay at ss (clk_smp 3.833 ns, clk_adc 3.626 ns against 3.5 and 3.0 ns), so ``make signoff`` ends with an error although both sign-off runs pass. That item and the cell count stay in signoff/pending. Neither run used ``--release``, whose bars fail on any open item.
