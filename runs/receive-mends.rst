exc_core laid out with the receive mends
========================================

The receive front end's valid flag after a short rst_smp_n and the correlator's corr_valid after a lag change or corr_enable low were mended in the RTL (runs/rtl-freeze.rst, commit 95bdb2a). Both changes lie in exc_core outside the canceller, so exc_core was laid out again by a new run of its flow, and the canceller, whose RTL and flow did not change, was rebuilt by make from the same commits because the machine had been replaced and its build folder was empty. Both levels were then signed off again. The builds ran in the project's folder into an empty build folder, stage by stage, with the stops below. A ``make signoff`` from a clean checkout of the final commit was not run.

exc_canceller
-------------

``make abstract-canceller final-canceller`` ran from 17:27 to 19:47 UTC at 8 threads. Its first sign-off (signoff-canceller-20) failed one check only::

    FAIL  lock         2 of 3 items passed, 1 s
            fail files: 1 of 16 locked files are missing or changed: tb/exc_core_tb.sv

The top-level bench had been given checks of the two faults, and the bench is held by the specification's lock. It was put back to its locked content (commit a7d368c). The checks of the faults stay in the receive unit tests, and the locked bench passes on the mended RTL. The canceller's second run (signoff-canceller-21) ended in SIGNOFF PASS, 28 passed, lock and record included, with every figure equal to release 1.2's signoff-canceller-19 to the last digit printed.

exc_core, first run (core-receive-mends-1)
------------------------------------------

Synthesis gave 20,872 cells (release 1.2: 20,774). The tree stage stopped::

    [ERROR STA-2204] get_property  is not an object.
    Error: cts.tcl, 138 STA-2204

The new clk_adc register u_rx_front.frames_running takes the synchronized rst_smp_n at its clear, and the timer reaches that clear from the rst_smp_n port through the synchronizer's clear arc. The clock balance script, which collects the clock pins of the registers at the clk_smp and clk_adc crossing, asked for the clock pin of the port's input buffer. The balance and trim scripts now skip paths whose start or end has no clock pin (commit cfbde19).

From the tree stage again, global route gave setup +0.749 ns and hold +0.362 ns at ss. In the ECO the routed clk_adc registers reached 3.103 ns at ss against the specification's 3.0 ns, and the trim took no clk_adc root buffer out::

    clock trim: crossing skew 0.263 ns, clk_adc latest 3.103 ns at ss, 0 buffers

The last of the tree stage's root buffers drives the root's two branches and measured 0.329 ns at ss (0.218 ns for the one before it). Taken out, it would have moved clk_adc's crossing registers to about 2.67 ns against clk_smp's at 3.055 to 3.318 ns, a crossing skew of 0.647 ns, so the trim's 0.55 ns bound held it. The run was stopped in its fourth ECO pass. The trim now takes out the nearest inner buffer that keeps the crossing skew within 0.55 ns when the last one would not (commit 3696402).

exc_core, second run (core-receive-mends-2)
-------------------------------------------

The trim script is an input of the tree stage, so the run went again from the tree stage (21:08 to 21:32 UTC)::

    clock trim: crossing skew 0.263 ns, clk_adc latest 3.103 ns at ss, 0 buffers
    clock trim: 1 clk_adc root buffers taken out, 0.218 ns earlier, crossing skew about 0.456 ns

The sign-off run signoff-core-18 (``--record``) ended in SIGNOFF PASS, 30 passed, and wrote runs/signoff.csv, since the setup slack moved by more than the record's 2% of the period. signoff-core-19 then checked the same databases against that record and ended in SIGNOFF PASS, 31 passed, lock, levels, goals and record included::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exc_core: 31 passed; not applicable: frozen, rebuilt, faults

``make scan-shift``, ``make test-four-state`` and ``make own-checks`` passed on these databases, and ``make views`` and ``make converter-timing`` passed on the same build: the Liberty check within 0.5 ps on each of its 126 lines at every corner of both levels, and the converter views within 11 ps of the SDC's port budgets (adc_data[3] at ss).

.. list-table::
   :header-rows: 1

   * - exc_core, ss / tt / ff unless stated
     - release 1.2 (signoff-core-17)
     - with the mends (signoff-core-18)
   * - cells synthesized, placed without taps and fill
     - 20,774, 28,835
     - 20,872, 29,001
   * - setup, func (ns)
     - +0.020 / +2.919 / +3.710
     - +1.377 / +3.395 / +4.010
   * - setup, shift (ns)
     - +19.928 / +21.921 / +22.712
     - +20.810 / +22.396 / +23.012
   * - hold, both modes and flat (ns)
     - +0.294 / +0.128 / +0.054
     - +0.297 / +0.101 / +0.032
   * - hold-repair cells
     - 141, 0.438%
     - 122, 0.380%
   * - clk_smp, both levels, at ss (ns)
     - 2.950 to 3.476, skew 0.526
     - 2.885 to 3.329, skew 0.444
   * - clk_adc at ss (ns)
     - 2.831 to 2.958, skew 0.126
     - 2.532 to 2.865, skew 0.333
   * - crossing skew (ns)
     - 0.338 / 0.217 / 0.144
     - 0.519 / 0.312 / 0.214
   * - clk_stl, clk_ring at ss (ns)
     - 1.630 to 1.964, 1.687 to 1.988
     - 1.665 to 1.974, 1.642 to 1.935
   * - clock-pin slew at tt
     - 132.2 ps
     - 133.1 ps
   * - power at tt, IR drop
     - 103.2 mW, 0.029%
     - 104.4 mW, 0.029%
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 90%

The worst setup path at ss is now stl_valid to stl_ready_reg (+1.377 ns). The FIFO's empty flag path, the worst of release 1.2 at +0.020 ns, is not among the worst since the placement changed. The crossing skew rose to 0.519 ns at ss, 0.081 ns under the specification's 0.6 ns, because clk_adc now sits one inner root step earlier than in release 1.2 while clk_smp's crossing registers reach 3.283 ns. The third mutant that survives the locked bench is u_rx_front.frames_running stuck at 1, which only a rst_smp_n shorter than a slot shows. The receive unit test rx_reset fails on it (18 mismatches).

CI (.ci/run on a clean clone of e805951 with an empty HOME) passed, 22:00 to 22:13 UTC.

Not run
-------

A ``make signoff`` from a clean checkout of the final commit, and a file-by-file comparison of the rebuilt canceller with release 1.2's databases, which were lost with the old machine.
