#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run at every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# A step passes on exit 0 and fails on anything else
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
    tail -n 25 "$out/$name.log"
  fi
}

# A step that must fail on a bad input, and fail for the reason given: a
# crash or a missing tool is no catch
must_fail() {
  local name=$1
  local says=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name passed on a bad input"
    return 1
  fi
  grep -q -- "$says" "$out/$name.log" || { echo "$name failed without '$says'"; return 1; }
}

# A step started in the background: its status, and its log once it ends
finish() {
  wait "$1"
  local status=$?
  cat "$2"
  return $status
}

# The speed grade's source is a patched copy, made ahead of its flow
step g1250_src make --no-print-directory g1250-src

# The flows of the release and the speed grade and the sign-off of the
# sources run side by side from the start, since each takes most of the run
echo "=== flows and signoff_function, side by side"
flow_start=$SECONDS
make ci-flow > "$out/flow_run.log" 2>&1 &
flow_pid=$!
make g1250-ci-flow > "$out/g1250_flow_run.log" 2>&1 &
g1250_flow_pid=$!
signoff run signoff/girasol_det.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff_function -j 6 > "$out/signoff_function_run.log" 2>&1 &
function_pid=$!

# Reference model and its vectors
step model python3 model/test_model.py

# Four-state run, and the same run failing on an unreset flop
step xcheck tests/xcheck/run.sh
step xcheck_fault must_fail xcheck_fault_run "^XCHECK FAIL" tests/xcheck/run.sh --patch tests/cases/xcheck_unreset_busy.patch

# Vt count, failing on a netlist over the SLVT share, and the clock spread
# check failing on run 14's report
step vt_count_fault python3 scripts/vt_count.py --expect-fail tests/cases/vt_mix_slvt_heavy.v
step clock_spread_fault python3 scripts/clock_spread.py --expect-fail tests/cases/clock_groups_wide.txt

# Sign-off of the sources: lock, design, bench, coverage and mutants
step signoff_function finish $function_pid "$out/signoff_function_run.log"

# The same for ECO 2's patched copy of the RTL and testbench, then its
# constraints on the patched RTL's synthesized netlist, while the flow runs on
step eco2_src make --no-print-directory eco2-src
step signoff_function_eco2 signoff run signoff/girasol_det_eco2.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff_function_eco2 -j 6
step eco2_synth make --no-print-directory eco2-synth
step signoff_early_eco2 signoff run signoff/girasol_det_eco2.toml --early build/girasol_det_eco2/1_synth.v \
  --out build/ci/signoff_early_eco2 -j 6

# The speed grade's sign-off of its sources
step signoff_function_g1250 signoff run signoff/girasol_det_1250.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff_function_g1250 -j 6

# Flow through global placement, with the floorplan check and its bad case
step flow finish $flow_pid "$out/flow_run.log"
echo "flow and signoff_function: $((SECONDS - flow_start)) s from their start"

# Constraints and taps on the placed database
step signoff_early signoff run signoff/girasol_det.toml --early build/girasol_det/4_1_global.odb \
  --out build/ci/signoff_early -j 8

# The same for the speed grade, whose chains must return to the west edge:
# the check fails on the release's placed database, whose chains end east
step g1250_flow finish $g1250_flow_pid "$out/g1250_flow_run.log"
echo "speed grade flow: $((SECONDS - flow_start)) s from its start"
step g1250_scan_west_fault make --no-print-directory g1250-check-floorplan-scan-fault
step g1250_vt_budget_fault make --no-print-directory g1250-check-vt-budget-fault
step signoff_early_g1250 signoff run signoff/girasol_det_1250.toml --early build/girasol_det_1250/4_1_global.odb \
  --out build/ci/signoff_early_g1250 -j 8

echo
echo "ci: $passed passed, $failed failed"
if [[ $failed -ne 0 ]]; then
  echo "failed:$failures"
  exit 1
fi
