Fifth whole sign-off of both levels
===================================

The build folder of signoff-core-4 was lost with its machine, so both levels were built again from clean checkouts into empty folders, each with ``make signoff`` and then ``make views``. Two commits were built side by side at the Makefile's thread counts:

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Flow
   * - core-build-a
     - a35ee09
     - three ECO passes, each on the extraction of the one before, with the detour step that buffers a net half way along its route
   * - core-build-b
     - 3732c8a
     - the same, with the top's leaf band at 0.35 ns in place of 0.45 ns

The canceller's final DEF came out byte for byte the same in both checkouts and as in signoff-4 (md5 841ac18b565347e4c8ab9ded4cbbdb58), and the top's placed database was the same in both (md5 b49aa4abd4c49cd96964d79fa4da58de). The two builds part at the tree stage.

Leaf band
---------

signoff-core-4 left clk_smp's registers spread over 0.639 ns at ss against the skew limit of 0.6 ns. The balance pads every leaf that arrives more than the leaf band before the latest leaf, one clkbuf_16 (about 0.2 ns at ss) at a time, so the band itself sets most of the spread. With 0.35 ns the balance padded 175 leaves in place of 123::

    core-build-a  leaf pass 0: latest 4.080 ns, 123 leaves padded
    core-build-b  leaf pass 0: latest 4.080 ns, 175 leaves padded

The top's registers then arrived 0.039 ns later on average, and the canceller was balanced to them in the same three rounds. The SRAM clock pins are held within half the band of the registers' mean, 0.175 ns.

Transition on the long nets
---------------------------

The ECO's detour step found the nets over 0.95 ns at ss on each pass's extraction and buffered them half way along their routes. Passes two and three worked on the extraction of the pass before:

.. list-table::
   :header-rows: 1

   * - Pass
     - core-build-a
     - core-build-b
   * - 1 (route extraction)
     - eight nets: net694, net697, net700, net706, net747 (0.99 to 1.09 ns), net886 (1.593 ns), net1502 (1.227 ns), net2428 (1.130 ns)
     - four nets: net694 (0.984 ns), net1502 (1.377 ns), net2437 (1.160 ns), net2732 (1.152 ns)
   * - 2
     - net741 (1.015 ns)
     - net697 (1.052 ns)
   * - 3
     - none over 0.95 ns
     - none over 0.95 ns

Both builds' whole runs passed transition at every corner. In core-build-b the worst pin at ss is u_corr.u_corr_hist1.u_macro/addr0[8] at 0.658 ns.

signoff-canceller-8 and signoff-core-5
--------------------------------------

The whole runs of ``make signoff`` on core-build-b::

    SIGNOFF PASS exc_canceller: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF FAIL exc_core (not signed off): 28 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, faults

Both misses are in the project's records, not the layout::

    fail pending/*: nothing fails under the pending row exc_core:electrical: remove the row
    fail setup_slack_ns: 1.0601, recorded as 0.36281 (within 0.24)

Every slew, capacitance and fanout item passed, so the pending row for transition was removed, and the top's figures were recorded again (signoff-core-6, the whole configuration with ``--record`` on the same databases). The lock check was not applicable in these checkouts, which lie outside the project's folder. core-build-a's top run failed on the same pending row and was stopped during its DRC, since core-build-b had closed the skew as well.

signoff-core-6 ran the top's whole configuration with ``--record`` on the same databases, with the transition row taken out of the pending list::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS exc_core: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Own checks on signoff-core-5
----------------------------

flat_timing passed in both modes, hold_area passed (0.57%, 176 cells), ir_share passed (0.033% top, 0.015% canceller, 0.047% together), scan shift passed on 16 chains and the four-state simulation passed. clock_report failed on insertion only: clk_smp's latest register at ss is at 3.833 ns against 3.5 ns and clk_adc's at 3.626 ns against 3.0 ns. Skew now passes in every domain at every corner.

.. list-table:: exc_core, signoff-core-4 against signoff-core-5
   :header-rows: 1

   * - Figure
     - signoff-core-4
     - signoff-core-5
   * - setup, func, ss / tt / ff (ns)
     - +0.363 / +3.259 / +3.912
     - +1.060 / +3.125 / +3.850
   * - setup, shift, ss / tt / ff (ns)
     - +20.565 / +22.260 / +22.914
     - +20.177 / +22.127 / +22.852
   * - hold, func, ss / tt / ff (ns)
     - +0.190 / +0.101 / +0.027
     - +0.218 / +0.111 / +0.040
   * - hold, shift, ss / tt / ff (ns)
     - +0.320 / +0.101 / +0.027
     - +0.331 / +0.111 / +0.040
   * - transition at ss
     - 42 pins over on eight nets, worst 1.647 ns
     - none over, worst 0.658 ns
   * - clock-pin slew at tt
     - 147 ps
     - 138 ps
   * - clk_smp at ss, latest register, skew
     - 3.791, 0.639
     - 3.833, 0.522 (0.522 with the SRAM pins)
   * - clk_adc at ss, latest register; crossing skew
     - 3.640; 0.194
     - 3.626; 0.184
   * - hold-repair cells
     - 0.62% (192 cells)
     - 0.57% (176 cells)
   * - flat timing at ss, func setup / hold (ns)
     - +0.363 / +0.190
     - +0.939 / +0.218
   * - power at tt, IR drop
     - 88.9 mW, 0.033%
     - 89.8 mW, 0.033%
   * - placed cells outside the canceller
     - 28,307
     - 28,369

Flat timing's worst setup path at ss lies inside the canceller (coef_i[15]_reg to u_coef.coef_i[441]_reg, +0.939 ns, against +0.885 ns in the canceller's own run), so the design's worst setup slack at ss is the canceller's, not the top's +1.060 ns. Insertion at ss stays over the limits, as listed in the pending list.

The release run, ``make signoff`` at commit 509faec on these databases (signoff-canceller-9 and signoff-core-7), passed both levels with the same figures and is recorded in runs/release-1.0.rst.
