SRAM cells in the merged GDS
============================

The top's whole run signoff-core-1 failed one LVS item on the two SRAM masters::

    gds/macros  fail  2 macros differ from their own GDS files: sky130_sram_2kbyte_1rw1r_32x512_8,
                      sky130_sram_1kbyte_1rw1r_32x256_8

Reading the top's final.gds back in KLayout showed the cause. The SRAM cells held no child cells and 259 shapes, the pins and obstructions of the LEF, where the kit's GDS has 160 child cells and about 23,000 shapes in the top cell alone. flow/scripts/gds.py reads the DEF with the LEFs and then fills every cell from the cell and macro GDS files, keeping a GDS cell apart under a prefix when a drawn cell of that name is already present. KLayout's DEF reader draws a macro's LEF geometry unless the LEF names a FOREIGN cell. The standard cells and the canceller's abstract have FOREIGN, the SRAM LEFs have none, so the SRAM cells came from the LEF as drawn cells, the kit's layout was set apart under the prefix and then pruned as an unused top cell. The writer's check for empty cells did not catch it, because the LEF geometry is not empty.

The writer now sets the reader's macro resolution mode to 2, so every cell of the DEF stays an empty placeholder and only the GDS files draw it; a cell that no GDS fills stops the writer as before. Run again on the same top DEF (before the new floorplan), each SRAM cell in the written GDS has the kit's 160 child cells, and a per-layer XOR of the flattened cell against the kit's file is empty on every layer.

.. list-table::
   :header-rows: 1

   * - SRAM cell in the top's GDS
     - Child cells
     - Shapes in the cell
     - Layers differing from the kit's GDS (flat XOR)
   * - before (signoff-core-1)
     - 0
     - 259
     - 38
   * - after
     - 160
     - 23,028
     - 0

The three LVS shorts of signoff-core-1 lay at the turned composite SRAMs' pins, which the new floorplan no longer has; the next whole run of the top (signoff-core-2) is the check of both.
