Canceller electrical and clock-pin slew, and two ECO attempts
=============================================================

The canceller's whole run signoff-canceller-2 failed on two items, transition (501 pins over 1 ns at ss) and clock-pin slew at tt (54 of 3,603 pins over 150 ps). Both were traced on its final database with the sign-off run's own parasitics before anything was changed.

Transition
----------

The 501 pins lie on 70 nets. 40 of them have two pins, and their routes wander far from the straight line between driver and load. Net ``_21114_`` (nand2_1 into a nor4_4) spans 184 um between its pins, but its global-route guides cover 338 x 366 um and its extracted capacitance is 254 fF, which gives 4.13 ns at ss::

    _55947_/D     1.000000    4.134028   -3.134028 (VIOLATED)
    *D_NET *21115 0.253615
    _21114_ guides 155 x 227700..565800 y 289800..655500

Most of the rest are clkbuf_4 drivers of 21 history-entry inputs spread over 450 to 540 um, at 1.74 to 1.84 ns. The global route stage repaired slew and load on its first routes, then moved thousands of cells in legalization and routed every net again, and nothing repaired the second routes, whose congestion detours at 67% utilization were never seen by a repair. The global route stage now repairs slew and load once more on those final routes, moves only the new cells and routes their nets incrementally, and placement, the tree and the global route stage keep a 20% margin on slew and load. That fix acts at the global route stage, so it reaches the canceller only when the canceller is routed again.

Clock-pin slew
--------------

The pins over 150 ps at tt are registers that the tree builder hung on branch nets beside the leaf buffers, for example ``u_history.fir_select[7]_reg`` on ``clknet_4_14__leaf_clk_smp_regs``, a clkbuf_16 branch with eight leaf buffers across 180 x 150 um (190 ps). The ECO stage now gives each group of such registers within 60 um a clkbuf_4 of its own; on this database that is 30 leaf buffers.

ECO attempts on the routed canceller
------------------------------------

Both repairs were tried as an ECO on the canceller's existing routes. Neither result was taken.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Changes
     - Router
   * - slew and load repair with leaf buffers
     - 106 slew and 1 load violations found, 93 cells resized, 7 buffers, 30 leaf buffers, 360 nets routed again
     - DRT-1231 on two reset pins (handled by routing their nets again), then DRT-0206 on ``_17954_`` (3 pins not visited) in two attempts in a row, after that net had lost its wires each time
   * - leaf buffers alone
     - 30 leaf buffers and 2 hold buffers, 51 nets routed again
     - completed, but with 557 violations left after 20 iterations (517 shorts, 40 spacing)

The canceller therefore keeps the routed database of signoff-canceller-2 for this round, built with ``ECO_REPAIR=0`` so that the ECO stage only reports, and its transition and clock-pin slew misses stay in signoff/pending. The ECO stage learned two things on the way, both committed: a net that the router leaves broken is found in the stage's log (the router prints its name outside the logger) and routed again, and clock nets whose cells changed lose their wires like signal nets. Whether the global route stage's repair and the ECO's leaf buffers close both items is decided by the canceller's next build from its placement.

The top's ECO on its fresh routes (run core-eco-1) met the same limit. It added 72 leaf buffers and one hold buffer and routed 111 nets again; after one DRT-1231 retry the router stayed at 58 violations (49 met1 shorts, 5 met1 spacing, 2 met2 shorts, one mcon short and one cut spacing) for its last iterations, against 9 after the route stage. That run was stopped and the top was finished with ``ECO_REPAIR=0``, so its ECO stage also only reports this round. The shorts are on met1, where a new cell's pins meet wires of untouched nets that already ran over its site; the stage destroys the wires of touched nets only. Ripping up the nets whose met1 wires cross each new cell's footprint is the next change to the ECO stage, and is not yet made.
