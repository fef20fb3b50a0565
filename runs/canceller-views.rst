Canceller timing views and the top's hold misses on its outputs
===============================================================

In signoff-core-1 the top missed hold by up to 80 ps at ff on 35 paths from the canceller's err_i and err_q outputs into u_corr, while flat timing of both netlists with their parasitics passed the same paths (+0.002 ns at ff). The top was timed with the canceller's Liberty views, so the views were the first suspect.

The own check of a Liberty view against flat timing of the level's netlist and parasitics (scripts/liberty_check.tcl, runs/liberty-check.rst) failed the flow's canceller views on every interface at every corner, by up to 2.05 ns. The views were written by flow/scripts/abstract.tcl from the final database after an in-session extraction, but OpenRCX fills only the database, and the timer never saw the wires: the clock net showed 0.016 pF where the extracted SPEF has 0.131 pF. Two smaller faults came with it. The project's SDC times the design (its port budgets ask for the mean clock arrival) with 10 fF on every output before write_timing_model runs, and the model kept that load's delay in its clock-to-output (48 ps at ss). The extraction stage's SPEF, which the ECO reads, also predates the ECO's changes.

The finish stage now extracts every corner from the final database after writing it (final_spef/), and the view sessions read that SPEF. They read the SDC's clocks, case analysis and derates alone (the SDC up to its port budgets, without set_load), so nothing is timed before the model is written; each corner still has a session of its own. The canceller's clock-to-output on err_i[0] changed as follows (lowest load index, rise):

.. list-table::
   :header-rows: 1

   * - Corner
     - View of signoff-core-1 (ns)
     - View from the final routes (ns)
   * - ss
     - 2.338
     - 3.578
   * - ff
     - 0.838
     - 1.248

The old fast view showed the outputs changing 0.41 ns too early, which is the top's hold miss on err_i and err_q; the old slow view was 1.24 ns optimistic for the top's setup on the same outputs. The top is now placed, repaired, routed and signed off against these views, and make rebuilds the top from placement whenever their content changes (the views are inputs of its place, tree, global route and ECO stages). The specification's Partitions section gives the boundary budgets that the canceller is closed to.
