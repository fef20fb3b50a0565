Control path
============

Three units carry data and control into the clk_smp domain from the two asynchronous clocks. exc_stl_fifo takes the studio stream from clk_stl into clk_smp. exc_ring is the register ring node in clk_ring together with the clk_smp half of its request and acknowledge handshake. exc_regs holds the registers in clk_smp. Every crossing passes either a Gray-coded pointer or a single control bit through exc_sync, and every multi-bit value that is not Gray-coded is held still by its sender until the receiver has seen a synchronized bit that follows it.

STL FIFO
--------

Storage and pointers
~~~~~~~~~~~~~~~~~~~~

The FIFO stores 16 words of 64 bits in flops. Each word has its own clock gate, whose enable is the write strobe for that word, so the storage needs no hold multiplexer. The write side in clk_stl keeps a 5-bit binary write pointer and its Gray code, and the read side in clk_smp does the same for the read pointer. Each Gray pointer crosses to the other side through a two-stage exc_sync. The write side compares its next Gray pointer with the synchronized read pointer to find the FIFO full, and the read side compares its next Gray pointer with the synchronized write pointer to find it empty.

stl_ready is a register. It is loaded on every clk_stl edge with the inverse of the full condition after that edge's write, which is conservative because the synchronized read pointer can only lag behind. A word is written when stl_valid and stl_ready are both high.

rd_data is the head word, selected from the storage by the read pointer through a 16-way multiplexer, and is valid while rd_empty is low. rd_empty is a register, forced high while the read side is held in reset (see below). A word is taken on a clk_smp edge at which rd_pop is high and rd_empty is low. The storage is written in clk_stl and read in clk_smp, so the path from a storage flop to the register that captures rd_data is a crossing path. It is safe because a word is written at least two clk_smp edges before its pointer is seen on the read side.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk_stl, rst_stl_n
     - in
     - 1 each
     -
     - write clock and its synchronized reset
   * - stl_data, stl_valid
     - in
     - 64, 1
     - clk_stl
     - studio word and its valid
   * - stl_ready
     - out
     - 1
     - clk_stl
     - registered ready
   * - clk_smp, rst_smp_n
     - in
     - 1 each
     -
     - read clock and its synchronized reset
   * - rd_pop
     - in
     - 1
     - clk_smp
     - take the head word on this edge
   * - rd_empty
     - out
     - 1
     - clk_smp
     - no word can be taken
   * - rd_data
     - out
     - 64
     - clk_smp
     - head word, undefined while rd_empty is high
   * - sequence_errors
     - out
     - 16
     - clk_smp
     - saturating count of sequence mismatches
   * - scan_en
     - in
     - 1
     - static
     - scan enable of the word clock gates

A word written into an empty FIFO can be taken at the fourth clk_smp edge after the clk_stl edge that transferred it: two edges through the synchronizer, one to load rd_empty, and the edge that takes it. A metastable first synchronizer stage adds one edge. The interface requires a word to be taken in a frame if it was transferred at least 8 clk_smp cycles before frame cycle 0, so that rule holds with three cycles to spare.

Sequence check
~~~~~~~~~~~~~~

The sequence number of every word taken is checked in three clk_smp stages, each with at most one 16-bit operation. The first stage registers the number. The second compares it with the expected number and loads the expected number with the taken number plus one. The third increments sequence_errors on a mismatch unless it is already 65,535. A reference flag is cleared whenever the read side is held in reset and set by the first word taken afterwards, so the first word after a reset of either side sets the reference and is not compared. sequence_errors itself is cleared only by rst_smp_n.

Reset as one unit
~~~~~~~~~~~~~~~~~

Each side has a hold flag, set asynchronously by its own reset and cleared 16 of its own cycles after that reset is released. The flag crosses to the other side through exc_sync. A side is held while its own flag or the synchronized flag of the other side is high. A held side clears its pointers and its Gray pointer with a synchronous clear, and the write side also clears stl_ready, so a reset from the other domain never acts asynchronously. The read side reports rd_empty high while it is held, and it also clears the reference of the sequence check.

The length of the hold makes both pointer pairs clear before either side runs again. When a side X with period T_X is reset, the other side P sees its flag at most three P edges later and clears its pointers at the fourth. The cleared pointer reaches the synchronizer output on side X at most three X edges after that. X must therefore stay held for N cycles after its own release with N T_X at least 4 T_P + 3 T_X. That gives N of at least 8.3 for clk_smp (T_P = 16.0 ns) and 6 for clk_stl (T_P = 11.997 ns), and 7 in scan shift, where both clocks run at 20 MHz. Both sides use 16. The hold flag is carried as a level, so it cannot be missed however short the reset is.

.. list-table::
   :header-rows: 1

   * - Event
     - Write side (clk_stl)
     - Read side (clk_smp)
   * - rst_stl_n asserted
     - pointers cleared and stl_ready low at once
     - held from the second clk_smp edge, so at most two more words can be taken first
   * - rst_smp_n asserted
     - held from the second clk_stl edge and stl_ready low from the third, words transferred before that are discarded
     - pointers cleared and rd_empty high at once
   * - rst_stl_n released
     - held for 16 more cycles, then stl_ready rises at the next edge
     - held until the flag is seen low
   * - rst_smp_n released
     - held until the flag is seen low, then stl_ready rises at the next edge
     - held for 16 more cycles

A metastable first synchronizer stage delays each of these steps by one edge. Words transferred after a reset begins and before it reaches the write side are discarded with the others, and no word written before the reset is taken after it. The first clk_stl edge with stl_ready high after a reset accepts a word. The unit test measures that stl_ready is high again at most 320 ns after the later of the two reset pins is released.

Register ring node
------------------

Forwarding
~~~~~~~~~~

exc_ring forwards ring bytes through fifteen stages of registers and an output register, 16 clk_ring cycles in all. A byte sampled from ring_in_data at ring edge E0 is loaded into the output register at E15 and is on ring_out_data during the following cycle. The frame parser and the output multiplexer change only the bytes of frames that the node serves. Bytes of all other frames, refused frames included, leave exactly as they came. The data stages and the output data register have no reset, and the valid stages are cleared by rst_ring_n, so ring_out_valid is low in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk_ring, rst_ring_n
     - in
     - 1 each
     -
     - ring clock and its synchronized reset
   * - ring_in_data, ring_in_valid
     - in
     - 8, 1
     - clk_ring
     - ring byte from the previous node
   * - ring_out_data, ring_out_valid
     - out
     - 8, 1
     - clk_ring
     - ring byte to the next node, registered
   * - clk_smp, rst_smp_n
     - in
     - 1 each
     -
     - register clock and its synchronized reset
   * - access_valid
     - out
     - 1
     - clk_smp
     - perform the access at the end of this cycle
   * - access_write, access_address, access_write_data
     - out
     - 1, 8, 32
     - held
     - request fields, ring registers held still while a request is open
   * - access_read_data, access_error
     - in
     - 32, 1
     - clk_smp
     - read value and error flag of the addressed register, combinational in exc_regs
   * - scan_en
     - in
     - 1
     - static
     - scan enable of the three clock gates

Frame parser
~~~~~~~~~~~~

The parser counts consecutive valid cycles, from 0 after an idle cycle up to 7, where it stays. A valid byte at count 0 is a header. rst_ring_n sets the count to 7, so after the release nothing is parsed until ring_in_valid has been low once. A header with node number 5 that arrives while no served frame is in flight makes the frame a candidate. The write bit, the address byte and the four data bytes of a candidate are captured into registers. The address and data registers load through two clock gates.

The frame is served at the idle cycle that follows its sixth byte, when the count is 6 and ring_in_valid is low, if all of these hold: the clk_smp side is ready as seen through its synchronizer, no request is open, and the synchronized acknowledge is low. A burst shorter or longer than six bytes, or a frame that does not follow an idle cycle, is never served. A served frame is in flight until its header is loaded into the output register at E15, so a header for node 5 that arrives at E15 or earlier is refused and one that arrives at E16 or later can be served.

Request and acknowledge
~~~~~~~~~~~~~~~~~~~~~~~

The ring node and the clk_smp side use a four-phase handshake on two bits. The ring node raises request when it serves a frame. The clk_smp side synchronizes it, performs the access in one cycle and raises acknowledge on the same edge, together with the read data and error flag in its response registers. The ring node synchronizes acknowledge, marks the access complete and lowers request. The clk_smp side lowers acknowledge when it sees request low. A new request is raised only while the synchronized acknowledge is low.

.. list-table::
   :header-rows: 1

   * - Ring edge
     - Event
   * - E0
     - header sampled, candidate if node 5 and none in flight
   * - E1 to E5
     - address and data bytes captured
   * - E6
     - idle cycle sampled, request raised
   * - E6 + 36 ns at most
     - request seen in clk_smp (three clk_smp edges with a metastable first stage)
   * - E6 + 48 ns at most
     - access performed, acknowledge and response registers loaded
   * - E10 at most
     - acknowledge seen in clk_ring (two stages, one more if metastable)
   * - E11 at most
     - completion registered, request lowered
   * - E15
     - header loaded into the output register with the acknowledge and error bits
   * - E17 to E20
     - data bytes of a served read replaced by the read value, most significant first

The header takes the acknowledge bit from a completion registered before E15 or seen in the cycle before E15, and the error bit from the response register. If no completion has been seen by then, the header leaves with both bits clear and the request is withdrawn at E15. The forwarding delay of 16 cycles therefore leaves four ring cycles between the latest completion (E10) and the last cycle in which it is still used (the cycle before E15). In the unit test every access is performed before E7 and every completion is seen before E9.

The read data bytes come straight from the clk_smp response registers. They are loaded only by an access, and the next access needs a new request, which cannot be raised before E22 of the frame that is leaving, so they hold still until the last data byte has been loaded at E20. The request fields flow the other way in the same manner, from ring registers that are loaded only for a candidate, and a candidate header cannot arrive before E16, after the clk_smp side has seen the request fall.

clk_smp side
~~~~~~~~~~~~

The clk_smp half of the handshake is inside exc_ring, so exc_regs sees only a one-cycle access strobe. It has an armed flag, cleared by rst_smp_n and set once the synchronized request has been seen low. An access is performed in the cycle when the flag is set, the synchronized request is high and acknowledge is low. A request that was open during a clk_smp reset is therefore never performed later. The armed flag is also the clk_smp state that the ring node synchronizes to refuse frames.

The acknowledge register, the request synchronizer and the response registers have no reset. rst_smp_n must not clear an acknowledge that the ring node has not yet seen, because the write it reports has already been made. These registers are cleared through the handshake itself, since rst_ring_n clears request at its source and acknowledge follows request low within four clk_smp cycles. They are therefore defined after a few clk_smp cycles of any power-up reset.

.. list-table::
   :header-rows: 1

   * - rst_smp_n asserted
     - Outcome of a served write frame
   * - before the frame's idle cycle, as seen by the ring node
     - not served, header leaves with acknowledge clear, no effect
   * - after the request is raised, before the access
     - the armed flag stays clear until the request is withdrawn at E15, header leaves with acknowledge clear, no effect
   * - after the access
     - the acknowledge survives the reset, header leaves with acknowledge set, and the reset then returns the register to its reset value

The acknowledge bit is thus set exactly when the access was performed. Every access writes all 32 bits in one clk_smp edge.

rst_ring_n clears the parser, the flight state, request and the valid stages. The captured request fields have no reset, so an access that the clk_smp side has already started sees stable fields and completes in full. Because request is cleared, the completion is not collected, and the clk_smp side lowers acknowledge once it sees request low. After the release the node forwards the bytes that it samples from the third clk_ring edge after the release on, and serves frames for node 5 only after it has sampled ring_in_valid low at one of those edges.

Register file
-------------

exc_regs holds the read-write registers as flops in clk_smp, each register on its own clock gate whose enable is its write strobe, with the reset values of the register table in the interface chapter. A write to DELAY_FM or DELAY_OFDM stores 16 for values of bits 10:0 below 16. A write to CORR_LAG stores 1 for 0 and 2,048 for values above 2,048. The read multiplexer and the error flag are combinational from the address and the write bit, so a read returns the value in the cycle of the access. Status inputs are read as they are in that cycle. The error flag is set for every access to an unmapped address and for a write to a read-only one, and unmapped reads return 0.

corr_lag_written is high for one cycle after every write of CORR_LAG, the same value included, in the cycle in which corr_lag shows the new value. The correlator restarts its sum from it. The control outputs are plain static buses from the register flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk_smp, rst_smp_n, scan_en
     - in
     - 1 each
     - clock, synchronized reset, scan enable of the eight clock gates
   * - access_valid, access_write, access_address, access_write_data
     - in
     - 1, 1, 8, 32
     - access strobe and request fields from exc_ring
   * - access_read_data, access_error
     - out
     - 32, 1
     - read value and error flag, combinational
   * - tx_enable, adapt_enable, coef_clear, corr_enable
     - out
     - 1 each
     - CONTROL bits 0 to 3
   * - delay_fm, delay_ofdm
     - out
     - 11 each
     - DELAY_FM, DELAY_OFDM
   * - deviation, injection, fm_level
     - out
     - 16 each
     - DEVIATION, INJECTION, FM_LEVEL
   * - step
     - out
     - 4
     - STEP
   * - corr_lag, corr_lag_written
     - out
     - 12, 1
     - CORR_LAG and its write pulse
   * - fm_muted, ofdm_muted, rx_valid, corr_valid
     - in
     - 1 each
     - STATUS bits 0 to 3
   * - underflow_count, sequence_errors
     - in
     - 16 each
     - UNDERFLOW_COUNT, SEQUENCE_ERRORS
   * - corr_peak
     - in
     - 24
     - CORR_PEAK
   * - corr_peak_time, pps_time, error_power, cycle_count, rx_count
     - in
     - 32 each
     - CORR_PEAK_TIME, PPS_TIME, ERROR_POWER, CYCLE_COUNT, RX_COUNT

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Kind
   * - clk_stl
     - clk_smp
     - write Gray pointer, write hold flag
     - exc_sync
   * - clk_smp
     - clk_stl
     - read Gray pointer, read hold flag
     - exc_sync
   * - clk_stl
     - clk_smp
     - storage words to the register that captures rd_data
     - held, written before its pointer crosses
   * - clk_ring
     - clk_smp
     - request
     - exc_sync
   * - clk_smp
     - clk_ring
     - acknowledge, armed flag
     - exc_sync
   * - clk_ring
     - clk_smp
     - write bit, address and write data into exc_regs and the response registers
     - held while request is open
   * - clk_smp
     - clk_ring
     - response registers into the output register
     - held from the access until the next request

All of them take the set_max_delay -datapath_only bound of one destination period with set_false_path -hold. The held paths need far less than that bound, as the two handshake sections above show.

Unit tests
----------

tests/unit/control/run.sh builds both testbenches with Icarus Verilog and runs them. It takes a build directory and a seed, and it ends with one line, CONTROL UNIT TESTS PASS or CONTROL UNIT TESTS FAIL. Each testbench releases its resets through exc_reset_sync as the top does.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - stl_fifo
     - Every word taken is the next one written, with no replay and no loss except across a reset. The FIFO fills to exactly 16 words and stl_ready stays low while it is full. Pops on an empty FIFO do nothing. rst_smp_n alone, rst_stl_n alone and both together are applied 90 times in mid-traffic with words in the FIFO, at random phases and with pulses from 0.1 ns to about 170 ns. stl_ready is low from the third clk_stl edge of each reset and rises only after both sides are released, and the first cycle with stl_ready high transfers a word. No word from before a reset is taken after it. The sequence check counts every injected gap once and counts nothing across resets. It is then driven to saturation in directed steps, with every word after the first a mismatch: to 64,999, to 65,534, to 65,535 with a single word, then 200 more mismatches and 50 matching words with the count held at 65,535, and rst_smp_n clears it to 0. The model's count must match at each step, and a monitor fails the test if sequence_errors ever falls without rst_smp_n or rises by more than one in a cycle. On a copy of the RTL without the saturation, the count wrapped to 0 and the test failed.
   * - ring
     - Every byte leaves exactly 16 cycles after it arrived and unchanged, except the acknowledge and error bits of served headers and the data bytes of served reads. Every register is written and read back, with the clamps, read-only and unmapped addresses, and the register outputs follow a model at every cycle. Back-to-back frames with gaps of 7 to 17 cycles are served or refused by the 16-cycle rule, and a refused frame has no effect. Bursts of 5, 7 and 12 valid bytes are not served. rst_smp_n is swept over a frame in 1.9 ns steps from 12 cycles before its header to 24 cycles after it, with pulses ending anywhere up to and past the moment the header leaves, and the acknowledge bit must equal the number of accesses made for the frame. rst_ring_n alone is swept over a served write, and is released inside continuous traffic of other nodes whose bytes look like headers for node 5, and no access is made that no frame asked for. Both resets are also applied at random over mixed traffic.
