Verification of exc_core
========================

The top-level testbench (module exc_core_tb) checks exc_core at its ports and registers against the interface chapter. It was written from that chapter and the unit chapters, not from the RTL. The design stands once as dut, and the bench reads nothing inside it. Each run is selected by a plusarg (+test=NAME), prints BENCH PASS as its last line when every check held, and prints each failed check with its epoch, frame and frame cycle. A watchdog ends every run.

Where exact values are needed, they come from the reference models of the transmit, receive and canceller chapters. tests/gen_top_cases.py repeats the bench's stimulus and echo coupling bit for bit, runs the models and writes the expected values into tests/cases/top/. The bench reads them with $readmemh and fails if a file is missing or short.

Testbench
---------

clk_smp runs at the period given by +period_ns (11.997 ns). clk_adc toggles on every rising clk_smp edge, so its rising edges coincide with every second clk_smp edge. clk_stl (16 ns) and clk_ring (40 ns) start at unrelated phases (3.718 ns and 1.414 ns). At the start the clocks run for 120 ns with every reset released. The resets are then asserted together, so that every reset synchronizer output falls, and released one domain at a time, rst_smp_n last.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - STL source
     - Paced mode presents one word a frame between frame cycles 20 and 70 of the previous frame, so the bench knows the frame that takes each word. Burst mode keeps stl_valid high. Edge mode presents each word so that it is transferred on the last clk_stl edge that lies at least 8 clk_smp cycles before frame cycle 0 of its frame. Because the clk_stl phase moves 0.336 ns a frame against clk_smp, 48 frames sweep the whole clk_stl period. Sequence numbers can be skipped on request, and jump by 1,000 across a reset so that a replayed or lost word shows in SEQUENCE_ERRORS. stl_data and stl_valid change 8.8 ns after the clk_stl edge (the STL input delay of the timing targets), after the falling edge, so a word register that captured on the wrong edge would hold the previous word or none.
   * - Ring master
     - Sends six-byte frames with one idle cycle between them, to node 5 and to other nodes, and collects each returned frame by its header. Bursts of four to eight bytes can be sent in place of a frame.
   * - ADC source
     - The echo of the DAC output through a three-tap complex FIR (0.200+0.050j, -0.080+0.120j, 0.030-0.020j), ramped over the 28 ADC samples of a slot, plus an optional frame-aligned test signal and noise, moved to fs/4 as Re{x·j^t} and scaled to 14 bits.
   * - 1PPS source
     - Pulses of 150 ns placed 3.9 ns before a clk_smp edge, so the first edge that samples pps_in high is known.

These monitors run in every run:

.. list-table::
   :header-rows: 1

   * - Monitor
     - Rule
   * - DAC
     - dac_strobe high in frame cycles 2 and 58 and nowhere else, every strobe 56 cycles after the previous one, dac_i and dac_q changing only with the strobe, zero and no strobe while rst_smp_n is asserted and until the first frame, frame cycle 0 on a clk_smp edge with a rising clk_adc edge.
   * - STL port
     - stl_ready low while rst_stl_n is asserted and from the fourth clk_stl edge of rst_smp_n, changing only on a clk_stl edge (or at the fall of rst_stl_n), no transfer while rst_stl_n is asserted, paced words taken in their planned frame.
   * - Ring port
     - Every byte forwarded exactly 16 clk_ring cycles later with ring_out_valid, no byte out without one in, bytes of other nodes' frames unchanged, node and write bits, address and write data of node 5 frames unchanged, an unserved node 5 frame unchanged, the error bit only with the acknowledge bit, ring_out_valid low during rst_ring_n.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - workload
     - paced FM at DEVIATION 0xFFFF, so the carrier phase passes through all four quadrants, and OFDM, echo and a cyclic-prefix signal on the ADC, canceller adapting (STEP 2), correlator on
     - DAC samples of frames 0 to 450 equal the transmit model, RX_COUNT advances one sample per 56 cycles, ERROR_POWER at least halves once adaptation starts, STATUS unmuted with rx_valid, UNDERFLOW_COUNT 1 and SEQUENCE_ERRORS 0. Prints FIGURE tx_cycles_per_sample and FIGURE rx_cycles_per_sample and is the activity for power.
   * - latency
     - OFDM impulses on an even and an odd frame and composite steps on an even and an odd frame, read at delays 16, 300, 2047 and 1000, a cyclic-prefix signal on the ADC at an amplitude of 12,000, so that about a fifth of the correlator's 8-bit samples sit at the clamp, then rst_smp_n released once with clk_adc high and once with it low
     - The centre sample of frame k + DELAY changes on each impulse and nowhere else, and an OFDM impulse peaks at its centre sample. After rst_smp_n and after each raise of the delay (16 to 300 in frame 170, 300 to 2047 in frame 455) STATUS shows both lines muted and the DAC is zero until frame DELAY + 16, with the first centre sample in frame DELAY + 29. Lowering the delay to 1000 keeps the lines unmuted. The correlation sum, taking products at lag 2048 since about frame 2050, is rebuilt after CORR_LAG is set to 1024 in frame 2070, and the first window's CORR_PEAK and its CORR_PEAK_TIME within the symbol equal the receive model. The lines stay unmuted with the carrier present from frame 4,000 to past frame 4,300, across the saturation of the frames-written count at 4,095. After both releases the DAC samples of frames 0 to 169 and ERROR_POWER are identical.
   * - canceller
     - paced FM and OFDM, echo and noise, everything set while the lines are muted
     - ERROR_POWER equal to the models in frames 200, 328 and 456, at least 8 times below the model's uncancelled value at frame 456, DAC samples equal the transmit model, coef_clear bringing ERROR_POWER back to at least half the uncancelled value.
   * - clipping
     - paced FM and OFDM at DEVIATION 0xFFFF, INJECTION 0xFFFF and FM_LEVEL 0xC000, all set while the lines are muted
     - DAC samples of frames 0 to 180 equal the transmit model, and each of the four DAC values of a frame reaches both 32,767 and -32,768, so the interpolator input and the odd DAC sample saturate.
   * - fifo
     - no traffic, then one word a frame landing 9.2 cycles or more before frame cycle 0, two skipped sequence numbers, a drain, then 100 words each transferred on the last clk_stl edge at least 8 clk_smp cycles before frame cycle 0 of its frame, a burst, a drain
     - UNDERFLOW_COUNT counts every empty frame and none while each word arrives 8 cycles early, SEQUENCE_ERRORS counts exactly the two skips, no underflow in the 100 frames at the edge, with the nearest word within 0.05 cycles of 8 cycles, the FIFO takes 16 words plus one a frame when full, and the underflow count equals frames started less words accepted after the drain.
   * - ring
     - reads and writes of every register, the delays and CORR_LAG written with one bit set at a time
     - Reset values, bits kept and ignored, DELAY below 16 stored as 16 and every one-bit value from 16 up kept, CORR_LAG 0 stored as 1, every one-bit value kept, 2,048 plus any one lower bit and 4,095 stored as 2,048, error bit and no change on writes to read-only and unmapped addresses, 0 and the error bit on unmapped reads, frames for the other 31 nodes acting on nothing, back-to-back frames (the second and third refused and unchanged, the fourth, 21 cycles after the first, served), reads between other nodes' frames, bursts of four, five, seven and eight bytes not served and unchanged.
   * - pps
     - four pulses, then 24 pulses swept across reads of PPS_TIME
     - PPS_TIME is C + 3 for the cycle C started by the first edge that samples pps_in high, a read during a pulse returns the old or the new value in full (both seen in the sweep), CYCLE_COUNT lies in the window of its read.
   * - reset_smp
     - rst_smp_n with the FIFO full and STL words offered, a ring write during it and one whose header arrives in the first ring cycle after it, then rst_smp_n pulses of 40 ns swept from 12 ring cycles before to 20 after a write header
     - A frame during the reset leaves unacknowledged, no STL word taken in reset, no word replayed or lost after it, the first write after it applied exactly when acknowledged, and in the sweep a write without acknowledge never lands, an acknowledged write is whole, writes after the reset has ended are served, and a reset after the header left clears the register.
   * - reset_stl
     - rst_stl_n for 2.5 us with the FIFO full and stl_valid held
     - No transfer during the reset, underflows counted while the FIFO is empty, no word from before the reset taken after it, words flow again, the lines stay unmuted, the DAC strobes continue.
   * - reset_adc
     - rst_adc_n from frame 400 cycle 17 to frame 402 cycle 33 while the canceller runs
     - rx_valid low during the reset and high after it, ERROR_POWER before and in frames 470, 570 and 670 after the reset equal to the models (which take the same reset edges), DAC samples of frames 0 to 680 equal to the transmit model, DAC strobes undisturbed.
   * - reset_ring
     - other nodes' frames back to back whose bytes look like node 5 writes, rst_ring_n released at each byte of such a frame and just before a node 5 header, and once during a node 5 write. Then rst_smp_n and rst_stl_n released at the same phases with test_mode at 0 and at 1, and with test_mode at 1 (scan_en 0) rst_adc_n and rst_ring_n inside other nodes' traffic.
     - No byte of another node's frame changed, no write from a partial frame, a node 5 frame after the first idle cycle served, a node 5 header in the first cycle after the release not served, a write cut by the reset whole or absent. With rst_smp_n released half a cycle after a rising clk_adc edge E, frame cycle 0 at E + 6 with the synchronizer and at E + 4 without it. stl_ready high two clk_stl edges earlier with test_mode at 1. With test_mode at 1, rx_valid low during rst_adc_n and high after it, the ring byte on the first clk_ring edge after rst_ring_n forwarded, and a register write and read served.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - R1 frame start fixed to clk_adc
     - latency: releases on both clk_adc phases give identical DAC samples and ERROR_POWER, and the DAC monitor checks the clk_adc edge at every frame start
   * - R2 receive phase after rst_adc_n
     - reset_adc: ERROR_POWER after the reset equals the model with no sign change
   * - R3 update distance
     - the assertion in the canceller RTL, run in every run, and ERROR_POWER against the model in canceller and reset_adc
   * - R4 even and odd composite samples
     - latency: composite steps on even and odd frames at delays 16, 300, 2047 and 1000
   * - R5 back-to-back frames
     - ring
   * - R6 acknowledge from completion
     - reset_smp sweep
   * - R7 FIFO reset as a unit
     - reset_smp and reset_stl
   * - R8 mute until the line is written
     - latency: DAC zero until frame DELAY + 16 after rst_smp_n and after each raise
   * - S1 correlation sum rebuilt
     - latency: lag 2048 changed to 1024, peak equal to the model
   * - S2 latency at the centre tap
     - latency: change of the frame cycle 2 sample and peak of the OFDM response
   * - S3 mute evaluated every frame
     - latency: delay raised from 300 to 2047 in frame 455, DAC zero until frame 2063
   * - S4 partial frames after rst_ring_n
     - reset_ring
   * - S5 foreign reset synchronized
     - STL port monitor in reset_smp, reset_adc against the model
   * - S6 request pending across rst_smp_n
     - reset_smp sweep

Results
-------

The figures below come from the bench step of ``signoff run signoff/exc_core.toml --only lock,design,bench,coverage,mutants -j 4`` (Verilator with ``--timing --timescale 1ns/1ps``), each run started from the project's root with ``+test=NAME +period_ns=11.997``. The seconds are each run's own wall time.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_smp cycles
     - Checks
     - Result
     - Seconds
   * - workload
     - 50,829
     - 104,675
     - pass
     - 1.6
   * - latency
     - 527,549
     - 1,087,948
     - pass
     - 16.3
   * - canceller
     - 73,295
     - 150,926
     - pass
     - 2.4
   * - fifo
     - 34,909
     - 71,805
     - pass
     - 1.0
   * - ring
     - 15,917
     - 33,801
     - pass
     - 0.5
   * - pps
     - 3,834
     - 7,905
     - pass
     - 0.1
   * - reset_smp
     - 20,272
     - 42,331
     - pass
     - 0.7
   * - reset_stl
     - 12,590
     - 26,157
     - pass
     - 0.4
   * - reset_adc
     - 76,463
     - 157,449
     - pass
     - 2.2
   * - reset_ring
     - 5,195
     - 10,603
     - pass
     - 0.2

The workload run measures 56 cycles per transmit sample (903 DAC strobes, every interval 56) and 56 cycles per receive sample (537 samples of RX_COUNT in 30,080 cycles). The core simulates at about 30,000 clk_smp cycles a second, most of it in the canceller's per-bit read multiplexers, so the eleven runs take about 20 to 23 seconds together, one at a time (runs/coverage.rst). The latency run alone needs 2,063 frames before a delay of 2,047 is unmuted and a full window of 2,160 correlator samples after the lag change, which is why it holds the mute and correlator checks as well.

In the fifo run the 100 words at the edge were transferred 8.008 to 9.331 cycles before frame cycle 0 of their frames, and none missed its frame. On copies of the bench with that lead set to 6, 5, 4 and 3 cycles every word still made its frame, and at 2 cycles the underflow check failed, so the 8-cycle rule holds with about five cycles to spare.

Mutants
-------

``signoff run signoff/exc_core.toml --only lock,design,bench,coverage,mutants -j 4`` catches 29 of the 30 mutants drawn over all modules (one more was proved equivalent and replaced) and 18 of the 20 drawn in control logic. Three survive. The same run covers 100% of the lines (1,075 of 1,075) and 98.7% of the branches (462 of 468).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - exc_cordic, the condition that keeps ``active`` set inverted
     - The CORDIC then goes on rotating after its sixteenth stage. The interpolator takes the carrier only in the cycle after that stage, and every start reloads the rotation, so no output changes. The mutants check's own proof gave no verdict within its time limit. The transmit unit test proves the mutant equivalent at exc_mod's outputs from a start of zeros under any inputs (Transmit path, Verification).
   * - exc_stl_fifo, saturation of SEQUENCE_ERRORS
     - Without the saturation the count wraps to 0 after 65,535 mismatches. At most one word is taken a frame, so a run would need 65,535 frames (about four minutes of simulation). The control unit test drives the count to saturation on exc_stl_fifo and fails on this change.
   * - exc_rx_front, frames_running stuck at 1
     - The receive front end then clears its settling count and valid flag only at a decimation that misses a reload, so only a rst_smp_n shorter than a slot shows the change. The reset_smp run holds rst_smp_n for longer. The receive unit test rx_reset pulses rst_smp_n for 1 to 400 ns and fails on this change (18 mismatches).

The mutants check draws its mutants at random, and one-line changes outside its draw can survive the testbench too. With the clear of pps_time in exc_pps left out, every run of the testbench passes, because the bench reads PPS_TIME after the first reset only, where the register starts at 0 in Verilator's two-state simulation, and never after a later rst_smp_n. The PPS_TIME reset simulation (below) fails on that change.

Not covered
-----------

- At the top level, a correlator window at lag 2048 itself and a correlator window after rst_smp_n. Each needs another 2,300 frames or more (about 9 seconds), more than the runs together may take, so the correlator is checked here only after the lag change in the latency run. The receive unit test checks both on exc_corr (case corr_long).
- Saturation of UNDERFLOW_COUNT at 65,535, and of SEQUENCE_ERRORS at the top level, which need 65,535 frames. The transmit unit test drives UNDERFLOW_COUNT to saturation on exc_frame and exc_delay, and the control unit test drives SEQUENCE_ERRORS to saturation on exc_stl_fifo.
- Scan shift (scan_en at 1), which the scan shift simulation covers. test_mode is checked with scan_en at 0 in the reset_ring run only.

Four-state simulation
---------------------

tests/four_state/run.sh simulates exc_core in Icarus Verilog, where SRAM words not written since power-up and registers without reset read as unknown. The clocks run, the resets are released, and from then on every clk_smp edge checks dac_strobe, dac_i, dac_q and scan_out, every clk_stl edge stl_ready and every clk_ring edge ring_out_valid and ring_out_data for unknown bits. Over the ring the run sets both delays to 2,000, so that every read of the lines until they catch up is of a word not written since reset, turns on FM and OFDM with the transmitter enabled, and runs 120 frames. It then sets the delays back to 16, where the lines read words written since reset, and runs 120 more frames. The run ends with FOUR STATE PASS or FOUR STATE FAIL, and the script exits non-zero unless it passed.

With 120 frames a phase it checked 27,601 clk_smp cycles and found no unknown output. On a copy of the RTL in which the delay lines never mute, the same script failed: the DAC port was unknown in 4,135 of 5,199 checked cycles of a 20-frame run, the first at 6,641 ns.

PPS_TIME across clk_smp resets
------------------------------

tests/pps_reset/run.sh (``make test-pps-reset``, part of ``make ci``) simulates exc_core in Icarus Verilog and reads PPS_TIME over the ring at the ports. After the power-up reset it reads the register before any pulse, then stamps two pulses and compares each stamp with the CYCLE_COUNT that the bench counts from the first dac_strobe of the first frame. It then asserts rst_smp_n alone while STL words, ADC samples and a read of PPS_TIME are in flight, and from the first clk_ring cycle after the release sends reads until three are acknowledged. Every acknowledged read before the next pulse must return 0, and a read that is not served must leave with its data bytes unchanged. The next pulse must be stamped from the new frame count. The sequence is repeated with the release on the other clk_adc phase. The run ends with PPS RESET PASS or PPS RESET FAIL, and the script exits non-zero unless it passed.

On the RTL as it stands the run made 109 checks and every one held, and the first read sent after each release was acknowledged. On a copy of the RTL without the clear of pps_time the same script failed 7 checks: the read before any pulse returned unknown bits, and the six acknowledged reads after the two releases returned the stamps from before the resets (0x0000032F and 0x00000317).
