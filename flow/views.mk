# Englewood-CHOL hand-off views

VIEWS := $(BUILD)/views
INPUTS_views = flow/views.tcl flow/views.mk $(SESSION)

# The views come from the final database, its parasitics and its GDS. VIEWS_FROM names an
# earlier database for a trial run. Its wires are estimated when it has no SPEF beside it,
# and the GDS and SPEF copies are left out.
VIEWS_FROM ?=
ifeq ($(VIEWS_FROM),)
VIEWS_SOURCE := $(BUILD)/final.gds
VIEW_COPIES := $(BLOCK).gds $(BLOCK).spef
else
VIEWS_SOURCE := $(VIEWS_FROM)
VIEW_COPIES :=
endif
VIEW_FILES := $(BLOCK).lef $(BLOCK)_SS.lib $(BLOCK)_TT.lib $(BLOCK)_FF.lib $(BLOCK).v $(VIEW_COPIES) \
  $(BLOCK)_func.sdc $(BLOCK)_shift.sdc

# Run flow/views.tcl for one view (layout or a corner) with its log, and print its summary lines.
define views_session
	@echo "== views $(1)"
	@VIEW=$(1) $(if $(VIEWS_FROM),VIEWS_FROM=$(VIEWS_FROM)) $(OPENROAD) flow/views.tcl > $(BUILD)/views_$(1).log 2>&1 \
	  || { tail -40 $(BUILD)/views_$(1).log; exit 1; }
	@grep "^views:" $(BUILD)/views_$(1).log
endef

.PHONY: views
views: $(VIEWS)/views.txt

$(VIEWS):
	@mkdir -p $@

# abstract and netlist
$(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).v &: $(VIEWS_SOURCE) $(BUILD)/inputs/views.sha256 | $(VIEWS)
	$(call views_session,layout)

# The timing models read the functional constraints without set_driving_cell, because
# write_timing_model would add the clock port's driver to every arc.
$(VIEWS)/$(BLOCK)_func_model.sdc: flow/$(BLOCK)_func.sdc | $(VIEWS)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@

# one timing model for each corner, each in a session of its own
$(VIEWS)/$(BLOCK)_%.lib: $(VIEWS_SOURCE) $(VIEWS)/$(BLOCK)_func_model.sdc $(BUILD)/inputs/views.sha256
	$(call views_session,$*)

# copies of the final layout, parasitics and mode constraints
$(VIEWS)/$(BLOCK).gds: $(BUILD)/final.gds | $(VIEWS)
	@cp $< $@
$(VIEWS)/$(BLOCK).spef: $(BUILD)/final.gds | $(VIEWS)
	@cp $(BUILD)/final.spef $@
$(VIEWS)/$(BLOCK)_%.sdc: flow/$(BLOCK)_%.sdc | $(VIEWS)
	@cp $< $@

# list every view with its size and digest
$(VIEWS)/views.txt: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@echo "== views manifest"
	@cd $(VIEWS) && for file in $(VIEW_FILES); do \
	  printf "%-16s %12d  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d " " -f 1); \
	done | tee views.txt
	@echo "views: $(VIEWS)/views.txt$(if $(VIEWS_FROM), trial from $(VIEWS_FROM) without GDS and SPEF)"
