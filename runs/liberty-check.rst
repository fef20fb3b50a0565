Liberty views against flat timing (run liberty-check-1)
=======================================================

Each level's Liberty views are written by write_timing_model, one corner in each OpenROAD session, from the hand-off SDC of the functional mode with its port drivers left out (scripts/view_liberty.tcl). scripts/liberty_check.tcl then times two designs alike in OpenSTA at that corner: the hand-off netlist with its SPEF (for exc_core with the canceller linked as a module under its own SPEF), and a wrapper that holds only the view. Clocks are propagated from their ports, without derate, uncertainty or port driver, every interface port has delay 0 against its clock, and outputs carry the SDC's 10 fF load. For every port and edge it compares the setup and hold constraint of inputs and the latest and earliest clock-to-output of outputs, and prints one line for each interface, corner and kind of arc. A difference over 10 ps on any arc, an arc that only one side has, or a file that can't be read fails the check.

Views written this way agree with flat timing within 1 ps wherever the next level does not change the transitions at the block's pins. The faults found below move arcs by 28 ps to 2 ns, and the next level's hold margin is the 50 ps uncertainty, so a 10 ps tolerance separates them with room to spare.

Inputs
------

The flow was rebuilding build/ from synthesis, so every run here read a copy of both levels' final databases, netlists and extraction-stage SPEF taken before that rebuild (the canceller's ECO stage had touched no net, and the top's ECO stage only reports). The rules of ``make views`` were run on that copy through VIEWS_SOURCE for every view but the GDS, which the copy lacks, and then ``make liberty-check``. Writing the 28 files took 2 min 30 s at ``-j4`` and the six checks 1 min 24 s.

Results
-------

.. list-table:: Liberty check on the final databases, 10 ps tolerance
   :header-rows: 1

   * - Level
     - Corner
     - Interfaces
     - Lines passed
     - Largest difference on a passing line (ns)
     - Result
   * - exc_canceller
     - ss, tt, ff
     - Transmit, Receive, Cancelled, Control, Reset, Scan
     - 14 of 14 at each corner
     - 0.001
     - PASS
   * - exc_core
     - ss, tt, ff
     - ADC, DAC, STL, Ring, Scan0-11, Scan12-13, Scan14, Scan15
     - 24 of 28 at each corner
     - 0.001
     - FAIL on Scan0-11

The canceller's lines at ss, and the top's functional interfaces at ff::

    interface  corner arc        view     flat     diff  arc                result
    Transmit   ss     setup     2.288    2.288   +0.000  tx_i[5] rise       PASS
    Transmit   ss     hold      1.318    1.318   +0.000  tx_q[11] fall      PASS
    Receive    ss     setup    -0.253   -0.253   -0.000  rx_q[2] rise       PASS
    Receive    ss     hold      0.969    0.969   +0.000  rx_q[4] rise       PASS
    Cancelled  ss     max       3.761    3.762   -0.000  err_i[2] rise      PASS
    Cancelled  ss     min       3.050    3.051   -0.000  err_i[2] rise      PASS
    ADC        ff     setup     0.140    0.140   +0.000  adc_data[6] fall   PASS
    ADC        ff     hold     -0.012   -0.012   -0.000  adc_data[12] rise  PASS
    DAC        ff     min       1.573    1.573   +0.001  dac_strobe fall    PASS
    STL        ff     hold      0.500    0.500   -0.000  stl_data[60] rise  PASS
    Ring       ff     hold      0.220    0.220   -0.000  ring_in_data[5] fall PASS

The top's view fails on the scan chains that run through the canceller (chains 0 to 7), at every corner::

    Scan0-11   ss     setup    -0.191   -0.102   -0.210  scan_in[2] rise    FAIL
    Scan0-11   ss     max       5.936    6.036   -0.102  scan_out[3] fall   FAIL
    Scan0-11   tt     setup    -0.252   -0.198   -0.075  scan_in[2] fall    FAIL
    Scan0-11   ff     setup    -0.211   -0.179   -0.047  scan_in[2] fall    FAIL
    Scan0-11   ff     min       1.594    1.621   -0.028  scan_out[0] fall   FAIL

The top's view is written with the canceller's view in place of its netlist, and write_timing_model gives every check arc one scalar value and indexes clock-to-output by load alone, as measured with ideal transitions at the pins. In the top, flat timing at ss shows scan_in[2] reaching the canceller with a 0.718 ns transition from input165 (sky130_fd_sc_hd__buf_4 on 164 fF), and clk_smp reaching it with 0.234 ns from clock_trunk_canceller. The canceller's input buffer is 0.785 ns slower than with an ideal edge, and its clock tree about 0.11 ns slower. The same limit holds wherever the top times the canceller by its views, so the top's own slack at the canceller's edge is off by similar amounts. Flat timing of both levels (scripts/flat_timing.tcl) is not affected. The miss stays in the check, which exits with status 1 for exc_core.

Failing inputs
--------------

``make liberty-check-bad`` applies tests/cases/liberty_check/edit_arc.sed, which sets the rising setup arc of adapt in the canceller's ss view to -1 ns (it was -0.327). The check failed with exit status 1 on that line alone::

    Control    ss     setup     0.137    0.137   -0.673  adapt rise         FAIL
    liberty_check exc_canceller ss: FAIL

These inputs failed too, each with exit status 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Lines failed
     - Largest difference (ns)
   * - the ss view with the hold arc group of adapt deleted
     - Control hold: 2 arcs missing, first adapt rise, not in the view
     - none, missing arc
   * - LIBERTY naming a file that does not exist
     - none: stops with "missing file"
     - none
   * - the canceller's views as flow/scripts/abstract.tcl writes them (the top's flow and sign-off read these)
     - every line at ss, tt and ff
     - 2.050 (Reset setup, ss), 0.446 early clock-to-output (Cancelled, ff)
   * - a view written after at_mean_arrival had timed the design with the SDC's output load
     - Cancelled and Scan, max and min, at ss
     - 0.048 late
   * - a view written from the hand-off SDC with its port drivers
     - every line at ss
     - 0.650

The flow's abstract stage extracts parasitics in its session, but they never reach the timer, so its views have no wire delay (clk_smp's pin capacitance is 0.0158 pF there against 0.1312 pF with the extracted wires). Its clock-to-output at ff comes out up to 0.45 ns early, which fits the hold miss that the top reads at err_i and err_q with these views and that flat timing does not show. It also reads the project's SDC, whose at_mean_arrival times the design with the 10 fF output load. write_timing_model then removes that load but keeps the delays timed with it, and the next level counts the load again. scripts/view_liberty.tcl reads the extraction stage's SPEF and a hand-off SDC that times nothing before write_timing_model.

Hand-off SDC
------------

scripts/handoff_sdc.tcl reads the project's SDC on the final database with one corner's parasitics, writes it out with write_sdc, and replaces each port delay that names a reference pin by a plain number: the budget plus the clock's late arrival at that register for -max, and its early arrival for -min, less the arrival for outputs. Once, outside the make targets, each port's worst setup and hold slack was compared between the project's SDC and the generated one at ss, in one session each. Both modes of both levels agreed within 0.5 ps (the three decimals written), and so did the worst slack of each design (exc_core func: setup 1.3305 ns, hold 0.2197 ns).

Not checked
-----------

- The GDS copy, since the copy of the final databases has no GDS.
- Dependence on input transition: the check times both sides with ideal transitions at the level's own pins, so only a next level shows it, as in the scan failure above.
- The top's resets and pps_in, which carry set_max_delay alone, are not compared. Views exist for the functional mode only.
- The extraction stage reads the routed database. The views session fails on a loaded net without parasitics, but a net that the ECO stage routed again under its old name would keep its old parasitics unnoticed.
- The SRAMs are timed by their typical view at every corner, so figures through them are estimates.

After this run the view sessions and make views were moved to the finish stage's extraction of the final routes (final_spef/), which comes after the ECO, and the flow's own canceller views to the same parasitics and to a session that times nothing before write_timing_model (run record "Canceller timing views and the top's hold misses on its outputs"). The figures above are from the extraction stage's SPEF of the first routed top and canceller.

Second run, on the final databases (liberty-check-2)
----------------------------------------------------

``make views`` on the databases of signoff-canceller-3 and signoff-core-2 (finish-stage parasitics) wrote every view of both levels. The canceller's views agree with flat timing on every interface at ss, tt and ff. exc_core's agree on the ADC, DAC, STL, ring and the scan chains outside the canceller, and disagree only on the scan arcs of chains 0 to 7 through the canceller, as in the first run::

    Scan0-11   ss     setup    -0.598   -0.493   -0.185  scan_in[2] rise    FAIL
    Scan0-11   tt     setup    -0.477   -0.414   -0.063  scan_in[7] fall    FAIL
    Scan0-11   ff     setup    -0.358   -0.322   -0.038  scan_in[2] fall    FAIL

The miss stays listed in signoff/pending.
