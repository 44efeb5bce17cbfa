#!/usr/bin/env bash
# Project test suite: each step is run, its result recorded, and a count printed at the end
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
threads=${THREADS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A signoff run passes with PASS, OPEN or PARTIAL; anything else fails the step.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p "$build/ci"

# Reference model
step model python3 -m pytest -q -p no:cacheprovider model

# Unit benches
for bench in fma_lane add_lane ldb regs; do
  step "unit $bench" env BUILD_DIR="$build/unit/$bench" bash "tests/unit/run_$bench.sh"
done

# Four-state reset simulation of the top
step "reset x check" env BUILD_DIR="$build" bash scripts/check_reset_x.sh

# Top-level bench at bypass depth 2 with late releases in the synchronizers
step "bench variants" env BUILD_DIR="$build" THREADS="$threads" bash tests/bench/run_variants.sh

# Thread plan and settings check of the release run (make signoff)
step "release thread plan" bash scripts/check_release_plan.sh

# Sign-off function checks at both levels
step "signoff lock" signoff lock
for level in sauger_tile sauger_fpu; do
  step "signoff function $level" signoff_step "$build/ci/$level.function.log" \
    "signoff/$level.toml" --only "${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}" --out "$build/signoff/ci_$level"
done

# Tile through global placement, with its floorplan check
step "flow tile" make ci-tile BUILD_DIR="$build" THREADS="$threads"

# Cell targets of the placed tile
step "tile targets" python3 scripts/check_targets.py "$build/sauger_tile/4_place.odb"

# Tile clock tree, where its chain is stitched, and a shift through the chain
step "flow tile clock tree" make cts-sauger_tile BUILD_DIR="$build" THREADS="$threads"
step "tile scan shift" make check-scan-sauger_tile BUILD_DIR="$build" THREADS="$threads"

# Tile views from its placement, so that the top can be placed without a routed tile
step "tile views" make views-sauger_tile BUILD_DIR="$build" THREADS="$threads" VIEW_SOURCE=4_place

# Top through global placement, with its floorplan check
step "flow top placement" make place-sauger_fpu BUILD_DIR="$build" THREADS="$threads" VIEW_SOURCE=4_place
step "top floorplan check" make check-floorplan-sauger_fpu BUILD_DIR="$build" THREADS="$threads" VIEW_SOURCE=4_place
step "top power sources" make check-power-sources BUILD_DIR="$build" THREADS="$threads" VIEW_SOURCE=4_place

# Early constraint and tap checks
step "signoff early sauger_tile" signoff_step "$build/ci/sauger_tile.early.log" \
  signoff/sauger_tile.toml --early "$build/sauger_tile/4_place.odb"
step "signoff early sauger_fpu" signoff_step "$build/ci/sauger_fpu.early.log" \
  signoff/sauger_fpu.toml --early "$build/sauger_fpu/4_place.odb"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
