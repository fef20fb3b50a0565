# ---- hand-off views ----

# Each level's views come from its final database, netlist, GDS and extracted parasitics in
# VIEWS_SOURCE/LEVEL, and go to VIEWS_DIR/LEVEL. Hashes and logs stay in VIEWS_DIR/state.
VIEWS_SOURCE ?= build
VIEWS_DIR ?= build/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
view_state = $(VIEWS_DIR)/state/$(1)
view_session := scripts/view_session.tcl $(kit)
view_environment = SOURCE=$(VIEWS_SOURCE) VIEWS=$(VIEWS_DIR)

# From build/, the flow makes the final files first; from any other folder they must exist.
view_sources = $(if $(filter build,$(VIEWS_SOURCE)),build/$(1)/final.gds build/$(1)/final.odb)
# the top is timed with the canceller's hand-off views
block_view = $(if $(filter $(TOP),$(1)),$(VIEWS_DIR)/$(BLOCK)/$(BLOCK)_$(2).lib)
# The top's Liberty comes from both levels' final netlists and parasitics in OpenSTA, the
# canceller's from its own database in OpenROAD.
liberty_sources = $(call view_sources,$(1)) $(if $(filter $(TOP),$(1)),$(call view_sources,$(BLOCK)))
liberty_inputs = $(if $(filter $(TOP),$(1)),\
    $(foreach level,$(1) $(BLOCK),$(VIEWS_SOURCE)/$(level)/final.v $(VIEWS_SOURCE)/$(level)/final_spef/$(2).spef),\
    $(VIEWS_SOURCE)/$(1)/final.odb $(VIEWS_SOURCE)/$(1)/final_spef/$(2).spef)
liberty_tool = $(if $(filter $(TOP),$(1)),sta -no_init -exit,$(OPENROAD))

# one level: netlist, GDS and LEF
define level_views
$(call view_state,$(1))/netlist.hash: $(call view_sources,$(1)) FORCE
	$$(call inputs_hash,$(VIEWS_SOURCE)/$(1)/final.v)
$(VIEWS_DIR)/$(1)/$(1).v: $(call view_state,$(1))/netlist.hash
	mkdir -p $$(@D) && cp $(VIEWS_SOURCE)/$(1)/final.v $$@

$(call view_state,$(1))/gds.hash: $(call view_sources,$(1)) FORCE
	$$(call inputs_hash,$(VIEWS_SOURCE)/$(1)/final.gds)
$(VIEWS_DIR)/$(1)/$(1).gds: $(call view_state,$(1))/gds.hash
	mkdir -p $$(@D) && cp $(VIEWS_SOURCE)/$(1)/final.gds $$@

$(call view_state,$(1))/lef.hash: $(call view_sources,$(1)) $(if $(filter $(TOP),$(1)),$(VIEWS_DIR)/$(BLOCK)/$(BLOCK).lef) FORCE
	$$(call inputs_hash,scripts/view_lef.tcl $(view_session) $(VIEWS_SOURCE)/$(1)/final.odb \
	    $(if $(filter $(TOP),$(1)),$(VIEWS_DIR)/$(BLOCK)/$(BLOCK).lef))
$(VIEWS_DIR)/$(1)/$(1).lef: $(call view_state,$(1))/lef.hash
	LEVEL=$(1) $(view_environment) $(OPENROAD) scripts/view_lef.tcl > $(call view_state,$(1))/lef.log 2>&1 \
	    || { tail -20 $(call view_state,$(1))/lef.log; false; }
endef

# one level at one corner: parasitics, Liberty, and the SDC of each mode
define corner_views
$(call view_state,$(1))/spef_$(2).hash: $(call view_sources,$(1)) FORCE
	$$(call inputs_hash,$(VIEWS_SOURCE)/$(1)/final_spef/$(2).spef)
$(VIEWS_DIR)/$(1)/$(1)_$(2).spef: $(call view_state,$(1))/spef_$(2).hash
	mkdir -p $$(@D) && cp $(VIEWS_SOURCE)/$(1)/final_spef/$(2).spef $$@

$(foreach mode,$(VIEW_MODES),
$(call view_state,$(1))/sdc_$(mode)_$(2).hash: $(call view_sources,$(1)) $(call block_view,$(1),$(2)) FORCE
	$$(call inputs_hash,scripts/handoff_sdc.tcl $(view_session) constraints/$(1).$(mode).sdc \
	    $(VIEWS_SOURCE)/$(1)/final.odb $(VIEWS_SOURCE)/$(1)/final_spef/$(2).spef $(call block_view,$(1),$(2)))
$(VIEWS_DIR)/$(1)/$(1).$(mode).$(2).sdc: $(call view_state,$(1))/sdc_$(mode)_$(2).hash
	LEVEL=$(1) CORNER=$(2) MODE=$(mode) $(view_environment) $(OPENROAD) scripts/handoff_sdc.tcl \
	    > $(call view_state,$(1))/sdc_$(mode)_$(2).log 2>&1 || { tail -20 $(call view_state,$(1))/sdc_$(mode)_$(2).log; false; }
)

$(call view_state,$(1))/lib_$(2).hash: $(call liberty_sources,$(1)) $(VIEWS_DIR)/$(1)/$(1).func.$(2).sdc FORCE
	$$(call inputs_hash,scripts/view_liberty.tcl $(view_session) $(call liberty_inputs,$(1),$(2)) \
	    $(VIEWS_DIR)/$(1)/$(1).func.$(2).sdc)
$(VIEWS_DIR)/$(1)/$(1)_$(2).lib: $(call view_state,$(1))/lib_$(2).hash
	LEVEL=$(1) CORNER=$(2) $(view_environment) $(call liberty_tool,$(1)) scripts/view_liberty.tcl \
	    > $(call view_state,$(1))/lib_$(2).log 2>&1 || { tail -20 $(call view_state,$(1))/lib_$(2).log; false; }

# the Liberty view against flat timing of the hand-off netlist and parasitics
$(call view_state,$(1))/liberty_check_$(2).pass: scripts/liberty_check.tcl $(VIEWS_DIR)/$(1)/$(1)_$(2).lib \
    $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_$(2).spef \
    $(if $(filter $(TOP),$(1)),$(VIEWS_DIR)/$(BLOCK)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK)/$(BLOCK)_$(2).spef)
	LEVEL=$(1) CORNER=$(2) VIEWS=$(VIEWS_DIR) sta -no_init -exit scripts/liberty_check.tcl \
	    > $(call view_state,$(1))/liberty_check_$(2).log 2>&1; status=$$$$?; \
	    sed -n '/^interface /,$$$$p' $(call view_state,$(1))/liberty_check_$(2).log; \
	    [ $$$$status -eq 0 ] || { grep -q '^liberty_check ' $(call view_state,$(1))/liberty_check_$(2).log \
	        || tail -5 $(call view_state,$(1))/liberty_check_$(2).log; false; }
	touch $$@
endef

$(foreach level,$(BLOCK) $(TOP),$(eval $(call level_views,$(level))))
$(foreach level,$(BLOCK) $(TOP),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(level),$(corner)))))

view_files = $(foreach level,$(BLOCK) $(TOP),$(addprefix $(VIEWS_DIR)/$(level)/$(level),.v .gds .lef \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(VIEW_MODES),.$(mode).$(corner).sdc))))
liberty_checks = $(foreach level,$(BLOCK) $(TOP),$(foreach corner,$(VIEW_CORNERS),$(call view_state,$(level))/liberty_check_$(corner).pass))

# Every view is written first, then every check runs, and the target fails if any failed.
.PHONY: views liberty-check liberty-check-bad
views: $(view_files)
	$(MAKE) -k liberty-check
liberty-check: $(liberty_checks)

# The check on a canceller view with one arc edited (tests/cases/liberty_check/edit_arc.sed):
# this target is expected to fail, with a FAIL on that arc.
liberty-check-bad: $(VIEWS_DIR)/$(BLOCK)/$(BLOCK)_ss.lib $(VIEWS_DIR)/$(BLOCK)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK)/$(BLOCK)_ss.spef
	mkdir -p $(call view_state,bad)
	sed -f tests/cases/liberty_check/edit_arc.sed $< > $(call view_state,bad)/$(BLOCK)_ss.lib
	! cmp -s $< $(call view_state,bad)/$(BLOCK)_ss.lib
	LEVEL=$(BLOCK) CORNER=ss VIEWS=$(VIEWS_DIR) LIBERTY=$(call view_state,bad)/$(BLOCK)_ss.lib WORK=$(call view_state,bad) \
	    sta -no_init -exit scripts/liberty_check.tcl

.PRECIOUS: $(VIEWS_DIR)/state/%.hash
