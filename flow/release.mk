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

# Build and sign-off steps of one level
# The builds run from make, so a level is rebuilt only where its stage inputs changed (from a
# clean checkout, everything), and every level below the top also writes its views. The checks
# call their scripts directly, so that a level whose build failed is not built again by a check's
# prerequisites.
define release_level
$(call release_step,build_$(1),$(MAKE) --no-print-directory finish-$(1) $(addprefix views-,$(filter-out $(lastword $(LEVELS)),$(1))) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS))
$(call release_step,signoff_$(1),$(call release_signoff,$(1)))
endef

# Sign-off reads the paths in signoff/LEVEL.toml, which name build/, so it runs only when
# BUILD_DIR is that folder. The top's check of its levels reads the tile's report from
# build/signoff/sauger_tile, where the tile's run is written.
release_signoff = if [ "$$(realpath -m build)" = "$$(realpath -m $(BUILD_DIR))" ]; then \
  signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(1); \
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

# make signoff: a whole release run from the current checkout
# Expect hours: the tile takes about 45 minutes to build on 8 threads, the top about 100 minutes
# from placement to its finish and about 70 for its timing ECO on 14 threads, and each sign-off
# run 20 to 30 minutes.
signoff:
	@rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	$(foreach level,$(LEVELS),$(call release_level,$(level)))
	$(call release_step,scan,BUILD_DIR=$(BUILD_DIR) scripts/check_scan.sh sauger_fpu $(BUILD_DIR)/sauger_fpu/7_finish.v $(BUILD_DIR)/sauger_tile/7_finish.v)
	$(call release_step,reset_x,BUILD_DIR=$(BUILD_DIR) scripts/check_reset_x.sh)
	$(call release_step,flat_timing,BUILD_DIR=$(BUILD_DIR) scripts/flat_timing.sh)
	$(call release_step,targets,python3 scripts/check_targets.py $(BUILD_DIR)/sauger_fpu/7_finish.v --macro sauger_tile=$(BUILD_DIR)/sauger_tile/7_finish.v)
	$(call release_step,power,BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) scripts/power_activity.sh)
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

.PHONY: signoff handoff
