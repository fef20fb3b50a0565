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

Third run, the top's views from a flat session (liberty-check-3)
-----------------------------------------------------------------

In runs liberty-check-1 and liberty-check-2 the top's Liberty views were written from exc_core's final database, which holds the canceller as a macro read by its own view. That view gives every check arc one value for ideal edges at the canceller's pins, and the scan inputs of chains 0 to 7 reach those pins with slow transitions, so the top's scan arcs through the canceller missed the 10 ps tolerance at every corner.

scripts/view_liberty.tcl now writes exc_core's views in OpenSTA from a flat session of one corner. Both final netlists are linked, with exc_canceller's final.v as the module behind u_canceller. The top's final_spef/ of the corner is read, and the canceller's under the instance path u_canceller. The session reads the cell Liberty of that corner, the SRAM views and exc_core's functional hand-off SDC, and then runs write_timing_model. It stops on a loaded net without parasitics, as the database session does. The canceller's views, every LEF and every hand-off SDC are still written from their own databases in OpenROAD. The top's Liberty is now rebuilt when either level's final.v or SPEF of that corner changes.

Inputs
------

Both runs read a copy of the previous final databases, netlists and finish-stage SPEF of both levels. The unchanged scripts reproduced the figures of liberty-check-2 on this copy to the picosecond. ``make liberty-check`` was run with VIEWS_SOURCE on the copy and VIEWS_DIR on a scratch folder, at ``-j3``, once from the unchanged scripts and once from the changed ones. Each run wrote the Liberty views, functional SDCs, netlists and SPEF of both levels and ran the six checks, in 3 min 4 s before the change and 3 min 26 s after it. Both levels' LEF views were also written by their make targets from each version.

Results
-------

.. list-table:: exc_core's Liberty check, largest difference on each corner (ns), 10 ps tolerance
   :header-rows: 1

   * - Corner
     - Scan0-11 setup and hold, before
     - Scan0-11 max and min, before
     - Result before
     - Largest difference on any line, after
     - Result after
   * - ss
     - 0.185 (scan_in[2] rise)
     - 0.104 (scan_out[4] fall)
     - FAIL, 24 of 28 lines
     - 0.0003
     - PASS, 28 of 28 lines
   * - tt
     - 0.063 (scan_in[7] fall)
     - 0.050 (scan_out[2] fall)
     - FAIL, 24 of 28 lines
     - 0.0002
     - PASS, 28 of 28 lines
   * - ff
     - 0.038 (scan_in[2] fall)
     - 0.028 (scan_out[2] fall)
     - FAIL, 24 of 28 lines
     - 0.0002
     - PASS, 28 of 28 lines

The check prints three decimals. The four-decimal figures come from a copy of scripts/liberty_check.tcl whose only change is the number format.

.. list-table:: Largest difference by interface after the change (ns)
   :header-rows: 1

   * - Interface
     - ss
     - tt
     - ff
   * - ADC
     - 0.0000
     - 0.0000
     - 0.0000
   * - DAC
     - 0.0003
     - 0.0002
     - 0.0002
   * - STL
     - 0.0002
     - 0.0000
     - 0.0001
   * - Ring
     - 0.0003
     - 0.0002
     - 0.0002
   * - Scan0-11
     - 0.0003
     - 0.0002
     - 0.0001
   * - Scan12-13
     - 0.0002
     - 0.0001
     - 0.0001
   * - Scan14
     - 0.0001
     - 0.0001
     - 0.0001
   * - Scan15
     - 0.0001
     - 0.0001
     - 0.0001

The scan lines at ss, before and after::

    Scan0-11   ss     setup    -0.598   -0.493   -0.185  scan_in[2] rise    FAIL
    Scan0-11   ss     hold      2.431    2.431   +0.185  scan_in[2] rise    FAIL
    Scan0-11   ss     max       6.377    6.477   -0.104  scan_out[4] fall   FAIL

    Scan0-11   ss     setup    -0.493   -0.493   +0.000  scan_in[10] rise   PASS
    Scan0-11   ss     hold      2.431    2.431   +0.000  scan_in[8] rise    PASS
    Scan0-11   ss     max       6.477    6.477   -0.000  scan_out[0] rise   PASS
    liberty_check exc_core ss: PASS

The canceller's views, the LEF of both levels and the functional SDCs of both levels came out byte for byte as before, and the canceller's 14 lines pass at each corner. The top's view keeps the same pins and timing arcs (280 at each corner). Apart from the scan_in and scan_out arcs of chains 0 to 7, the only value that moved by more than 1 ps is clk_smp's max_clock_tree_path.

.. list-table:: clk_smp's max_clock_tree_path (rise) in exc_core's view (ns)
   :header-rows: 1

   * - Corner
     - Before
     - After
     - Latest register clock pin, flat report_clock_latency
   * - ss
     - 1.211
     - 3.759
     - 3.759 (u_canceller/u_history.entry[502]_reg/CLK)
   * - tt
     - 0.663
     - 2.069
     - 2.069 (u_canceller/u_history.entry[502]_reg/CLK)
   * - ff
     - 1.348
     - 1.368
     - 1.368 (u_canceller/u_history.entry[502]_reg/CLK)

In the views from the database session this value lay below the min_clock_tree_path (1.871 ns at ss). write_timing_model took the arrival at the canceller's clock pin and left out the canceller's own tree. At ss that arrival plus the canceller's own max_clock_tree_path (2.450 ns) gives 3.661 ns. This is 0.098 ns short of the flat figure, which fits the slower clock edge at the canceller's pin. The view's cell area is 3,073,668 um2 against 3,073,687 um2 before. Both are sums of the cells' Liberty areas, taken in a different order.

Failing inputs
--------------

Each of these inputs failed with exit status 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``make liberty-check-bad`` (tests/cases/liberty_check/edit_arc.sed on the canceller's ss view)
     - Control setup FAIL on adapt rise, -0.673 ns
   * - the top's new ss view with the rising setup arc of scan_in[2] set back to its value from the database session (-1.74406 ns)
     - Scan0-11 setup FAIL on scan_in[2] rise, -0.185 ns
   * - the top's Liberty session with the canceller's ss SPEF cut down to its first net
     - stops before write_timing_model: 35129 loaded nets without parasitics, 124 partly annotated

Not checked
-----------

- The GDS copy and the shift-mode SDCs were not written in these runs, since the copy has no GDS. Neither depends on the changed scripts.
- The check compares constraint and delay arcs only. It does not compare clock tree paths, so the max_clock_tree_path figures above were compared once by hand.
- The top's check arcs are still single values for ideal edges at exc_core's own pins, and the check times both sides with ideal transitions there. A slow driver on exc_core's pins at the next level is therefore not covered.
- The SRAMs are timed by their typical view at every corner, so figures through them are estimates.
- The runs read the copy and not the databases that the flow is writing now. The liberty_check row in signoff/pending can go when make views passes on the next final databases.

Fourth run, on the databases of this build (liberty-check-4)
------------------------------------------------------------

``make views`` wrote both levels' views from the final databases of signoff-canceller-6 and signoff-core-3 and ran the six checks. Every line passed at every corner: 14 lines of the canceller and 28 of the top, each within 0.0005 ns (the check prints three decimals, and every difference printed as 0.000). The liberty_check row left signoff/pending with this run.


Fifth run, in the release build (liberty-check-5)
-------------------------------------------------

``make views`` in the clean checkout of the release build wrote both levels' views from its final databases and ran the six checks. Every line passed at every corner: 14 lines of the canceller and 28 of the top at each corner, each within 0.0005 ns::

    liberty_check exc_canceller ss: PASS
    liberty_check exc_canceller tt: PASS
    liberty_check exc_canceller ff: PASS
    liberty_check exc_core ss: PASS
    liberty_check exc_core tt: PASS
    liberty_check exc_core ff: PASS
