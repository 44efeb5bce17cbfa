# Sauger-FPU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR ?= build
THREADS ?= 4
CORNERS ?= slow
HOLD_CORNER ?= fast
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(BUILD_DIR)/asap7
RTL_PARAMETERS ?=
export FLOW_HOME PLATFORM_DIR LIB_DIR THREADS RTL_PARAMETERS

LEVELS := sauger_tile sauger_fpu
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# Run-time Liberty copies
KIT_LIBS := $(filter-out %_250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_[SFT][SFT]_nldm_*.lib.gz))
LIB_COPIES := $(patsubst %.gz,$(LIB_DIR)/%,$(notdir $(KIT_LIBS)))

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

# Stage inputs by content
# Each stage has an inputs file with the hashes of its scripts, hooks, sources and previous
# checkpoint. It is rewritten only when a hash changes, so make reruns a stage only then.
define record_inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(1) && echo "CORNERS=$(CORNERS) HOLD_CORNER=$(HOLD_CORNER) PLATFORM_DIR=$(PLATFORM_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# A level may list further input files, such as hardened blocks' views, in flow/LEVEL/views.f.
level_files = flow/platform.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/views.f) \
  $(if $(wildcard flow/$(1)/views.f),$(shell cat flow/$(1)/views.f))
openroad_files = $(call level_files,$(1)) flow/open.tcl $(wildcard constraints/$(1)*.sdc)

# A stage may list further input files in flow/LEVEL/STAGE.f, such as the tiles' clock insertion.
stage_files = $(wildcard flow/$(1)/$(2).f) $(if $(wildcard flow/$(1)/$(2).f),$(shell cat flow/$(1)/$(2).f))

# Stage command: the tool's output goes to the console and the stage log, and the elapsed time
# to the stage's time file. Stages from the clock tree on also load the hold corner.
define run_stage
	@echo "== $(2) $*"
	LEVEL=$* BUILD=$(BUILD_DIR)/$* CORNERS="$(strip $(CORNERS) $(if $(filter 5_% 6_% 7_%,$(2)),$(HOLD_CORNER)))" /usr/bin/time -f "$(2) %e s, %M kB" -o $(BUILD_DIR)/$*/logs/$(2).time \
	  $(1) 2>&1 | tee $(BUILD_DIR)/$*/logs/$(2).log
	@cat $(BUILD_DIR)/$*/logs/$(2).time
endef

# 1 Synthesis
# The RTL list is a command file for read_slang. It names files, and folders (-y) in which a
# module is found by its file name, so every file in such a folder counts as an input.
rtl_files = $(sort $(wildcard $(shell awk '$$1 == "-y" {print $$2 "/*.sv"; next} $$1 !~ /^[-+]/ {print $$1}' flow/$(1)/rtl.f)))

$(BUILD_DIR)/%/1_synth.inputs: FORCE
	$(call record_inputs,$(call level_files,$*) flow/synth.tcl flow/$*/rtl.f $(call rtl_files,$*))

$(BUILD_DIR)/%/1_synth.v: $(BUILD_DIR)/%/1_synth.inputs | $(LIB_COPIES)
	$(call run_stage,yosys -c flow/synth.tcl,1_synth)

# The top's copy of the tile abstract, without the tile's M6 obstruction (see the script)
$(BUILD_DIR)/sauger_fpu/sauger_tile.lef: $(BUILD_DIR)/sauger_tile/sauger_tile.lef flow/sauger_fpu/tile_abstract.tcl
	@mkdir -p $(@D)
	tclsh flow/sauger_fpu/tile_abstract.tcl $< $@

# 2 Floorplan
$(BUILD_DIR)/sauger_fpu/2_floorplan.inputs: $(BUILD_DIR)/sauger_fpu/sauger_tile.lef
$(BUILD_DIR)/%/2_floorplan.inputs: $(BUILD_DIR)/%/1_synth.v FORCE
	$(call record_inputs,$(call openroad_files,$*) flow/floorplan.tcl $(wildcard flow/$*/floorplan*.tcl flow/$*/pins.tcl flow/$*/straps.tcl) $<)

$(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/2_floorplan.inputs
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

# 3 Power grid
$(BUILD_DIR)/%/3_pdn.inputs: $(BUILD_DIR)/%/2_floorplan.odb FORCE
	$(call record_inputs,$(call openroad_files,$*) flow/pdn.tcl $(wildcard flow/$*/pdn*.tcl flow/$*/straps.tcl) $<)

$(BUILD_DIR)/%/3_pdn.odb: $(BUILD_DIR)/%/3_pdn.inputs
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,3_pdn)

# 4 Placement
$(BUILD_DIR)/%/4_place.inputs: $(BUILD_DIR)/%/3_pdn.odb FORCE
	$(call record_inputs,$(call openroad_files,$*) flow/place.tcl $(wildcard flow/$*/place*.tcl) $<)

$(BUILD_DIR)/%/4_place.odb: $(BUILD_DIR)/%/4_place.inputs
	$(call run_stage,$(OPENROAD) flow/place.tcl,4_place)

# 5 Clock tree
$(BUILD_DIR)/%/5_cts.inputs: $(BUILD_DIR)/%/4_place.odb FORCE
	$(call record_inputs,$(call openroad_files,$*) flow/cts.tcl flow/scan_stitch.tcl flow/tie_outputs.tcl $(wildcard flow/$*/cts*.tcl) $(call stage_files,$*,cts) $<)

$(BUILD_DIR)/%/5_cts.odb: $(BUILD_DIR)/%/5_cts.inputs
	$(call run_stage,$(OPENROAD) flow/cts.tcl,5_cts)

# 6 Routing
$(BUILD_DIR)/%/6_route.inputs: $(BUILD_DIR)/%/5_cts.odb FORCE
	$(call record_inputs,$(call openroad_files,$*) flow/route.tcl flow/keepouts.tcl $(wildcard flow/$*/route*.tcl) $<)

$(BUILD_DIR)/%/6_route.odb: $(BUILD_DIR)/%/6_route.inputs
	$(call run_stage,$(OPENROAD) flow/route.tcl,6_route)

# 6b Timing ECO
# Delay cells for the hold misses and repair of the slews that the routing leaves (make eco-LEVEL).
$(BUILD_DIR)/%/6_eco.inputs: $(BUILD_DIR)/%/6_route.odb FORCE
	$(call record_inputs,$(call openroad_files,$*) flow/eco.tcl $(wildcard flow/$*/eco*.tcl) $<)

$(BUILD_DIR)/%/6_eco.odb: $(BUILD_DIR)/%/6_eco.inputs
	$(call run_stage,$(OPENROAD) flow/eco.tcl,6_eco)

$(foreach level,$(LEVELS),$(eval eco-$(level): $(BUILD_DIR)/$(level)/6_eco.odb))

# 6c Wire ECO
# The setup paths' long wires routed again on the upper layers (flow/layers.tcl), at the levels in
# LAYERS_LEVELS (make layers-LEVEL).
LAYERS_LEVELS ?= sauger_fpu
$(BUILD_DIR)/%/6_layers.inputs: $(BUILD_DIR)/%/6_eco.odb FORCE
	$(call record_inputs,$(call openroad_files,$*) flow/layers.tcl flow/keepouts.tcl $(wildcard flow/$*/layers*.tcl) $<)

$(BUILD_DIR)/%/6_layers.odb: $(BUILD_DIR)/%/6_layers.inputs
	$(call run_stage,$(OPENROAD) flow/layers.tcl,6_layers)

$(foreach level,$(LAYERS_LEVELS),$(eval layers-$(level): $(BUILD_DIR)/$(level)/6_layers.odb))

# 7 Finishing
# Each level finishes from its timing ECO, which keeps the routed database as it is when nothing
# is left to mend, or from its wire ECO where it has one. FINISH_SOURCE=6_route finishes straight
# from the routing.
FINISH_SOURCE ?= 6_eco
finish_source = $(if $(and $(filter 6_eco,$(FINISH_SOURCE)),$(filter $(1),$(LAYERS_LEVELS))),6_layers,$(FINISH_SOURCE))

.SECONDEXPANSION:
$(BUILD_DIR)/%/7_finish.inputs: $(BUILD_DIR)/%/$$(call finish_source,$$*).odb FORCE
	$(call record_inputs,$(call openroad_files,$*) flow/finish.tcl flow/stream.py flow/vt_swap.tcl $(wildcard flow/$*/finish*.tcl) $<)

$(BUILD_DIR)/%/7_finish.odb: $(BUILD_DIR)/%/7_finish.inputs
	$(call run_stage,env FINISH_SOURCE=$(call finish_source,$*) $(OPENROAD) flow/finish.tcl,7_finish)

# Stage targets by level
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD_DIR)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD_DIR)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval pdn-$(level): $(BUILD_DIR)/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD_DIR)/$(level)/4_place.odb))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD_DIR)/$(level)/5_cts.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD_DIR)/$(level)/6_route.odb))
$(foreach level,$(LEVELS),$(eval finish-$(level): $(BUILD_DIR)/$(level)/7_finish.odb))

# Views for the level above
# The abstract and one Liberty a corner are written from the checkpoint VIEW_SOURCE: the finished
# layout by default, and the placement where the level is not routed yet (as in the test suite).
VIEW_SOURCE ?= 7_finish
$(BUILD_DIR)/%/views.inputs: $(BUILD_DIR)/%/$(VIEW_SOURCE).odb FORCE
	$(call record_inputs,$(call openroad_files,$*) flow/views.tcl $<)

# Views, floorplan and scan check, and cleaning by level
define level_targets
$(BUILD_DIR)/$(1)/$(1).lef $(foreach corner,slow fast typical,$(BUILD_DIR)/$(1)/$(1)_$(corner).lib $(BUILD_DIR)/$(1)/$(1)_$(corner).insertion) &: $(BUILD_DIR)/$(1)/views.inputs
	@echo "== views $(1) from $(VIEW_SOURCE), one session a corner, side by side"
	pids=; for corner in slow fast typical; do \
	  LEVEL=$(1) BUILD=$(BUILD_DIR)/$(1) CORNERS=$$$$corner VIEW_SOURCE=$(VIEW_SOURCE) \
	    $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/$(1)/logs/views_$$$$corner.log 2>&1 & pids="$$$$pids $$$$!"; \
	done; \
	status=0; for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	tail -n 3 $(BUILD_DIR)/$(1)/logs/views_*.log; exit $$$$status

views-$(1): $(BUILD_DIR)/$(1)/$(1).lef

clean-$(1):
	rm -rf $(BUILD_DIR)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# Floorplan and scan checks
# The tile is checked on its placement. The top is checked on the database named by CHECK_STAGE,
# its placement by default; its chains are traced from the clock tree stage on.
check-floorplan-sauger_tile: $(BUILD_DIR)/sauger_tile/4_place.odb
	CORNERS=$(CORNERS) CHECK_SETTINGS=flow/sauger_tile/settings.tcl CHECK_FLOORPLAN=$(BUILD_DIR)/sauger_tile/2_floorplan.odb CHECK_PLACED=$< \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/sauger_tile/reports/check_floorplan.txt

CHECK_STAGE ?= 4_place
check-floorplan-sauger_fpu: $(BUILD_DIR)/sauger_fpu/$(CHECK_STAGE).odb
	CHECK_SETTINGS=flow/sauger_fpu/settings.tcl CHECK_DB=$< \
	  $(OPENROAD) scripts/check_floorplan_top.tcl 2>&1 | tee $(BUILD_DIR)/sauger_fpu/reports/check_floorplan_$(CHECK_STAGE).txt

# Scan shift simulation of every chain
# The tile is simulated from SCAN_STAGE (its clock tree stage by default, where the chain is first
# stitched), and the top from its finished netlist with the tile's inside.
SCAN_STAGE ?= 5_cts
check-scan-sauger_tile: $(BUILD_DIR)/sauger_tile/$(SCAN_STAGE).odb
	BUILD_DIR=$(BUILD_DIR) scripts/check_scan.sh sauger_tile $< 2>&1 | tee $(BUILD_DIR)/sauger_tile/reports/check_scan.txt

check-scan-sauger_fpu: $(BUILD_DIR)/sauger_fpu/7_finish.odb
	BUILD_DIR=$(BUILD_DIR) scripts/check_scan.sh sauger_fpu $(BUILD_DIR)/sauger_fpu/7_finish.v $(BUILD_DIR)/sauger_tile/7_finish.v 2>&1 | tee $(BUILD_DIR)/sauger_fpu/reports/check_scan.txt

# Flat timing across the hierarchy
# Both routed netlists, the top's parasitics and the tile's for each instance, one corner a session.
flat-timing: $(BUILD_DIR)/sauger_fpu/7_finish.odb $(BUILD_DIR)/sauger_tile/7_finish.odb
	BUILD_DIR=$(BUILD_DIR) scripts/flat_timing.sh 2>&1 | tee $(BUILD_DIR)/sauger_fpu/reports/flat_timing.txt

# Power feed points of the top for sign-off
# The grid stage writes the bump landing points. Sign-off reads a committed copy under [power], and
# the test suite holds the copy to the grid that the flow builds.
POWER_SOURCES := signoff/sauger_fpu.power.toml
define power_sources_text
	{ echo "# Generated by 'make power-sources' from the top's grid (flow/sauger_fpu/pdn_post.tcl). Do not edit."; \
	  echo "[power]"; grep -v '^#' $(BUILD_DIR)/sauger_fpu/power_sources.toml; }
endef
power-sources: $(BUILD_DIR)/sauger_fpu/3_pdn.odb
	$(power_sources_text) > $(POWER_SOURCES)

check-power-sources: $(BUILD_DIR)/sauger_fpu/3_pdn.odb
	$(power_sources_text) | cmp - $(POWER_SOURCES)

ci-tile: check-floorplan-sauger_tile

.PHONY: FORCE ci-tile $(addprefix layers-,$(LAYERS_LEVELS)) flat-timing power-sources check-power-sources check-scan-sauger_tile check-scan-sauger_fpu $(foreach stage,synth floorplan pdn place cts route finish views check-floorplan clean,$(addprefix $(stage)-,$(LEVELS)))
.SECONDARY:
FORCE:

# Project test suite, as CI runs it
test:
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) scripts/run_tests.sh

.PHONY: test

# Release run and hand-off views (make signoff, make handoff)
include flow/release.mk
