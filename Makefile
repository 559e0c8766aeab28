# Englewood-CHOL build

BLOCK ?= chol
# Thread counts are pinned, whatever the environment says: 8 for every OpenROAD stage, 1 for
# placement and 12 for the detailed router (set in its scripts), since their results depend
# on the count. A different count on the command line gives another layout.
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export BLOCK THREADS FLOW_HOME RTL_FILES
export QT_QPA_PLATFORM := offscreen

# A stage that fails leaves no database behind for the next to take.
.DELETE_ON_ERROR:

BUILD := build/$(BLOCK)
# OpenROAD runs under a fixed environment (flow/openroad.sh), which its results depend on.
OPENROAD = flow/openroad.sh -exit -no_init -no_splash -threads $(THREADS)

.PHONY: all bench model xcheck synth floorplan pins pdn scan global_place place congestion image image-final check-floorplan ci bumps signoff bench-2x2 \
        clean

all: place

# Each stage's elapsed time and peak memory (resident set of its process) are appended to
# $(BUILD)/stage_times.txt.
STAGE_TIME = /usr/bin/time -a -o $(BUILD)/stage_times.txt -f "$(1) %e s %M kB"

# Run one OpenROAD stage script with its log, print its summary lines, and show the log's end on failure.
define stage
	@echo "== $(1)"
	@$(STAGE_TIME) $(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1).log; exit 1; }
	@grep -E "^(floorplan|scan|[0-9]_[a-z_]+|congestion|nets_off_access_points):" $(BUILD)/$(1).log || true
endef

# testbench, reference model and four-state runs
bench:
	tests/bench/run.sh
# The 2 x 2 array (ARRAY_COLS = 2), whose logic the sign-off command's bench, coverage and
# mutant checks never build, since they take the 2 x 1 default
bench-2x2:
	CHOL_ARRAY_COLS=2 tests/bench/run.sh
model:
	tests/model/run.sh
xcheck:
	tests/xcheck/run.sh

# Each stage depends on a digest of its inputs' content, which is rewritten only when the
# content changes, so a fresh checkout with new file dates reuses a build folder that matches.
SETTINGS := flow/$(BLOCK).settings.tcl
SESSION := $(SETTINGS) flow/openroad.sh flow/open.tcl flow/report.tcl flow/$(BLOCK)_func.sdc flow/$(BLOCK)_shift.sdc
INPUTS_synth := $(RTL_FILES) design.json flow/synth.tcl $(SETTINGS)
INPUTS_floorplan := flow/floorplan.tcl $(SESSION)
INPUTS_pins := flow/pins.tcl $(SESSION)
INPUTS_pdn := flow/pdn.tcl $(SESSION)
INPUTS_scan_swap := flow/scan_swap.tcl $(SESSION)
INPUTS_global_place := flow/global_place.tcl flow/scan_stitch.tcl $(SESSION)
INPUTS_place := flow/place.tcl $(SESSION)
INPUTS_cts := flow/cts.tcl flow/scan_reorder.tcl $(SESSION)
INPUTS_route := flow/route.tcl flow/port_registers.tcl $(SESSION)
INPUTS_detail_route := flow/detail_route.tcl $(SESSION)
INPUTS_post_route := flow/post_route.tcl flow/post_route_lib.tcl flow/extract.tcl flow/port_registers.tcl flow/clock_adjust.tcl $(SESSION)
INPUTS_route_changed := flow/route_changed.tcl $(SESSION)
INPUTS_route_report := flow/route_report.tcl flow/post_route_lib.tcl $(SESSION)
INPUTS_post_route_fix := flow/post_route_fix.tcl flow/post_route_lib.tcl $(SESSION)
INPUTS_slew_fix := flow/slew_fix.tcl flow/post_route_lib.tcl $(SESSION)
INPUTS_finish := flow/finish.tcl flow/arbiter_names.tcl flow/register_names.tcl flow/grid_band.tcl flow/array_widths.tcl $(RTL_FILES) $(SESSION)

.PHONY: FORCE
$(BUILD)/inputs/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/inputs/synth.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files; design.json lists them"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "== synth"
	@$(call STAGE_TIME,synth) yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || { tail -40 $(BUILD)/synth.log; exit 1; }
	@grep -E "Number of cells|Chip area for module '.chol'" $(BUILD)/synth_stat_flat.txt

# floorplan, pins and power grid
floorplan: $(BUILD)/4_pdn.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(BUILD)/inputs/floorplan.sha256
	$(call stage,floorplan)
pins: $(BUILD)/3_pins.odb
$(BUILD)/3_pins.odb: $(BUILD)/2_floorplan.odb $(BUILD)/inputs/pins.sha256
	$(call stage,pins)
pdn: $(BUILD)/4_pdn.odb
$(BUILD)/4_pdn.odb: $(BUILD)/3_pins.odb $(BUILD)/inputs/pdn.sha256
	$(call stage,pdn)

# scan swap, global placement with chain stitching, and placement with repair
scan: $(BUILD)/5_scan.odb
$(BUILD)/5_scan.odb: $(BUILD)/4_pdn.odb $(BUILD)/inputs/scan_swap.sha256
	$(call stage,scan_swap)
global_place: $(BUILD)/6_global_place.odb
$(BUILD)/6_global_place.odb: $(BUILD)/5_scan.odb $(BUILD)/inputs/global_place.sha256
	$(call stage,global_place)
place: $(BUILD)/7_place.odb
$(BUILD)/7_place.odb: THREADS = 1
$(BUILD)/7_place.odb: $(BUILD)/6_global_place.odb $(BUILD)/inputs/place.sha256
	$(call stage,place)

# floorplan judgement: global route of the placed design, and a picture of it
congestion: $(BUILD)/7_place.odb
	$(call stage,congestion)
image: $(BUILD)/7_place.odb
	@$(OPENROAD) flow/image.tcl > $(BUILD)/image.log 2>&1 || { tail -20 $(BUILD)/image.log; exit 1; }
	@echo "image: $(BUILD)/$(BLOCK)_place.png"
image-final: $(BUILD)/final.gds
	@$(OPENROAD) flow/image_final.tcl > $(BUILD)/image_final.log 2>&1 || { tail -20 $(BUILD)/image_final.log; exit 1; }
	@echo "image-final: $(BUILD)/$(BLOCK)_final.png"

# The floorplan check holds the placed database (PLACED) and the settings to the floorplan and scan targets.
PLACED ?= $(BUILD)/7_place.odb
check-floorplan: $(PLACED)
	@PLACED_DB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# Continuous integration stops at the legalized global placement, which keeps it near 20 minutes.
ci:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants
	$(MAKE) bench-2x2
	$(MAKE) global_place
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/6_global_place.odb
	$(MAKE) check-floorplan PLACED=$(BUILD)/6_global_place.odb

# clock tree, routing, fill and GDS, and the own sign-off scripts
include flow/back_end.mk
include eco/eco.mk
include flow/views.mk

# bump feed points on the power grid, for the static drop at sign-off
bumps: $(BUILD)/4_pdn.odb scripts/write_bump_sources.tcl
	@BUILD_DIR=$(BUILD) $(OPENROAD) scripts/write_bump_sources.tcl | grep -E "^(FAIL|write_bump_sources:)"

# Rebuild both revisions to GDS and their views (revision B by the ECO on revision A's final
# database), run the sign-off command and the own scripts on each, and fail at the end if any
# of them failed, so that one run shows every miss (flow/signoff.sh, which runs independent
# steps side by side where memory allows). The sign-off command compares the committed LEF
# and Liberty with the views just built.
signoff: finish
	@MAKE="$(MAKE)" flow/signoff.sh $(BUILD) $(BLOCK)

clean:
	rm -rf $(BUILD)
