Canceller global route after the margin repairs, and the canceller's area
========================================================================

Built again from its placement with the committed flow (20% slew and load margins at placement and after the tree, leaf buffers for branch registers), the canceller's first global route overflowed and stopped the stage (run canceller-route-3)::

    met3             83267         40900           49.12%             2 /  1 / 61
    met4             57133         28471           49.83%             1 /  2 / 44
    Total           279284        170673           61.11%             4 /  4 / 117
    [ERROR GRT-0116] Global routing finished with congestion.

The 58 overflowing gcells lay in one corner, x 550 to 650 um and y 500 to 650 um of the 680 um block, under the test and register pins of its north edge and beside the history banks. The cell area in that box was measured after each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area over the box
     - What was added there
   * - global placement
     - 66%
     -
   * - placement (repair with 20% margins)
     - 80%
     - 117 buffers (46 for wire length, 37 for slew, 34 for fanout) and upsized cells
   * - placement without the margins (trial)
     - 74%
     - 83 buffers
   * - clock tree
     - 91%
     - 78 clock buffers, repair and hold cells

The placer could not spread the block further: a target density of 0.62, and of 0.58 in a trial, were both raised to 0.65 (GPL-0302), and both trials gave the same placement. Lowering the met1 reserve from 0.5 to 0.4 left the global route with overflow (trial), since the shortage was local. The margins and the tree stay, and the canceller's core is sized for 53% of its synthesized cell area instead of 57%: 705.64 x 704.48 um in place of 680.80 x 680.00 um. The top's floorplan keeps the block's south-east corner at the same place next to the notch corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization after the tree
     - First global route overflow
     - Setup at ss after the global route stage
   * - canceller-route-3 (680 um)
     - 68%
     - 117
     - not reached
   * - canceller-route-4 (705 um)
     - 64%
     - 0
     - -0.064 ns (TNS -0.121 ns), before detailed routing
