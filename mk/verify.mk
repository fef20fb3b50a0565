# ---- verification and sign-off ----

SIGNOFF := signoff run
SIGNOFF_CORES ?= 6

.PHONY: test test-units test-bench test-four-state test-pps-reset ci ci-signoff ci-early signoff

test: test-units test-bench test-four-state test-pps-reset

test-units:
	$(MAKE) -C tests/unit/canceller
	tests/unit/transmit/run.sh
	$(MAKE) -C tests/unit/receive
	tests/unit/control/run.sh build/unit/control

test-bench:
	$(SIGNOFF) signoff/exc_core.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/test_bench

test-four-state:
	tests/four_state/run.sh build/four_state 120

# PPS_TIME at the ring port across resets of clk_smp alone, in Icarus
test-pps-reset:
	tests/pps_reset/run.sh build/pps_reset

# what CI runs on every landing; its placement is not timing-driven, as in ci-flow
ci: ci-signoff test-units test-pps-reset ci-flow ci-early
ci ci-early: TIMING_DRIVEN := 0

ci-signoff:
	$(SIGNOFF) signoff/exc_core.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_core
	$(SIGNOFF) signoff/exc_canceller.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_canceller

# constraints and taps of each level before routing: the canceller on the database CI placed,
# the top on its synthesized netlist, timed with the canceller's views from that placement; a
# session of the top's setup writes the run-time SRAM views that the top's configuration names
ci-early:
	$(MAKE) build/$(BLOCK)/global_place.odb build/$(BLOCK)/abstract.done build/$(BLOCK)/$(BLOCK).lef build/$(BLOCK)/$(BLOCK).antenna.lef build/$(TOP)/synth.v \
	    TIMING_DRIVEN=0 ABSTRACT_SOURCE=global_place
	$(SIGNOFF) signoff/exc_canceller.toml --early build/$(BLOCK)/global_place.odb -j $(SIGNOFF_CORES)
	LEVEL=$(TOP) $(OPENROAD) flow/scripts/setup.tcl > build/$(TOP)/views.log 2>&1
	$(SIGNOFF) signoff/exc_core.toml --early build/$(TOP)/synth.v -j $(SIGNOFF_CORES)

# layout pictures for runs/ and the README, registers coloured by unit
PYTHON_EXE ?= python3
.PHONY: pictures
pictures: runs/exc_canceller-placed.png runs/exc_core-placed.png runs/exc_canceller-final.png runs/exc_core-final.png

runs/%-placed.png: build/%/place.odb
	ODB=$< CSV=build/$*/instances.csv $(OPENROAD) scripts/dump_instances.tcl > build/$*/pictures.log 2>&1
	$(PYTHON_EXE) scripts/layout_units.py build/$*/instances.csv $@ 900

runs/%-final.png: build/%/final.odb
	ODB=$< CSV=build/$*/instances_final.csv $(OPENROAD) scripts/dump_instances.tcl > build/$*/pictures_final.log 2>&1
	$(PYTHON_EXE) scripts/layout_units.py build/$*/instances_final.csv $@ 900

# scan shift through every chain of the final netlists, the top with the canceller inside
.PHONY: scan-shift
scan-shift: build/$(BLOCK)/final.v build/$(TOP)/final.v
	tests/scan_shift/run.sh $(BLOCK) build/scan_shift/$(BLOCK) build/$(BLOCK)/final.v build/$(BLOCK)/scan_chains.txt
	tests/scan_shift/run.sh $(TOP) build/scan_shift/$(TOP) build/$(TOP)/final.v build/$(TOP)/scan_chains.txt \
	    build/$(BLOCK)/final.v build/$(BLOCK)/scan_chains.txt

# own checks on the sign-off runs of both levels
# Every script runs after a miss too, so that one run shows every figure, and the target fails
# if any of them failed.
.PHONY: own-checks
own-checks:
	mkdir -p build/own_checks
	status=0; \
	for mode in func shift; do \
	    MODE=$$mode sta -no_init -exit scripts/flat_timing.tcl 2>&1 | tee build/own_checks/flat_timing_$$mode.log || status=1; \
	done; \
	for level in $(BLOCK) $(TOP); do \
	    LEVEL=$$level sta -no_init -exit scripts/clock_report.tcl 2>&1 | tee build/own_checks/clock_report_$$level.log || status=1; \
	done; \
	for level in $(BLOCK) $(TOP); do \
	    LEVEL=$$level $(OPENROAD) scripts/hold_area.tcl 2>&1 | tee build/own_checks/hold_area_$$level.log || status=1; \
	done; \
	$(PYTHON_EXE) scripts/ir_share.py 2>&1 | tee build/own_checks/ir_share.log || status=1; \
	exit $$status

# every level from its RTL to GDS, then the sign-off command on both levels and the project's
# own scripts; hours, so outside CI. Every step runs after a failure of another, and the target
# fails if any did.
signoff:
	$(MAKE) final-canceller abstract-canceller
	$(MAKE) final-core
	status=0; \
	$(SIGNOFF) signoff/exc_canceller.toml -j $(SIGNOFF_CORES) || status=1; \
	$(SIGNOFF) signoff/exc_core.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) test-four-state || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
