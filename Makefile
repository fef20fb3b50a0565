SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
# Placement, the tree and routing repeat exactly only at a fixed thread count, so each level has its own.
THREADS_exc_canceller ?= 8
THREADS_exc_core ?= 8
THREADS_route ?= 8
THREADS ?= 4
TIMING_DRIVEN ?= 1
export THREADS TIMING_DRIVEN

OPENROAD := openroad -no_init -exit
YOSYS := yosys
BLOCK := exc_canceller
TOP := exc_core

.PHONY: all FORCE
all: final-core

# ---- flow ----

# A stage is redone when the content of its inputs changes. Each stage has a hash file of its
# inputs, rewritten only when the hash differs, and the stage's output depends on that file.
kit := flow/sky130hd.tcl
session := $(kit) flow/scripts/setup.tcl flow/scripts/rc.tcl
define inputs_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/%/synth.hash: FORCE
	$(call inputs_hash,flow/scripts/synth.tcl $(wildcard flow/scripts/abc*.script) $(kit) flow/$*.tcl $(sort $(wildcard rtl/*.v)))

# Every session of the top loads the canceller's Liberty views, and its global placement is
# timing-driven, so the top's stages depend on those views from the floorplan on.
block_views = $(if $(filter $(TOP),$(1)),$(foreach corner,ss tt ff,build/$(BLOCK)/$(BLOCK)_$(corner).lib))

build/%/floorplan.hash: build/%/synth.v FORCE
	$(call inputs_hash,flow/scripts/floorplan.tcl $(session) flow/$*.tcl constraints/$*.func.sdc $< \
	    $(if $(filter $(TOP),$*),build/$(BLOCK)/$(BLOCK).lef) $(call block_views,$*))

build/%/pdn.hash: build/%/floorplan.odb FORCE
	$(call inputs_hash,flow/scripts/pdn.tcl $(session) flow/$*.tcl $< $(call block_views,$*))

build/%/global_place.hash: build/%/pdn.odb FORCE
	$(call inputs_hash,flow/scripts/global_place.tcl $(session) flow/$*.tcl constraints/$*.func.sdc $< \
	    $(call block_views,$*),TIMING_DRIVEN=$(TIMING_DRIVEN))

build/%/scan.hash: build/%/global_place.odb FORCE
	$(call inputs_hash,flow/scripts/scan.tcl $(session) flow/$*.tcl constraints/$*.func.sdc $< $(call block_views,$*))

build/%/place.hash: build/%/scan.odb FORCE
	$(call inputs_hash,flow/scripts/place.tcl $(session) flow/$*.tcl constraints/$*.func.sdc $< $(call block_views,$*))

build/%/cts.hash: build/%/place.odb FORCE
	$(call inputs_hash,flow/scripts/cts.tcl flow/scripts/clock_tree.tcl $(session) flow/$*.tcl $(wildcard flow/$*.clock_*.tcl) \
	    $(if $(wildcard flow/$*.clock_*.tcl),flow/scripts/clock_twin.tcl) \
	    constraints/$*.func.sdc $< $(call block_views,$*) $(if $(filter $(TOP),$*),build/$(BLOCK)/clock_arrivals_ss.txt))

build/%/global_route.hash: build/%/cts.odb FORCE
	$(call inputs_hash,flow/scripts/global_route.tcl $(session) flow/$*.tcl constraints/$*.func.sdc $< $(call block_views,$*))

build/%/route.hash: build/%/global_route.odb FORCE
	$(call inputs_hash,flow/scripts/route.tcl $(session) flow/$*.tcl $<)

build/%/extract.hash: build/%/route.odb FORCE
	$(call inputs_hash,flow/scripts/extract.tcl $(session) flow/$*.tcl $<)

ECO_REPAIR ?= 1
export ECO_REPAIR
eco_scripts := flow/scripts/eco.tcl flow/scripts/clock_twin.tcl
# the top's clock trim balances against the canceller's final clock arrivals
eco_inputs = $(wildcard flow/$(1).clock_*.tcl flow/$(1).eco.tcl) $(if $(filter $(TOP),$(1)),build/$(BLOCK)/clock_arrivals_ss.txt)
build/%/eco.hash: build/%/route.odb build/%/spef.done FORCE
	$(call inputs_hash,$(eco_scripts) $(session) flow/$*.tcl constraints/$*.func.sdc $< \
	    build/$*/spef/*.spef $(call block_views,$*) $(call eco_inputs,$*),ECO_REPAIR=$(ECO_REPAIR))

# The ECO runs again on the extraction of its own result, so that its late changes (twin clock
# drivers, antenna diodes and the routes they need) are repaired on their parasitics.
# Later passes each work on the extraction of the pass before. A third pass caught the long
# nets that the second pass's routing took round the canceller (three nets over 1 ns at ss after
# two passes, run core-eco-5); a fourth checks the routes of the third's detour buffers (one
# canceller net at 2.664 ns at ss after three passes, run signoff-canceller-10).
ECO_PASSES := 2 3 4
previous_eco = $(if $(filter 2,$(1)),eco,eco$(shell echo $$(($(1) - 1))))
define eco_pass_hash
build/%/extract_$(call previous_eco,$(1)).hash: build/%/$(call previous_eco,$(1)).odb FORCE
	$$(call inputs_hash,flow/scripts/extract.tcl $$(session) flow/$$*.tcl $$<)

build/%/eco$(1).hash: build/%/$(call previous_eco,$(1)).odb build/%/spef_$(call previous_eco,$(1)).done FORCE
	$$(call inputs_hash,$$(eco_scripts) $$(session) flow/$$*.tcl constraints/$$*.func.sdc $$< \
	    build/$$*/spef_$(call previous_eco,$(1))/*.spef $$(call block_views,$$*) $$(call eco_inputs,$$*),ECO_REPAIR=$$(ECO_REPAIR))

endef
$(foreach pass,$(ECO_PASSES),$(eval $(call eco_pass_hash,$(pass))))

# The canceller finishes from its third pass. In the congested corner under its test pins each
# later pass rerouted into new detours: the fourth left 20 pins over the transition limit and a
# clock pin at 218 ps (run signoff-canceller-11), or with cells legalized back beside their
# place stopped on global routing congestion (GRT-0232, run canceller-eco-4).
eco_last = $(if $(filter $(BLOCK),$(1)),eco3,eco4)
.SECONDEXPANSION:
build/%/finish.hash: build/$$*/$$(call eco_last,$$*).odb FORCE
	$(call inputs_hash,flow/scripts/finish.tcl $(session) flow/$*.tcl $<)

build/%/gds.hash: build/%/final.odb FORCE
	$(call inputs_hash,flow/scripts/gds.py $(kit) build/$*/final.def \
	    $(if $(filter $(TOP),$*),build/$(BLOCK)/final.gds build/$(BLOCK)/$(BLOCK).lef))

# The canceller's LEF comes from its power grid stage, since pins, outline, supply straps and
# the whole-layer obstructions are settled there. Its Liberty views come from the final database,
# or for CI and early top runs from an earlier stage (ABSTRACT_SOURCE).
ABSTRACT_SOURCE ?= final
export ABSTRACT_SOURCE
build/%/abstract_lef.hash: build/%/pdn.odb FORCE
	$(call inputs_hash,flow/scripts/abstract.tcl $(session) flow/$*.tcl $<)

build/%/antenna_lef.hash: build/%/$(ABSTRACT_SOURCE).odb build/%/abstract_lef.done FORCE
	$(call inputs_hash,flow/scripts/abstract.tcl $(session) flow/$*.tcl $< build/$*/$*.lef,$(ABSTRACT_SOURCE))

build/%/abstract.hash: build/%/$(ABSTRACT_SOURCE).odb FORCE
	$(call inputs_hash,flow/scripts/abstract.tcl $(session) flow/$*.tcl constraints/$*.func.sdc $<,$(ABSTRACT_SOURCE))

build/%/synth.v: build/%/synth.hash
	LEVEL=$* $(YOSYS) -c flow/scripts/synth.tcl > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; false; }

define openroad_stage
build/%/$(1).odb: build/%/$(1).hash
	LEVEL=$$* THREADS=$$(or $$(THREADS_$(1)),$$(THREADS_$$*)) $$(OPENROAD) flow/scripts/$(1).tcl > build/$$*/$(1).log 2>&1 \
	    || { tail -20 build/$$*/$(1).log; false; }
endef
$(foreach stage,floorplan pdn global_place scan place cts global_route route eco,$(eval $(call openroad_stage,$(stage))))

build/%/spef.done: build/%/extract.hash
	LEVEL=$* THREADS=$(THREADS_$*) $(OPENROAD) flow/scripts/extract.tcl > build/$*/extract.log 2>&1 \
	    || { tail -20 build/$*/extract.log; false; }
	touch $@

define eco_pass_stage
build/%/spef_$(call previous_eco,$(1)).done: build/%/extract_$(call previous_eco,$(1)).hash
	LEVEL=$$* THREADS=$$(THREADS_$$*) EXTRACT_SOURCE=$(call previous_eco,$(1)) $$(OPENROAD) flow/scripts/extract.tcl \
	    > build/$$*/extract_$(call previous_eco,$(1)).log 2>&1 || { tail -20 build/$$*/extract_$(call previous_eco,$(1)).log; false; }
	touch $$@

build/%/eco$(1).odb: build/%/eco$(1).hash
	LEVEL=$$* THREADS=$$(THREADS_$$*) ECO_PASS=$(1) $$(OPENROAD) flow/scripts/eco.tcl > build/$$*/eco$(1).log 2>&1 \
	    || { tail -20 build/$$*/eco$(1).log; false; }

endef
$(foreach pass,$(ECO_PASSES),$(eval $(call eco_pass_stage,$(pass))))

# the final database, DEF and netlist, then the GDS streamed from the DEF
build/%/final.odb: build/%/finish.hash
	LEVEL=$* THREADS=$(THREADS_$*) ECO_LAST=$(call eco_last,$*) $(OPENROAD) flow/scripts/finish.tcl > build/$*/finish.log 2>&1 \
	    || { tail -20 build/$*/finish.log; false; }

build/%/final.gds: build/%/gds.hash
	LEVEL=$* $(PYTHON_EXE) flow/scripts/gds.py > build/$*/gds.log 2>&1 || { tail -20 build/$*/gds.log; false; }
build/%/final.def build/%/final.v: build/%/final.odb ;

# the canceller's abstract: its LEF, and one Liberty view per corner, each from its own session
build/%/abstract_lef.done: build/%/abstract_lef.hash
	LEVEL=$* VIEW=lef $(OPENROAD) flow/scripts/abstract.tcl > build/$*/abstract_lef.log 2>&1 \
	    || { tail -20 build/$*/abstract_lef.log; exit 1; }
	touch $@

build/%/abstract.done: build/%/abstract.hash
	for view in ss tt ff; do \
	    LEVEL=$* VIEW=$$view $(OPENROAD) flow/scripts/abstract.tcl > build/$*/abstract_$$view.log 2>&1 \
	        || { tail -20 build/$*/abstract_$$view.log; exit 1; }; \
	done
	touch $@

# the same LEF with the antenna areas of the block's pins, which sign-off and the top's
# integration read
build/$(BLOCK)/$(BLOCK).antenna.lef: build/$(BLOCK)/antenna_lef.hash
	LEVEL=$(BLOCK) VIEW=antenna $(OPENROAD) flow/scripts/abstract.tcl > build/$(BLOCK)/antenna_lef.log 2>&1 \
	    || { tail -20 build/$(BLOCK)/antenna_lef.log; exit 1; }

build/$(BLOCK)/$(BLOCK).lef: build/$(BLOCK)/abstract_lef.done ;
build/$(BLOCK)/$(BLOCK)_ss.lib build/$(BLOCK)/$(BLOCK)_tt.lib build/$(BLOCK)/$(BLOCK)_ff.lib build/$(BLOCK)/clock_arrivals_ss.txt: build/$(BLOCK)/abstract.done ;

build/$(TOP)/floorplan.hash: build/$(BLOCK)/abstract_lef.done

.PRECIOUS: build/%/synth.hash build/%/floorplan.hash build/%/pdn.hash build/%/global_place.hash build/%/scan.hash \
    build/%/place.hash build/%/cts.hash build/%/global_route.hash build/%/route.hash build/%/extract.hash build/%/eco.hash $(foreach pass,$(ECO_PASSES),build/%/extract_$(call previous_eco,$(pass)).hash build/%/eco$(pass).hash) build/%/finish.hash build/%/gds.hash build/%/abstract.hash build/%/abstract_lef.hash build/%/antenna_lef.hash \
    build/%/synth.v build/%/floorplan.odb build/%/pdn.odb build/%/global_place.odb build/%/scan.odb build/%/place.odb \
    build/%/cts.odb build/%/global_route.odb build/%/route.odb build/%/spef.done build/%/eco.odb $(foreach pass,$(ECO_PASSES),build/%/spef_$(call previous_eco,$(pass)).done build/%/eco$(pass).odb) build/%/final.odb build/%/final.gds build/%/abstract.done build/%/abstract_lef.done

.PHONY: synth-canceller floorplan-canceller pdn-canceller global-place-canceller scan-canceller place-canceller \
    cts-canceller route-canceller final-canceller abstract-canceller
synth-canceller: build/$(BLOCK)/synth.v
floorplan-canceller: build/$(BLOCK)/floorplan.odb
pdn-canceller: build/$(BLOCK)/pdn.odb
global-place-canceller: build/$(BLOCK)/global_place.odb
scan-canceller: build/$(BLOCK)/scan.odb
place-canceller: build/$(BLOCK)/place.odb
cts-canceller: build/$(BLOCK)/cts.odb
route-canceller: build/$(BLOCK)/route.odb
final-canceller: build/$(BLOCK)/final.gds
abstract-canceller: build/$(BLOCK)/abstract.done build/$(BLOCK)/$(BLOCK).antenna.lef

.PHONY: synth-core floorplan-core pdn-core global-place-core scan-core place-core cts-core route-core final-core
synth-core: build/$(TOP)/synth.v
floorplan-core: build/$(TOP)/floorplan.odb
pdn-core: build/$(TOP)/pdn.odb
global-place-core: build/$(TOP)/global_place.odb
scan-core: build/$(TOP)/scan.odb
place-core: build/$(TOP)/place.odb
cts-core: build/$(TOP)/cts.odb
route-core: build/$(TOP)/route.odb
final-core: build/$(TOP)/final.gds

# the project's own checks of placed databases against the floorplan and scan targets
CHECK_STAGE ?= place
CHECK_LEVELS ?= $(BLOCK) $(TOP)
.PHONY: floorplan-check
floorplan-check: $(foreach level,$(CHECK_LEVELS),build/$(level)/$(CHECK_STAGE).odb)
	for level in $(CHECK_LEVELS); do \
	    LEVEL=$$level DB=build/$$level/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl || exit 1; \
	done

# CI: the canceller through global placement and scan stitching, failing on unmatched
# constraints, unconstrained endpoints, illegal macros or an unconnected supply, then the
# floorplan and scan check of that database. The placement is not timing-driven there, which
# takes it from about 11 minutes to 2.
.PHONY: ci-flow
ci-flow:
	$(MAKE) build/$(BLOCK)/scan.odb TIMING_DRIVEN=0
	$(MAKE) floorplan-check CHECK_STAGE=scan CHECK_LEVELS=$(BLOCK) TIMING_DRIVEN=0

FORCE:

# ---- other targets ----

include mk/verify.mk
include mk/converters.mk
include mk/views.mk
