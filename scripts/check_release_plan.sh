#!/usr/bin/env bash
# Thread plan of the release run: make release-plan, which applies make signoff's own check and
# thread split, is asked for a set of settings, and each answer is compared with the expected one.
# A setting that must be refused has to make the target fail with the release check's message.
# Prints one line per case and fails if any case differs.
set -uo pipefail
cd "$(dirname "$0")/.."

failed=0

# Settings (make arguments), expected thread counts: tile build, top build and sign-off,
# tile sign-off and own checks, and whether these run beside or after
accept() {
  local settings=$1 expected=$2 output
  # shellcheck disable=SC2086
  if ! output=$(env -u THREADS -u RELEASE_SIDE_THREADS -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory release-plan $settings 2>&1); then
    echo "release plan FAIL [$settings]: refused: $output"
    failed=1
    return
  fi
  local got
  got=$(sed -nE 's/^release threads ([0-9]+): tile build ([0-9]+), top build and sign-off ([0-9]+), tile sign-off and own checks ([0-9]+) (beside|after) them$/\2 \3 \4 \5/p' <<< "$output")
  if [ -z "$got" ]; then
    echo "release plan FAIL [$settings]: unparsed answer: $output"
    failed=1
  elif [ "$got" != "$expected" ]; then
    echo "release plan FAIL [$settings]: got $got, expected $expected"
    failed=1
  else
    echo "release plan pass [$settings]: $got"
  fi
}

refuse() {
  local settings=$1 output
  # shellcheck disable=SC2086
  if output=$(env -u THREADS -u RELEASE_SIDE_THREADS -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory release-plan $settings 2>&1); then
    echo "release plan FAIL [$settings]: accepted: $output"
    failed=1
  elif ! grep -q '^release: ' <<< "$output"; then
    echo "release plan FAIL [$settings]: failed without the release check's message: $output"
    failed=1
  else
    echo "release plan pass [$settings]: refused ($(grep -m 1 '^release: ' <<< "$output"))"
  fi
}

accept "" "14 10 4 beside"
accept "THREADS=14" "14 10 4 beside"
accept "THREADS=8" "8 4 4 beside"
accept "THREADS=6" "6 3 3 beside"
accept "THREADS=4" "4 2 2 beside"
accept "THREADS=2" "2 1 1 beside"
accept "THREADS=1" "1 1 1 after"
accept "THREADS=12 RELEASE_SIDE_THREADS=2" "12 10 2 beside"
accept "THREADS=4 RELEASE_SIDE_THREADS=0" "4 4 4 after"
refuse "THREADS=4 RELEASE_SIDE_THREADS=4"
refuse "THREADS=0"
refuse "THREADS=four"
refuse "THREADS=8 RELEASE_SIDE_THREADS=-1"

# THREADS from the environment counts as given
if output=$(env -u RELEASE_SIDE_THREADS -u MAKEFLAGS -u MFLAGS -u MAKELEVEL THREADS=6 make -s --no-print-directory release-plan 2>&1) \
    && [ "$output" = "release threads 6: tile build 6, top build and sign-off 3, tile sign-off and own checks 3 beside them" ]; then
  echo "release plan pass [THREADS=6 in the environment]"
else
  echo "release plan FAIL [THREADS=6 in the environment]: $output"
  failed=1
fi

[ "$failed" -eq 0 ] && echo "release plan: PASS" || echo "release plan: FAIL"
exit "$failed"
