# ---- converter timing views ----

# The converter views against exc_core's own func SDC, corner by corner on the final netlist and
# SPEF. CONVERTER_SOURCE is the folder that holds exc_core/ and exc_canceller/.
CONVERTER_SOURCE ?= build
CONVERTER_WORK ?= build/converter_timing

.PHONY: converter-timing converter-timing-bad

converter-timing:
	mkdir -p $(CONVERTER_WORK)
	SOURCE_DIR=$(CONVERTER_SOURCE) WORK_DIR=$(CONVERTER_WORK) \
	    sta -no_init -exit scripts/converter_timing.tcl 2>&1 | tee $(CONVERTER_WORK)/converter_timing.log

# The DAC view with a setup of 3.2 ns instead of 4.2 ns. This target is expected to fail, with
# the DAC setup rows in disagreement.
converter-timing-bad:
	mkdir -p $(CONVERTER_WORK)_bad
	SOURCE_DIR=$(CONVERTER_SOURCE) WORK_DIR=$(CONVERTER_WORK)_bad DAC_VIEW=tests/cases/converters/exc_dac_setup_3p2.lib \
	    sta -no_init -exit scripts/converter_timing.tcl 2>&1 | tee $(CONVERTER_WORK)_bad/converter_timing.log
