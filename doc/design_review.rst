Design review
=============

The plan was reviewed against the requirements before design work began, by reading concrete cases through it step by step. Each fault below was shown with a failing case. The tables keep the case, its severity, the fix now in the specification or the flow, and the test or run that covers it. Bench runs are named by their plusarg (test=NAME), unit tests by their folder under tests/unit and their case, and layout runs by their name in the run table. A second reading of the plan and the requirements, done after the first, added the cases S1 to S6, and one finding came from layout.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The frame counter started on whichever clk_smp edge released the reset, so a one-cycle load strobe to the clk_adc front end was caught after one reset and missed after the next.
     - Frame cycle 0 starts on a clk_smp edge that coincides with a clk_adc edge, found from a clk_adc toggle register over the timed path.
     - test=latency (rst_smp_n released on both clk_adc phases, identical DAC samples and ERROR_POWER), and the bench's DAC monitor in every run (frame start on a clk_adc edge)
   * - R2
     - medium
     - rst_adc_n alone restarted the fs/4 mix and the decimation counters on an arbitrary edge, so the mix phase could move by two and negate the echo.
     - The mix and decimation counters reload from a slot strobe of the frame sequencer.
     - test=reset_adc (ERROR_POWER after the reset equal to the model), receive unit test front (rst_adc_n at an arbitrary edge)
   * - R3
     - high
     - With the pass starting at slot cycle 48-TAPS the error reached the first coefficient 56-TAPS cycles after the last product, 24 at TAPS = 32, against a limit of nine.
     - Tap 0 always issues at slot cycle 0 and the last tap at 47, with the idle cycles after tap 0. w_0 is written 8 cycles after the last product for every TAPS.
     - the assertion in exc_canceller, checked in every bench run after the first reset, test=canceller, and canceller unit test cases random and converge against the model
   * - R4
     - medium
     - Two composite samples shared one write every second frame but reached the DAC 112 cycles apart, so every second sample missed the exact latency.
     - Each composite and correlator sample is written in its own frame as a half-word write.
     - test=latency (composite steps on even and odd frames at delays 16, 300, 2047 and 1000)
   * - R5
     - medium
     - Ring frames A, B, C sent back to back: B was refused, C served, and the repeated B landed after C.
     - One frame in flight. A refused frame has no effect, and firmware sends the next frame for the node only after the previous one has returned.
     - test=ring, control unit test ring (gaps of 7 to 17 cycles)
   * - R6
     - high
     - With a forwarding latency of 8 ring cycles the header left before the write had crossed into clk_smp, so an acknowledged write could be lost to a clk_smp reset.
     - Forwarding latency of 16 ring cycles, and the acknowledge bit is set only from the completion returned by clk_smp.
     - test=reset_smp (reset swept over a write frame), control unit test ring (rst_smp_n sweep)
   * - R7
     - high
     - rst_smp_n alone cleared only the FIFO's read pointer, so the write side kept stl_ready high and the read side replayed words after the reset.
     - The FIFO is reset as one unit, each side's reset synchronized into the other, and stl_ready is low until both sides are released.
     - test=reset_smp, test=reset_stl, control unit test stl_fifo (90 resets in mid-traffic)
   * - R8
     - high
     - After a reset with a delay of 2,000 the lines read words never written since the reset, which are unknown in simulation and stale on air.
     - The output is muted, and adaptation held, until the line has been written for more frames than the delay plus its pipeline.
     - four-state simulation (make test-four-state, no control output unknown after reset) and test=latency (mute after reset and after raising the delay)
   * - R9
     - high
     - The 48-way read and the first multiplier stage in one cycle took about 13 ns at ss against 10.6 ns available.
     - The read is registered on its own, the multiplier has two full cycles, and the tap select is one-hot and replicated per bit slice.
     - run canceller-place-g (placed, WNS -0.065 ns at ss with scan flops, clock gates, OCV and uncertainty) and run signoff-canceller-2 (routed and extracted, setup +0.749 ns at ss)
   * - R10
     - high
     - The west edge held too many SRAMs to leave room for the 69 STL and 1PPS pins.
     - Two correlator SRAMs move to the south edge and the third beside the notch's west edge, which leaves a window of about 300 um on the west edge for the STL and 1PPS pins and the FIFO beside them.
     - run core-place-a with its picture, and the floorplan check's macro and pin_sides items on the placed top (make floorplan-check)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - After a lag change from 2,048 to 1,024 a running correlation sum subtracts products that were never added, and keeps an offset for ever. After rst_smp_n the first subtractions use history from before the reset.
     - The sum is cleared after a reset or a lag change. Products are added once the history since reset covers the lag, subtraction starts 112 samples later, and the peak search waits until the sum is full.
     - test=latency (lag change from 2,048 to 1,024), receive unit test corr
   * - S2
     - medium
     - Latency defined at the first DAC strobe that carries a sample is 11.5 samples shorter than the latency of the interpolator's centre tap, which sets the signal's delay.
     - Latency is defined at the centre tap, and the read address and DAC strobe phase absorb the interpolator's group delay.
     - test=latency (peak of an impulse response)
   * - S3
     - high
     - With the mute applied only once after reset, raising the delay from 20 to 2,000 after the mute has ended transmits words never written since the reset.
     - The mute is evaluated every frame against the current delay.
     - test=latency (delay raised from 16 to 300 and 2,047 after the first mute ended)
   * - S4
     - high
     - After rst_ring_n, with other nodes' frames streaming back to back, the node takes a data byte as a header and can perform a write that nobody sent.
     - Frames are separated by at least one idle cycle, and after its reset the node parses nothing until it has seen ring_in_valid low.
     - test=reset_ring
   * - S5
     - high
     - A foreign reset applied asynchronously makes stl_ready fall at an arbitrary time for a running STL receiver, and rst_adc_n can clear the receive register while clk_smp captures it.
     - A foreign reset is synchronized and applied as a synchronous clear. The receive data register has no reset and is qualified by a synchronized valid flag.
     - test=reset_smp and test=reset_adc
   * - S6
     - high
     - A write request pending while clk_smp is in reset is performed after the release, after its header has left without acknowledge.
     - The clk_smp side ignores the request line after its reset until it has seen it idle, and the ring node withdraws an uncompleted request when the header leaves.
     - test=reset_smp (reset swept over the write frame)

Found in layout
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - Turning u_delay_fm0 and fm1 (R90) and u_corr_hist2 (R270) by 90 degrees put their met4 pins on upright edges, where the router reaches them only with wrong-way met4. It left about 700 markers and 3 shorts there (run signoff-core-1).
     - Every SRAM is upright or flipped (R0, MX, MY or R180), with each port-0 edge facing the logic that drives it.
     - the floorplan check's macro item, which fails an SRAM turned by 90 degrees, and the next whole sign-off run of exc_core, signoff-core-2

Review of the clock structure
-----------------------------

The clock trees were rebuilt for release 1.1, which changed the clocking chapter of the specification. The plan for that change was read against the requirements first (C1 to C3). The changed chapter was then read by a reviewer who had no part in it, with the requirements and the chapter only (D1 to D7). The trim of the routed tree in the ECO changed the chapter again, and it was read the same way by another reviewer with the requirements and the chapter only (E1 to E10). Figures marked as estimates are the reviewers' own.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - Clones of a spread gated group with ten registers each need about 210 to 240 um of wire (49 to 54 fF at tt), and an sdlclkp_4 then gives 159 to 169 ps of clock-pin slew at tt against 150 ps.
     - Clones hold at most six registers within a span of 100 um (about 30 fF at tt).
     - clock-pin slew at tt in signoff-canceller-11 and signoff-core-9, and the clone loads in the run record Clock trees to the insertion budget
   * - C2
     - high
     - Four levels above the gates in 1.2 ns were below what release 1.0's three levels took (1.49 ns), and with about 600 leaf pins the canceller would land at 2.7 to 3.0 ns behind the top's pin.
     - The canceller's tree is grown from its sinks up with a root at its pin and no delay buffers, and is budgeted at about 2.6 ns behind its pin at placement.
     - clock_report of exc_canceller at ss, routed, and its latest path stage by stage (run record Clock trees to the insertion budget)
   * - C3
     - medium
     - The arm-end total used a 0.2 ns root and no derate. A loaded root takes 0.30 to 0.44 ns, and with 0.7 mm stages and the 5% derate the arm ends reach 3.58 to 3.99 ns.
     - The budget is kept as late arrivals with the derate. The root's loads are shared two to a buffer, and the upper levels join groups up to 1.5 mm apart.
     - clock_report of exc_core at ss on the routed database, and the stage-by-stage path of its latest register
   * - D1
     - high
     - A clk_smp register that captures clk_adc data at the latest clk_smp arrival (3.5 ns routed) against clk_adc capped at 2.85 ns would see 0.7 ns of crossing skew.
     - The crossing registers are all in exc_core beside the ADC pins (35 of each clock in release 1.0), not in the canceller, and the skew is measured at them without the derate. The cap was lowered to 2.7 ns, at the crossing registers' mean, after the tree stage's repair left the latest clk_adc register 0.14 ns above it.
     - the crossing table of clock_report for exc_core at ss, tt and ff
   * - D2
     - medium
     - With clk_adc's tree at up to 2.85 ns at ss, the ADC input hold (data may change 0.5 ns after the edge at the pin) fails by about 2.2 ns at ss without delay on adc_data.
     - The tree stage and the routing stage repair hold at every corner, and the delay cells on adc_data follow the insertion; the lower insertion needs less delay than release 1.0.
     - the port items of the sign-off timing check (adc_data hold at ss, tt and ff) in signoff-core-9
   * - D3
     - medium
     - The canceller's latest register at the top reaches 0.7 + 0.62 + 1.12 + 0.86 = 3.30 ns at placement and 3.4 to 3.5 ns routed, if the chapter's figures are midpoints.
     - The chapter states that its figures are late arrivals with the derate, so the midpoint is about 5% lower.
     - clock_report of exc_core at ss (latest register, midpoint) in signoff-core-9
   * - D4
     - medium
     - About 1,050 clones in the canceller add about 17,000 um2 and raise the banks' clock power from about 0.6 to 5.5 mW at tt (estimates), in neither the power nor the IR-drop budget.
     - The clone count is taken from the tree stage (718 in the canceller), and power and IR drop are measured with the clones in place.
     - the power and IR items of signoff-canceller-11 and signoff-core-9, and ir_share
   * - D5
     - medium
     - An SRAM clock pin held 0.175 ns below the mean of the top's registers may sit 0.545 ns below the latest clk_smp sink at placement and 0.645 ns after routing.
     - No change: the SRAM clock pins are counted in clk_smp's skew by clock_report on the routed database, and a miss there fails the check.
     - the macro columns of clock_report for exc_core at ss, tt and ff
   * - D6
     - low
     - The canceller's trunk shares only the port with the top's tree, so a path across the boundary sees the 5% derate on about 3.2 ns on each side and could fail hold by about 0.33 ns at ss.
     - Hold across the boundary is repaired at the top against the canceller's views, and the hold cells count in the top's share.
     - flat_timing hold at ss, tt and ff in both modes, and hold_area for exc_core
   * - D7
     - low
     - Chains ordered by placement cross clones on most links in the banks, and with leaves up to 0.35 ns apart shift hold could fail by about 0.07 ns at ff.
     - Hold is repaired in shift mode at every corner in the tree stage and after routing.
     - shift-mode hold at ff in signoff-canceller-11 and signoff-core-9, and the scan shift simulation
   * - E1
     - high
     - The canceller's latest register reaches 3.30 ns at placement by the chapter's figures and 3.40 to 3.50 ns routed, and the trim only delays, so insertion could pass 3.5 ns with nothing in the ECO to check it.
     - No change to the structure. The trim never moves the latest register, and clock_report fails any clock over its insertion limit on the routed database. In the build at f8f04f2 the latest clk_smp register lies at 3.388 ns at ss, the canceller's at 2.493 ns behind its pin.
     - clock_report of both levels at ss, tt and ff, run signoff-core-11 and the release run
   * - E2
     - high
     - A clk_smp crossing register at 3.50 ns against clk_adc capped at 2.95 ns, less its own spread, gives 0.65 to 0.70 ns of crossing skew.
     - The trim measures the crossing skew itself, on the extracted routes, and delays clk_adc at its root while the skew is over 0.45 ns. The 35 clk_smp crossing registers lie beside the ADC pins, near the root, and came out at 2.943 to 3.231 ns against clk_adc's 2.886 to 2.934 ns (0.345 ns).
     - the crossing table of clock_report for exc_core at ss, tt and ff
   * - E3
     - medium
     - With one clkbuf_16 per 0.25 ns a shortfall of 0.20 ns gets no buffer, and with the chapter's 0.38 to 0.45 ns a stage, two buffers take a leaf at L minus 0.72 ns past the latest.
     - The count is rounded up, now stated. Ahead of a leaf of ten registers a clkbuf_16 took 0.19 to 0.26 ns at ss once extracted, not 0.38 to 0.45 ns (that figure is for a stage driving 0.1 pF). The trim's cells are in the power and IR-drop figures.
     - clk_smp skew in clock_report, and the power and IR items of the top's sign-off
   * - E4
     - medium
     - The trim measures from the latest register, so an SRAM clock pin 0.2 ns later than it would leave a leaf 0.65 ns away.
     - No change in this release. clock_report counts the SRAM clock pins in clk_smp's skew, and they came out at 3.014 to 3.321 ns against registers up to 3.388 ns. Taking the latest sink with the SRAM pins as the trim's reference is left open.
     - the macro columns of clock_report for exc_core
   * - E5
     - medium
     - The canceller's latest placed 0.1 ns under the top's and a band of 0.45 ns give 0.55 ns of flat skew, where the chapter stated 0.5 ns.
     - The chapter now states 0.55 ns. The canceller's own spread is measured at 0.411 ns at ss by its clock_report.
     - clock_report of both levels
   * - E6
     - medium
     - The canceller's trunk is only delayed, so a late canceller cannot be brought back, and a clkbuf_2 partway along the trunk would drive 0.5 mm of wire.
     - When the canceller is the later level the latest register is the canceller's and the top's leaves are delayed to it instead. The clkbuf_2 buffers sit beside the trunk's clkbuf_16 and drive only its input.
     - clock_report of exc_core (canceller registers inside the clk_smp figures)
   * - E7
     - medium
     - The canceller's port budgets are counted against its pin and need the registers' arrival at each corner (about 2.6 ns at ss and 1.1 ns at ff).
     - The budgets are taken per corner against the mean register arrival of that corner, and flat timing checks the boundary paths with both levels' parasitics.
     - flat_timing in func and shift at ss, tt and ff
   * - E8
     - low
     - clk_adc at up to 2.95 ns asks for about 2.65 ns of hold delay on each ADC input bit at ss.
     - Hold is repaired at every corner, the ADC inputs included, and the repair cells are counted against the 8% limit.
     - adc_data hold in the top's sign-off, hold_area for exc_core
   * - E9
     - medium
     - A chain link from a clk_ring or clk_stl flop into a clk_smp flop would see 2 ns of insertion difference in shift.
     - No chain crosses a clock: chains 0 to 11 are on clk_smp, 12 and 13 on clk_stl, 14 on clk_adc and 15 on clk_ring.
     - make scan-shift, and shift hold in both levels' sign-off
   * - E10
     - low
     - Hold cells placed before the trim stay on paths that no longer need them, and nothing checks the tree after the last pass.
     - Passes 3 and 4 repair hold on extractions that include the trim. Hold cells from before the trim stay and are counted, and clock_report checks the final tree at every corner.
     - hold_area for exc_core, clock_report

Review of the area recovery
---------------------------

Release 1.2 changed the canceller's synthesis recipe, which changed the Size section of the canceller chapter, one sentence of its Structure section and the specification's Units section. Those texts were read by a reviewer who had no part in them, with the requirements and the changed chapters only (R1 to R9).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - high
     - The Size section said the area mapping leaves only short paths and that the target was met, while its own placed run was 0.151 ns short at ss.
     - The section now states the placed miss and where it is, and that the repairs after the tree and on the routes must close it. The routed block's slack comes from its sign-off.
     - canceller-place-area-3, signoff-canceller-19 (the release 1.2 run)
   * - R2
     - medium
     - The requirements count about 38,000 cells as placed, but the size was judged on synthesized counts before scan, with 824 cells of margin for the tree, scan, hold and repair.
     - The synthesized counts are judged against 10% of the estimate, and the placed counts of both levels and the sign-off size check's count are given beside them in the README. The placed count stays in the pending list while it is above the estimate.
     - runs/release-1.2.rst (cells per level synthesized and placed, signoff-canceller-19 and signoff-core-17), signoff/pending
   * - R3
     - medium
     - The reason given against a third multiplier stage was wrong: the update loop need not grow, because mu_e is ready two cycles before the update multiplier uses it, and a third FIR stage would move e(n) to slot cycle 53.
     - The section now gives the cost of a third stage per multiplier (about 100 flops, the e(n) cycle for the FIR, an earlier history read for the update) and says it was not built because the size target was met without it.
     - none, not built
   * - R4
     - low
     - The three-multiplication product saves about 20% of the partial product bits, not a quarter, and only one of its pre-adders lies on the per-tap path of the update multiplier.
     - Corrected in the Size section.
     - none, not built
   * - R5
     - low
     - The shares and costs in the text did not match the tables (71.5% for the delay mapping, 12,399 cells for the multipliers, 172 to 196 cells a tap).
     - Corrected to 61 to 72%, about 12,400 cells and 172 to 196 cells a tap.
     - canceller-synth-area
   * - R6
     - low
     - Every TAPS from 32 to 48 is above the 19,000 share, so the trial cannot pick a value nearest the share, and up to TAPS = 35 would still meet 20,900.
     - The sections now say that TAPS = 32 is kept as the lowest value allowed, and give TAPS = 35 as the largest within 20,900 by the measured slope.
     - the trial synthesis at TAPS = 32, 40 and 48 (canceller chapter, Size)
   * - R7
     - low
     - The Units table still called the canceller a 48-tap FIR.
     - Now a complex LMS FIR of TAPS taps (32).
     - none, text only
   * - R8
     - low
     - "Every row" in the Size section meant every column of the table.
     - Corrected.
     - none, text only
   * - R9
     - low
     - The schedule said the accumulator holds the sum in slot cycle 50, but the last product is added in cycle 50, so the accumulator holds the sum in cycle 51.
     - The row now says that the accumulator is loaded with the sum in cycle 50.
     - the canceller unit test, which compares err_i and err_q in every cycle

Review of the top's clock revision in release 1.2
-------------------------------------------------

The top's tree and its trim changed for release 1.2 (sink groups split at the macros, late clk_adc root buffers taken out in the ECO), which changed the clocking chapter of the specification. The changed Clock structure section was read by a reviewer who had no part in it, with the requirements and that section only (F1 to F4). Figures marked as estimates are the reviewer's own.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - F1
     - high
     - The removal of clk_adc root buffers stops when the crossing skew would pass 0.55 ns. With a clk_smp crossing register at 3.45 ns and a last buffer of 0.25 ns (estimate), the buffer stays and clk_adc's latest register stays over 3.0 ns, although removing it would have met both limits (skew 0.58 ns).
     - No change in this release. The two limits can conflict. The trim then keeps the crossing skew within 0.55 ns and leaves clk_adc's insertion over its limit, and clock_report fails that miss on the routed database. The crossing registers of clk_smp lie beside the ADC pins, near the root: 3.071 to 3.225 ns at ss against the top's latest of 3.476 ns, and one buffer of 0.21 ns came out with clk_adc's latest at 2.958 ns and the skew at 0.338 ns. The case then occurred in the build with the receive mends (run core-receive-mends-1: a last buffer of 0.329 ns, clk_adc's latest at 3.103 ns), and since then the trim takes out an inner buffer when the last would pass 0.55 ns (one of 0.218 ns in core-receive-mends-2, clk_adc's latest 2.865 ns, crossing skew 0.519 ns at ss).
     - clock_report of exc_core at ss, tt and ff (signoff-core-16 and signoff-core-17, the release 1.2 run)
   * - F2
     - high
     - With a clk_smp crossing register at the top's latest (3.476 ns) and clk_adc's crossing registers spread by 0.15 ns (estimate) under its 2.95 ns cap, the crossing skew would be about 0.64 ns, and no rule could close it, since clk_smp sinks are only delayed.
     - No change in this release, for the reason in F1. The crossing registers of both clocks spread by 0.154 and 0.045 ns at ss in the build, and their skew was 0.338 ns.
     - clock_report of exc_core, crossing rows
   * - F3
     - medium
     - With the split at every level up to the widest, sinks on opposite sides of more macros than the root can drive would each stay alone at the widest level, and the grouping towards the root would never end.
     - A level whose sinks come out one to a group is grouped by distance alone (flow/exc_core.clock_trunks.tcl). In the build the levels went from 654 to 112, 27, 8 and 5 sinks, so the fallback was not used.
     - the top's tree stage log
   * - F4
     - low
     - A clkbuf_2 of 0.25 ns (estimate) on the canceller's trunk would take its latest register past the top's latest, while the chapter says that sinks are only delayed and the tree sets the insertion.
     - The count of clkbuf_2 cells (0.155 to 0.185 ns each at ss) is rounded to the nearest step towards a latest register 0.1 ns under the top's, so the estimate leaves it within half a step of that aim. Several steps of the slowest kind could still take it past the top's latest, which clock_report would show. The chapter now gives the step. In the build one clkbuf_2 went in, and the canceller's registers came out at 2.965 to 3.341 ns against the top's 3.466 ns after the first pass.
     - clock_report of both levels
