Tiemannite-EXC specification
============================

Tiemannite-EXC is the digital core (exc_core) of a single-frequency-network FM-plus-HD booster exciter, in sky130 with the sky130_fd_sc_hd cells and the kit's OpenRAM SRAM macros. The exciter chip carries one core beside the DAC, the receive ADC and the STL interface. The core takes the studio stream from the STL receiver, delays the FM composite and the OFDM samples by amounts that firmware sets, modulates them to complex baseband for the DAC, cancels the transmitter's own coupling from the receive ADC, and correlates the cancelled signal against its own cyclic prefix so that firmware can align the booster to the main station and to GPS.

The ports and registers are specified in the interface chapter. The transmit, receive, canceller and control chapters give each unit's arithmetic and schedule. This chapter gives the structure, the clocks, the memories, the partitions, the floorplan and the main budgets.

Sample rates
------------

Every rate derives from clk_smp at 83.349 MHz. One studio sample (744.1875 kS/s) takes a frame of 112 cycles. The DAC and the canceller run at twice that rate, one slot of 56 cycles for each transmit sample and each cancelled receive sample (1.48838 MS/s). clk_adc runs at half of clk_smp, so the ADC's 41.6745 MS/s is decimated 28x to the slot rate. A frame sequencer counts frame cycles 0 to 111 and gives every unit its strobes. It starts frame cycle 0 on a clk_smp edge that coincides with a clk_adc edge, so every latency and the phase of every transfer between clk_smp and clk_adc are fixed to the cycle after any reset.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - frame
     - 112 cycles, 1.3437 us
     - 83.349 MHz / 744.1875 kHz
   * - slot
     - 56 cycles
     - two transmit and two receive samples a frame
   * - longest delay
     - 2,047 samples, 2.751 ms
     - 11-bit delay register, 2,047 / 744.1875 kHz
   * - decimation
     - 28
     - 41.6745 MHz / 1.48838 MHz

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Function
   * - STL input
     - exc_stl_fifo
     - clk_stl, clk_smp
     - 64-bit valid/ready input, asynchronous FIFO of 16 words with Gray pointers, sequence check
   * - Frame sequencer
     - exc_frame
     - clk_smp
     - frame and slot counters, strobes for all units, cycle counter for time stamps
   * - Delay lines
     - exc_delay
     - clk_smp
     - one composite and one OFDM sample written a frame, each read at its programmed delay, six SRAMs
   * - Modulator
     - exc_mod
     - clk_smp
     - FM phase accumulator, iterative sine/cosine CORDIC, OFDM injection, 2x halfband interpolator, DAC port
   * - Receive front end
     - exc_rx_front
     - clk_adc, clk_smp
     - ADC port register, fs/4 mix, CIC decimator (4 stages, 28x), transfer into clk_smp at a slot-fixed phase
   * - Echo canceller
     - exc_canceller
     - clk_smp
     - complex LMS FIR of TAPS taps (32), coefficient and history banks in flops, hardened partition
   * - Correlator
     - exc_corr
     - clk_smp
     - 2x halfband decimation, 8-bit I/Q history in three SRAMs, cyclic-prefix correlation, peak search, 1PPS time stamp
   * - Ring node and registers
     - exc_ring, exc_regs
     - clk_ring, clk_smp
     - byte ring node, request and acknowledge handshake into clk_smp, control and status registers
   * - Wrappers
     - exc_sram_512x32, exc_sram_256x32, exc_clock_gate, exc_sync, exc_reset_sync
     - any
     - SRAM macros, sky130_fd_sc_hd__sdlclkp clock gates, synchronizers

The requirements set the size at about 38,000 cells, about half of them in the canceller, with the canceller's tap count (TAPS, 32 to 48) as the parameter that moves the size most. Throughput does not depend on TAPS.

The counts below are cells before scan and without the SRAM macros, from the netlists that the flow synthesizes (run canceller-synth-area). exc_core is mapped by ABC for delay against 11.997 ns (flow/scripts/abc.script). exc_canceller is built from radix-4 Booth partial products and Kogge-Stone carries and mapped for area (flow/scripts/abc_area.script), as the canceller chapter derives under Size. scripts/cell_groups.py gives each logic cell of the flat exc_core netlist to the unit whose registers it drives. Registers that take the name of a net of exc_core itself, as most of exc_frame's do, count as exc_core's own logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
   * - exc_stl_fifo
     - 2,300
     - 1,781
   * - exc_delay
     - 1,500
     - 2,484
   * - exc_mod
     - 3,500
     - 5,701
   * - exc_rx_front
     - 2,000
     - 3,545
   * - exc_corr
     - 3,000
     - 4,853
   * - exc_ring and exc_regs
     - 2,500
     - 553
   * - exc_frame, wrappers, exc_core's own and shared logic
     - 700
     - 1,867
   * - exc_core without the canceller
     - 15,500
     - 20,784
   * - exc_canceller, TAPS = 32
     - 19,000
     - 20,192
   * - both levels
     - 34,500
     - 40,976

Both levels together stay within 10% of the specified 38,000 cells (41,800), and so does the canceller within 10% of its half (20,900). The delay mapping is kept for exc_core, whose paths to the SRAMs and the converter ports use most of the cycle at ss, and the canceller chapter gives the trial synthesis at TAPS = 32, 40 and 48 with its recipe. Every TAPS from 32 to 48 puts the canceller above its share of about 19,000 cells (a tap costs 172 to 196 cells), so TAPS = 32, the lowest allowed, remains in the RTL. The unit rows of exc_core come from a flat netlist of exc_core synthesized for that count and read by scripts/cell_groups.py --by-unit; its total, 20,784, is 10 cells above the 20,774 of the flow's own netlist, which the sign-off records, so by the flow's netlists both levels synthesize to 40,966 cells. The requirements count cells as placed. Scan, the clock tree, repair and hold buffers, antenna diodes and the clock trim add to these counts: in the release 1.2 run from a clean checkout the canceller places 26,529 cells and the rest of exc_core 28,835 without taps and fill, and the sign-off's size check counts 18,914 and 20,064 cells, buffers and ties aside, 38,978 in both levels (runs signoff-canceller-19 and signoff-core-17, runs/release-1.2.rst).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Source
     - Relation
   * - clk_smp
     - 83.349 MHz
     - 11.997
     - exciter synthesizer
     - main clock
   * - clk_adc
     - 41.6745 MHz
     - 23.994
     - receive ADC, from the same synthesizer
     - synchronous to clk_smp, rising edges aligned with every second clk_smp edge, every path timed
   * - clk_stl
     - 62.5 MHz
     - 16.0
     - STL receiver
     - asynchronous
   * - clk_ring
     - 25 MHz
     - 40.0
     - register ring
     - asynchronous

The modes are func and shift. In shift every clock runs at 20 MHz (50 ns), scan_en and test_mode are 1, and the reset synchronizers are bypassed so that the tester controls every flop. Each domain has its own active-low reset, asserted asynchronously and released through a reset synchronizer in that domain. What a reset of one domain alone does is given in the interface chapter. pps_in is asynchronous and passes a two-stage synchronizer.

Crossings between clk_stl or clk_ring and clk_smp go only through the STL FIFO's Gray pointers and the ring's request and acknowledge handshake, each through a two-stage synchronizer. They are bounded in the constraints by set_max_delay of one destination period with set_false_path -hold, and no clock groups are used. Paths between clk_smp and clk_adc are timed as single-cycle paths with no exception. No multicycle path is used.

Memories
--------

Every SRAM is used on port 0 alone. Port 1 is held idle, so each macro's signal pins lie along one long edge and its corner. Read data appears after the falling edge of clk0 and is captured by a register beside the macro at the next rising edge, a half-cycle path. Write data, address and controls come from registers beside the macro.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Unit
     - Content
   * - u_delay_ofdm0 to 3
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - delay lines
     - 2,048 OFDM samples, I and Q in one word
   * - u_delay_fm0, 1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - delay lines
     - 2,048 composite samples, two to a word, each written by a half-word write
   * - u_corr_hist0, 1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - correlator
     - history, two 8-bit I/Q samples to a word
   * - u_corr_hist2
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - correlator
     - history

The correlator's 1,280 words hold 2,560 samples, enough for the 2,048-sample lag, the 112-sample window (2,160 in all) and the pipeline.

Partitions
----------

The canceller is hardened as exc_canceller, all in clk_smp. Its ports are the transmit and receive samples with the slot start, the cancelled output, the step size and control bits, its reset and its eight scan chains. Everything else is flat in exc_core. The top is timed with the canceller's Liberty views, and flat timing across both levels is a project check. The static IR-drop limit of 3% per rail is shared as 2% at exc_core and 1% inside exc_canceller, because the drops of the two levels add.

The canceller's boundary is budgeted against the mean clock arrival at its own registers. Its inputs must be valid 0.30 of the period (3.60 ns) after that arrival at the latest and may change right after it, and its outputs are valid 0.60 of the period (7.20 ns) after it and change no earlier than that arrival. The canceller is closed to these budgets in its own runs. The top places, repairs and signs off against the canceller's final views (routed, extracted, one Liberty file per corner, each written in a session of its own), and make rebuilds the top from placement when their content changes.

Floorplan
---------

The outline is an L around the converter pair, which takes the south-east quarter of the bounding box. The ADC pins sit on the west edge of the notch and the DAC pins on its north edge, the STL and 1PPS pins on the west edge and the ring on the north edge. Signals route on met1 to met4, and met5 carries power.

The area follows from the starting utilization of 46%, counted as the standard cells of both levels and the nine SRAMs over the L's area. The eight 512x32 macros take 683.1 x 416.54 um each and the 256x32 macro 479.78 x 397.5 um, 2.467 mm2 in all. With about 0.5 mm2 of standard cells the L needs about 6.45 mm2, and a bounding box of about 3.2 mm x 2.7 mm gives 6.48 mm2. The width holds four 683 um SRAMs on the north edge with a channel of about 300 um for the ring and test pins. The box is recomputed from the synthesized cell area in the implementation chapter.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - north edge
     - the four OFDM delay SRAMs in a row, port-0 edge facing south, ring and test pins in a channel near the middle
   * - west edge, below the north-west SRAM
     - the two composite delay SRAMs, the upper one upright (port 0 facing south) and the lower one flipped (port 0 facing north), across a double channel that holds the registers of both port-0 edges
   * - west edge, middle
     - the STL and 1PPS pins in a window of 350 um
   * - south edge of the west arm
     - two correlator SRAMs, flipped so that port 0 faces north
   * - west edge of the notch, south end
     - the third correlator SRAM, upright over the second across a double channel, port 0 facing south
   * - elbow, north-west of the notch corner
     - exc_canceller, one corner at the notch corner
   * - along the north edge of the notch
     - modulator and DAC port registers, delay-line read pipeline
   * - along the west edge of the notch, north end
     - receive front end and ADC port registers
   * - west arm, middle
     - STL FIFO beside its pins, correlator logic

Every SRAM is upright or flipped (R0, MX, MY or R180). Turned by 90 degrees, an SRAM's met4 pins lie on upright edges, where the router could not reach them cleanly (run signoff-core-1). Channels between macros are at least 60 um wide, and those up to 100 um carry soft placement blockages. The 20 um strips between the SRAMs and the core's edges hold no cells, so that their tracks serve the routes to the SRAMs' corner pins. SRAM read data is registered beside each macro and crosses the arms in pipeline stages whose latency the delay arithmetic absorbs.

Clock structure
---------------

clk_smp enters on the north edge of the notch next to its corner, which is also the centre of the L's bounding box and close to the centre of the clock's sinks. Both levels build its tree the same way, from the sinks up, in the tree stage of the flow.

Every clock gate is split into clones, one beside each cluster of at most six of its registers within 100 um, and each clone drives its registers directly. A gate's registers are spread by the bit-sliced read multiplexers (a history or coefficient entry of the canceller covers about 250 x 200 um), so a single gate needed a tree of two levels below it. The clones are sdlclkp_4 cells and share the gate's clock, enable and scan enable. A clone loads its output with about 30 fF at tt, which keeps the clock-pin slew under 150 ps. Registers that no gate drives are grouped ten at a time within 120 um behind clkbuf_8 leaf buffers, so that they sit as deep in the tree as the registers behind a clone.

Clones, leaf buffers and the SRAM clock pins are then grouped by position, level by level, each group behind a clkbuf_16 at its centre, until the root buffer beside the pin drives few enough of them. Each buffer is then moved, from the root down, to the point of its loads' bounding box nearest to its driver, so that no path turns back at the centre of a group above it. The group sizes and spans per level are:

.. list-table::
   :header-rows: 1

   * - Level
     - exc_canceller
     - exc_core
   * - leaf (free registers)
     - 10 within 120 um, clkbuf_8
     - 10 within 120 um, clkbuf_8
   * - 1
     - 8 within 300 um
     - 10 within 300 um
   * - 2
     - 8 within 600 um
     - 8 within 700 um
   * - 3 and above
     - 8 within 1.2 mm
     - 6 within 1.5 mm
   * - root
     - one clkbuf_16 for up to four
     - clkbuf_16 roots side by side at the pin, two loads each, for up to five

A span is the width plus the height of a group. At the top, a set of sinks that lies on both sides of an SRAM or of the canceller is split at that macro before it is grouped, at every level up to the widest, since a net that joins both sides must be routed round the macro's end. The top's upper levels join groups that lie up to 1.5 mm apart, so that the arm ends, about 2.9 mm from the pin along the routing, are reached in three stages of about 1 mm beside the root. The canceller's pin is taken off the top's tree and driven from the pin through a clkbuf_16 trunk of its own, and the canceller's own root buffer sits at its pin.

The top's tree is then balanced at ss with placement parasitics. Clock wires are estimated with the met3 and met4 capacitance for neighbours 1.5 um away, which extraction gave on the long upper nets that run clear of the macros. Leaf nets whose registers arrive early get buffers between the net and their registers until they lie within 0.35 ns below the latest leaf. The canceller's trunk, or else the buffer that feeds the top's roots, gets buffers until the canceller's registers agree with the top's within 0.12 ns, with the canceller counted by the mean arrival of its routed registers behind its pin. Each SRAM's clock pin gets buffers beside it until it lies within 0.175 ns below the mean of the top's registers, since the SRAM clock pins count in clk_smp's skew. clk_adc, clk_stl and clk_ring get local trees from the tool's builder. clk_adc is delayed at its root towards clk_smp at the registers that pass data between the two clocks, but its crossing registers no further than 2.9 ns at ss.

The estimate sees every net as a straight tree. Upper nets that run round the canceller, whose abstract blocks met1 to met4, or across the SRAMs came out up to twice their length once routed, and nets clear of them lighter than estimated, so the routed tree is balanced once more on its extracted parasitics, in the first two passes of the ECO. The canceller's trunk first gets clkbuf_2 buffers (0.155 to 0.185 ns each at ss), their count rounded to the nearest step, so that its latest register lies about 0.1 ns under the top's latest. Every leaf, and every SRAM clock pin, whose earliest sink then lies more than 0.45 ns under the latest register of either level gets one clkbuf_8 for each 0.25 ns of the shortfall, rounded up, at most three a pass. A clkbuf_16 ahead of a leaf took 0.19 to 0.26 ns at ss once extracted, and the Liberty tables put a clkbuf_8 within 10 ps of it on a leaf of 40 fF at half its area. clk_adc gets clkbuf_16 buffers at its root while the skew at the crossing registers is over 0.45 ns and its latest register stays within 2.95 ns. Where its latest register is already over 2.95 ns, the tree stage's buffers at its root are taken out instead, each counted at its extracted delay, while the crossing skew stays within 0.55 ns. The last one, which drives the root's two branches, is the largest step and goes first unless it would take the crossing skew past 0.55 ns, and an inner one goes in its place then. With the recovered canceller the routed clk_adc registers came out 0.22 to 0.27 ns later than the tree stage's estimate. Apart from those clk_adc buffers, sinks are only delayed, so the insertion is set by the tree, and the trim closes the skew. The settings of each step are given in the implementation flow chapter.

Insertion budget
~~~~~~~~~~~~~~~~

The targets are a skew of 0.6 ns in each domain and between clk_smp and clk_adc at the registers that cross between them, and insertion delays of 3.5 ns on clk_smp and 3.0 ns on the other clocks, measured at each clock pin midway between its early and late arrival. The budget is kept as late arrivals at ss with the 5% derate, so it holds with the derate's 0.15 ns to spare at 3.2 ns.

A clkbuf_16 stage at ss takes about 0.55 ns when it drives 0.15 to 0.3 pF, the wire of about 1 mm to its loads, and 0.38 to 0.45 ns for 0.1 pF within a few hundred micrometres (runs core-cts-9 and canceller-cts-13, placement parasitics). A clone with six registers takes about 0.45 ns. The latest register of each level therefore sits behind the following stages:

.. list-table::
   :header-rows: 1

   * - Part
     - exc_core arm ends
     - exc_canceller behind its pin
   * - pin and root
     - 0.45 ns (port, feed and root)
     - 0.62 ns (root driving four over the block)
   * - upper levels
     - 1.55 ns (three stages of up to 1.5 mm)
     - 1.12 ns (two stages)
   * - local level and clone
     - 0.85 ns
     - 0.86 ns
   * - total
     - about 2.9 ns at placement
     - about 2.6 ns at placement

The canceller's registers at the top follow its pin, which the top's trunk reaches in about 0.7 ns, so both levels meet at about 3.0 to 3.3 ns at ss, and routing adds 0.1 to 0.2 ns. The recovered canceller's registers lie about 0.2 ns later behind its pin than in release 1.1 (2.27 to 2.64 ns at ss), and the top is balanced to them, so the latest clk_smp register lies at 3.329 ns at ss in the build with the receive mends (signoff-core-18), and lay at 3.476 ns in release 1.2 (signoff-core-17). Every clk_smp sink, the SRAM clock pins included, is balanced to lie within 0.55 ns below the latest register of either level (0.45 ns for the top's leaves, and the canceller's own spread of about 0.42 ns under a latest register placed about 0.1 ns under the top's). The release figures per corner are given in the integration notes.

Power
-----

The grid has met1 rails, met4 straps and met5 straps. Each SRAM's met4 supply pins meet met5 in a macro grid. exc_canceller has met1 rails and met4 straps with its supply pins on met4, which the top's met5 crosses. The IR-drop figure counts each SRAM at 3 mW.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - setup
     - ss, 1.60 V, 100 C, 5% OCV, 0.36 ns uncertainty
   * - hold
     - ss, tt (1.80 V, 25 C) and ff (1.95 V, -40 C), 50 ps uncertainty, both modes
   * - hold buffers
     - under 8% of standard-cell area
   * - skew
     - 0.6 ns in each domain and between clk_smp and clk_adc at the registers that cross between them
   * - insertion delay
     - 3.5 ns on clk_smp, 3.0 ns on the other clocks
   * - ADC input
     - data valid 0.5 ns to 8.4 ns after the clk_adc edge at the pin
   * - DAC output
     - DAC setup 4.2 ns and hold 0.6 ns on clk_smp at the pin
   * - STL
     - input and ready delays of 8.8 ns
   * - ring
     - input and output delays of 18 ns
   * - static IR drop
     - 3% per rail, 2% at exc_core and 1% in exc_canceller

The SRAM Liberty views are typical only, so they carry a 10% derate at every corner, and figures that rest on them are estimates. The half-cycle SRAM read path leaves about 6 ns less the macro's read delay and the capture register's setup.

Scan
----

Full scan with 16 chains of about 550 flops each, each chain in one clock domain: eight in exc_canceller, four in the clk_smp part of exc_core, two in clk_stl, one in clk_adc and one in clk_ring. The clock gates are sky130_fd_sc_hd__sdlclkp with their scan enable on scan_en. No chain ends on the first stage of a synchronizer.
