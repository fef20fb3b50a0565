Echo canceller
==============

exc_canceller removes the transmitter's own coupling from the receive samples. It is a complex LMS FIR over the transmit samples with TAPS taps, hardened as its own partition and clocked by clk_smp alone. In every slot of 56 cycles it takes one transmit sample x(n) and one receive sample r(n), estimates the coupling y(n) with the coefficients it holds, returns e(n) = r(n) - y(n) and adapts every coefficient with the error of the slot before. The filter works one tap a cycle, so throughput does not depend on TAPS. TAPS may be set from 32 to 48 and is 32, the value that brings the synthesized design nearest the specification's size (see the specification's Units section). The model of record is model/canceller.py, which is bit-exact with the RTL.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk_smp
     - in
     - 1
     - clock, 83.349 MHz
   * - rst_smp_n
     - in
     - 1
     - active-low reset, asserted asynchronously and released synchronously by exc_core. It clears coefficients, history and control.
   * - slot_start
     - in
     - 1
     - high for one cycle, the cycle before slot cycle 0
   * - tx_i, tx_q
     - in
     - 16 each
     - transmit sample x(n), two's complement, sampled with slot_start
   * - rx_i, rx_q
     - in
     - 16 each
     - receive sample r(n), two's complement, sampled with slot_start
   * - rx_valid
     - in
     - 1
     - r(n) is valid, sampled with slot_start
   * - adapt
     - in
     - 1
     - the pass may update the coefficients, sampled with slot_start
   * - coef_clear
     - in
     - 1
     - the pass writes every coefficient to zero, sampled with slot_start
   * - step
     - in
     - 4
     - step size mu = 2^-step, sampled with slot_start
   * - err_i, err_q
     - out
     - 16 each
     - e(n), two's complement, registered, changes at the start of slot cycle 52 and holds for the rest of the slot
   * - err_valid
     - out
     - 1
     - high in slot cycle 52 when the rx_valid sampled for that pass was 1
   * - test_mode
     - in
     - 1
     - not used, because the clock gates have no separate test pin
   * - scan_en
     - in
     - 1
     - scan enable of every clock gate (SCE)
   * - scan_in
     - in
     - 8
     - scan chain inputs, connected at scan insertion
   * - scan_out
     - out
     - 8
     - scan chain outputs, 0 until scan insertion

Slot cycle k is the clk_smp period that follows the k-th rising edge after the edge that samples slot_start high. A register said to be loaded in cycle k takes its new value at the edge that ends cycle k.

Arithmetic
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
   * - x, r, y, e, mu·e
     - 16 + 16
     - signed, Q1.15
   * - coefficient w_c
     - 24 + 24
     - signed, Q1.23
   * - FIR coefficient a_c = w_c[23:6]
     - 18 + 18
     - signed, Q1.17
   * - FIR product a_c·x
     - 35 + 35
     - full precision
   * - accumulator
     - 40 + 40
     - full precision, never overflows for TAPS up to 48
   * - update product mu·e·conj(x)
     - 33 + 33
     - full precision before the shift by 7

In the formulas below every shift is arithmetic and rounds toward minus infinity, and sat_k clamps a value to the k-bit two's complement range. Complex products are formed from their I and Q parts in the usual way.

::

   y(n)     = sat_16( ( sum_{c=0}^{TAPS-1} a_c * x(n-c) ) >> 17 )
   e(n)     = sat_16( r(n) - y(n) )
   mu_e(n)  = e(n) >> step(n)
   w_c      = sat_24( w_c + ( mu_e(n-1) * conj(x(n-1-c)) ) >> 7 )   for c = 0 .. TAPS-1

The FIR of pass n uses the coefficients as they were before pass n updates them. The history holds x(n) to x(n-TAPS), TAPS+1 entries, because the update of the last tap needs x(n-TAPS). Entries not written since reset read as zero. step(n) is the step sampled with r(n), so it scales the error of its own pass, and that error is applied in the next pass.

A pass updates the coefficients only if every one of these holds:

- adapt was 1 at its slot_start,
- the rx_valid of the previous pass was 1,
- its slot_start came exactly 56 cycles after the previous one.

The first pass after reset therefore never adapts. When coef_clear is 1 at slot_start the pass writes zero into every coefficient, whatever adapt and the previous error are, and its own FIR still uses the old coefficients. err_i and err_q are produced in every pass, valid or not, and err_valid marks the ones made from a valid receive sample.

Schedule
--------

Tap 0 issues in slot cycle 0 and the last tap in slot cycle 47 for every TAPS. Tap c for c of 1 or more issues in cycle k_c = c + 48 - TAPS, so the 48 - TAPS idle cycles fall between tap 0 and tap 1. Each tap then passes these stages.

.. list-table::
   :header-rows: 1

   * - Cycle
     - FIR of tap c
     - Update of w_c
   * - k_c - 2
     -
     - second history port reads x(n-1-c) into its read register
   * - k_c - 1
     -
     - update multiplier, stage one
   * - k_c
     - w_c and x(n-c) through the one-hot read multiplexers into the read registers
     - update product registered
   * - k_c + 1
     - FIR multiplier, stage one
     - w_c + (product >> 7), saturated, written into w_c
   * - k_c + 2
     - FIR product registered
     -
   * - k_c + 3
     - product added into the accumulator
     -

The write of w_c uses the read register that the FIR loaded in cycle k_c, so one read serves both. The events of a slot are these.

.. list-table::
   :header-rows: 1

   * - Slot cycle
     - Event
   * - cycle before 0
     - slot_start high. At its end the inputs are captured, x(n) replaces the oldest history entry and the FIR history select points at it.
   * - 0
     - tap 0 issues
   * - 1
     - w_0 written with the error of the previous pass
   * - 3
     - accumulator loaded with the product of tap 0
   * - 49 - TAPS to 47
     - taps 1 to TAPS-1 issue
   * - 48
     - last coefficient written
   * - 49
     - last product registered
   * - 50
     - accumulator loaded with the sum
   * - 51
     - e(n) loaded into err_i and err_q, err_valid loaded
   * - 52
     - err_i, err_q and err_valid visible, mu_e(n) loaded from err_i and err_q
   * - 53
     - second history port pointed at x(n), for w_0 of the next pass
   * - 54, 55
     - x(n) read and stage one of the update of w_0 for the next pass

The error of pass n reaches its first coefficient, w_0, in cycle 1 of pass n+1 (slot cycle 57), eight cycles after the last product is registered in cycle 49. The loop tolerates at most nine, and an assertion in exc_canceller checks the distance at every update of w_0 in every simulation.

slot_start must come every 56 cycles once the first one has been given. If it does not come in slot cycle 55, the canceller stops at the end of the slot and waits. The next pass then does not adapt, because the update of w_0 was started in slot cycle 54 on the assumption that the next slot follows at once. The history is still written. A slot_start before slot cycle 55 of a running pass is not allowed, and a second assertion reports it. Registers start from any state, so both assertions are checked only from the first clk_smp edge that sees rst_smp_n low.

Structure
---------

The coefficients and the history are held in flops, and every tap's coefficient pair and every history entry has its own clock gate (exc_clock_gate), so no storage flop carries a hold multiplexer. The gate of w_c opens from a one-hot write select, which is the tap select delayed by one cycle and masked by the pass's write enable. The gate of a history entry opens with slot_start at the entry marked by the one-hot write pointer.

Both banks are read through AND-OR multiplexers with one-hot selects. The tap select is a shift register started by slot_start. It is kept as two copies, one for the I coefficients and one for the Q coefficients, so each select bit drives 24 multiplexer inputs. Synthesis is told to keep the copies apart. The two history ports each have a one-hot select of TAPS+1 bits that rotates one entry per tap and holds during the idle cycles. The FIR port is loaded from the write pointer at slot_start, and the update port is loaded in slot cycle 53 with the entry before it.

Each complex multiplier has two stages. Stage one splits the first operand into a signed high part and an unsigned low part (9 + 9 bits for the FIR, 8 + 8 for the update) and registers the eight partial products. Stage two recombines them and forms the real and imaginary sums. The accumulators add one product a cycle and are loaded, not added, in slot cycle 3. Synthesis builds every product from radix-4 Booth partial products and every carry with a Kogge-Stone prefix tree, and maps the logic for area (see Size).

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Reset value
   * - coefficients
     - 48 per tap
     - own gate per tap
     - 0
   * - history
     - 32 per entry, TAPS+1 entries
     - own gate per entry
     - 0
   * - write pointer
     - TAPS+1
     - clk_smp
     - entry 0
   * - FIR and update history selects
     - TAPS+1 each
     - clk_smp
     - none selected
   * - tap selects (two copies) and write select
     - TAPS each
     - clk_smp
     - 0
   * - slot cycle
     - 6
     - clk_smp
     - 56 (idle)
   * - r, rx_valid, coef_clear, write enable, step
     - 39
     - gate opened by slot_start
     - 0
   * - err_i, err_q
     - 32
     - gate opened in slot cycle 51
     - 0
   * - err_valid
     - 1
     - clk_smp
     - 0
   * - mu_e
     - 32
     - gate opened in slot cycle 52
     - not reset
   * - read registers, multiplier stages, accumulators
     - 706
     - clk_smp
     - not reset

The registers that are not reset are loaded before any output depends on them. The accumulators are loaded in cycle 3 of the first pass, and mu_e is used only in a pass that adapts, which needs a complete pass before it.

Verification
------------

model/canceller.py holds the model. Its class Canceller has step(tx, rx, rx_valid, adapt, coef_clear, step), which returns the error and err_valid of one pass, and resync(), which marks a gap in slot_start. Run from the command line, it turns a stimulus file of one slot a line into a vector file.

The unit testbench in tests/unit/canceller drives exc_canceller with vectors from tests/cases/canceller and compares err_i, err_q, err_valid and scan_out with the expected values in every cycle, not only in slot cycle 52. It drives the inputs to unknown outside the slot_start cycle. The vectors are written by tests/unit/canceller/make_cases.py from the model for the TAPS in the RTL, and the test first checks that the committed vectors are still what the generator writes.

.. list-table::
   :header-rows: 1

   * - Case
     - Slots
     - Content
   * - random
     - 400
     - random samples and controls with every step size, invalid receive samples, clears, gaps in slot_start, a reset in slot cycle 55 followed by a slot_start in the first cycle after release, and full-scale passes that saturate coefficients, estimates and errors
   * - converge
     - 1,200
     - echo formed by a fixed 40-tap complex FIR of the transmit signal plus noise of up to 8 LSB, step 3. The mean error power of the last 200 slots must be at least 20 dB below that of the first 200.
   * - wrong_slot
     - 8
     - a reset, seven passes with slot_start every 56 cycles, then a slot_start in slot cycle 30. The case passes only if the first assertion to fail is the slot_start assertion, at that slot_start.
   * - random_start
     - 62
     - registers from a random start (seeds 1, 2 and 3) and from all ones, 40 slot_start pulses at random intervals before the first reset, then passes with a late slot_start and a reset in slot cycle 53 followed by a slot_start in the first cycle after release. No assertion may fail.

The last two cases run in a testbench of their own (schedule_tb), which checks the assertions rather than the outputs. ``make -C tests/unit/canceller`` builds both testbenches with Verilator and runs every case. It ends with CANCELLER UNIT TEST PASS or CANCELLER UNIT TEST FAIL and exits non-zero on failure. At TAPS = 32 it reported:

::

   400 errors compared bit-exactly
   case random: PASS
   error power 1705900884 over the first 200 slots, 11993 over the last 200 (51.5 dB)
   1200 errors compared bit-exactly
   case converge: PASS
   case wrong_slot: PASS (slot_start assertion fired)
   case random_start seed1: PASS
   case random_start seed2: PASS
   case random_start seed3: PASS
   case random_start ones: PASS
   CANCELLER UNIT TEST PASS

On a copy of the RTL without the slot_start assertion, wrong_slot failed. On the RTL as it was before the assertions were qualified by the first reset, random_start failed from every start, with the slot_start or the update assertion firing before the reset.

The same testbench also passed at TAPS = 40, 47 and 48, on copies of the RTL with the default changed and with vectors from ``make_cases.py --taps N``.

``make -C tests/unit/canceller lint`` runs Verilator with -Wall and compiles the testbench with Icarus. Icarus is too slow on the bit-level read multiplexers to run the cases in the time the test allows, so it is used to compile only.

Size
----

The specification's Units section puts the canceller at about half of the 38,000 cells. The RTL is the same in every column below, with TAPS = 32, and only the synthesis recipe changes. Counts are cells before scan, from scripts/cell_groups.py, which gives each logic cell to the registers it drives and counts a cell that drives more than one group as shared (run canceller-synth-area).

.. list-table::
   :header-rows: 1

   * - Group
     - Delay mapping (release 1.1)
     - Area mapping
     - Booth, Kogge-Stone, area mapping (release 1.2)
   * - FIR multiplier, partial products
     - 12,562
     - 6,152
     - 5,315
   * - update multiplier, partial products
     - 8,866
     - 5,540
     - 5,274
   * - FIR multiplier, recombination
     - 1,221
     - 858
     - 969
   * - update multiplier, recombination
     - 1,042
     - 719
     - 841
   * - accumulators
     - 872
     - 663
     - 820
   * - coefficient bank and its write data
     - 1,993
     - 1,893
     - 1,998
   * - coefficient read multiplexers
     - 1,374
     - 1,008
     - 991
   * - history bank
     - 1,056
     - 1,056
     - 1,056
   * - history read multiplexers
     - 2,334
     - 1,329
     - 1,348
   * - error and step
     - 710
     - 566
     - 559
   * - control, clock gates, shared
     - 1,108
     - 1,040
     - 1,021
   * - total
     - 33,138
     - 20,824
     - 20,192
   * - cell area (um2)
     - 233,150
     - 202,838
     - 206,866

The multipliers take 61 to 72% of the cells, and the delay mapping nearly doubled their partial products. The flops (3,603) and clock gates (68) are the same in every column. Mapped for area alone, the carries become chains of maj3 cells of 0.72 to 0.78 ns each at ss, and the placed netlist missed 11.997 ns by 3.6 ns in the FIR recombination and by about 3 ns in both multipliers' partial products (run canceller-place-area-1). Radix-4 Booth partial products halve the rows that the adder trees sum, and a Kogge-Stone tree takes every carry in log2 of the width in levels, so no carry ripples through a chain of maj3 cells any more. Placed with the flow's settings (scan flops, clock gates, 5% OCV and 0.36 ns uncertainty at 11.997 ns, ideal clocks), the worst path at ss was still 0.151 ns short, in the update multiplier's partial products (run canceller-place-area-3). The repairs after the tree, on the routes and in the ECO must close such paths, and the routed block's slack at ss is judged by its sign-off. No register, port or cycle of the schedule changes, so the unit testbench and the model apply as they are, and the equivalence check of the sign-off compares the netlist with the same RTL.

Two other structures were considered and not built, because the size target was met without them. The three-multiplication complex product would need about 20% fewer partial product bits (914 against 1,152 for the FIR, 816 against 1,024 for the update), about 2,000 cells less its pre-adders. In the update multiplier only the pre-adder on the x side would lie on the per-tap path, since mu_e is held for the whole pass. A third multiplier stage would add about 100 flops to each multiplier. In the FIR multiplier it would move e(n) to slot cycle 53 unless the taps issued a cycle earlier, and in the update multiplier the update port would have to read each history entry a cycle earlier to keep the write of w_0 in slot cycle 1.

A trial synthesis with the flow's recipe, on copies of the RTL with the TAPS default changed, gave:

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
   * - 32
     - 20,192
     - 3,603
     - 68
     - 206,866
   * - 40
     - 21,761
     - 4,291
     - 84
     - 226,944
   * - 48
     - 23,141
     - 4,979
     - 100
     - 247,589

A tap costs 172 to 196 cells, and the two multipliers take about 12,400 cells at any TAPS. Every TAPS from 32 to 48 is above the specified share of about 19,000 cells, so TAPS = 32, the lowest value allowed, stays in the RTL. By that slope the canceller would still lie within 20,900 cells up to TAPS = 35.
