Converter timing views
======================

The converter pair in the notch is handed over as three Liberty views in views/converters/. exc_adc_late.lib and exc_adc_early.lib describe the ADC as a cell whose 14 outputs (adc_data) are valid 8.4 ns at the latest and 0.5 ns at the earliest after its clock edge. They are two libraries, read with -max and -min, because OpenSTA keeps only one timing arc between the same two pins. exc_dac.lib describes the DAC as a cell with 33 data inputs (dac_i, dac_q, dac_strobe) that need 4.2 ns of setup and 0.6 ns of hold at its clock pin, each input a 10 fF load. The same files serve every corner and are not derated.

scripts/converter_timing.tcl (``make converter-timing``) times the views against exc_core's own func SDC. views/converters/exc_converter_bench.v instantiates exc_core with the ADC on adc_data and the DAC on the DAC ports. The converters' clock pins are the bench ports adc_clock and dac_clock, ideal, and carry the same clocks as exc_core's clk_adc and clk_smp pins, which have bench ports of their own with the SDC's buf_4 driver. For each of ss, tt and ff two OpenSTA sessions run side by side: exc_core alone under constraints/exc_core.func.sdc, and the bench under the same clocks, uncertainty, case analysis and derates. Both read exc_core's final netlist and that corner's SPEF, the canceller's Liberty view and the SRAM run-time views. The script compares the setup and hold slack of every converter port and fails if one differs by more than 15 ps, or if a session, a file, a port's path or a parasitic count is missing.

In the SDC the ADC and DAC budgets are set with -clock and no reference pin, so they count from the clock edge at the pin, not from the mean arrival at the registers as the STL and ring budgets do::

                       0.0000    0.0000   clock clk_adc (rise edge)
                       0.0000    0.0000   clock network delay (propagated)
                       8.4000    8.4000 v input external delay
   0.0034    0.0412    0.0161    8.4161 v adc_data[1] (in)

Database
--------

The run used a copy of build/ taken after the top's first whole run (core-route-2, signed off as signoff-core-1), with CONVERTER_SOURCE pointing at the copy: exc_core/final.v, exc_core/spef/CORNER.spef, exc_core/views/ and exc_canceller/exc_canceller_CORNER.lib. OpenSTA 3.1.0 took 80 s for the six sessions.

Results
-------

::

    ss: drivers without parasitics 862 (exc_core) and 864 (bench), partly annotated 0 and 0
    tt: drivers without parasitics 862 (exc_core) and 864 (bench), partly annotated 0 and 0
    ff: drivers without parasitics 862 (exc_core) and 864 (bench), partly annotated 0 and 0
    converter_timing: PASS

.. list-table:: Worst slack (ns) of the converter ports, and the largest difference of one port
   :header-rows: 1

   * - Corner
     - Ports
     - Check
     - SDC
     - Views
     - Difference
     - Port
   * - ss
     - adc_data
     - setup
     - 13.934
     - 13.944
     - +0.011
     - adc_data[0]
   * - ss
     - adc_data
     - hold
     - 0.220
     - 0.210
     - -0.010
     - adc_data[0]
   * - ss
     - DAC
     - setup
     - 1.710
     - 1.710
     - 0.000
     -
   * - ss
     - DAC
     - hold
     - 4.066
     - 4.066
     - 0.000
     -
   * - tt
     - adc_data
     - setup
     - 14.830
     - 14.825
     - -0.004
     - adc_data[0]
   * - tt
     - adc_data
     - hold
     - 0.183
     - 0.188
     - +0.005
     - adc_data[0]
   * - tt
     - DAC
     - setup
     - 4.370
     - 4.370
     - 0.000
     -
   * - tt
     - DAC
     - hold
     - 1.922
     - 1.922
     - 0.000
     -
   * - ff
     - adc_data
     - setup
     - 15.007
     - 14.998
     - -0.009
     - adc_data[0]
   * - ff
     - adc_data
     - hold
     - 0.306
     - 0.314
     - +0.009
     - adc_data[0]
   * - ff
     - DAC
     - setup
     - 5.462
     - 5.462
     - 0.000
     -
   * - ff
     - DAC
     - hold
     - 1.006
     - 1.006
     - 0.000
     -

The DAC ports agree exactly. The ADC ports differ by up to 11 ps because the SDC drives adc_data through the kit's buf_4 of each corner, while the views give the ADC one drive for every corner, between buf_4's slow and fast figures. On adc_data[0], the port with the most wire (4.0 fF in all), the SDC's driver adds 19 ps at ss and 7 ps at ff with slews of 42 and 18 ps, and the views add 14 to 16 ps with about 30 ps of slew at every corner. The difference follows the port net's load, so a longer net at the ADC pins will widen it.

Bench parasitics
----------------

The first bench read exc_core's SPEF with ``read_spef -path u_core``. Every net that crosses the bench's boundary then lost its parasitics, because OpenSTA keeps them on the net inside u_core while the driver sits outside. clk_smp's pin net showed 12 fF instead of 106 fF, so exc_core's clock arrived 0.3 ns early and the DAC rows were far apart. The script now writes exc_core's SPEF anew for the bench, with every instance and inner net under u_core and each converter port's node on the converter pin. On the nets that cross the boundary OpenSTA also dropped the coupling capacitance at pins inside u_core, which left 3 fF off clk_smp's pin net, so there the coupling capacitance is written as grounded capacitance, as a flat read takes it. The parasitic counts of the two sessions now differ only by the two ideal converter clocks.

.. list-table:: DAC rows at ss, slack in ns
   :header-rows: 1

   * - Bench parasitics
     - Setup, SDC
     - Setup, views
     - Hold, SDC
     - Hold, views
   * - read_spef -path u_core
     - 1.710
     - 2.192
     - 4.066
     - 3.630
   * - SPEF written for the bench, coupling dropped
     - 1.710
     - 1.725
     - 4.066
     - 4.053
   * - coupling as grounded capacitance
     - 1.710
     - 1.710
     - 4.066
     - 4.066

Failing case
------------

tests/cases/converters/exc_dac_setup_3p2.lib is the DAC view with a setup of 3.2 ns instead of 4.2 ns. ``make converter-timing-bad`` reads it in place of exc_dac.lib and failed as it should, with every DAC setup row 1.000 ns apart and every other row as above::

    ss     dac   setup      1.710     2.710      +1.000  dac_i[12]     DISAGREE
    tt     dac   setup      4.370     5.370      +1.000  dac_q[13]     DISAGREE
    ff     dac   setup      5.462     6.462      +1.000  dac_q[6]      DISAGREE
    converter_timing: FAIL
    make: *** [mk/converters.mk:19: converter-timing-bad] Error 1

With CONVERTER_SOURCE set to a folder that does not exist, every session stopped on its first file and the script failed with every row incomplete.

Not checked
-----------

Only the func mode was timed, since the converter paths carry no data in shift. The bench's constraints repeat the SDC's clock periods, uncertainty and derates rather than reading them, so a change to those in the SDC shows as a disagreement here. The ADC views' drive was set against this layout's port nets. The SDC counts the converter budgets from the ideal clock edge, while exc_core's own clock pins see the buf_4 driver's load delay (0.36 ns on clk_smp and 0.08 ns on clk_adc at ss); the bench reproduces this and does not judge it. The run was not repeated on the database that build/ is being rebuilt into.

Run on the final top of signoff-core-2
--------------------------------------

``make converter-timing`` on the database of signoff-core-2 (finish-stage parasitics) passed at every corner; the worst converter-port slacks under the SDC and under the views are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ADC setup
     - ADC hold
     - DAC setup
     - DAC hold
   * - ss
     - 12.974 / 12.984
     - 0.746 / 0.736
     - 1.635 / 1.635
     - 4.252 / 4.252
   * - tt
     - 14.391 / 14.388
     - 0.441 / 0.446
     - 4.258 / 4.258
     - 2.016 / 2.016
   * - ff
     - 14.726 / 14.718
     - 0.490 / 0.499
     - 5.346 / 5.346
     - 1.064 / 1.064

Third run, on this build's top (converter-timing-3)
---------------------------------------------------

``make converter-timing`` on the final netlist and SPEF of signoff-core-3 passed at every corner, the largest difference 11 ps (ADC hold at ss, 0.211 ns by the SDC's budget against 0.201 ns with the ADC view)::

    ss     adc   hold       0.211     0.201      -0.011  adc_data[5]   agree
    ss     dac   setup      1.546     1.546      +0.000  dac_i[15]     agree
    converter_timing: PASS


Fourth run, on the release build (converter-timing-4)
-----------------------------------------------------

``make converter-timing`` on the final netlist and SPEF of the release build (signoff-core-5 and signoff-core-7 judged the same databases) passed at every corner, the largest difference 10 ps (ADC setup and hold at ss)::

    ss     adc   setup     12.799    12.809      +0.010  adc_data[10]  agree
    ss     adc   hold       0.219     0.209      -0.010  adc_data[5]   agree
    ss     dac   setup      1.596     1.596      +0.000  dac_i[15]     agree
    ss     dac   hold       4.101     4.101      +0.000  dac_i[15]     agree
    converter_timing: PASS
