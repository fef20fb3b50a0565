# Tiemannite-EXC

Tiemannite-EXC is the digital core (`exc_core`) of a single-frequency-network FM-plus-HD booster exciter in sky130 (sky130_fd_sc_hd and the kit's OpenRAM SRAM macros), clocked at 83.349 MHz. It takes the studio stream from the STL receiver, delays the FM composite and OFDM samples by amounts that firmware sets (up to 2.75 ms, six SRAMs), modulates them to complex baseband for the DAC with a CORDIC and a 2x halfband interpolator, cancels the transmitter's coupling into the receive ADC with a complex LMS canceller of 32 taps (the hardened partition `exc_canceller`), and correlates the cancelled signal against its cyclic prefix with a history in three more SRAMs. It has four clocks (clk_smp, clk_adc, clk_stl, clk_ring), func and shift modes, and an L-shaped outline around the converter pair.

Release 1.0. `make signoff` ends in SIGNOFF PASS at both levels, in func and shift at the slow, typical and fast corners (runs signoff-canceller-9 and signoff-core-7 at commit 509faec, runs/release-1.0.rst and RELEASE_NOTES.rst), on databases that make built from a clean checkout into an empty folder. The design is still not signed off as the specification defines it, because one of the project's own checks fails: clock_report finds the insertion delay at ss over its limits (clk_smp 3.833 ns at the latest register against 3.5, clk_adc 3.626 against 3.0), a floor set by the wire from the pin to the arm ends and by the canceller's own tree. That item and the cell count stand in `signoff/pending` with their figures and causes, and runs/ records the runs. The RTL is frozen (runs/rtl-freeze.rst); one simulation-only change to two canceller assertions since then has its own record there.

Work after release 1.0. The flow now builds clk_smp's trees itself at both levels: every clock gate is split into sdlclkp_4 clones beside clusters of up to six registers, and a tree is grown from the sinks up with a root buffer at each pin (specification, Clock structure). On the latest build (commit 86d98d9, runs signoff-canceller-13 and signoff-core-9, runs/clock-tree-insertion.rst) every clock is within its insertion limit at ss: clk_smp's latest register is at 3.196 ns (release 1.0: 3.833) and clk_adc's at 2.760 ns (3.626), and the canceller's at 2.562 ns behind its own pin. The top's sign-off passes every layout and timing check there, but the block is not signed off: the project's clock_report finds clk_smp's skew at 0.919 ns at ss, because one upper clock net routed shorter than the tree stage's estimate, and the canceller keeps one net pair over the transition limit after its ECO (`signoff/pending`). These builds are not a release, and the table below is still release 1.0's, built at 509faec with the earlier trees.

![exc_core routed on the L outline: nine SRAMs upright or flipped (dark), exc_canceller at the elbow beside the notch corner, registers coloured by unit](runs/exc_core-final.png)

exc_core as routed (signoff-core-7): the nine SRAMs, every one upright or flipped, and the canceller's abstract in dark blue, registers coloured by unit, other cells grey. The canceller as routed is in runs/exc_canceller-final.png and the placements in runs/exc_core-placed.png and runs/exc_canceller-placed.png.

## Targets and results

Figures come from the release run at commit 509faec (release 1.0), the whole runs signoff-canceller-9 and signoff-core-7 and the project's own scripts run on their outputs (`make own-checks`, `make scan-shift`, `make views`), unless a row names another run. Timing is with extracted parasitics, 5% derates and the specification's uncertainty. Figures that rest on the SRAMs' typical-only views or on the canceller's Liberty views are estimates.

| Target (specification) | Limit | exc_canceller (signoff-canceller-9) | exc_core (signoff-core-7) |
|---|---|---|---|
| setup, func, ss / tt / ff | WNS 0 | +0.885 / +4.883 / +5.944 ns, TNS 0 | +1.060 / +3.125 / +3.850 ns, TNS 0 |
| setup, shift, ss / tt / ff | WNS 0 | +27.992 / +28.799 / +29.098 ns | +20.177 / +22.127 / +22.852 ns |
| hold, func, ss / tt / ff | 0 with 50 ps uncertainty | +0.503 / +0.182 / +0.077 ns | +0.218 / +0.111 / +0.040 ns |
| hold, shift, ss / tt / ff | 0 with 50 ps uncertainty | +0.503 / +0.182 / +0.077 ns | +0.331 / +0.111 / +0.040 ns |
| hold-repair cells (scripts/hold_area.tcl) | under 8% of cell area | 0.21% (64 cells, 641 um2) at ss, tt and ff | 0.57% (176 cells, 1,762 um2) at ss, tt and ff |
| flat timing across both levels (scripts/flat_timing.tcl) | WNS 0 | | pass: func setup +0.939 / +3.125 / +3.850 ns (the worst at ss inside the canceller), hold +0.218 / +0.111 / +0.040 ns; shift setup +20.177 / +22.127 / +22.852 ns, hold +0.336 / +0.111 / +0.040 ns |
| skew per domain, ss / tt / ff (scripts/clock_report.tcl) | 0.6 ns | clk_smp 0.295 / 0.160 / 0.106 ns | clk_smp 0.522 / 0.286 / 0.200 ns (0.522 / 0.291 / 0.209 with the SRAM clock pins); clk_adc 0.227 / 0.112 / 0.071; clk_stl 0.199 / 0.101 / 0.062; clk_ring 0.309 / 0.180 / 0.117 |
| clk_smp / clk_adc skew at the crossing registers, ss / tt / ff | 0.6 ns | | 0.184 / 0.138 / 0.079 ns |
| insertion delay at ss, latest register (tt in brackets) | 3.5 ns clk_smp, 3.0 ns others | 3.000 ns from its own pin (1.653) | clk_smp 3.833 (2.143), clk_adc 3.626 (1.976), clk_stl 2.306 (1.284), clk_ring 2.490 (1.374) ns |
| clock-pin slew at tt | 150 ps | 134 ps, none over | 138 ps, none over |
| transition at ss | 1 ns | none over, worst 0.894 ns | none over, worst 0.658 ns |
| static IR drop (scripts/ir_share.py) | 1% canceller, 2% top, 3% together | 0.015% | 0.033% (0.047% together) |
| power at the bench workload (tt) | | 19.9 mW | 89.8 mW for the whole core, SRAMs at their views |
| utilization | 46% at the start over the L | 64.3% of its core (705.64 x 704.48 um die) | 39.3% of the L's core (cells, taps and macros); die 8,520,577 um2 against the frozen 8,520,600 |
| cells | about 38,000 | 33,138 synthesized, 36,439 placed | 20,774 synthesized and 28,369 placed outside the canceller; 52,176 cells in both levels by the level check |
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
| Liberty views against flat timing (`make views`) | within 10 ps | every line within 0.5 ps at every corner (run liberty-check-5, in the release build) | every line within 0.5 ps at every corner, views from a flat session of both levels (run liberty-check-5, in the release build) |
| converter timing views (`make converter-timing`) | agree with the SDC within 15 ps | | agree at every corner, within 10 ps (run converter-timing-4, on the release build) |

## Closed and open

Closed in this round, with the record in runs/signoff-5.rst: transition at ss on the long nets that the router took round the canceller (the ECO buffers a net over 0.95 ns half way along its route, in three passes on the extraction of the pass before; worst pin now 0.658 ns), and clk_smp skew at ss (0.522 ns, with the top's leaf band narrowed from 0.45 to 0.35 ns). Earlier rounds closed hold at every corner in both modes, the taps, flat timing, the canceller's electrical and clock items, both levels' antennas and congestion, the SRAM clock balance, the level check and the Liberty check (runs/signoff-3.rst, runs/signoff-4.rst).

Open, in `signoff/pending`: clk_smp skew at ss at the top on the new trees (0.919 ns, with insertion now within its limits), one net pair over the transition limit in the canceller after its ECO, and the cell count, about 40% above the estimate because of the delay mapping that the clock needs. Release 1.0's insertion figures (clk_smp 3.833 ns, clk_adc 3.626 ns at ss) apply to that release's databases.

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
| `RELEASE_NOTES.rst` | what each release holds and leaves open |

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
