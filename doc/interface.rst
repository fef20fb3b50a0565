Interface of exc_core
=====================

exc_core is the digital core of an SFN FM-plus-HD booster exciter. It takes the studio stream from the STL receiver, delays the FM composite and the OFDM samples by amounts that firmware programs, modulates them to complex baseband for the DAC, cancels the transmitter's own coupling from the receive ADC, and correlates the cancelled signal against its own cyclic prefix. This chapter gives everything that can be seen at the ports and registers, enough to verify the core from.

Ports
-----

Every input is sampled and every output is launched on the rising edge of the clock named in the table. Buses are two's complement unless the table says otherwise. The budget is the time that the port's interface takes outside the block in the functional mode. The ADC and DAC budgets are counted from the clock at the block's pin, because the converters take their clocks straight from the synthesizer. The STL, ring and scan budgets are counted from the mean arrival of their clock at the block's registers. The reset value is the value of an output while its domain is in reset and after the release until the logic behind it drives it.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 9 14 24 27

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Function
   * - clk_smp
     - in
     - 1
     -
     -
     - period 11.997 ns
     - main clock, 83.349 MHz, 112 times the OFDM sample rate
   * - rst_smp_n
     - in
     - 1
     - async
     -
     - one clk_smp period to the first register, no hold check
     - clk_smp domain reset, active low
   * - clk_adc
     - in
     - 1
     -
     -
     - period 23.994 ns
     - ADC clock, 41.6745 MHz, rising edges aligned with every second clk_smp rising edge
   * - rst_adc_n
     - in
     - 1
     - async
     -
     - as rst_smp_n
     - clk_adc domain reset, active low
   * - clk_stl
     - in
     - 1
     -
     -
     - period 16.0 ns
     - STL receiver clock, 62.5 MHz, asynchronous
   * - rst_stl_n
     - in
     - 1
     - async
     -
     - as rst_smp_n
     - clk_stl domain reset, active low
   * - clk_ring
     - in
     - 1
     -
     -
     - period 40.0 ns
     - register ring clock, 25 MHz, asynchronous
   * - rst_ring_n
     - in
     - 1
     - async
     -
     - as rst_smp_n
     - clk_ring domain reset, active low
   * - stl_data
     - in
     - 64
     - clk_stl
     -
     - input delay 8.8 ns
     - studio word (see Studio stream)
   * - stl_valid
     - in
     - 1
     - clk_stl
     -
     - input delay 8.8 ns
     - stl_data holds a word
   * - stl_ready
     - out
     - 1
     - clk_stl
     - 0
     - output delay 8.8 ns
     - the core accepts a word on this edge, registered
   * - pps_in
     - in
     - 1
     - async
     -
     - one clk_smp period to the synchronizer, no hold check
     - GPS one pulse per second, rising edge significant, high for at least 100 ns
   * - ring_in_data
     - in
     - 8
     - clk_ring
     -
     - input delay 18 ns
     - ring byte from the previous node
   * - ring_in_valid
     - in
     - 1
     - clk_ring
     -
     - input delay 18 ns
     - ring_in_data holds a byte
   * - ring_out_data
     - out
     - 8
     - clk_ring
     - not reset, forwards ring_in_data
     - output delay 18 ns
     - ring byte to the next node, registered
   * - ring_out_valid
     - out
     - 1
     - clk_ring
     - 0
     - output delay 18 ns
     - ring_out_data holds a byte, registered
   * - adc_data
     - in
     - 14
     - clk_adc
     -
     - valid from 0.5 ns to 8.4 ns after clk_adc at the pin
     - receive ADC sample, registered at the port
   * - dac_i, dac_q
     - out
     - 16 each
     - clk_smp
     - 0
     - DAC setup 4.2 ns and hold 0.6 ns against clk_smp at the pin
     - transmit sample, complex baseband, registered
   * - dac_strobe
     - out
     - 1
     - clk_smp
     - 0
     - as dac_i
     - dac_i and dac_q hold a new sample, registered
   * - test_mode
     - in
     - 1
     - static
     -
     - constant in each mode
     - 0 in functional operation, 1 in test, where it bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - static
     -
     - constant in each mode
     - scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 16
     - clock of the chain
     -
     - input delay 30% of the period
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - clock of the chain
     - 0 in the RTL, the chain's last register in the netlist
     - output delay 30% of the period
     - scan chain outputs

The minimum delay outside the block is 0 on every STL, ring and scan port. In functional operation test_mode and scan_en must be 0. The scan chains are inserted after synthesis, so scan_out is 0 in the RTL and carries the last register of each chain in the netlist.

Frame timing
------------

All sample rates derive from clk_smp. A frame is 112 clk_smp cycles and carries one studio sample (744.1875 kS/s). It is split into two slots of 56 cycles, one for each transmit sample and each cancelled receive sample (1.48838 MS/s). Edge N of a frame is the clk_smp rising edge that starts frame cycle N, edge 0 being the one that starts the frame. A register that loads at edge N holds its new value during frame cycle N.

After rst_smp_n is released, the frame sequencer starts frame cycle 0 on the first clk_smp edge that coincides with a rising clk_adc edge and comes at least three clk_smp edges after the synchronized release. It finds that edge from a clk_adc toggle register, so clk_adc must be running and out of reset. If clk_adc is stopped or rst_adc_n is asserted when rst_smp_n is released, frame cycle 0 starts on the second clk_adc rising edge after clk_adc runs with its synchronized reset released, which is the fourth rising edge after rst_adc_n is released. The frame phase relative to clk_adc is therefore the same after any reset. The sequencer then runs until the next rst_smp_n, whatever rst_adc_n does.

dac_strobe is high for one cycle in frame cycles 2 and 58 of each frame, and dac_i and dac_q change only at the edge that raises dac_strobe. The DAC takes the sample at the rising edge that ends the strobe cycle. The strobes continue while the output is muted, with zero samples. From the end of rst_smp_n until the first frame, dac_strobe is low and dac_i and dac_q are 0.

Studio stream
-------------

A word is transferred on a clk_stl edge at which stl_valid and stl_ready are both high. stl_ready is registered and is high only when the FIFO has room, so outside a reset a word offered while stl_ready is high is always taken.

.. list-table::
   :header-rows: 1

   * - Bits of stl_data
     - Content
   * - 63:48
     - FM composite sample
   * - 47:32
     - OFDM I sample
   * - 31:16
     - OFDM Q sample
   * - 15:0
     - sequence number, one more than in the previous word (modulo 65,536)

The words pass through an asynchronous FIFO of 16 words. stl_ready is low while the FIFO is full, and low while either side of the FIFO is in reset (see Resets). Once a word is taken from a full FIFO, stl_ready rises at the third clk_stl edge after the clk_smp edge that takes it (the fourth if a synchronizer stage goes metastable). At most one word is taken from the FIFO, in frame cycle 0 of each frame. A word that is in the FIFO at least 8 clk_smp cycles before frame cycle 0 (counted from the clk_stl edge that transferred it) is taken in that frame. A word that arrives later is taken in that frame or the next. A frame that finds the FIFO empty uses zero for all three samples and increments UNDERFLOW_COUNT. The sequence number of each word taken is compared with the previous word's plus one, and a mismatch increments SEQUENCE_ERRORS. The first word after a reset of either side sets the reference and is not compared.

Delay lines and latency
-----------------------

The composite and OFDM samples of the word taken in frame k are written into their delay lines in frame k. DELAY_FM and DELAY_OFDM set the delay in samples, from 16 to 2,047 (2.751 ms).

The transmit latency is defined at the centre tap of the 2x interpolator, whose coefficient is one half. The OFDM sample taken in frame k is the centre-tap input of the DAC sample launched with dac_strobe in frame cycle 2 of frame k + DELAY_OFDM. The composite sample taken in frame k first changes the FM phase of the carrier sample that is the centre-tap input of the DAC sample in frame cycle 2 of frame k + DELAY_FM. The latency from the delay-line write to that DAC strobe is therefore exactly the programmed delay times 112 cycles, and it is the same after any reset. The DAC samples in frame cycle 58 are the interpolated ones.

The delays that apply to a frame are the register values in its frame cycle 0. Because the interpolator looks 13 frames ahead of its centre tap, the DAC sample of frame F carries the delay that was in force in frame F-13, so the latency rule above holds exactly while the delay is constant and from 13 frames after a change. The line stays unmuted if the new delay is covered by the samples written since reset.

After rst_smp_n each delay line counts the frames written since the reset, saturating at 4,095. A frame that finds the FIFO empty counts as written. A line is muted in each frame in which that count does not exceed its programmed delay plus 16. While either line is muted, or while CONTROL.tx_enable is 0, the modulator feeds zero into the interpolator, so the DAC output decays to zero and stays there. The rule is applied each frame, so raising a delay beyond what has been written since reset mutes the output again until the line has caught up.

Modulation
----------

The FM phase accumulator adds DEVIATION times the composite sample once a frame, with the sample taken as zero while the composite line is muted. The carrier is the sine and cosine of the phase with the amplitude FM_LEVEL. The OFDM sample times INJECTION is added to it, and the 2x halfband interpolator produces the two DAC samples of each frame. The arithmetic, bit by bit, is given in the transmit chapter. The DAC sample also serves as the canceller's transmit reference.

Receive path and canceller
--------------------------

adc_data is mixed down by fs/4 and decimated 28x in the clk_adc domain, which gives one complex receive sample per slot. The mix and decimation phase are reloaded from the frame sequencer, so the receive phase relative to the frame is the same after a reset of either domain. The canceller is a complex LMS FIR of the DAC samples with 32 taps (the RTL parameter TAPS). It subtracts its estimate of the transmit coupling from each valid receive sample. It adapts while CONTROL.adapt_enable and CONTROL.tx_enable are 1, neither delay line is muted and the receive sample is valid. While CONTROL.coef_clear is 1 every coefficient is written to zero once a pass, and adaptation has no effect. The canceller does not adapt on a receive sample taken before the first valid sample after rst_adc_n. ERROR_POWER reports the residual and RX_COUNT counts cancelled samples.

Correlator and time stamps
--------------------------

The cancelled samples are decimated 2x to the OFDM sample rate, quantized to 8-bit I and Q and written to a history of 2,560 samples, one sample in each frame that has a valid receive sample in its second slot. The correlator keeps the sum over the last 112 samples of z(n)·conj(z(n-L)), where L is CORR_LAG, and the peak search reports the largest \|Re\| + \|Im\| of that sum in each window of 2,160 samples (one OFDM symbol) with the CYCLE_COUNT value of the sample at which it occurred. Of equal values, the first in the window is reported.

After rst_smp_n or a write of CORR_LAG the sum is cleared and rebuilt. Products are added only once the history written since rst_smp_n covers the lag, the subtraction starts 112 samples after the first addition, and the peak search starts its first window once the sum covers 112 products. CORR_PEAK and CORR_PEAK_TIME keep their last values until the first window of the rebuilt sum completes, and STATUS.corr_valid is 0 from the write until then. A window of the old sum that ends after the write loads nothing.

While CONTROL.corr_enable is 0 the history is still written, but every sample restarts the sum, STATUS.corr_valid is 0 and CORR_PEAK and CORR_PEAK_TIME keep their values. Setting corr_enable restarts the sum as a write of CORR_LAG does. CORR_PEAK_TIME is the CYCLE_COUNT value in frame cycle 111 of the frame that completes the correlation sample at the peak. RX_COUNT and the ERROR_POWER blocks count valid cancelled samples only.

pps_in passes a two-stage synchronizer. PPS_TIME becomes the CYCLE_COUNT of the cycle that starts three edges after the first clk_smp edge that samples pps_in high, which is C + 3 once the frames run, where C is the CYCLE_COUNT of the cycle that the sampling edge starts. A pulse that is already high when rst_smp_n is released counts as a rising edge first sampled at the first clk_smp edge after the synchronized release. A read of PPS_TIME returns either the old or the new value in full, never a mixture.

Registers
---------

Registers are 32 bits wide and are reached over the register ring with an 8-bit address. Bits not listed read as 0 and are ignored on write. Addresses 0x12 to 0xFF are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 13 7 12 37

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - 31:0
     - id
     - RO
     - 0x54455843
     - design identifier
   * - 0x01
     - CONTROL
     - 0
     - tx_enable
     - RW
     - 1
     - transmit enable, zero into the interpolator while 0
   * -
     -
     - 1
     - adapt_enable
     - RW
     - 0
     - canceller adaptation
   * -
     -
     - 2
     - coef_clear
     - RW
     - 0
     - while 1, every canceller coefficient is written to zero once a pass
   * -
     -
     - 3
     - corr_enable
     - RW
     - 0
     - correlation sum and peak search
   * - 0x02
     - DELAY_FM
     - 10:0
     - delay
     - RW
     - 16
     - composite delay in samples, a value below 16 stored as 16
   * - 0x03
     - DELAY_OFDM
     - 10:0
     - delay
     - RW
     - 16
     - OFDM delay in samples, a value below 16 stored as 16
   * - 0x04
     - DEVIATION
     - 15:0
     - gain
     - RW
     - 0
     - FM deviation gain, unsigned
   * - 0x05
     - INJECTION
     - 15:0
     - gain
     - RW
     - 0
     - OFDM injection gain, unsigned
   * - 0x06
     - FM_LEVEL
     - 15:0
     - level
     - RW
     - 0x4000
     - carrier amplitude, unsigned
   * - 0x07
     - STEP
     - 3:0
     - shift
     - RW
     - 8
     - LMS step size, an arithmetic right shift of the error
   * - 0x08
     - CORR_LAG
     - 11:0
     - lag
     - RW
     - 2,048
     - correlation lag in samples, 0 stored as 1 and a value above 2,048 stored as 2,048
   * - 0x09
     - STATUS
     - 0
     - fm_muted
     - RO
     - 1
     - composite line muted in the current frame
   * -
     -
     - 1
     - ofdm_muted
     - RO
     - 1
     - OFDM line muted in the current frame
   * -
     -
     - 2
     - rx_valid
     - RO
     - 0
     - the receive sample of the last slot was valid
   * -
     -
     - 3
     - corr_valid
     - RO
     - 0
     - CORR_PEAK and CORR_PEAK_TIME come from a window completed since the last restart
   * - 0x0A
     - UNDERFLOW_COUNT
     - 15:0
     - count
     - RO
     - 0
     - frames that found the FIFO empty, saturating at 65,535
   * - 0x0B
     - SEQUENCE_ERRORS
     - 15:0
     - count
     - RO
     - 0
     - sequence number mismatches, saturating at 65,535
   * - 0x0C
     - CORR_PEAK
     - 23:0
     - peak
     - RO
     - 0
     - peak \|Re\| + \|Im\| of the last completed window
   * - 0x0D
     - CORR_PEAK_TIME
     - 31:0
     - time
     - RO
     - 0
     - CYCLE_COUNT at the peak of the last completed window
   * - 0x0E
     - PPS_TIME
     - 31:0
     - time
     - RO
     - 0
     - CYCLE_COUNT at the last 1PPS rising edge
   * - 0x0F
     - ERROR_POWER
     - 24:0
     - sum
     - RO
     - 0
     - sum of \|e_I\| + \|e_Q\| over the last completed block of 256 cancelled samples
   * - 0x10
     - CYCLE_COUNT
     - 31:0
     - count
     - RO
     - 0
     - clk_smp cycles since frame cycle 0 of the first frame after rst_smp_n, wrapping
   * - 0x11
     - RX_COUNT
     - 31:0
     - count
     - RO
     - 0
     - cancelled receive samples produced since rst_smp_n, wrapping

STATUS therefore reads 0x00000003 after reset. A write to a read-only or unmapped address changes nothing and returns the error bit. A read of an unmapped address returns 0 and the error bit. A write sets all bits of the register at one clk_smp edge. A read returns the register's value in the clk_smp cycle in which the access is performed. A register keeps its value until it is written or rst_smp_n is asserted.

Each unit takes a control register at a fixed point of the frame, as shown below. A register written at edge N holds the new value in frame cycle N, so a write is used in the same frame if its edge is no later than the edge that starts the cycle in the table.

.. list-table::
   :header-rows: 1

   * - Register or field
     - Used as it is in frame cycle
   * - CONTROL.tx_enable
     - 0 for the transmit path, 1 and 57 for adaptation
   * - CONTROL.adapt_enable
     - 1 and 57
   * - STATUS.fm_muted, STATUS.ofdm_muted
     - 1 and 57 for adaptation. The flags change at edge 2, so the first-slot pass is gated by the flags of the frame before.
   * - CONTROL.coef_clear, STEP
     - 2 and 58
   * - CONTROL.corr_enable, CORR_LAG
     - 12, in every frame in which the correlator takes a decimated sample
   * - DELAY_FM, DELAY_OFDM
     - 0
   * - DEVIATION
     - 50
   * - INJECTION
     - 51 for OFDM I, 52 for OFDM Q
   * - FM_LEVEL
     - 54

A write of CORR_LAG is also remembered until the next decimated sample, which then restarts the sum with the new lag, even when the written value equals the old one. So is any cycle in which corr_enable is 0, so an enable that falls and rises between two samples restarts the sum.

Register ring
-------------

A ring frame is six bytes on consecutive ring_in_valid cycles. Frames are separated by at least one cycle with ring_in_valid low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bits 7:3 node number, bit 2 write, bit 1 acknowledge, bit 0 error
   * - 1
     - register address
   * - 2 to 5
     - data, most significant byte first

The node number of exc_core is 5. Every byte is forwarded to ring_out_data exactly 16 clk_ring cycles after it arrives, with ring_out_valid likewise delayed. Only the frames that this node serves are changed on the way. A frame for node 5 is served when all of these hold:

- it is six valid bytes preceded and followed by a cycle with ring_in_valid low,
- no other served frame is in flight (a served frame is in flight from its header's arrival until its header leaves, 16 cycles later),
- clk_smp is out of reset as seen by the ring node,
- the node has seen ring_in_valid low at least once since rst_ring_n was released.

Firmware sends every frame with the acknowledge and error bits clear. A served frame leaves with the acknowledge bit set only if the clk_smp side completed the access before the header leaves, and with the error bit set if that access was refused (a write to a read-only address, or any access to an unmapped one). A served and acknowledged read carries the register value in its four data bytes. A write frame's address and data bytes leave unchanged. A frame for node 5 that is not served, or whose access did not complete in time, leaves with the acknowledge and error bits clear and its other bytes unchanged, and the access has had no effect.

Because one frame is in flight at a time, a second frame for node 5 whose header arrives 15 cycles or less after a served header is refused, and one whose header arrives 16 cycles or more after it can be served. A refused frame changes nothing. Firmware sends the next frame for this node only after the previous one has returned, so accesses apply in firmware order.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-stage reset synchronizer in that domain. With test_mode at 1 the synchronizers are bypassed. No port accepts a transfer while the logic behind it is in reset. A reset of another domain reaches a port through a synchronizer and is applied there as a synchronous clear, so that the port's outputs change only on its own clock edges. stl_ready therefore falls within four clk_stl edges of rst_smp_n falling, and a word transferred in that window is discarded with the rest of the FIFO. A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_smp_n
     - The frame sequencer, delay pointers, modulator, canceller, correlator, counters and every register return to their reset values. dac_strobe is low and dac_i and dac_q are 0 until the first frame. The STL FIFO is reset as a whole (see rst_stl_n). Ring frames for node 5 are not served and leave with acknowledge clear.
   * - rst_stl_n
     - The STL FIFO is reset as a whole. Each side's reset is passed to the other side through a synchronizer and applied there as a synchronous clear, both pointer pairs clear, and stl_ready is low until both sides have been released and have held their pointers clear for 16 cycles of their own clock. The clk_smp side sees the reset up to three clk_smp edges after rst_stl_n falls, so a frame cycle 0 inside that window can still take one word from before the reset. No word from before the reset is taken after that. The clk_smp side then sees an empty FIFO and counts underflows.
   * - rst_adc_n
     - The receive front end is reset. STATUS.rx_valid falls, the canceller stops adapting and the correlator stops writing its history until the first valid receive sample after the release. The mix and decimation phase reload from the frame sequencer, so the receive samples after the release have the same phase as before. The frame sequencer keeps running.
   * - rst_ring_n
     - The ring node is reset, ring_out_valid is low, and the bytes in the node's 16 stages are dropped. An access in flight completes or is dropped on the clk_smp side without a partial write. After the release the node forwards the bytes that it samples from the third clk_ring edge after the release on, and serves frames for node 5 only after it has sampled ring_in_valid low at one of those edges.

A request from the ring that reaches clk_smp while clk_smp is in reset is never performed later. After its reset the clk_smp side ignores the request line until it has seen it idle, and the ring node withdraws a request that has not completed when its header leaves.

Test mode
---------

In scan shift test_mode and scan_en are 1 and every clock runs at 20 MHz. test_mode bypasses the four reset synchronizers, so each reset pin reaches its registers' asynchronous clears directly. The tester must therefore hold rst_smp_n, rst_adc_n, rst_stl_n and rst_ring_n inactive (high) for the whole of shift, because a reset pulse would clear the chains. The shift constraints state the four resets as constants. scan_en enables all clock gates, so all scan registers are clocked while shifting. The chains, their clocks and lengths are given in the integration notes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two ring frames for node 5 whose headers are 15 cycles or less apart
     - the second is refused and has no effect
   * - a ring frame for node 5 during a clk_smp reset
     - not served, or served and left without acknowledge, with no effect either way
   * - rst_smp_n asserted during a served write
     - before the access, no effect and acknowledge clear, and after the access, acknowledge set and the register then reset
   * - rst_ring_n asserted during a served access
     - the access is performed whole or not at all, and the frame's bytes still in the node are dropped
   * - a register write and the unit that uses the register
     - the unit takes the value it holds in the frame cycle given under Registers, so a write is used from that frame or the next one, and firmware cannot choose which
   * - a write of INJECTION that loads at edge 52
     - OFDM I of that frame uses the old gain and OFDM Q the new one
   * - CONTROL.coef_clear and adaptation in the same pass
     - the coefficients are written to zero
   * - a write of CORR_LAG in any cycle, including the cycle in which the lag is taken
     - the sum restarts at the next decimated sample with the new lag
   * - a read of a status register or counter while it changes
     - the read returns the value of the cycle in which the access is performed, all 32 bits from that cycle
   * - 1PPS during a read of PPS_TIME
     - the read returns the old or the new value in full
   * - stl_valid while the FIFO is full
     - stl_ready is low, no word is lost or overwritten
   * - a word transferred less than 8 clk_smp cycles before frame cycle 0
     - taken in that frame or the next, never lost
   * - the FIFO empty at frame cycle 0
     - zero samples, UNDERFLOW_COUNT increments
   * - the write and the read of a delay-line SRAM in one frame
     - the macro writes at edge 2 and reads at edge 4 of the frame, on different cycles of its one port
   * - the write and the reads of a correlator history SRAM
     - one write and up to three reads per decimated sample, each in a cycle of its own
   * - rst_adc_n while clk_smp reads the receive sample
     - the sample register has no reset, and the read is marked invalid through the synchronized valid flag
