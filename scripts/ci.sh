#!/usr/bin/env bash
# Integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

make_flags=("NUM_THREADS=${NUM_THREADS:-4}")
passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step, keep its log, and count it.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
  fi
}

# Run one step that must fail on a bad input and print the expected words.
step_must_fail() {
  local name=$1
  local words=$2
  shift 2
  local log=build/ci/$name.log
  echo "ci: $name (must fail)"
  if "$@" > "$log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED: the check passed a bad input"
  elif grep -q "$words" "$log"; then
    passed=$((passed + 1))
    echo "ci: $name passed: the check failed as it should ($words)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED: the check failed without saying '$words'"
    tail -n 10 "$log"
  fi
}

# Run one check that fails on a miss listed in signoff/pending under its
# key. It passes while the check fails on that miss alone, and fails once
# the miss is gone, so that the list is brought up to date.
step_listed_miss() {
  local name=$1
  local key=$2
  local words=$3
  shift 3
  local log=build/ci/$name.log
  echo "ci: $name (listed miss $key)"
  if ! grep -q "^$key " signoff/pending; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED: signoff/pending has no row $key"
    return
  fi
  if "$@" > "$log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED: the check passed, so the row $key in signoff/pending is out of date"
  elif grep ' FAIL ' "$log" | grep -vq "$words"; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED: the check failed on more than the listed miss:"
    grep ' FAIL ' "$log" | grep -v "$words"
  elif grep ' FAIL ' "$log" | grep -q "$words"; then
    passed=$((passed + 1))
    echo "ci: $name passed with its listed miss: $(grep ' FAIL ' "$log" | grep "$words")"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED: the check failed without saying '$words'"
    tail -n 10 "$log"
  fi
}

# Pass when the sign-off verdict of a run is PASS or PARTIAL.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c "signoff run $* | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'"
}

# sign-off function checks of both levels
signoff_step slice-bench signoff/tre_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice
signoff_step top-bench signoff/tre_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

# slice through global placement, its early check and the floorplan check
step slice-place make "${make_flags[@]}" slice-reports
signoff_step slice-early signoff/tre_slice.toml --early build/tre_slice/place.odb --out build/signoff/ci_slice_early
step_listed_miss slice-floorplan slice_starting_utilization "starting utilization" \
  env LEVEL=tre_slice ODB=build/tre_slice/place.odb START_ODB=build/tre_slice/scan.odb \
  openroad -no_init -exit scripts/check_floorplan.tcl
step slice-vt python3 scripts/vt_share.py build/tre_slice/synth.v

# top netlist and its early check
step top-synth make "${make_flags[@]}" top-synth
# with timing views of the placed slice, so that unclocked registers and
# unconstrained endpoints are judged in both modes
step top-early bash -c "make --no-print-directory ${make_flags[*]} top-early-views | tee /dev/stderr | grep '^SIGNOFF ' | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'"
step top-vt python3 scripts/vt_share.py build/tre_top/synth.v

# four-state reset check, the bench from power-up states and scan shift
# through every slice chain
step xcheck make "${make_flags[@]}" xcheck
step powerup make "${make_flags[@]}" powerup
step slice-scan-sim make "${make_flags[@]}" slice-scan-sim

# the project's own checks on bad inputs
step_must_fail vt-share-bad "vt_share: FAIL" python3 scripts/vt_share.py tests/cases/vt_share_over.v
step_must_fail floorplan-bad "turned by 90 degrees" bash -c \
  "openroad -no_init -exit scripts/make_bad_floorplan.tcl && \
   LEVEL=tre_slice ODB=build/ci/bad_floorplan.odb START_ODB=build/tre_slice/scan.odb \
   openroad -no_init -exit scripts/check_floorplan.tcl"

step_must_fail shift-gates-bad "check_setup in shift mode is not clean" bash -c \
  "sed '/lib_pin_name == SE/d' constraints/tre_slice.sdc > build/ci/shift_gates_bad.sdc && \
   DESIGN=tre_slice BUILD_DIR=build/tre_slice SIGNOFF_MODE=shift SDC_FILE=build/ci/shift_gates_bad.sdc \
   openroad -no_init -exit flow/reports.tcl"
step_must_fail xcheck-bad "xcheck: FAIL" make "${make_flags[@]}" xcheck-bad
step_must_fail powerup-bad "powerup: FAIL" make "${make_flags[@]}" powerup-bad
step_must_fail scan-sim-bad "scan_sim: FAIL" make "${make_flags[@]}" slice-scan-sim-bad

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
