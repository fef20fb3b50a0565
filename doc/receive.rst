Receive path
============

The receive path turns the 14-bit ADC samples into one complex receive sample per slot for the canceller, and correlates the cancelled samples against their own cyclic prefix. The front end exc_rx_front (with two exc_cic decimators) mixes the ADC samples down by fs/4 and decimates them 28x in the clk_adc domain, then hands each sample to clk_smp at a fixed frame cycle. The correlator exc_corr (with exc_corr_halfband, exc_rx_monitor and exc_pps) decimates the cancelled samples 2x, keeps an 8-bit history in three SRAMs, maintains the correlation sum and reports its peak in every window of 2,160 samples. It also time-stamps the 1PPS and measures ERROR_POWER and RX_COUNT. The reference model is model/receive.py, bit-exact with the RTL.

Edge n is the clk_smp rising edge that starts frame cycle n, and a register that loads at edge n holds its new value during frame cycle n, as in the transmit chapter. Even edges coincide with clk_adc rising edges. Times given for the first slot apply to the second slot 56 cycles later.

Receive front end
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk_adc, rst_adc_n
     - in
     - 1 each
     -
     - ADC clock and its synchronized reset
   * - clk_smp, rst_smp_n
     - in
     - 1 each
     -
     - main clock and its synchronized reset
   * - scan_en
     - in
     - 1
     - static
     - scan enable of the clock gates
   * - adc_data
     - in
     - 14
     - clk_adc
     - ADC sample, two's complement
   * - rx_phase
     - in
     - 1
     - clk_smp
     - from exc_frame, high in frame cycles 40, 41, 96 and 97
   * - frame_cycle, frame_run
     - in
     - 7, 1
     - clk_smp
     - from exc_frame
   * - rx_i, rx_q
     - out
     - 16 each
     - clk_smp
     - receive sample, loaded at edges 1 and 57
   * - rx_valid
     - out
     - 1
     - clk_smp
     - rx_i and rx_q hold a valid sample, loaded with them

Arithmetic
~~~~~~~~~~

The ADC port register takes adc_data on every clk_adc edge. A slot counter runs from 0 to 27 and its two low bits are the mix phase. A sample captured at an edge that sets the counter to k is multiplied by exp(-j pi k / 2):

.. list-table::
   :header-rows: 1

   * - k mod 4
     - I
     - Q
   * - 0
     - x
     - 0
   * - 1
     - 0
     - -x
   * - 2
     - -x
     - 0
   * - 3
     - 0
     - x

Each arm has a 4-stage CIC decimator with a differential delay of one. Each integrator adds the previous stage's register, and the four combs share one subtractor and run in the four clk_adc cycles after the decimation. Registers are 33 bits and wrap. The mix zeroes every second input of each arm, so the largest output is 8,192 x 28^4 / 2 = 2,517,630,976, which fits 33 bits. The transfer from the mixed samples m to a decimated sample is therefore exactly::

    rx = floor( sum(k = 0 .. 108) h(k) m(g - k) / 2^17 )

where h is the 28-point box convolved with itself four times (sum 28^4, printed by ``python3 model/receive.py cic``) and g is the newest mixed sample. rx_i and rx_q are bits 32 to 17 of the comb output and lie in -19,208 to 19,205 without saturation. A full-scale tone at the mix frequency gives about 19,200.

Schedule
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Domain
     - Event
   * - 32
     - clk_adc
     - ADC port register takes the newest sample of the decimated sample (counter 22)
   * - 40
     - clk_smp
     - rx_phase rises
   * - 42
     - clk_adc
     - rx_phase is sampled high into the reload register
   * - 44
     - clk_adc
     - counter reloads to 0, and the decimation takes the fourth integrator
   * - 46 to 52
     - clk_adc
     - combs 1 to 4
   * - 54
     - clk_adc
     - output register and its valid flag load
   * - 55, 56
     - clk_smp
     - valid flag passes the two-stage synchronizer
   * - 57
     - clk_smp
     - rx_i, rx_q and rx_valid load, held through frame cycle 0 for the canceller's capture in frame cycle 58

In steady operation every reload meets the counter's own wrap from 27 to 0, so the mix and decimation phase follow the frame. The output register has no reset, so a rst_adc_n that arrives while clk_smp reads it cannot change the sample. The valid flag is reset asynchronously and therefore crosses through exc_sync. rx_phase and frame_run reach the clk_adc domain over timed paths, and the output register reaches clk_smp one cycle and more after it loads, so every other path between the two clocks is an ordinary single-cycle path. frame_run falls only with rst_smp_n, which clears its clk_adc copy asynchronously, and it rises three clk_smp cycles or more after that reset is released, while the copy is already out of reset.

Settling and resets
~~~~~~~~~~~~~~~~~~~

A settling count starts again at every clk_adc edge where a reload and a decimation do not coincide, which happens at a reload that moves the counter and at a decimation without a reload, and at every clk_adc edge while the frames are stopped. Otherwise each decimation raises the count, up to five. The valid flag loads with the output register and is set when the count is five, and it is cleared at every clk_adc edge while the frames are stopped, so the first valid sample after a restart is the fifth decimation that met a reload. Its 109 input samples were all captured after the counter took the frame's phase, and its combs worked on five decimations spaced exactly 28 samples apart, so it equals the uninterrupted filter output bit for bit.

rst_adc_n resets the counter, the settling count, the valid flag, the ADC port register, the mix registers and the integrators, but not the combs or the output register. rx_valid falls at the next read after the synchronizer sees the flag low. It returns with the fifth decimation that meets a reload after the release, within seven slots of the release. After rst_smp_n alone the frames stop, and the settling count and the valid flag clear at the first clk_adc edge after the reset is asserted, however short the reset. rx_valid is reset with clk_smp, and it returns with the fifth decimation that meets a reload after the frames start again, whatever their new phase relative to clk_adc, so a sample is never valid unless it was decimated at the frame's own phase.

Correlator
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk_smp, rst_smp_n, scan_en
     - in
     - 1 each
     - clock, synchronized reset, scan enable of the clock gates
   * - frame_cycle
     - in
     - 7
     - from exc_frame
   * - cycle_count
     - in
     - 32
     - CYCLE_COUNT from exc_frame
   * - err_i, err_q, err_valid
     - in
     - 16, 16, 1
     - cancelled sample, err_valid high in frame cycles 55 and 111 when the sample is valid
   * - corr_lag
     - in
     - 12
     - CORR_LAG, 1 to 2,048
   * - corr_lag_written
     - in
     - 1
     - one-cycle pulse on every write of CORR_LAG
   * - corr_enable
     - in
     - 1
     - CONTROL.corr_enable
   * - pps_in
     - in
     - 1
     - 1PPS, asynchronous
   * - corr_peak, corr_peak_time, corr_valid
     - out
     - 24, 32, 1
     - CORR_PEAK, CORR_PEAK_TIME, STATUS.corr_valid
   * - pps_time
     - out
     - 32
     - PPS_TIME
   * - error_power, rx_count
     - out
     - 32 each
     - ERROR_POWER, RX_COUNT

All the correlator's state is in clk_smp and returns to zero with rst_smp_n.

Halfband decimation
~~~~~~~~~~~~~~~~~~~

A cancelled sample is taken only in a cycle with err_valid high. The sample of frame cycle 55 enters the first-slot bank and the sample of frame cycle 111 enters the second-slot bank. Each valid second-slot sample x(2m) completes one decimated sample z(m) from the 11-tap halfband::

    y = (7 (x(2m) + x(2m-10)) - 34 (x(2m-2) + x(2m-8)) + 155 (x(2m-4) + x(2m-6)) + 256 x(2m-5)) / 512

where x(2m-1), x(2m-3) and x(2m-5) are the three newest first-slot samples. The taps are a least-squares halfband for a passband to 198 kHz, the edge of the HD sidebands, rounded to units of 2^-9 with a DC gain of exactly one. The passband lies within -0.019 and 0.039 dB and the stopband from 546 kHz is 46.9 dB down (``python3 model/receive.py halfband``).

Each arm forms 512 y plus 8,192 in a 26-bit accumulator, one coefficient digit a cycle from the pair sums (155 = 128 + 32 - 4 - 1, -34 = -32 - 2, 7 = 8 - 1). The sample is then::

    z = max(-127, min(127, floor((512 y + 8,192) / 2^14)))

which is y / 32 rounded half up and saturated symmetrically, so products and sums never meet -128. The 8-bit full scale (127 x 32 = 4,064) sits about 13.5 dB below the level of a full-scale ADC tone at the mix frequency, because the ADC range is set by the transmit coupling that the canceller removes.

A sample with err_valid low shifts nothing, forms no z and leaves the history and the sum as they are. The correlator stops in this way while rst_adc_n holds the receive path invalid, and continues with the next valid sample.

History
~~~~~~~

z(n) is the n-th decimated sample since rst_smp_n. It is stored at index n modulo 2,560, as the 16-bit half-word I in bits 15:8 and Q in bits 7:0, written alone with write_mask 0011 for an even index and 1100 for an odd one.

.. list-table::
   :header-rows: 1

   * - Index bits 11:10
     - Instance
     - Word address
   * - 0
     - u_corr_hist0 (exc_sram_512x32)
     - index bits 9:1
   * - 1
     - u_corr_hist1 (exc_sram_512x32)
     - index bits 9:1
   * - 2
     - u_corr_hist2 (exc_sram_256x32)
     - index bits 8:1

The oldest sample read is z(n - 112 - L), at most 2,160 back, and z(n) overwrites z(n - 2,560), so 400 samples of margin remain. Each instance has its own address, data and control registers beside it and its own 32-bit capture register, which takes the read data at the rising edge after the falling edge that delivers it.

Correlation sum
~~~~~~~~~~~~~~~

With p(k) = z(k) conj(z(k - L)) the sum is S(n) = p(n - 111) + ... + p(n), kept as a running sum in two 23-bit registers. For each z(n) the correlator adds p(n) and subtracts p(n - 112), computing both from the history, one 8 x 8 real product a cycle.

A restart clears the sum, the product count and the window count. It happens at rst_smp_n, at the first z(n) after any write of CORR_LAG (the same value included), and at the first z(n) after any cycle in which corr_enable is 0, so at every z(n) while it stays 0. corr_lag, corr_lag_written and corr_enable are sampled at edge 13, while z(n) is processed. A write that arrives later applies to the next z(n).

After a restart, p(n) is added from the first z(n) for which the number of samples written before it since rst_smp_n (counted up to 2,048) is at least L, so every product uses history written since the reset. p(n - 112) is subtracted from 112 samples after the first addition on. The peak search takes S(n) from the first sample at which the sum holds 112 products, so every S(n) it sees is the full sum. The history keeps being written while corr_enable is 0, so a restart by a new lag or by corr_enable adds products at once when the history already covers the lag.

Peak search
~~~~~~~~~~~

The metric is ``|Re S(n)| + |Im S(n)|``, below 2 x 112 x 2 x 127^2 = 7,225,792. Windows are 2,160 consecutive full sums, the first starting at the first full sum after a restart. The peak of a window is its largest metric, the earliest of equal values, and its time is CYCLE_COUNT in frame cycle 111 of the second-slot sample that completed z(n). At the end of each window CORR_PEAK and CORR_PEAK_TIME load and corr_valid is set. corr_valid clears at the clk_smp edge after a write of CORR_LAG and at every edge while corr_enable is 0. A window that ends after either event and before the restart that follows it belongs to the old sum, so it loads nothing and leaves corr_valid at 0. CORR_PEAK and CORR_PEAK_TIME keep their values until the first window after the restart ends, and corr_valid is set again then.

Schedule
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - second-slot bank shifts and the sample time loads (CYCLE_COUNT of frame cycle 111)
   * - 1 to 10
     - halfband pair sums and coefficient digits
   * - 11
     - z(n) loads
   * - 13
     - lag, restart and add and subtract decisions; the write of z(n) goes to the port registers
   * - 15, 16, 17
     - reads of z(n - L), z(n - 112), z(n - 112 - L) go to the port registers
   * - 17, 18, 19
     - the three read words are captured beside their macros
   * - 21 to 28
     - product operands, then two multiplier stages
   * - 24 to 31
     - the eight products enter the sum
   * - 32
     - metric
   * - 34
     - window peak, and at the end of a window CORR_PEAK, CORR_PEAK_TIME and corr_valid

Each sample finishes at edge 34, well before the next first-slot sample in frame cycle 55.

1PPS time stamp
---------------

pps_in passes exc_sync, and its rising edge is carried two more cycles. PPS_TIME loads at the fourth edge after the first clk_smp edge that samples pps_in high, with the CYCLE_COUNT of the cycle that starts three edges after that sampling edge. Once the frames run this is C + 3, where C is the CYCLE_COUNT of the cycle that the sampling edge starts. Before frame cycle 0 of the first frame CYCLE_COUNT stays 0, so a pulse seen then gives 0 to 2. A pulse that is already high when rst_smp_n is released counts as a rising edge first sampled at the first clk_smp edge after the synchronized release. PPS_TIME is one register loaded at one edge, so a read returns the old or the new value in full. A pulse longer than one clk_smp period is always seen, which the 100 ns minimum of pps_in covers.

Error power and sample count
----------------------------

Every cycle with err_valid high is one cancelled sample. RX_COUNT counts them from rst_smp_n and wraps. ERROR_POWER is the sum of ``|e_I| + |e_Q|`` over consecutive blocks of 256 cancelled samples counted from rst_smp_n, at most 2^24. It loads at the second edge after the err_valid cycle of the 256th sample of each block.

Verification
------------

The unit tests run with ``make -C tests/unit/receive`` against the cases that ``tests/unit/receive/generate_cases.py`` writes from the model into tests/cases/receive/. The front-end bench runs exc_rx_front in Icarus with its own frame sequencer over 521 reads, with a noisy two-tone signal and full-scale fs/4 stretches in every phase. It asserts rst_adc_n once at an arbitrary edge and once so that the first decimation meets the first reload, and asserts rst_smp_n and restarts the frames 13 clk_adc cycles later in the slot. Every rx_valid must equal the model's, and every valid sample must equal the uninterrupted filter output. The correlator bench runs exc_corr in Verilator with the SRAM models for 11,800 frames of noise with cyclic prefixes at lags 64 and 100. It checks the outputs, z(n) and the sum every frame through a lag change, a write of the same lag in the cycle where it is sampled, a gap of seven invalid samples and a disable, and four 1PPS stamps. A second case (corr_long) runs 9,330 frames at the largest lag, 2,048, with a cyclic prefix copied 2,048 samples on in each epoch. It completes one window at that lag, asserts rst_smp_n in frame cycle 70 of frame 5,000, in the middle of the next window, and completes a whole window after the reset, whose products may use only history written since the reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - exc_rx_front
     - 521 reads, 485 valid, 0 mismatches
   * - exc_rx_front with exc_frame, rx_reset (11 rst_smp_n pulses of 1 ns to 400 ns, each restarting the frames)
     - 184 reads, 114 valid, 0 mismatches, no sample valid from the pulse to the fifth decimation at the new frame phase
   * - exc_corr
     - 11,800 frames, 5 windows, 4 1PPS stamps, 0 mismatches
   * - exc_corr, corr_long
     - 9,330 frames, a window at lag 2,048 before and after rst_smp_n, 4 1PPS stamps, 0 mismatches
   * - exc_corr, corr_restart (CORR_LAG written while a sample is processed, corr_enable 0 across a gap of samples, corr_enable 0 in frame cycles 20 to 30 of one frame)
     - 13,700 frames, 4 windows, 4 1PPS stamps, 0 mismatches, corr_valid 0 and CORR_PEAK held from each event until the first window after the restart, none loaded by a window of the old sum
   * - exc_corr in Icarus (``make -C tests/unit/receive four-state``)
     - same result, with unknown err_i and err_q driven on every invalid sample

The five peaks fall within three samples of the ends of the copies, where the halfband's reach spreads the top of the correlation, and both peaks of corr_long two samples before them. corr_long failed on a copy of the RTL whose first read address ignored bit 11 of the lag, and on a copy whose history count was not reset by rst_smp_n, while the first case passed on both. The clear of PPS_TIME by rst_smp_n is checked at the ports of exc_core by the PPS_TIME reset simulation (Verification of exc_core, PPS_TIME across clk_smp resets).
