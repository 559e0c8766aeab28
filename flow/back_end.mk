# Englewood-CHOL back end

# The stage scripts and own checks read their build folder from here, so that BUILD=... on
# the command line moves every database of the back end.
export BUILD_DIR := $(BUILD)

.PHONY: cts route post_route post_route_fix slew_fix finish signoff-scripts

# clock tree and routing
cts: $(BUILD)/8_cts.odb
	@echo "cts: $<"
$(BUILD)/8_cts.odb: $(BUILD)/7_place.odb $(BUILD)/inputs/cts.sha256
	$(call stage,cts)
route: $(BUILD)/9_route.odb
	@echo "route: $<"
$(BUILD)/9_global_route.odb: $(BUILD)/8_cts.odb $(BUILD)/inputs/route.sha256
	$(call stage,route)
$(BUILD)/9_route.odb: $(BUILD)/9_global_route.odb $(BUILD)/inputs/detail_route.sha256
	$(call stage,detail_route)

# Route the nets whose wires a repair took off, in a process of its own: $(1) the repaired
# database, $(2) the routed stage's name. A router error fails the stage.
define route_changed
	@echo "== $(2) routing"
	@ROUTE_IN=$(BUILD)/$(1) ROUTE_OUT=$(BUILD)/$(2).odb ROUTE_STAGE=$(2) \
	  $(call STAGE_TIME,$(2)_routing) $(OPENROAD) flow/route_changed.tcl > $(BUILD)/$(2)_routing.log 2>&1 \
	  || { tail -40 $(BUILD)/$(2)_routing.log; exit 1; }
	@grep -E "^$(2):" $(BUILD)/$(2)_routing.log
endef
# Extract a routed stage's database and time it, in a process of its own.
define route_report
	@echo "== $(1) extraction"
	@REPORT_STAGE=$(1) $(call STAGE_TIME,$(1)_report) $(OPENROAD) flow/route_report.tcl > $(BUILD)/$(1)_report.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)_report.log; exit 1; }
	@grep -E "^$(1):" $(BUILD)/$(1)_report.log
endef

# repair on the extracted routes, the routing of what it changed, and the new routes' timing
post_route: $(BUILD)/9_post_route.spef
	@echo "post_route: $(BUILD)/9_post_route.odb"
$(BUILD)/9_post_route_repaired.odb: $(BUILD)/9_route.odb $(BUILD)/inputs/post_route.sha256
	$(call stage,post_route)
$(BUILD)/9_post_route.odb: $(BUILD)/9_post_route_repaired.odb $(BUILD)/inputs/route_changed.sha256
	$(call route_changed,9_post_route_repaired.odb,9_post_route)
$(BUILD)/9_post_route.spef: $(BUILD)/9_post_route.odb $(BUILD)/inputs/route_report.sha256
	$(call route_report,9_post_route)

# a second repair on the post-route stage's routes, without any change of the tree
post_route_fix: $(BUILD)/9_post_route_fix.spef
	@echo "post_route_fix: $(BUILD)/9_post_route_fix.odb"
$(BUILD)/9_post_route_fix_repaired.odb: $(BUILD)/9_post_route.spef $(BUILD)/inputs/post_route_fix.sha256
	$(call stage,post_route_fix)
$(BUILD)/9_post_route_fix.odb: $(BUILD)/9_post_route_fix_repaired.odb $(BUILD)/inputs/route_changed.sha256
	$(call route_changed,9_post_route_fix_repaired.odb,9_post_route_fix)
$(BUILD)/9_post_route_fix.spef: $(BUILD)/9_post_route_fix.odb $(BUILD)/inputs/route_report.sha256
	$(call route_report,9_post_route_fix)

# the slew repair on the second repair's routes (flow/slew_fix.tcl)
slew_fix: $(BUILD)/9_slew_fix.spef
	@echo "slew_fix: $(BUILD)/9_slew_fix.odb"
$(BUILD)/9_slew_fix_repaired.odb: $(BUILD)/9_post_route_fix.spef $(BUILD)/inputs/slew_fix.sha256
	$(call stage,slew_fix)
$(BUILD)/9_slew_fix.odb: $(BUILD)/9_slew_fix_repaired.odb $(BUILD)/inputs/route_changed.sha256
	$(call route_changed,9_slew_fix_repaired.odb,9_slew_fix)
$(BUILD)/9_slew_fix.spef: $(BUILD)/9_slew_fix.odb $(BUILD)/inputs/route_report.sha256
	$(call route_report,9_slew_fix)

# fill, final database, DEF, netlist, GDS and parasitics
finish: $(BUILD)/final.gds
	@echo "finish: $(BUILD)/final.odb, $(BUILD)/final.def and $<"
$(BUILD)/final.gds: export FINISH_INPUT := 9_slew_fix.odb
$(BUILD)/final.gds: $(BUILD)/9_slew_fix.spef $(BUILD)/inputs/finish.sha256
	$(call stage,finish)
	@grep -E "^final:" $(BUILD)/finish.log

SIGNOFF_SCRIPTS := scripts/check_insertion_delay.tcl scripts/check_clock_slew.tcl scripts/check_vt_mix.tcl scripts/check_port_registers.tcl \
  scripts/check_outline.tcl scripts/check_eco_room.tcl scripts/check_views.tcl $(wildcard scripts/scan_shift_sim/*) \
  $(wildcard tests/xcheck/*)
# Run every own check on a final layout, and fail afterwards if any of them failed. The
# revision B room is judged on revision A only, the outline check reads revision A's floorplan
# report, which revision B keeps, and the four-state reset check reads the RTL folder given as
# the third argument.
define own_checks
	@echo "== signoff scripts, $(1)"
	@failed=""; \
	export BUILD_DIR=$(1); \
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) scripts/check_insertion_delay.tcl > $(1)/check_insertion_delay_$$mode.log 2>&1 \
	    || failed="$$failed check_insertion_delay($$mode)"; \
	  grep -E "^(PASS|FAIL|check_insertion_delay:)" $(1)/check_insertion_delay_$$mode.log \
	    || tail -20 $(1)/check_insertion_delay_$$mode.log; \
	done; \
	for mode in func shift; do for corner in SS TT FF; do \
	  MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/check_clock_slew.tcl > $(1)/check_clock_slew_$${mode}_$$corner.log 2>&1 \
	    || failed="$$failed check_clock_slew($$mode,$$corner)"; \
	  grep -E "^(PASS|FAIL|check_clock_slew:)" $(1)/check_clock_slew_$${mode}_$$corner.log \
	    || tail -20 $(1)/check_clock_slew_$${mode}_$$corner.log; \
	done; done; \
	$(OPENROAD) scripts/check_vt_mix.tcl > $(1)/check_vt_mix.log 2>&1 || failed="$$failed check_vt_mix"; \
	grep -E "^(PASS|FAIL|check_vt_mix:)" $(1)/check_vt_mix.log || tail -20 $(1)/check_vt_mix.log; \
	$(OPENROAD) scripts/check_port_registers.tcl > $(1)/check_port_registers.log 2>&1 || failed="$$failed check_port_registers"; \
	grep -E "^(PASS|FAIL|check_port_registers:)" $(1)/check_port_registers.log || tail -20 $(1)/check_port_registers.log; \
	FLOORPLAN_REPORT=$(BUILD)/reports/floorplan.txt $(OPENROAD) scripts/check_outline.tcl > $(1)/check_outline.log 2>&1 || failed="$$failed check_outline"; \
	grep -E "^(PASS|FAIL|check_outline:)" $(1)/check_outline.log || tail -20 $(1)/check_outline.log; \
$(if $(3),,	$(OPENROAD) scripts/check_eco_room.tcl > $(1)/check_eco_room.log 2>&1 || failed="$$failed check_eco_room"; \
	grep -E "^(PASS|FAIL|check_eco_room:)" $(1)/check_eco_room.log || tail -20 $(1)/check_eco_room.log; \
)	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner VIEWS_DIR=$(1)/views VIEWS_NAME=$(2) $(STA) scripts/check_views.tcl \
	    > $(1)/check_views_$$corner.log 2>&1 || failed="$$failed check_views($$corner)"; \
	  grep -E "^(PASS|FAIL|check_views:)" $(1)/check_views_$$corner.log || tail -20 $(1)/check_views_$$corner.log; \
	done; \
	scripts/scan_shift_sim/run.sh || failed="$$failed scan_shift_sim"; \
	tests/xcheck/run.sh $(3) || failed="$$failed xcheck"; \
	if [ -n "$$failed" ]; then echo "signoff scripts failed:$$failed"; exit 1; fi; \
	echo "signoff scripts passed"
endef
signoff-scripts: $(BUILD)/final.gds $(BUILD)/views/views.txt $(SIGNOFF_SCRIPTS)
	$(call own_checks,$(BUILD),$(BLOCK),)
