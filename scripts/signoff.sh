#!/usr/bin/env bash
# Full build and sign-off

set -uo pipefail
cd "$(dirname "$0")/.."

make_flags=("NUM_THREADS=${NUM_THREADS:-8}")
log_dir=build/signoff_run
passed=0
failed=0
failures=()
mkdir -p "$log_dir"

# Run one step, keep its log, and count it.
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  echo "signoff: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 15 "$log"
  fi
}

# Run one step that must fail on a bad input and print the expected words.
step_must_fail() {
  local name=$1
  local words=$2
  shift 2
  local log=$log_dir/$name.log
  echo "signoff: $name (must fail)"
  if "$@" > "$log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED: the check passed a bad input"
  elif grep -q "$words" "$log"; then
    passed=$((passed + 1))
    echo "signoff: $name passed: the check failed as it should ($words)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED: the check failed without saying '$words'"
    tail -n 10 "$log"
  fi
}

# Run the command on one level and print its verdict. Only SIGNOFF PASS
# counts as passed.
signoff_level() {
  local name=$1
  local log=$log_dir/$name.log
  local start=$SECONDS
  echo "signoff: $name"
  signoff run "signoff/$name.toml" --record --out "build/signoff/$name" > "$log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
  grep -E '^(PASS|FAIL|N/A|OPEN) ' "$log" | sed "s/^/signoff: $name: /"
  echo "signoff: $name: ${verdict:-no verdict} in $((SECONDS - start)) s"
  if [[ $verdict == "SIGNOFF PASS"* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# slice to GDS and views
step slice-build make "${make_flags[@]}" slice-gds slice-views

# slice sign-off beside the top's build, which reads the slice views
make "${make_flags[@]}" top-gds > "$log_dir/top-build.log" 2>&1 &
top_build=$!
signoff_level tre_slice
start=$SECONDS
echo "signoff: top-build"
if wait "$top_build"; then
  passed=$((passed + 1))
  echo "signoff: top-build passed in $((SECONDS - start)) s after the slice's run"
else
  failed=$((failed + 1))
  failures+=("top-build")
  echo "signoff: top-build FAILED, last lines of $log_dir/top-build.log:"
  tail -n 15 "$log_dir/top-build.log"
fi

# top sign-off, once the slice's own run has finished
signoff_level tre_top

# the project's own checks on the final databases
step slice-floorplan env LEVEL=tre_slice ODB=build/tre_slice/final.odb START_ODB=build/tre_slice/scan.odb \
  openroad -no_init -exit scripts/check_floorplan.tcl
step top-floorplan env LEVEL=tre_top ODB=build/tre_top/final.odb openroad -no_init -exit scripts/check_floorplan.tcl
step slice-vt python3 scripts/vt_share.py build/tre_slice/views/tre_slice.v
step top-vt python3 scripts/vt_share.py build/tre_top/final.v
step xcheck make "${make_flags[@]}" xcheck
step powerup make "${make_flags[@]}" powerup
step fill-bench make "${make_flags[@]}" fill-bench
step slice-scan-sim make "${make_flags[@]}" SCAN_STAGE=final slice-scan-sim
step top-scan-sim make "${make_flags[@]}" SCAN_STAGE=final top-scan-sim
step flat-timing make "${make_flags[@]}" flat-timing
step ir-drop make "${make_flags[@]}" ir-drop
step keepout make "${make_flags[@]}" keepout

# kit update: the ECO of each frozen level under the release's views,
# the slice first, its sign-off, no barred cell and every macro held
step slice-kit-eco make "${make_flags[@]}" slice-kit-eco
signoff_level tre_slice_eco
step top-kit-eco make "${make_flags[@]}" top-kit-eco
signoff_level tre_top_eco
step banned-cells make "${make_flags[@]}" banned-cells
step macros-held make "${make_flags[@]}" macros-held
step handoff make "${make_flags[@]}" handoff

# the same checks on bad inputs
step_must_fail xcheck-bad "xcheck: FAIL" make "${make_flags[@]}" xcheck-bad
step_must_fail powerup-bad "powerup: FAIL" make "${make_flags[@]}" powerup-bad
step_must_fail scan-sim-bad "scan_sim: FAIL" make "${make_flags[@]}" SCAN_STAGE=final slice-scan-sim-bad
step_must_fail vt-share-bad "vt_share: FAIL" python3 scripts/vt_share.py tests/cases/vt_share_over.v
step_must_fail flat-timing-bad "but no parasitics: u_slice5" make "${make_flags[@]}" flat-timing-bad
step_must_fail ir-drop-bad "ir_drop: FAIL, the summed drop exceeds" make "${make_flags[@]}" ir-drop-bad
step_must_fail keepout-bad "check_keepout: FAIL" make "${make_flags[@]}" keepout-bad
step_must_fail banned-cells-bad "banned_cells: FAIL" make "${make_flags[@]}" banned-cells-bad
step_must_fail macros-held-bad "macros_held: FAIL" make "${make_flags[@]}" macros-held-bad

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
