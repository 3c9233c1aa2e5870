#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off command and own checks on the final design
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

results=${RESULTS:-build/girasol_det}
out=build/signoff_own
mkdir -p "$out"
passed=0
failed=0
failures=""

# Every step runs, whatever the one before gave, and the summary names each miss
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 12 "$out/$name.log"
}

record=()
if [[ ${RECORD:-0} == 1 ]]; then record=(--record); fi

# The sign-off command, every check in both modes and at every corner. Its
# exit status is 0 for an open verdict too, so only the verdict line counts.
verdict() {
  local log=$out/signoff.log
  signoff run signoff/girasol_det.toml --out build/signoff/girasol_det -j 8 "${record[@]}" | tee "$log.run"
  grep -q "^SIGNOFF PASS" "$log.run"
}
step signoff verdict

# Hand-off views of the signed-off database, and their own check
step views            make --no-print-directory views
step views_check      make --no-print-directory check-views
step views_fault      make --no-print-directory check-views-fault

# Own checks of what the command does not judge
step scan_shift       scripts/scan_shift.sh --stitch "$results/reports/scan_chains.txt" "$results/6_final.v"
step scan_shift_fault scripts/scan_shift.sh --fault "$results/6_final.v"
step xcheck_netlist   tests/xcheck/run.sh --netlist "$results/6_final.v"
step xcheck_fault     tests/xcheck/run.sh --netlist "$results/6_final.v" --fault
step vt_count         python3 scripts/vt_count.py "$results/6_final.v"
step vt_count_fault   python3 scripts/vt_count.py --expect-fail tests/cases/vt_mix_slvt_heavy.v
step floorplan        make --no-print-directory check-floorplan FLOORPLAN_DB="$results/6_final.odb"
step floorplan_fault  make --no-print-directory check-floorplan-fault

echo
echo "signoff: $passed passed, $failed failed"
if [[ $failed -ne 0 ]]; then
  echo "failed:$failures"
  exit 1
fi
