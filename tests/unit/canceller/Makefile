ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/canceller

RTL := $(ROOT)/rtl/exc_canceller.v \
       $(ROOT)/rtl/exc_canc_coef_bank.v \
       $(ROOT)/rtl/exc_canc_history.v \
       $(ROOT)/rtl/exc_canc_cmul.v \
       $(ROOT)/rtl/exc_clock_gate.v
MODELS := $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_1.v
BENCH := canceller_tb.v
CASES := random converge
SCHEDULE_STARTS := seed1 seed2 seed3 ones
WRONG_CYCLE := 30
CASE_DIR := $(ROOT)/tests/cases/canceller

# a quick compile is worth more here than a fast simulation
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

.PHONY: all test lint vectors check-vectors clean

all: test

$(BUILD)/canceller_tb: $(BENCH) $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj --top-module canceller_tb -o ../canceller_tb $(BENCH) $(RTL) $(MODELS) > $(BUILD)/build.log 2>&1 || (tail -20 $(BUILD)/build.log; false)

$(BUILD)/schedule_tb: schedule_tb.v $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/schedule_obj --top-module schedule_tb -o ../schedule_tb schedule_tb.v $(RTL) $(MODELS) > $(BUILD)/schedule_build.log 2>&1 || (tail -20 $(BUILD)/schedule_build.log; false)

# The slot_start assertion must fire on a slot_start in mid-pass after a reset, and must stay
# quiet from a random start (three seeds and all ones) before the first reset.
SLOT_ASSERT_LINE = $(shell grep -n 'assert .cycle == SLOT_CYCLES' $(ROOT)/rtl/exc_canceller.v | cut -d: -f1)

test: check-vectors $(BUILD)/canceller_tb $(BUILD)/schedule_tb
	@status=0; \
	for case in $(CASES); do \
	    $(BUILD)/canceller_tb +vectors=$(CASE_DIR)/$$case.hex > $(BUILD)/$$case.log 2>&1; \
	    grep -v '^- ' $(BUILD)/$$case.log; \
	    if grep -q '^BENCH PASS' $(BUILD)/$$case.log && ! grep -q 'BENCH FAIL\|Assertion failed\|%Error' $(BUILD)/$$case.log; then \
	        echo "case $$case: PASS"; \
	    else \
	        echo "case $$case: FAIL"; status=1; \
	    fi; \
	done; \
	log=$(BUILD)/wrong_slot.log; \
	$(BUILD)/schedule_tb +case=wrong_slot +wrong_cycle=$(WRONG_CYCLE) > $$log 2>&1; \
	grep -v '^- ' $$log; \
	first=$$(grep -m1 'Assertion failed' $$log); \
	if [ -n "$(SLOT_ASSERT_LINE)" ] && grep -q '^slot_start in slot cycle $(WRONG_CYCLE) ' $$log && \
	        echo "$$first" | grep -q "exc_canceller.v:$(SLOT_ASSERT_LINE): Assertion failed"; then \
	    echo "case wrong_slot: PASS (slot_start assertion fired)"; \
	else \
	    echo "case wrong_slot: FAIL (slot_start assertion at line $(SLOT_ASSERT_LINE) did not fire)"; status=1; \
	fi; \
	for start in $(SCHEDULE_STARTS); do \
	    case $$start in \
	        ones) options="+verilator+rand+reset+1 +seed=4" ;; \
	        *) options="+verilator+rand+reset+2 +verilator+seed+$${start#seed} +seed=$${start#seed}" ;; \
	    esac; \
	    log=$(BUILD)/random_start_$$start.log; \
	    $(BUILD)/schedule_tb $$options +case=random_start > $$log 2>&1; \
	    grep -v '^- ' $$log; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|Assertion failed\|%Error' $$log; then \
	        echo "case random_start $$start: PASS"; \
	    else \
	        echo "case random_start $$start: FAIL"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "CANCELLER UNIT TEST PASS"; else echo "CANCELLER UNIT TEST FAIL"; fi; \
	exit $$status

# vectors must match what the model gives for the RTL's TAPS
check-vectors:
	mkdir -p $(BUILD)/cases
	python3 make_cases.py --out $(BUILD)/cases > /dev/null
	@for case in $(CASES); do \
	    cmp -s $(BUILD)/cases/$$case.hex $(CASE_DIR)/$$case.hex || \
	        { echo "$(CASE_DIR)/$$case.hex is out of date, run make vectors"; echo "CANCELLER UNIT TEST FAIL"; exit 1; }; \
	done

vectors:
	python3 make_cases.py

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module exc_canceller $(RTL) $(MODELS)
	iverilog -g2012 -o $(BUILD)/icarus.vvp -s canceller_tb $(BENCH) $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)
