RTL freeze
==========

The RTL was frozen as committed in cdb7c1f, with the canceller at TAPS = 32. The changes since are the sections below, each with its reason and its tests.

The first whole runs of both levels called for no change to the RTL. Equivalence of the final netlists with the RTL passed on the canceller (runs/signoff-1.rst), and the failures that these runs found lie in the flow, the bench and the constraints. Coverage was already at the bars before the freeze, and is now part of CI:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Command
   * - exc_core
     - 100% (1,061 of 1,061)
     - 98.7% (455 of 461)
     - ``signoff run signoff/exc_core.toml --only coverage``
   * - exc_canceller
     - 100% (120 of 120)
     - 100% (55 of 55)
     - ``signoff run signoff/exc_canceller.toml --only coverage``

The six branches that the top's bench does not reach are the saturations of the canceller's estimate, error and coefficients (rtl/exc_canceller.v lines 211, 212, 217, 218, 291 and 292). The canceller's own bench reaches them against its model (runs/coverage.rst).

From here on a change to rtl/ needs a reason from a report, a review finding or a failing test, and gets a record in runs/ that names it.

Change after freeze: canceller schedule assertions after a first reset
----------------------------------------------------------------------

Reason: the top's gate simulation in signoff-core-1 failed. From random register starts (seeds 1 and 3, and all ones) the canceller's slot_start assertion fired at the first clk_smp edge, before any reset, because the assertions were qualified by rst_smp_n alone and the canceller's reset input comes out of the top's reset synchronizer at whatever value its registers start with.

Change (commit e909b25): the two schedule assertions of rtl/exc_canceller.v are also qualified by reset_seen, a register that a clk_smp edge with rst_smp_n low sets. The register and both assertions stand inside `ifndef SYNTHESIS, so the synthesized netlist has no new cell. Synthesis reads the assertions as ignored, and the canceller's netlist of the freeze still stands in its layout; Yosys numbers the cells of the changed file differently, so a clean build will place an equivalent netlist with other cell names.

Tests: tests/unit/canceller, case wrong_slot, drives slot_start at slot cycle 30 after a reset and passes only if the slot_start assertion fires there; case random_start runs from random starts (seeds 1, 2 and 3, and all ones) with 40 slot_start pulses before the first reset and passes only if no assertion fires. With the assertion removed, wrong_slot fails; on the RTL before this change, every random_start run fails. The top's gate simulation passes in signoff-core-2.

Release 1.2: area recovery without an RTL change
------------------------------------------------

The canceller's cell count was recovered by its synthesis recipe alone (radix-4 Booth partial products, Kogge-Stone carries, ABC's area mapping; runs/area-recovery.rst), so no file in rtl/ changed and no proof against the frozen RTL was needed beyond the sign-off's own equivalence of the netlist with the RTL. Mutants and coverage are those of the frozen RTL: ``make ci`` on commit 13368ac ran ``signoff run --only lock,design,bench,coverage,mutants`` on both levels and passed, with the figures of the table above.

Change after freeze: receive valid flag after a short rst_smp_n, and corr_valid after a lag change
--------------------------------------------------------------------------------------------------

Reason: two faults of exc_core against the interface chapter, outside the canceller, each shown by a failing test.

- exc_rx_front cleared its settling count and its clk_adc valid flag only at a decimation that missed a reload. A rst_smp_n shorter than a slot (56 clk_smp cycles) stops and restarts the frames with no decimation in between, so the flag stayed 1, and the first clk_smp read in frame cycle 0 of the new frame 0 took a sample decimated at the old frame phase as valid. RX_COUNT then stayed one above the samples decimated at the new phase (2, 5, 9, 12 where 1, 4, 8, 11 are due), and the extra sample entered ERROR_POWER and the correlator's history.
- exc_corr cleared corr_valid only with the sum, when the next decimated sample restarted it. After a write of CORR_LAG, or with corr_enable at 0 and no receive sample, STATUS read 0x0000000C where 0x00000004 is due, and a window of the old sum that ended after the write could still set corr_valid and load CORR_PEAK. By the same cause, corr_enable falling and rising between two samples did not restart the sum at all.

Change (commit 95bdb2a): frame_run reaches clk_adc as frames_running, which the synchronized rst_smp_n clears asynchronously together with frame_run and which follows frame_run over the timed clk_smp to clk_adc path. frame_run rises three clk_smp cycles or more after that reset's release, so the register never sees a change of its input at the release. Every clk_adc edge with frames_running low clears the settling count and the valid flag. In exc_corr a write of CORR_LAG or any cycle with corr_enable at 0 leaves a restart pending until the next sample, corr_valid is cleared in every cycle with a restart pending, and only a window that ends with none pending sets it and loads the peak registers.

Tests: in tests/unit/receive, rx_reset runs exc_frame and exc_rx_front through 11 rst_smp_n pulses of 1 ns to 400 ns on both clk_adc phases and fails on the RTL before the change (18 mismatches, the first read of frame 0 valid after 8 of the pulses); corr_restart writes CORR_LAG while a sample is processed, holds corr_enable at 0 across a gap of samples and for frame cycles 20 to 30 of one frame, and fails before the change (2,303 mismatches, and 1,222 with only the last part of the change removed). Both pass after it, with the reference model following the corrected rule; the corr case's expected file changed in the two frames where the rule changed. The top-level bench is locked with the specification's limits and stays as it was. It passes on the changed RTL, and it does not reach either fault: its reset_smp run holds rst_smp_n for longer than a slot, and its latency run reads STATUS after a lag write only once the next sample has restarted the sum.

