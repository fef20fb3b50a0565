Integration notes
=================

exc_core is delivered as a hard block for the exciter chip, with exc_canceller and the nine SRAMs inside it. It sits beside the DAC, the receive ADC and the STL interface, and the converter pair takes the notch of its L-shaped outline. This chapter gives what the chip needs to place, connect, clock, reset, test and time the block. The ports and registers themselves are specified in the interface chapter.

Outline
-------

The outline is an L, a bounding box of 3,199.76 x 2,662.88 um less its south-east quarter. That quarter, the notch of 1,599.88 x 1,331.44 um, takes the converter pair. Taking the box's lower-left corner as the origin, the notch corner lies at (1,599.88, 1,331.44) um. The die area of the block's DEF is this six-sided polygon, and the notch holds no cell or wire of the block. It belongs to the chip. The core lies 5.52 um inside the left and right edges and 5.44 um inside the bottom and top edges of the outline.

Signals inside the block route on met1 to met4, and met5 carries its power straps. The chip routes nothing over the block on met1 to met4 and reaches the block's supply on met5 (see Supply).

Pins
----

Every pin lies on the edge named below, at a track centre, 0.8 um deep into the die from that edge. Pins on upright edges are on met3 and pins on level edges on met2. The exact positions are in the LEF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
   * - STL
     - clk_stl, rst_stl_n, stl_data[63:0], stl_valid, stl_ready
     - west edge of the west arm, in one window with pps_in
     - met3
   * - 1PPS
     - pps_in
     - west edge, in the STL window
     - met3
   * - ring
     - clk_ring, rst_ring_n, ring_in_data[7:0], ring_in_valid, ring_out_data[7:0], ring_out_valid
     - north edge, in the gap between the second and third OFDM delay SRAMs
     - met2
   * - test
     - test_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - north edge, in the same gap, east of the ring pins
     - met2
   * - ADC
     - clk_adc, rst_adc_n, adc_data[13:0]
     - west edge of the notch, starting at the notch corner
     - met3
   * - DAC
     - clk_smp, rst_smp_n, dac_i[15:0], dac_q[15:0], dac_strobe
     - north edge of the notch, starting at the notch corner, clk_smp the first pin from the corner
     - met2

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Source
     - Pin
     - Inside the block
   * - clk_smp
     - 11.997
     - exciter synthesizer
     - north edge of the notch, next to its corner
     - a clkbuf_16 at the pin, a tree whose first branches run along both arms, and a trunk of its own to exc_canceller
   * - clk_adc
     - 23.994
     - receive ADC, from the same synthesizer
     - west edge of the notch, near its corner
     - one tree, balanced to clk_smp at the registers that cross between them
   * - clk_stl
     - 16.0
     - STL receiver
     - west edge, STL window
     - local tree
   * - clk_ring
     - 40.0
     - register ring
     - north edge, ring pins
     - local tree

clk_adc rises with every second rising edge of clk_smp, and every path between the two is timed single-cycle against that phase at the block's pins. The chip must deliver both clocks to the block's pins with the edge alignment that the synthesizer gives them. The converters take their clocks straight from the synthesizer, and the ADC and DAC budgets are counted from clk_adc and clk_smp at the block's pins. Any difference in arrival between a converter's clock pin and the block's clock pin therefore comes off those budgets, so the chip must route each clock to the converter and to the block with matched delay. clk_stl and clk_ring are asynchronous to clk_smp and to each other, and their budgets are counted from their own trees inside the block, which the Liberty views include.

Insertion delay from each clock pin to the registers, as routed (scripts/clock_report.tcl on signoff-core-18 and signoff-canceller-21, the build with the receive mends, in ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss (earliest to latest)
     - tt
     - ff
   * - clk_smp, registers of both levels
     - 2.885 to 3.329
     - 1.598 to 1.859
     - 1.054 to 1.234
   * - clk_smp, SRAM clock pins
     - 2.920 to 3.142
     - 1.637 to 1.764
     - 1.087 to 1.168
   * - clk_adc
     - 2.532 to 2.865
     - 1.363 to 1.562
     - 0.896 to 1.039
   * - clk_stl
     - 1.665 to 1.974
     - 0.926 to 1.081
     - 0.626 to 0.717
   * - clk_ring
     - 1.642 to 1.935
     - 0.898 to 1.098
     - 0.589 to 0.734

Every clock is within the specification's insertion limits (3.5 ns on clk_smp, 3.0 ns on the others) and every domain within the skew limit of 0.6 ns. clk_adc's latest register is 0.135 ns under its limit at ss, and clk_smp's 0.171 ns under its own. The skew at the clk_smp and clk_adc crossing registers is 0.519 ns at ss, 0.081 ns under its limit. The canceller's registers lie 2.268 to 2.644 ns behind its own clk_smp pin at ss when a buf_4 drives that pin.

Port budgets
------------

The budgets below are those of the specification, stated in the functional constraints. Every input is timed as driven by a sky130_fd_sc_hd__buf_4 and every output into 10 fF, with a transition limit of 1.0 ns. A chip driver weaker than that or a load heavier than that needs its own check against the block's Liberty view.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Counted from
   * - adc_data
     - clk_adc
     - data valid from 0.5 ns to 8.4 ns after the edge
     - clk_adc at the block's pin
   * - dac_i, dac_q, dac_strobe
     - clk_smp
     - DAC setup 4.2 ns and hold 0.6 ns
     - clk_smp at the block's pin
   * - stl_data, stl_valid
     - clk_stl
     - input delay 8.8 ns, minimum 0
     - the mean clk_stl arrival at the block's registers
   * - stl_ready
     - clk_stl
     - output delay 8.8 ns, minimum 0
     - the mean clk_stl arrival at the block's registers
   * - ring_in_data, ring_in_valid, ring_out_data, ring_out_valid
     - clk_ring
     - 18 ns each way, minimum 0
     - the mean clk_ring arrival at the block's registers
   * - scan_in, scan_out
     - clock of the chain
     - 30% of the period each way, minimum 0
     - the mean arrival of that clock at the block's registers
   * - pps_in, rst_smp_n, rst_adc_n, rst_stl_n, rst_ring_n
     - asynchronous
     - one clk_smp period from the pin to the first register, no hold check
     -
   * - test_mode, scan_en
     - static
     - constant in each mode
     -

Resets
------

Each of the four resets is active low, asserted asynchronously and released inside the block through a two-stage synchronizer on its own clock. The chip may assert and release them in any order, and a reset of one domain alone has the effects listed in the interface chapter. A reset is released only while its clock runs, and each clock must keep running after its release for the steps below.

.. list-table::
   :header-rows: 1

   * - Reset
     - After the release
     - Needs
   * - rst_smp_n
     - The synchronizer releases at the second clk_smp edge. Frame cycle 0 starts on the first clk_smp edge that coincides with a rising clk_adc edge at least three edges later. The DAC strobes from frame cycle 2 of that frame with zero samples, and the transmit output stays muted until each line has been written for more frames than its delay plus 16. Ring frames for node 5 are served again within four clk_ring cycles of the release.
     - clk_adc running and rst_adc_n released, before which no frame starts
   * - rst_adc_n
     - The receive front end reloads its mix and decimation phase from the frame sequencer, and STATUS.rx_valid returns within seven slots.
     - clk_smp frames running
   * - rst_stl_n
     - stl_ready rises at most 320 ns after the later of the releases of rst_stl_n and rst_smp_n, once each side of the FIFO has held its pointers clear for 16 cycles of its own clock.
     - clk_stl and clk_smp running
   * - rst_ring_n
     - The node forwards the bytes that it samples from the third clk_ring edge after the release on, and serves frames for node 5 only after it has sampled ring_in_valid low at one of those edges.
     - clk_ring running

At power-up the clocks are started, the four resets are asserted together and then released. A few clk_smp cycles with rst_ring_n asserted clear the clk_smp side of the ring handshake, whose registers have no reset of their own. ring_out_data carries whatever the node's byte stages hold until 16 clk_ring cycles after ring_in_data is driven, with ring_out_valid low.

Test
----

The block has full scan with 16 chains. Each chain lies in one clock domain and is shifted by that domain's clock, so no chain needs a lockup latch. scan_in[7:0] run straight into exc_canceller, whose eight chains run between them and scan_out[7:0]. The lengths below are those of the chains as stitched in the databases of runs signoff-canceller-2 and signoff-core-1, and the release 1.2 run's scan shift (signoff-canceller-19 and signoff-core-17) shifted every chain through at the same lengths.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Registers per chain
   * - 0, 2, 3, 5, 7
     - exc_canceller
     - clk_smp
     - 450
   * - 1, 4, 6
     - exc_canceller
     - clk_smp
     - 451
   * - 8 to 11
     - exc_core, rest of clk_smp
     - clk_smp
     - 767
   * - 12
     - exc_core
     - clk_stl
     - 526
   * - 13
     - exc_core
     - clk_stl
     - 527
   * - 14
     - exc_core
     - clk_adc
     - 687
   * - 15
     - exc_core
     - clk_ring
     - 189

The 16 chains hold 8,600 registers. The longest chain sets the load of one pattern at 767 shift cycles, 38.35 us at 20 MHz. The scan stage writes the order of each chain, from scan_in to scan_out, to build/exc_canceller/scan_chains.txt and build/exc_core/scan_chains.txt, for test pattern generation with the hand-off netlists.

Shift runs at 20 MHz on all four clocks, which the shift constraints take in phase at a period of 50 ns. In shift, test_mode and scan_en are 1. test_mode bypasses the four reset synchronizers, so each reset pin drives its registers' asynchronous clears directly and the tester controls all registers. The tester holds rst_smp_n, rst_adc_n, rst_stl_n and rst_ring_n inactive (high) through the whole of shift, because a reset pulse would clear the chains, and the shift constraints state the four resets as constants. In shift the scan and functional ports are budgeted at 30% of the period (15 ns) against the clock of their chain or interface, and pps_in is bounded to one period. scan_en also enables all clock gates (sky130_fd_sc_hd__sdlclkp, with the scan enable on scan_en), so all scan registers are clocked while shifting. No chain ends on the first stage of a synchronizer.

The SRAMs are not in the chains. They are clocked by clk_smp, and their chip select and write enable come from scan registers, so shifting can write to them and their contents are not kept through a test.

Supply
------

The block has one supply pair, vccd1 and vssd1, and its supply pins are its met5 straps. The straps run level (east to west), 3.2 um wide, with one strap of each net every 40.8 um, and meet the block's met4 straps (1.6 um wide, 54.4 um pitch) and met1 rails below. The SRAM rings and exc_canceller's met4 straps are joined to the met5 straps inside the block. The chip connects its supply network to these met5 straps.

The specification's static IR-drop limit of 3% per rail is shared as 2% inside exc_core and 1% inside exc_canceller, because the drops of the two levels add. Both levels' drops are counted from their own supply pins, with each SRAM taken at 3 mW, so the drop of the chip's network up to the block's met5 pins is the chip's to budget.

In the release 1.2 run (signoff-core-17 and signoff-canceller-19) the static drop was 0.029% inside exc_core and 0.026% inside exc_canceller (0.055% together), and the core drew 103.2 mW at tt over the bench's sustained workload (test=workload), with the canceller counted at the 29.2 mW of its own run; the SRAMs enter at their typical-only views, so these figures are estimates.

Converter timing views
----------------------

views/converters/ holds Liberty models of the ADC and the DAC as exc_core sees them at the notch. The ADC is a cell with a clock input and 14 data outputs whose clock-to-output is 0.5 ns at minimum and 8.4 ns at maximum. The DAC is a cell with a clock input and 33 data inputs (dac_i, dac_q and dac_strobe) with a setup of 4.2 ns and a hold of 0.6 ns. The models carry the specification's converter budgets, not silicon data, so one model serves every corner. The chip can time the converter interface with them until the converters' own views replace them.

``make converter-timing`` runs scripts/converter_timing.tcl, which times exc_core's final netlist and parasitics at each corner with the two models on its converter pins and both clocks ideal at the converters' clock pins, and compares the slack on each adc_data and DAC path with the slack that the block's functional constraints give on the same ports. It fails when the two disagree or when an input cannot be read.

Hand-off views
--------------

``make views`` writes the hand-off views of each level from its final database into build/views/exc_core/ and build/views/exc_canceller/. The chip needs only those of exc_core, which include the canceller. The canceller's views serve flat timing and equivalence.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Use
   * - GDS
     - the final layout, with exc_canceller and the nine SRAMs merged
     - chip assembly
   * - LEF
     - an abstract with the bounding box as its size, the signal pins on met2 and met3, the supply pins on met5, the obstructions and the pins' antenna areas
     - chip floorplan and routing
   * - Liberty
     - one timing view for each corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), each written in a session that loads that corner alone, from the netlists and parasitics of both levels together
     - chip timing
   * - netlist
     - the scan-inserted netlist of the level
     - equivalence, gate-level simulation, test pattern generation
   * - SPEF
     - the parasitics extracted from the final routes at each corner
     - flat timing of the chip with the block's netlist
   * - SDC
     - one file for the functional mode and one for shift, written from the project's constraints with the port budgets as plain numbers
     - chip timing in each mode

Timing inside the block rests on the SRAMs' typical-only views, which the constraints derate by 10% either way at every corner, so figures on the paths into and out of the SRAMs are estimates. No port path passes through an SRAM.

Open items
----------

In the release 1.2 run from a clean checkout (runs signoff-canceller-19 and signoff-core-17) the sign-off command passed both levels in both modes at every corner, and the project's own checks passed. The one open item in signoff/pending is the cell count as placed: the levels synthesize to 40,966 cells, within 10% of the specification's estimate of about 38,000, but place 55,364 without taps and fill. Setup at ss has 20 ps inside the top, on the STL FIFO's empty flag path, a path between registers of the block that the chip's drivers and loads do not change.
