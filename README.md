# Tiemannite-EXC

Tiemannite-EXC is the digital core (`exc_core`) of a single-frequency-network FM-plus-HD booster exciter in sky130 (sky130_fd_sc_hd and the kit's OpenRAM SRAM macros), clocked at 83.349 MHz. It takes the studio stream from the STL receiver, delays the FM composite and OFDM samples by amounts that firmware sets (up to 2.75 ms, six SRAMs), modulates them to complex baseband for the DAC with a CORDIC and a 2x halfband interpolator, cancels the transmitter's coupling into the receive ADC with a complex LMS canceller of 32 taps (the hardened partition `exc_canceller`), and correlates the cancelled signal against its cyclic prefix with a history in three more SRAMs. It has four clocks (clk_smp, clk_adc, clk_stl, clk_ring), func and shift modes, and an L-shaped outline around the converter pair.

Since release 1.2 the RTL carries two receive mends: the front end's valid flag now clears in every clk_adc cycle with the frames stopped, so a rst_smp_n shorter than a slot no longer leaves a sample of the old frame phase marked valid, and STATUS.corr_valid clears at a write of CORR_LAG and while corr_enable is 0 (runs/rtl-freeze.rst). exc_core was laid out again with them, and both levels signed off on that build: exc_canceller SIGNOFF PASS (signoff-canceller-21, the canceller rebuilt unchanged) and exc_core SIGNOFF PASS (signoff-core-18, with its record written, and signoff-core-19 against it), with the scan shift, four-state, own checks, `make views` and `make converter-timing` passing (runs/receive-mends.rst). That build ran in the project's folder, stage by stage; a `make signoff` from a clean checkout of it was not run.

The last release is 1.2 (e41c52e), the area recovery. A `make signoff` from a clean checkout of 9ce6605 into an empty build folder ended in SIGNOFF PASS at both levels, exc_canceller (signoff-canceller-19) and exc_core (signoff-core-17), each with its lock and its record of figures checked, and every project script passed on those databases: flat timing in both modes, the clock report, the hold-repair share, the IR shares, the scan shift and the four-state simulation; `make views` and `make converter-timing` then passed on the same build (runs/release-1.2.rst, RELEASE_NOTES.rst). With the RTL of release 1.1, exc_canceller is synthesized from radix-4 Booth partial products and Kogge-Stone carries and mapped for area, 20,192 cells at TAPS = 32 where release 1.1 had 33,138, so both levels come to 40,966 synthesized cells against the 41,800 that lie within 10% of the specification's estimate (canceller chapter, Size, and runs/area-recovery.rst). clk_smp's trees are built by the flow at both levels from the sinks up, with every clock gate split into clones beside its registers; the top's tree splits its sink groups at the SRAMs and the canceller, and the routed top tree is trimmed on its extracted parasitics in the ECO, which also takes late clk_adc root buffers out (specification, Clock structure). The RTL of release 1.2 is the frozen RTL (runs/rtl-freeze.rst).

Release 1.1 (5099b6c) and release 1.0 (509faec) stay buildable from their commits: from clean clones of each, `make ci-flow` (the canceller through synthesis, placement and scan stitching, then the floorplan check) passes with the installed tools (2026-12-23, on the machine of the release 1.2 run); their full builds were not run again.

![exc_core routed on the L outline: nine SRAMs upright or flipped (dark), exc_canceller at the elbow beside the notch corner, registers coloured by unit](runs/exc_core-final.png)

exc_core as routed with the receive mends (signoff-core-18): the nine SRAMs, every one upright or flipped, and the canceller's abstract in dark blue, registers coloured by unit, other cells grey. The canceller as routed is in runs/exc_canceller-final.png and the placements in runs/exc_core-placed.png and runs/exc_canceller-placed.png (the canceller's from the release 1.2 run, which its rebuild repeated figure for figure).

## Targets and results

Figures come from the build with the receive mends (runs/receive-mends.rst): the sign-off runs signoff-canceller-21 and signoff-core-18 and the project's own scripts run on the same databases (`make own-checks`, `make scan-shift`, `make test-four-state`), then `make views` and `make converter-timing`, unless a row names another run. The canceller's figures equal those of the release 1.2 run (signoff-canceller-19) to the last digit printed. Timing is with extracted parasitics, 5% derates and the specification's uncertainty. Figures that rest on the SRAMs' typical-only views or on the canceller's Liberty views are estimates.

| Target (specification) | Limit | exc_canceller (signoff-canceller-21) | exc_core (signoff-core-18) |
|---|---|---|---|
| setup, func, ss / tt / ff | WNS 0 | +0.103 / +4.920 / +5.983 ns, TNS 0 | +1.377 / +3.395 / +4.010 ns, TNS 0 |
| setup, shift, ss / tt / ff | WNS 0 | +27.727 / +28.648 / +29.034 ns | +20.810 / +22.396 / +23.012 ns |
| hold, func and shift, ss / tt / ff | 0 with 50 ps uncertainty | +0.467 / +0.198 / +0.098 ns | +0.297 / +0.101 / +0.032 ns |
| hold-repair cells (scripts/hold_area.tcl) | under 8% of cell area | 0.14% (46 cells, 460 um2) at ss, tt and ff | 0.38% (122 cells, 1,221 um2) at ss, tt and ff |
| flat timing across both levels (scripts/flat_timing.tcl) | WNS 0 | | pass: setup +0.103 ns at ss in func (the canceller's path), as the top in shift; hold +0.297 / +0.101 / +0.032 ns in both modes |
| skew per domain, ss / tt / ff (scripts/clock_report.tcl) | 0.6 ns | clk_smp 0.375 / 0.197 / 0.130 ns | clk_smp 0.444 / 0.260 / 0.179 ns with the canceller's registers and the SRAM clock pins; clk_adc 0.333 / 0.198 / 0.143; clk_stl 0.309 / 0.155 / 0.092; clk_ring 0.293 / 0.200 / 0.146 |
| clk_smp / clk_adc skew at the crossing registers, ss / tt / ff | 0.6 ns | | 0.519 / 0.312 / 0.214 ns |
| insertion delay at ss, latest register (tt in brackets) | 3.5 ns clk_smp, 3.0 ns others | 2.644 ns from its own pin (1.461) | clk_smp 3.329 (1.859), clk_adc 2.865 (1.562), clk_stl 1.974 (1.081), clk_ring 1.935 (1.098) ns |
| clock-pin slew at tt | 150 ps | 116.7 ps, none over | 133.1 ps, none over |
| transition at ss | 1 ns | none over, worst 0.989 ns | none over, worst 0.710 ns |
| static IR drop (scripts/ir_share.py) | 1% canceller, 2% top, 3% together | 0.026% | 0.029% (0.055% together) |
| power at the bench workload (tt) | | 29.2 mW (release 1.1: 23.2) | 104.4 mW for the whole core, SRAMs at their views (release 1.2: 103.2) |
| utilization | 46% at the start over the L | 69.4% of its core (705.64 x 704.48 um die) | 39.5% of the L's core (cells, taps and macros); die 8,520,577 um2 against the frozen 8,520,600 |
| cells | about 38,000 | 20,192 synthesized, 26,529 placed without taps and fill | 20,872 synthesized and 29,001 placed outside the canceller; the sign-off's size check counts 18,914 and 20,145, buffers and ties aside (39,059 in both levels) |
| DRC (kit's deck), router markers | none | 0, 0 | 0, 0 |
| LVS | clean | pass | pass |
| antenna | no net over | pass | pass |
| placement | legal, taps | pass | pass |
| throughput, transmit and receive | 56 cycles a sample | | 56 and 56 (run test=workload) |
| testbench, coverage (lines, branches) | every run, 90% | 5 of 5 items, 100% / 100% | 17 of 17 items, 100% / 98.7% (1,075 lines, 468 branches) |
| mutants, all and control | 85%, 70% | 100%, 100% | 96.7%, 90% |
| gate simulation | passes | pass | pass |
| scan shift through every chain (`make scan-shift`) | 16 chains | 8 of 8 | 16 of 16, the canceller inside |
| four-state simulation (`make test-four-state`) | no control output unknown after reset | | pass |
| Liberty views against flat timing (`make views`) | within 10 ps | every line within 0.5 ps at every corner | every line within 0.5 ps at every corner, views from a flat session of both levels |
| converter timing views (`make converter-timing`) | agree with the SDC within 15 ps | | agree at every corner, within 11 ps |

The skew at the clk_smp and clk_adc crossing registers is the thinnest margin on these databases, 0.519 ns at ss against 0.6 ns. The latest clk_smp register lies 171 ps under the 3.5 ns insertion at ss and clk_adc's 135 ps under 3.0 ns, and setup at ss has 1.377 ns at the top. The top's power counts the canceller at the 29.2 mW of its own run.

## Closed and open

Closed for release 1.1, with the record in runs/clock-tree-insertion.rst: insertion delay at ss, by trees that the flow builds from the sinks up with the clock gates split into clones, and clk_smp skew, by a trim of the routed tree on its extracted parasitics in the ECO. Closed for release 1.2, with the records in runs/area-recovery.rst and runs/release-1.2.rst: the synthesized size, at 20,192 cells in the canceller (at most 20,900) and 40,966 in both levels (at most 41,800), with both levels signed off in one clean-checkout run.

Open, in `signoff/pending`: the cell count as placed. Scan, the clock trees and gate clones, repair and hold buffers and antenna diodes add to the synthesized count, and the two levels place 26,529 and 29,001 cells without taps and fill (signoff-canceller-21, signoff-core-18). The crossing skew between clk_smp and clk_adc has 81 ps of margin at ss: clk_adc's trim took out an inner root step of 0.218 ns to bring its latest register under 3.0 ns, where release 1.2 took out the last one, and the limit of 0.55 ns that the trim keeps leaves a conflict between the two limits possible (review rows F1 and F2). The canceller's power rose from 23.2 to 29.2 mW at tt, 4.9 mW of it in its clock network: with the same tree settings, the recovered placement spreads each gate's registers further, so the gates split into 1,362 clones where release 1.1 had 816 and the tree's first level grew from 131 to 256 clkbuf_16 (canceller-power-1.1 in runs/area-recovery.rst). A tree or placement that keeps the clones fewer was not tried. Three mutants survive the locked top-level bench in exc_core (3.3% of all, 10% of control). The transmit unit test proves the CORDIC mutant equivalent at exc_mod's outputs, the control unit test catches the SEQUENCE_ERRORS mutant on exc_stl_fifo, and the receive unit test rx_reset catches frames_running stuck at 1 (doc/verification.rst, Mutants). Every run of the top-level bench also passes with the clear of PPS_TIME left out of exc_pps, and the PPS_TIME reset simulation (`make test-pps-reset`, in `make ci`) fails on that change.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and behavioural models of the SRAMs and the clock-gate cell for simulation |
| `model/` | bit-exact reference models of the transmit path, the receive path and correlator, and the canceller |
| `tests/` | unit testbenches and proofs (`tests/unit/`), the four-state, PPS_TIME reset and scan shift simulations, and generated cases with their generators (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `views/converters/` | the converter timing views: Liberty models of the ADC and DAC as exc_core sees them, and their bench |
| `scripts/` | the project's own checks (floorplan and chains, flat timing, clock trees, hold-repair area, IR shares, Liberty against layout, converter timing), the hand-off view writers, and the layout pictures and cell counts for `runs/` |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `doc/` | the specification and its chapters, the interface chapter, the integration notes, the flow and the review table (reStructuredText) |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |
| `RELEASE_NOTES.rst` | what each release holds and leaves open |

## Tools

The machine's tools are used where they are installed: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, Magic and Netgen, the sky130A kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Python 3 with NumPy runs the reference models and case generators.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the unit tests and proofs, the PPS_TIME reset simulation, the canceller through global placement and scan stitching with the floorplan and chain check, and `signoff run --early` on both levels |
| `make test` | unit tests, the top-level bench, the four-state simulation and the PPS_TIME reset simulation |
| `make final-canceller`, `make final-core` | the flow of each level to its GDS (`ECO_REPAIR=0` makes the ECO stage a report) |
| `make views` | the hand-off views of both levels into build/views/ (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and corner), then the Liberty check |
| `make converter-timing` | exc_core timed with the converter views against its SDC's port budgets at every corner |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, the scan shift and four-state simulations and the project's own checks; hours, outside CI |

`build/` holds every generated file and may be a link to a cache folder. Every result is rebuilt by make from committed files.
