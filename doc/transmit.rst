Transmit path
=============

The transmit path takes one studio word per frame from the STL FIFO, writes its composite and OFDM samples into the delay lines, reads each line at its programmed delay, modulates the FM carrier, adds the OFDM signal and interpolates 2x to the DAC. Three units in the clk_smp domain carry it: the frame sequencer exc_frame, the delay lines exc_delay with six SRAMs, and the modulator exc_mod with its submodules exc_cordic, exc_halfband and exc_multiplier. The frame sequencer also serves every other unit. The reference model is model/transmit.py, which is bit-exact with the RTL frame by frame.

Throughout this chapter, edge n is the clk_smp rising edge that starts frame cycle n, and a register that loads at edge n holds its new value during frame cycle n. Frame 0 is the first frame after rst_smp_n.

Frame sequencer
---------------

exc_frame counts frame cycles 0 to 111. A toggle register in the clk_adc domain, reset by the synchronized rst_adc_n, inverts on every clk_adc rising edge. clk_smp samples it on every edge. An edge that coincides with a clk_adc edge still sees the old value, so the sample changes only on the clk_smp edges between clk_adc edges, and a change seen in one cycle marks the next clk_smp edge as one that coincides with a clk_adc rising edge. This clk_adc to clk_smp path is a timed synchronous path, not a synchronizer.

After the synchronized rst_smp_n is released, the sequencer waits until it holds two samples of the toggle and then starts frame cycle 0 on the next edge that coincides with a clk_adc rising edge. That is the third or the fourth clk_smp edge after the release, depending on the clk_adc phase, and every even frame cycle therefore starts on a clk_adc rising edge after any reset. The sequencer runs from then on until rst_smp_n, whatever rst_adc_n does later. If clk_adc is stopped or rst_adc_n is asserted when rst_smp_n is released, frame cycle 0 starts on the second clk_adc rising edge after clk_adc runs with its synchronized reset released, which is the fourth rising edge after rst_adc_n is released.

.. list-table::
   :header-rows: 1

   * - Output
     - Width
     - Meaning
   * - frame_cycle
     - 7
     - frame cycle, 0 to 111, registered; 0 until the first frame
   * - frame_start
     - 1
     - high in frame cycle 0 of every frame
   * - frame_run
     - 1
     - high from frame cycle 0 of frame 0 on
   * - cycle_count
     - 32
     - 0 in frame cycle 0 of frame 0, then one more every cycle, wrapping
   * - rx_phase
     - 1
     - high in frame cycles 40, 41, 96 and 97

Units decode frame_cycle in their own registers. A decode of frame cycle 0 must use frame_start, because frame_cycle is also 0 before the first frame.

rx_phase goes to the receive front end over a timed clk_smp to clk_adc path. It rises at edge 40 (96), which coincides with a clk_adc edge that still samples it low, and falls at edge 42 (98). The only clk_adc edges that sample it high are therefore those at edges 42 and 98, once per slot and at the same frame cycle after a reset of either domain.

Delay lines
-----------

exc_delay writes one composite and one OFDM sample per frame and reads each line once per frame. Each line holds 2,048 samples.

.. list-table::
   :header-rows: 1

   * - Line
     - Instances
     - Sample s is stored in
   * - OFDM
     - u_delay_ofdm0 to u_delay_ofdm3
     - instance s[10:9], word s[8:0], I in bits 31:16 and Q in bits 15:0
   * - composite
     - u_delay_fm0, u_delay_fm1
     - instance s[10], word s[9:1], bits 15:0 for even s and 31:16 for odd s

The sample taken in frame f has index f modulo 2,048. A composite sample is written alone with write_mask 0011 or 1100, so the two samples of a word are written in their own frames.

The FIFO shows its head word while fifo_empty is low. A head register beside the FIFO samples fifo_data and fifo_empty every cycle, so the word seen in frame cycle 111 crosses to the six macros in a cycle of its own. The word is taken (fifo_pop high in frame cycle 0) when fifo_empty was low in frame cycle 111 and is still low in frame cycle 0. Otherwise the frame writes zeros and UNDERFLOW_COUNT advances, and a word that first shows in frame cycle 0 stays in the FIFO for the next frame. The FIFO shows a word about four clk_smp cycles after the clk_stl edge that transferred it, so a word transferred 8 cycles before frame cycle 0 is taken, as the interface chapter requires.

Every macro has its address, write data, chip select, write enable and mask in registers beside it, and a capture register for its read data. Read data appears after the falling edge of the cycle in which the macro samples the read, so the capture register loads at the next rising edge over a half-cycle path and must stay beside the macro. Two further stages carry the data toward the converter corner, where the modulator sits.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - head register holds the word of frame cycle 111
   * - during cycle 0
     - fifo_pop is high if the word is taken
   * - 1
     - write request registered beside the macros (zeros if the FIFO was empty); write pointer, written count and UNDERFLOW_COUNT advance; DELAY_FM and DELAY_OFDM are latched for the frame
   * - 2
     - the macros sample the write; read pointers and mute flags (fm_muted, ofdm_muted) update
   * - 3
     - read request registered beside the macros
   * - 4
     - the macros sample the read
   * - 5
     - read data captured beside the macros
   * - 6
     - OFDM word and composite half selected and registered
   * - 7
     - read_fm, read_ofdm_i and read_ofdm_q loaded and held until edge 7 of the next frame

The write edge of the sample taken in frame k is edge 2 of frame k, the same frame cycle as the even DAC strobe, so the latency rule of the interface chapter measures exactly DELAY times 112 cycles from that edge.

The delays that apply to frame f are the values of delay_fm and delay_ofdm in frame cycle 0 of frame f. In frame f each line reads sample

.. math::

   s = f - D + 13 \pmod{2048}

where D is the line's delay. The write pointer holds f + 1 after edge 1, so the RTL forms the read pointer as the write pointer minus D plus 12.

Mute rule
~~~~~~~~~

The written count W is the number of frames written since rst_smp_n, including the current one and saturating at 4,095, so W = min(f + 1, 4095) in frame f. A line is muted in frame f when W ≤ D + 16 for its own D. The flags reset to 1 (muted) and update at edge 2, and STATUS shows them as they are. While the composite line is muted its sample enters the phase accumulator as zero. While either line is muted, or tx_enable was 0 in frame cycle 0, the interpolator input computed in that frame is zero.

The rule never lets a word that was not written since the reset reach the modulator. An unmuted line has f ≥ D + 16, so it reads sample f − D + 13 ≥ 29, which was written in frame f − D + 13 of the same reset. Once W has saturated, every one of the 2,048 words has been written. Words left from before a reset, or never written, are still read while the line is muted, and in four-state simulation they read as unknown, but the composite is replaced by zero before the phase accumulator and the interpolator input by zero before the history.

With both delays constant since the reset, the first input that can be non-zero is computed in frame max(D_FM, D_OFDM) + 16. It reaches the odd DAC samples from frame max + 17 and is the centre tap of the even sample in frame max + 29.

Minimum and maximum delay
~~~~~~~~~~~~~~~~~~~~~~~~~

The sample read in frame f is the input computed in frame f, which becomes the centre tap 13 frames later (see Interpolator). The read constant 13 is therefore 12 frames of interpolator look-ahead plus the frame in which the input is computed. The macro writes sample f at edge 2 and reads at edge 4, so a sample can be read in the frame in which it is written, and the pipeline alone allows D ≥ 13. The interface minimum of 16 leaves three frames of margin. At the other end, sample s is overwritten in frame s + 2,048, so D − 13 ≤ 2,047 must hold. This allows 2,060, and the 11-bit registers stop at 2,047.

A delay change at a frame boundary moves the read to the new position at once, and the mute rule is evaluated with the new delay in the same frame. The input read in frame f is the centre tap in frame f + 13, so the even DAC sample of frame F follows the delay that applied in frame F − 13, and the odd samples mix inputs read at the old and the new delay until the history has turned over.

Modulator arithmetic
--------------------

All values are two's complement unless named unsigned. x >>> n is an arithmetic right shift, which rounds toward minus infinity.

Phase accumulator
~~~~~~~~~~~~~~~~~

The phase φ is 32 bits, in units of 2^-32 turn, and resets to 0. Once a frame it takes

.. math::

   \varphi \leftarrow (\varphi + \mathrm{DEVIATION} \cdot c) \bmod 2^{32}

where DEVIATION is unsigned and c is the composite sample read in that frame (zero while the composite line is muted). The product is exact (33 bits).

CORDIC
~~~~~~

exc_cordic runs 16 rotation stages, one per cycle, on 18-bit x and y and a 19-bit angle z in units of 2^-20 turn. The quadrant φ[31:30] selects the start vector exactly: (L, 0), (0, L), (−L, 0) or (0, −L), with L = FM_LEVEL taken as unsigned. The angle starts at z = φ[29:12], between 0 and a quarter turn. Stage i (0 to 15) computes

- if z ≥ 0: x ← x − (y >>> i), y ← y + (x >>> i), z ← z − a_i
- otherwise: x ← x + (y >>> i), y ← y − (x >>> i), z ← z + a_i

with a_i = round(2^20 · atan(2^-i) / 2π):

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - a_i
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

The result is (x, y) ≈ K·L·(cos φ, sin φ) with the gain of 16 stages

.. math::

   K = \prod_{i=0}^{15} \sqrt{1 + 2^{-2i}} = 1.6467602579

so the magnitudes of x and y stay within K·65,535 = 107,921 plus a few steps of truncation, inside 18 bits for every FM_LEVEL. The model checks that range in every stage. The residual angle after the last stage is below a_15, about 3·10^-5 rad.

Interpolator input
~~~~~~~~~~~~~~~~~~

The OFDM parts are o_I = (INJECTION · I) >>> 15 and o_Q = (INJECTION · Q) >>> 15, 18 bits each, with INJECTION unsigned. The interpolator input is

.. math::

   v_I = \mathrm{sat}_{16}((x + o_I) >>> 1), \quad v_Q = \mathrm{sat}_{16}((y + o_Q) >>> 1)

where sat_16 limits to −32,768 and 32,767, or zero under the mute rule. The carrier amplitude is therefore K/2 = 0.8233801289 times FM_LEVEL in DAC steps (13,491 at the reset value 0x4000), and the OFDM gain is INJECTION / 65,536.

Interpolator
~~~~~~~~~~~~

The 2x interpolator is a 47-tap halfband filter. Its centre tap is one half, the other even-offset taps are zero, and the factor 2 of the interpolation is folded into the coefficients. The history holds the last 24 inputs, r_0 (oldest) to r_23 (newest). The DAC sample in frame cycle 2 is the centre tap input r_11, unchanged. The sample in frame cycle 58 lies halfway between r_11 and r_12:

.. math::

   y_{odd} = \mathrm{sat}_{16}\left(\left(2^{14} + \sum_{k=0}^{23} g_k r_k\right) >>> 15\right)

with a 33-bit accumulator and g_k = g_{23-k}:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - g_k
     - −2
     - 14
     - −45
     - 111
     - −232
     - 437
     - −766
     - 1279
     - −2091
     - 3489
     - −6523
     - 20713

The odd-offset taps of the 47-tap prototype 0.5·sinc(n/2) are weighted by a Kaiser window with β = 8, scaled to sum to one half, doubled and rounded to units of 2^-15. They sum to exactly 32,768, so DC passes at unit gain in both phases. The sum of the magnitudes of g_k is 71,404, which sets the accumulator width. The quantized filter has 0.00064 dB of passband ripple up to 0.27 of the input rate (±200 kHz) and at least 87.9 dB of attenuation from 0.73 of the input rate, where the first image lies (``python3 model/transmit.py filter``).

A new input enters the history once a frame, so the input computed in frame f is r_23 in frame f + 1 and r_11, the centre tap, in frame f + 13. With the read constant of the delay lines this makes the even sample of frame f + D carry the sample taken in frame f at its centre tap.

Modulator schedule
------------------

One multiplier (exc_multiplier, 16 by 17 bits, radix-4 Booth with a carry-save tree, two pipeline stages) serves the 48 tap products and the three products of the new input. Its operand registers load at edge n and the product register at edge n + 2. The history is a bank of 24 registers on its own clock gate. Every step rotates it by one entry toward the head r_0, so the multiplier always reads the head and 24 steps restore the order. An insert step replaces the oldest entry with the new input instead.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 2
     - dac_i, dac_q take r_11 and dac_strobe rises
   * - 3 to 26
     - operands r_k (I) and g_k, k = 0 to 23, history rotates
   * - 27 to 50
     - operands r_k (Q) and g_k, history rotates
   * - 6 to 53
     - products accumulate, starting from 2^14 at edges 6 and 30
   * - 30
     - I sum saturated and held
   * - 51
     - operands DEVIATION and the composite sample (zero if muted)
   * - 52, 53
     - operands INJECTION and OFDM I, then Q
   * - 54
     - phase accumulator updates
   * - 55
     - CORDIC start vector and angle load; o_I loads
   * - 56
     - o_Q loads
   * - 56 to 71
     - CORDIC stages 0 to 15
   * - 58
     - dac_i takes the held I sum, dac_q the saturated Q sum, dac_strobe rises
   * - 72
     - new input formed and inserted into the history

DEVIATION is used in frame cycle 50, INJECTION in cycles 51 and 52, FM_LEVEL in cycle 54 and tx_enable in cycle 0. The DAC registers are the port registers and are also the canceller's transmit reference. They reset to zero, change only at edges 2 and 58, and dac_strobe is high in frame cycles 2 and 58.

Ports
-----

exc_frame:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk_smp, rst_smp_n
     - in
     - 1 each
     - clock and synchronized reset
   * - clk_adc, rst_adc_n
     - in
     - 1 each
     - ADC clock and its synchronized reset, for the toggle register
   * - frame_cycle, frame_start, frame_run, cycle_count, rx_phase
     - out
     - 7, 1, 1, 32, 1
     - see Frame sequencer

exc_delay:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk_smp, rst_smp_n
     - in
     - 1 each
     - clock and synchronized reset
   * - scan_en
     - in
     - 1
     - clock gate scan enable
   * - frame_start
     - in
     - 1
     - from exc_frame
   * - fifo_empty, fifo_data
     - in
     - 1, 64
     - FIFO head word, valid while fifo_empty is low (bits 15:0 are not used)
   * - fifo_pop
     - out
     - 1
     - takes the head word in frame cycle 0
   * - delay_fm, delay_ofdm
     - in
     - 11 each
     - DELAY_FM and DELAY_OFDM, 16 to 2,047
   * - read_fm, read_ofdm_i, read_ofdm_q
     - out
     - 16 each
     - samples read this frame, valid from frame cycle 7
   * - fm_muted, ofdm_muted
     - out
     - 1 each
     - mute flags, reset 1
   * - underflow_count
     - out
     - 16
     - frames that found the FIFO empty, saturating

exc_mod:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk_smp, rst_smp_n
     - in
     - 1 each
     - clock and synchronized reset
   * - scan_en
     - in
     - 1
     - clock gate scan enable
   * - frame_cycle, frame_start
     - in
     - 7, 1
     - from exc_frame
   * - read_fm, read_ofdm_i, read_ofdm_q, fm_muted, ofdm_muted
     - in
     - 16, 16, 16, 1, 1
     - from exc_delay
   * - deviation, injection, fm_level
     - in
     - 16 each
     - DEVIATION, INJECTION, FM_LEVEL
   * - tx_enable
     - in
     - 1
     - CONTROL.tx_enable
   * - dac_i, dac_q, dac_strobe
     - out
     - 16, 16, 1
     - DAC port registers

Verification
------------

``tests/unit/transmit/run.sh`` drives exc_frame, exc_delay and exc_mod together, with the behavioural SRAM and clock gate models, and compares every DAC sample, the mute flags and UNDERFLOW_COUNT with model/transmit.py in every frame. The vectors in tests/cases/transmit/ come from ``tests/unit/transmit/generate_cases.py``, and the runner first checks that they still match the model. The testbench also checks that frame cycle 0 starts on a clk_adc rising edge, that clk_adc samples rx_phase high only at edges 42 and 98, fifo_pop (including words that first show in frame cycle 0, which must be left), cycle_count, a quiet DAC port before frame 0 and no unknown value at the DAC port. For each marked sample it checks that the even DAC strobe whose centre tap changes is raised exactly DELAY times 112 cycles after the macro sampled the write.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - Content
   * - random
     - 420
     - random words with full-scale values and 6% underflows, registers changed every 8 to 40 frames, delays 16 to 24, a raise of DELAY_OFDM to 250 that mutes again, a drop to 16, DELAY_FM 2,047 to the end, tx_enable off at times, saturation of both samples
   * - impulse16
     - 90, two resets
     - both delays 16, one OFDM impulse and composite impulses on an even and an odd sample; rst_smp_n released once on a clk_adc rising edge and once between, with the same results and latencies
   * - impulse1000
     - 1,085
     - DELAY_FM 1,023 and DELAY_OFDM 1,000 with the same impulses

Verilator runs all three cases. Icarus runs impulse16 once in four-state logic, in which the unwritten SRAM words are unknown, and shows that none reaches the DAC port.

UNDERFLOW_COUNT saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/transmit/tb_underflow.sv`` runs exc_frame and exc_delay alone with the FIFO empty in every frame but two (frames 2 and 5 each hold one word). It checks UNDERFLOW_COUNT at every cycle against the number of empty frames, that it first reads 65,535 after exactly 65,537 frames, that it still reads 65,535 500 frames later, that exactly the two words are taken, and that rst_smp_n asserted in frame cycle 60 of a saturated frame clears it, after which it counts again from zero. The run covers about 7.4 million clk_smp cycles in about 15 s. With ``+saturation=65534`` the testbench expects the wrong limit and fails. A copy of exc_delay without the saturation guard, and one that also counts frames that take a word, both failed it.

CORDIC held active
~~~~~~~~~~~~~~~~~~

The runner then proves, with ``tests/unit/transmit/proof/run.sh``, that no output changes when the CORDIC's active flag, once set, is held instead of cleared after stage 15 (the condition ``active`` inverted in the logic of active alone, as the mutants check forms it). Such a CORDIC goes on rotating after its sixteenth stage until the next start reloads it. No test can show this, because the interpolator takes the carrier only in frame cycle 71, the cycle after the last stage. The script writes the changed module (exc_cordic_mutant) from rtl/exc_cordic.v and fails if the statement it changes is not found. Two proofs follow, both from a start of zeros with rst_smp_n and every other input free.

.. list-table::
   :header-rows: 1

   * - Proof
     - Design and property
     - Method
   * - carrier_pair
     - exc_frame and exc_mod, with exc_cordic_mutant beside u_cordic on the same start, phase and level. The phase accumulator and the clk_adc toggle are left free. Whenever insert is high, both give the same cosine and sine.
     - SymbiYosys, k-induction of depth 4 (Yosys SMT-BMC with Yices), with the frame schedule and the equality of both rotations while u_cordic is active as further assertions. The script checks that every register left in the proof is clocked by clk_smp and that no latch is left.
   * - carrier_reads
     - exc_mod with the CORDIC outputs taken from a free carrier, against exc_mod with that carrier replaced by zero whenever insert is low. DAC outputs equal in every cycle.
     - Yosys miter with clk2fflogic, so that the clocks and the clock gates' latches are free signals, then ABC dprove, which must report the networks equivalent.

Together they cover the whole design. While the registers outside the CORDIC are equal in both designs, both CORDICs get the same start, phase and level, so the mutant design's CORDIC steps as the one that carrier_pair places beside the original. Its carrier then equals the original's whenever insert is high, carrier_reads shows that nothing reads it while insert is low, and the registers stay equal in the next cycle. The CORDIC reaches the other units only through exc_mod's DAC port.

On a CORDIC that ends its rotation one stage early (active cleared at stage 14), carrier_pair failed. With the stand-in that masks the carrier while insert is high instead of low, carrier_reads gave no proof. Both proofs take about 10 s. The runner takes about 40 s in all (about 55 s from an empty build folder) and ends with ``PASS transmit unit test`` or a FAIL line.
