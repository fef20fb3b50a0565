# Tiemannite-EXC

Tiemannite-EXC is the digital core (`exc_core`) of a single-frequency-network FM-plus-HD booster exciter in sky130 (sky130_fd_sc_hd and the kit's OpenRAM SRAM macros), clocked at 83.349 MHz. It takes the studio stream from the STL receiver, delays the FM composite and OFDM samples by amounts that firmware sets (up to 2.75 ms, six SRAMs), modulates them to complex baseband for the DAC with a CORDIC and a 2x halfband interpolator, cancels the transmitter's coupling into the receive ADC with a complex LMS canceller of 32 taps (the hardened partition `exc_canceller`), and correlates the cancelled signal against its cyclic prefix with a history in three more SRAMs. It has four clocks (clk_smp, clk_adc, clk_stl, clk_ring), func and shift modes, and an L-shaped outline around the converter pair.

The design is not signed off. The canceller signs off: `signoff run` whole on signoff/exc_canceller.toml ended in SIGNOFF PASS in both modes at the slow, typical and fast corners (runs signoff-canceller-6 and signoff-canceller-7, the second on this build's databases). The top's last whole run against it, signoff-core-4, passed 29 checks, slack (hold at every corner in both modes), placement and antennas among them, and failed on transition at ss on 42 pins of eight long nets that the router took round the canceller (runs/signoff-4.rst). The ECO now buffers such nets half way along their routes in three passes, each on the extraction of the one before; the top's build with it has not yet had its whole sign-off run. Both levels were built by make from their netlists with the committed flow, as runs/signoff-4.rst explains. Every check that did not pass is in `signoff/pending` with its figure and cause, and runs/ records the runs. The RTL is frozen (runs/rtl-freeze.rst); one simulation-only change to two canceller assertions since then has its own record there.

![exc_core routed on the L outline: nine SRAMs upright or flipped (dark), exc_canceller at the elbow beside the notch corner, registers coloured by unit](runs/exc_core-final.png)

exc_core as routed (signoff-core-3): the nine SRAMs, every one upright or flipped, and the canceller's abstract in dark blue, registers coloured by unit, other cells grey. The canceller as routed is in runs/exc_canceller-final.png and the placements in runs/exc_core-placed.png and runs/exc_canceller-placed.png.

## Targets and results

Figures come from the whole runs signoff-canceller-7 and signoff-core-4 and from the project's own scripts run on their outputs (`make own-checks`, `make scan-shift`, `make views`), unless a row names another run. Timing is with extracted parasitics, 5% derates and the specification's uncertainty. Figures that rest on the SRAMs' typical-only views or on the canceller's Liberty views are estimates.

| Target (specification) | Limit | exc_canceller (signoff-canceller-7) | exc_core (signoff-core-4) |
|---|---|---|---|
| setup, func, ss / tt / ff | WNS 0 | +0.885 / +4.883 / +5.944 ns, TNS 0 | +0.363 / +3.259 / +3.912 ns, TNS 0 |
| setup, shift, ss / tt / ff | WNS 0 | +27.992 / +28.799 / +29.098 ns | +20.565 / +22.260 / +22.914 ns |
| hold, func, ss / tt / ff | 0 with 50 ps uncertainty | +0.503 / +0.182 / +0.077 ns | +0.190 / +0.101 / +0.027 ns |
| hold, shift, ss / tt / ff | 0 with 50 ps uncertainty | +0.503 / +0.182 / +0.077 ns | +0.320 / +0.101 / +0.027 ns |
| hold-repair cells (scripts/hold_area.tcl) | under 8% of cell area | 0.21% (64 cells, 641 um2) at ss, tt and ff | 0.62% (192 cells, 1,922 um2) at ss, tt and ff |
| flat timing across both levels (scripts/flat_timing.tcl) | WNS 0 | | pass: func setup +0.363 / +3.259 / +3.912 ns, hold +0.190 / +0.101 / +0.027 ns; shift setup +20.565 / +22.260 / +22.914 ns, hold +0.334 / +0.101 / +0.027 ns |
| skew per domain, ss / tt / ff (scripts/clock_report.tcl) | 0.6 ns | clk_smp 0.295 / 0.160 / 0.106 ns | clk_smp 0.639 / 0.372 / 0.244 ns, the same with the SRAM clock pins; clk_adc 0.223 / 0.110 / 0.071; clk_stl 0.207 / 0.106 / 0.061; clk_ring 0.273 / 0.163 / 0.108 |
| clk_smp / clk_adc skew at the crossing registers, ss / tt / ff | 0.6 ns | | 0.194 / 0.146 / 0.099 ns |
| insertion delay at ss, latest register (tt in brackets) | 3.5 ns clk_smp, 3.0 ns others | 3.000 ns from its own pin (1.653) | clk_smp 3.791 (2.140), clk_adc 3.640 (1.987), clk_stl 2.316 (1.290), clk_ring 2.415 (1.333) ns |
| clock-pin slew at tt | 150 ps | 134 ps, none over | 147 ps, none over |
| transition at ss | 1 ns | none over, worst 0.894 ns | 42 pins over on eight nets routed round the canceller, worst 1.647 ns |
| static IR drop (scripts/ir_share.py) | 1% canceller, 2% top, 3% together | 0.015% | 0.033% (0.048% together) |
| power at the bench workload (tt) | | 19.9 mW | 88.9 mW for the whole core, SRAMs at their views |
| utilization | 46% at the start over the L | 64.3% of its core (705.64 x 704.48 um die) | 39.3% of the L's core (cells, taps and macros); die 8,520,577 um2 against the frozen 8,520,600 |
| cells | about 38,000 | 33,138 synthesized, 36,439 placed | 20,774 synthesized and 28,307 placed outside the canceller; 52,176 cells in both levels by the level check |
| DRC (kit's deck), router markers | none | 0, 0 | 0, 0 |
| LVS | clean | pass | pass |
| antenna | no net over | pass | pass |
| placement | legal, taps | pass | pass, every cell within 13.8 um of a tap |
| throughput, transmit and receive | 56 cycles a sample | | 56 and 56 (run test=workload) |
| testbench, coverage (lines, branches) | every run, 90% | 5 of 5 items, 100% / 100% | 17 of 17 items with 11 runs, 100% / 98.7% |
| mutants, all and control | 85%, 70% | 100%, 100% | 96.7%, 95% |
| gate simulation | passes | pass | pass |
| scan shift through every chain (`make scan-shift`) | 16 chains | 8 of 8 | 16 of 16, the canceller inside |
| four-state simulation (`make test-four-state`) | no control output unknown after reset | | pass |
| Liberty views against flat timing (`make views`) | within 10 ps | every line within 0.5 ps at every corner (run liberty-check-4, on the databases of signoff-canceller-6, whose content this build kept) | every line within 0.5 ps at every corner, views from a flat session of both levels (run liberty-check-4, on signoff-core-3's databases; not run on this build) |
| converter timing views (`make converter-timing`) | agree with the SDC within 15 ps | | agree at every corner, within 11 ps (on signoff-core-3's databases; not run on this build) |

## Closed and open

Closed in this round, each with its record in runs/signoff-4.rst: the top's hold misses at tt and ff (the long level-one clock branch now gets its twin driver at the tree stage, before the balance, and the ECO runs again on the extraction of its own result), and with them flat timing; the tap of the cell beside a blocked strip (the floorplan adds a tap wherever a free row and its well neighbour have none within 14.5 um); and clk_smp skew at ss fell from 1.007 to 0.639 ns with the twin before the balance. Earlier rounds closed the canceller's electrical and clock items, both levels' antennas and congestion, the SRAM clock balance, the level check and the Liberty check (runs/signoff-3.rst).

Open, in `signoff/pending`: transition at ss on eight long nets that the router took round the canceller (signoff-core-4, worst 1.647 ns), for which the ECO now inserts buffers along the route, in a build whose whole run has not ended; insertion delay at ss above the limits on clk_smp (3.791 ns) and clk_adc (3.640 ns), whose floor is set by about 2.9 mm of trunk to the arm ends and the canceller's own tree of about 3 ns behind its pin; clk_smp skew of 0.639 ns at ss against 0.6; and the cell count, about 40% above the estimate because of the delay mapping that the clock needs. Release 1.0 is not made: a clean checkout of commit 853ce22 reproduced the canceller and the top's placement byte for byte before it was stopped for the ECO change.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and behavioural models of the SRAMs and the clock-gate cell for simulation |
| `model/` | bit-exact reference models of the transmit path, the receive path and correlator, and the canceller |
| `tests/` | unit testbenches and proofs (`tests/unit/`), the four-state and scan shift simulations, and generated cases with their generators (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `views/converters/` | the converter timing views: Liberty models of the ADC and DAC as exc_core sees them, and their bench |
| `scripts/` | the project's own checks (floorplan and chains, flat timing, clock trees, hold-repair area, IR shares, Liberty against layout, converter timing) and the hand-off view writers |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `doc/` | the specification and its chapters, the interface chapter, the integration notes, the flow and the review table (reStructuredText) |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |

## Tools

The machine's tools are used where they are installed: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, Magic and Netgen, the sky130A kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Python 3 with NumPy runs the reference models and case generators.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the unit tests and proofs, the canceller through global placement and scan stitching with the floorplan and chain check, and `signoff run --early` on both levels |
| `make test` | unit tests, the top-level bench and the four-state simulation |
| `make final-canceller`, `make final-core` | the flow of each level to its GDS (`ECO_REPAIR=0` makes the ECO stage a report) |
| `make views` | the hand-off views of both levels into build/views/ (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and corner), then the Liberty check |
| `make converter-timing` | exc_core timed with the converter views against its SDC's port budgets at every corner |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, the scan shift and four-state simulations and the project's own checks; hours, outside CI |

`build/` holds every generated file and may be a link to a cache folder. Every result is rebuilt by make from committed files.
