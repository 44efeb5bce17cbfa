# Release: every level rebuilt and signed off with the project's own checks, and the hand-off views
# Included at the end of the Makefile, whose BUILD_DIR, THREADS, OPENROAD and LEVELS it uses.

RELEASE_DIR = $(BUILD_DIR)/release
SIGNOFF_RECORD ?= --record
HANDOFF_RUN ?= unnamed

# One step of the release run
# The step's output goes to the console and to its log, and its exit status and time to a status
# file, so that a failing step never stops the ones after it. The summary reads them all.
define release_step
	@echo "== release $(1)"
	@start=$$SECONDS; { $(2); } 2>&1 | tee $(RELEASE_DIR)/$(1).log; \
	  echo "$${PIPESTATUS[0]} $$((SECONDS - start))" > $(RELEASE_DIR)/$(1).status

endef

# Steps side by side
# release_quiet is one step as shell text, with its output to its log only. release_beside runs
# shell text of such steps in the background while a step runs in the foreground, on the console
# and to its log; the recipe line ends when both have ended. With no side threads
# (RELEASE_SIDE_THREADS=0) the quiet steps run after the foreground step instead. A failing step
# stops none of them.
release_quiet = start=$$SECONDS; { $(2); } > $(RELEASE_DIR)/$(1).log 2>&1; \
  echo "$$? $$((SECONDS - start))" > $(RELEASE_DIR)/$(1).status

define release_beside
	@echo "== release $(strip $(2)), $(if $(RELEASE_SERIAL),then,beside): $(strip $(3))"
	@$(if $(RELEASE_SERIAL),,( $(1) ) & )\
	start=$$SECONDS; { $(4); } 2>&1 | tee $(RELEASE_DIR)/$(strip $(2)).log; \
	  echo "$${PIPESTATUS[0]} $$((SECONDS - start))" > $(RELEASE_DIR)/$(strip $(2)).status; \
	  $(if $(RELEASE_SERIAL),$(1),wait)

endef

# Build of one level
# The builds run from make, so a level is rebuilt only where its stage inputs changed (from a
# clean checkout, everything), and every level below the top also writes its views. The checks
# call their scripts directly, so that a level whose build failed is not built again by a check's
# prerequisites.
release_build = $(MAKE) --no-print-directory finish-$(1) \
  $(addprefix views-,$(filter-out $(lastword $(LEVELS)),$(1))) BUILD_DIR=$(BUILD_DIR) THREADS=$(2)

# Sign-off reads the paths in signoff/LEVEL.toml, which name build/, so it runs only when
# BUILD_DIR is that folder. The top's check of its levels reads the tile's report from
# build/signoff/sauger_tile, where the tile's run is written.
release_signoff = if [ "$$(realpath -m build)" = "$$(realpath -m $(BUILD_DIR))" ]; then \
  signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(1); \
  else echo "release: signoff/$(1).toml reads build/ and BUILD_DIR is $(BUILD_DIR)"; false; fi

# Key figures for the summary
# A sign-off report counts only if it was written after its level's build step.
define signoff_figures
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
open_checks = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]; \
print("setup %+.1f ps, hold %+.1f ps, not passed: %s" % (1e3 * figures["setup_slack_ns"], 1e3 * figures["hold_slack_ns"], " ".join(open_checks) or "none"))'
endef

define release_summary
	@cd $(RELEASE_DIR); \
	status() { [ -f $$1.status ] && read -r code seconds < $$1.status && [ "$$code" = 0 ] && echo PASS || echo FAIL; }; \
	minutes() { [ -f $$1.status ] && awk '{printf "%.0f min", $$2 / 60}' $$1.status; }; \
	line() { printf "release %-24s %-5s %s\n" "$$1" "$$2" "$$3" | tee -a summary.txt; }; \
	: > summary.txt; \
	for level in $(LEVELS); do \
	  line "build $$level" "$$(status build_$$level)" "$$(minutes build_$$level)"; \
	done; \
	for level in $(LEVELS); do \
	  verdict=$$(grep -E '^SIGNOFF ' signoff_$$level.log 2> /dev/null | tail -n 1 | awk '{print $$2}'); \
	  report=$(abspath $(BUILD_DIR))/signoff/$$level/report.json; \
	  figures=$$([ "$$report" -nt build_$$level.status ] && $(signoff_figures) $$report 2> /dev/null || echo "no report of this run"); \
	  line "signoff $$level" "$$([ "$$verdict" = OPEN ] || [ "$$verdict" = PASS ] && echo $$verdict || echo FAIL)" "$$figures, $$(minutes signoff_$$level)"; \
	done; \
	line "scan shift" "$$(status scan)" "$$(grep -E '^scan flops:' scan.log | tail -n 1)"; \
	line "four-state reset" "$$(status reset_x)" "$$(grep -cE '^reset_x PASS' reset_x.log) of 2 bypass depths"; \
	line "flat timing" "$$(status flat_timing)" "$$(awk '$$4 == "fail" {printf "%s %s %s; ", $$1, $$2, $$3}' flat_timing.log)"; \
	line "targets" "$$(status targets)" "$$(awk '$$1 == "TARGET" {printf "%s %s; ", $$2, $$3}' targets.log)"; \
	line "power ratios" "$$(status power)" "$$(awk '$$1 == "TARGET" {printf "%s %s; ", $$2, $$3}' power.log)"; \
	! grep -qvE '^release .{24} PASS ' summary.txt
endef

# Thread counts of the release run
# make signoff runs on RELEASE_THREADS: THREADS where it is given (on the command line or in the
# environment), otherwise 14, the count of the recorded release runs, so that a plain make signoff
# repeats their figures (the builds repeat exactly at a fixed thread count). The tile is built on
# all of them. Its sign-off then runs on RELEASE_SIDE_THREADS beside the top's build, and the
# project's own checks on them beside the top's sign-off, so the top's build and sign-off have the
# rest. RELEASE_SIDE_THREADS defaults to 4 from 8 threads up and to half the threads below that;
# at 0 (the default on one thread) nothing runs beside, and the tile's sign-off and the own checks
# run on all threads after the top's build and sign-off. The steps' environment has THREADS set
# to RELEASE_THREADS.
RELEASE_THREADS := $(if $(filter file default undefined,$(origin THREADS)),14,$(THREADS))
signoff release-plan: THREADS = $(RELEASE_THREADS)
ifndef RELEASE_SIDE_THREADS
RELEASE_SIDE_THREADS := $(shell t='$(RELEASE_THREADS)'; { [ "$$t" -ge 8 ] && echo 4 || echo $$(( t / 2 )); } 2> /dev/null)
endif
RELEASE_SERIAL = $(filter 0,$(RELEASE_SIDE_THREADS))
RELEASE_MAIN_THREADS = $(shell { echo $$(( $(RELEASE_THREADS) - $(RELEASE_SIDE_THREADS) )); } 2> /dev/null)
RELEASE_SIDE_JOBS = $(if $(RELEASE_SERIAL),$(RELEASE_THREADS),$(RELEASE_SIDE_THREADS))
RELEASE_OWN_CHECKS = scan reset_x flat_timing targets power

# The settings are checked before anything runs: whole numbers, at least one thread, and side
# threads either none or fewer than all.
define release_check
	@t='$(RELEASE_THREADS)'; s='$(RELEASE_SIDE_THREADS)'; \
	[[ "$$t" =~ ^[1-9][0-9]*$$ ]] || { echo "release: THREADS must be a whole number above 0, not '$$t'"; exit 1; }; \
	[[ "$$s" =~ ^[0-9]+$$ ]] || { echo "release: RELEASE_SIDE_THREADS must be a whole number, not '$$s'"; exit 1; }; \
	[ "$$s" -eq 0 ] || [ "$$s" -lt "$$t" ] || \
	  { echo "release: RELEASE_SIDE_THREADS ($$s) must be 0 or fewer than THREADS ($$t)"; exit 1; }
endef

# make release-plan: the thread counts that make signoff would use, after the same check
release-plan:
	$(release_check)
	@echo "release threads $(RELEASE_THREADS): tile build $(RELEASE_THREADS), top build and sign-off $(RELEASE_MAIN_THREADS), tile sign-off and own checks $(RELEASE_SIDE_JOBS) $(if $(RELEASE_SERIAL),after them,beside them)"

# make signoff: a whole release run from the current checkout
signoff:
	$(release_check)
	@rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	@echo "release threads $(RELEASE_THREADS): tile build $(RELEASE_THREADS), top build and sign-off $(RELEASE_MAIN_THREADS), tile sign-off and own checks $(RELEASE_SIDE_JOBS) $(if $(RELEASE_SERIAL),after them,beside them)" | tee $(RELEASE_DIR)/threads.txt
	$(call release_step,build_sauger_tile,$(call release_build,sauger_tile,$(RELEASE_THREADS)))
	$(call release_beside,$(call release_quiet,signoff_sauger_tile,$(call release_signoff,sauger_tile,$(RELEASE_SIDE_JOBS))),\
	  build_sauger_fpu,signoff_sauger_tile,$(call release_build,sauger_fpu,$(RELEASE_MAIN_THREADS)))
	$(call release_beside,$(call release_quiet,scan,BUILD_DIR=$(BUILD_DIR) scripts/check_scan.sh sauger_fpu $(BUILD_DIR)/sauger_fpu/7_finish.v $(BUILD_DIR)/sauger_tile/7_finish.v); \
	  $(call release_quiet,reset_x,BUILD_DIR=$(BUILD_DIR) scripts/check_reset_x.sh); \
	  $(call release_quiet,flat_timing,BUILD_DIR=$(BUILD_DIR) THREADS=$(RELEASE_SIDE_JOBS) scripts/flat_timing.sh); \
	  $(call release_quiet,targets,python3 scripts/check_targets.py $(BUILD_DIR)/sauger_fpu/7_finish.v --macro sauger_tile=$(BUILD_DIR)/sauger_tile/7_finish.v); \
	  $(call release_quiet,power,BUILD_DIR=$(BUILD_DIR) THREADS=$(RELEASE_SIDE_JOBS) scripts/power_activity.sh),\
	  signoff_sauger_fpu,$(RELEASE_OWN_CHECKS),$(call release_signoff,sauger_fpu,$(RELEASE_MAIN_THREADS)))
	$(release_summary)

# make handoff: views of every level from the databases that its sign-off run judged
# The top's typical corner is left out: its settings give the tiles and the memories no typical
# view, so a typical session would time them as black boxes. The top is read back and timed with
# the tile views that its sign-off read, and its abstract is read with the tile's new one.
HANDOFF_CORNERS_sauger_tile ?= slow fast typical
HANDOFF_CORNERS_sauger_fpu ?= slow fast
HANDOFF_OPEN_sauger_fpu_typical ?= flow/sauger_fpu/settings.tcl gives the tiles and the memories no typical view
HANDOFF_MACRO_LEFS_sauger_fpu ?= $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BUILD_DIR)/handoff/sauger_tile/sauger_tile.lef
HANDOFF_MACRO_LIBERTY_sauger_fpu ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(BUILD_DIR)/sauger_tile/sauger_tile_CORNER.lib
export HANDOFF_RUN $(foreach level,$(LEVELS),HANDOFF_CORNERS_$(level) HANDOFF_MACRO_LEFS_$(level) HANDOFF_MACRO_LIBERTY_$(level)) HANDOFF_OPEN_sauger_fpu_typical

handoff: | $(LIB_COPIES)
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) OPENROAD="$(OPENROAD)" flow/handoff.sh $(LEVELS)

.PHONY: signoff release-plan handoff
