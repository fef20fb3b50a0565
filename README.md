# Tiemannite-EXC

Tiemannite-EXC is the digital core (`exc_core`) of a single-frequency-network FM-plus-HD booster exciter in sky130 (sky130_fd_sc_hd and the kit's OpenRAM SRAM macros), clocked at 83.349 MHz. It takes the studio stream from the STL receiver, delays the FM composite and OFDM samples by amounts that firmware sets (up to 2.75 ms, six SRAMs), modulates them to complex baseband for the DAC with a CORDIC and a 2x halfband interpolator, cancels the transmitter's coupling into the receive ADC with a complex LMS canceller of 32 taps (the hardened partition `exc_canceller`), and correlates the cancelled signal against its cyclic prefix with a history in three more SRAMs. It has four clocks (clk_smp, clk_adc, clk_stl, clk_ring), func and shift modes, and an L-shaped outline around the converter pair.

Release 1.1. A `make signoff` from a clean checkout into an empty build folder ends in SIGNOFF PASS for exc_canceller (signoff-canceller-16) and passes every check of exc_core but its record of figures, which `--record` on the same databases then closes (signoff-core-15, SIGNOFF PASS); the project's own scripts pass, clock_report among them, so every timing, clock and layout target of the specification is met on those databases (runs/release-1.1.rst, RELEASE_NOTES.rst). clk_smp's trees are built by the flow at both levels from the sinks up, with every clock gate split into clones beside its registers, and the routed top tree is trimmed on its extracted parasitics in the ECO (specification, Clock structure). The RTL is frozen (runs/rtl-freeze.rst). Release 1.0 (509faec) stays buildable from its commit.

The main branch now carries the area recovery of release 1.2, which is not yet signed off. With the same RTL, exc_canceller is synthesized from radix-4 Booth partial products and Kogge-Stone carries and mapped for area, 20,192 cells at TAPS = 32 where release 1.1 had 33,138, so both levels come to 40,976 synthesized cells against the 41,800 that lie within 10% of the specification's estimate (canceller chapter, Size, and runs/area-recovery.rst). Its placement, global route and clock trim settings changed with it, its antennas are repaired on the global routes, and the ECO's incremental routes now allow congestion so that only the nets it changes are routed again (doc/flow.rst). In the build of these settings in the project's folder the recovered canceller passes sign-off (signoff-canceller-18, SIGNOFF PASS with `--record`): 26,529 cells placed, setup +0.103 ns at ss, hold +0.098 ns at ff, power 29.2 mW at tt against 23.2 mW in release 1.1, after the ECO's twin of one overloaded clock branch brought its port registers within 0.198 ns of the mean arrival at ss (runs/area-recovery.rst). The top has not yet been built on it, and the release run from a clean checkout has not been made. The table below gives the figures of the release 1.1 build until the build of release 1.2 has been signed off.

![exc_core routed on the L outline: nine SRAMs upright or flipped (dark), exc_canceller at the elbow beside the notch corner, registers coloured by unit](runs/exc_core-final.png)

exc_core as routed in the release 1.1 build: the nine SRAMs, every one upright or flipped, and the canceller's abstract in dark blue, registers coloured by unit, other cells grey. The canceller as routed is in runs/exc_canceller-final.png and the placements in runs/exc_core-placed.png and runs/exc_canceller-placed.png.

## Targets and results

Figures come from the release 1.1 build at commit c67db5a: the whole sign-off runs signoff-canceller-16 and signoff-core-15 and the project's own scripts run on their outputs (`make own-checks`, `make scan-shift`, `make test-four-state`, `make views`), unless a row names another run. Timing is with extracted parasitics, 5% derates and the specification's uncertainty. Figures that rest on the SRAMs' typical-only views or on the canceller's Liberty views are estimates.

| Target (specification) | Limit | exc_canceller (signoff-canceller-16) | exc_core (signoff-core-15) |
|---|---|---|---|
| setup, func, ss / tt / ff | WNS 0 | +0.911 / +4.848 / +5.944 ns, TNS 0 | +0.647 / +2.920 / +3.719 ns, TNS 0 |
| setup, shift, ss / tt / ff | WNS 0 | +27.788 / +28.696 / +29.050 ns | +19.826 / +21.922 / +22.721 ns |
| hold, func and shift, ss / tt / ff | 0 with 50 ps uncertainty | +0.461 / +0.202 / +0.095 ns | +0.275 / +0.124 / +0.052 ns |
| hold-repair cells (scripts/hold_area.tcl) | under 8% of cell area | 0.13% (40 cells, 400 um2) at ss, tt and ff | 0.56% (185 cells, 1,852 um2) at ss, tt and ff |
| flat timing across both levels (scripts/flat_timing.tcl) | WNS 0 | | pass: setup as the top in both modes; hold +0.275 / +0.112 / +0.045 ns in both modes |
| skew per domain, ss / tt / ff (scripts/clock_report.tcl) | 0.6 ns | clk_smp 0.411 / 0.228 / 0.145 ns | clk_smp 0.448 / 0.308 / 0.191 ns with the canceller's registers and the SRAM clock pins; clk_adc 0.129 / 0.090 / 0.070; clk_stl 0.325 / 0.181 / 0.122; clk_ring 0.333 / 0.214 / 0.154 |
| clk_smp / clk_adc skew at the crossing registers, ss / tt / ff | 0.6 ns | | 0.346 / 0.218 / 0.141 ns |
| insertion delay at ss, latest register (tt in brackets) | 3.5 ns clk_smp, 3.0 ns others | 2.493 ns from its own pin (1.376) | clk_smp 3.379 (1.917), clk_adc 2.958 (1.637), clk_stl 1.942 (1.064), clk_ring 2.076 (1.167) ns |
| clock-pin slew at tt | 150 ps | 140.2 ps, none over | 134.8 ps, none over |
| transition at ss | 1 ns | none over, worst 0.923 ns | none over, worst 0.720 ns |
| static IR drop (scripts/ir_share.py) | 1% canceller, 2% top, 3% together | 0.023% | 0.049% (0.072% together) |
| power at the bench workload (tt) | | 23.2 mW | 99.2 mW for the whole core, SRAMs at their views |
| utilization | 46% at the start over the L | 66.0% of its core (705.64 x 704.48 um die) | 39.6% of the L's core (cells, taps and macros); die 8,520,577 um2 against the frozen 8,520,600 |
| cells | about 38,000 | 33,138 synthesized, 36,872 placed | 20,774 synthesized and 29,089 placed outside the canceller; 52,176 cells in both levels by the level check |
| DRC (kit's deck), router markers | none | 0, 0 | 0, 0 |
| LVS | clean | pass | pass |
| antenna | no net over | pass | pass |
| placement | legal, taps | pass | pass |
| throughput, transmit and receive | 56 cycles a sample | | 56 and 56 (run test=workload) |
| testbench, coverage (lines, branches) | every run, 90% | 5 of 5 items, 100% / 100% | 17 of 17 items, 100% / 98.7% |
| mutants, all and control | 85%, 70% | 100%, 100% | 96.7%, 95% |
| gate simulation | passes | pass | pass |
| scan shift through every chain (`make scan-shift`) | 16 chains | 8 of 8 | 16 of 16, the canceller inside |
| four-state simulation (`make test-four-state`) | no control output unknown after reset | | pass |
| Liberty views against flat timing (`make views`) | within 10 ps | every line within 0.5 ps at every corner | every line within 0.5 ps at every corner, views from a flat session of both levels |
| converter timing views (`make converter-timing`) | agree with the SDC within 15 ps | | agree at every corner, within 11 ps (on the release build, runs/release-1.1.rst) |

## Closed and open

Closed for release 1.1, with the record in runs/clock-tree-insertion.rst: insertion delay at ss (clk_smp 3.833 to 3.379 ns, clk_adc 3.626 to 2.958 ns), by trees that the flow builds from the sinks up with the clock gates split into clones; clk_smp skew on those trees (0.919 ns in the build at 86d98d9, 0.448 ns now), by a trim of the routed tree on its extracted parasitics in the ECO; and the canceller's last transition miss, by room kept at placement for the gate clones in the north half of the block.

Open, in `signoff/pending`: the cell count as placed. The synthesized count of release 1.2 is within 10% of the estimate, but scan, the clock trees, hold repair and the clock trim add to it, and the level check counted 52,176 cells in both levels of release 1.1. Release 1.2 itself: its build in the project's folder and both sign-off runs with `--record`, then the `make signoff` and `make views` run from a clean checkout of that commit, have not yet been run to the end. Two mutants survive the top-level bench in exc_core (3.3% of all, 5% of control). The transmit unit test proves the CORDIC mutant equivalent at exc_mod's outputs, and the control unit test catches the SEQUENCE_ERRORS mutant on exc_stl_fifo (doc/verification.rst, Mutants).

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
