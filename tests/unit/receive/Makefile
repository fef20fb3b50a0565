ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/receive

COMMON := rtl/exc_clock_gate.v rtl/exc_sync.v rtl/exc_reset_sync.v \
          tb/models/sky130_fd_sc_hd__sdlclkp_1.v
FRONT := rtl/exc_rx_front.v rtl/exc_cic.v
CORR := rtl/exc_corr.v rtl/exc_corr_halfband.v rtl/exc_rx_monitor.v rtl/exc_pps.v \
        rtl/exc_sram_512x32.v rtl/exc_sram_256x32.v \
        tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: test front corr four-state cases

test: front corr
	@cd $(BUILD) && passed=$$(cat front.log reset.log corr.log corr_long.log corr_restart.log | grep -c ' PASS$$'); \
	failed=$$((5 - passed)); \
	echo "receive: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

front:
	@mkdir -p $(BUILD)
	cd $(ROOT) && iverilog -g2012 -o $(BUILD)/rx_front.vvp tests/unit/receive/rx_front_tb.v $(FRONT) $(COMMON)
	cd $(ROOT) && vvp -n $(BUILD)/rx_front.vvp > $(BUILD)/front.log || true
	@grep -v '\$$finish' $(BUILD)/front.log
	cd $(ROOT) && iverilog -g2012 -o $(BUILD)/rx_reset.vvp tests/unit/receive/rx_reset_tb.v rtl/exc_frame.v $(FRONT) $(COMMON)
	cd $(ROOT) && vvp -n $(BUILD)/rx_reset.vvp > $(BUILD)/reset.log || true
	@grep -v '\$$finish' $(BUILD)/reset.log

corr:
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 4 -Wno-lint -Wno-style --top-module corr_tb \
	    -Mdir $(BUILD)/corr_obj tests/unit/receive/corr_tb.v $(CORR) $(COMMON) > $(BUILD)/corr_build.log
	cd $(ROOT) && $(BUILD)/corr_obj/Vcorr_tb +case=corr > $(BUILD)/corr.log || true
	@grep -v '^- ' $(BUILD)/corr.log
	cd $(ROOT) && $(BUILD)/corr_obj/Vcorr_tb +case=corr_long > $(BUILD)/corr_long.log || true
	@grep -v '^- ' $(BUILD)/corr_long.log
	cd $(ROOT) && $(BUILD)/corr_obj/Vcorr_tb +case=corr_restart > $(BUILD)/corr_restart.log || true
	@grep -v '^- ' $(BUILD)/corr_restart.log

# exc_corr in Icarus, about 90 s, with unknown values on every invalid sample
four-state:
	@mkdir -p $(BUILD)
	cd $(ROOT) && iverilog -g2012 -o $(BUILD)/corr.vvp tests/unit/receive/corr_tb.v $(CORR) $(COMMON)
	cd $(ROOT) && vvp -n $(BUILD)/corr.vvp | grep -v '\$$finish'

cases:
	cd $(ROOT) && python3 tests/unit/receive/generate_cases.py
