RTL freeze
==========

The RTL is frozen as committed in cdb7c1f (rtl/*.v unchanged since), with the canceller at TAPS = 32.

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
