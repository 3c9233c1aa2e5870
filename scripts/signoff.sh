#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off and own checks of ECO 2 and the speed grade
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

results=${RESULTS:-build/girasol_det}
eco=${ECO1:-build/girasol_det_eco1}
eco2=build/girasol_det_eco2
grade=build/girasol_det_1250
out=build/signoff_own
mkdir -p "$out"
steps=$out/steps.txt
rm -f "$steps" "$out"/*.done
: > "$steps"

# Every step runs, whatever the one before gave, and the summary names each
# miss. Each verdict goes to one file, since two chains of steps run at once.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" >> "$steps"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$steps"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 12 "$out/$name.log"
}

record=()
if [[ ${RECORD:-0} == 1 ]]; then record=(--record); fi

# The sign-off command on one level, every check in both modes and at every
# corner. Its exit status is 0 for an open verdict too, so only the verdict
# line counts.
verdict() {
  local level=$1
  local log=$out/$level.log
  signoff run signoff/$level.toml --out build/signoff/$level -j 7 "${record[@]}" | tee "$log.run"
  grep -q "^SIGNOFF PASS" "$log.run"
}

# A step started in the background: its status, and its log once it ends
finish() {
  wait "$1"
  local status=$?
  cat "$2"
  return $status
}

# Release 1.0 and the speed grade build side by side from the start. Their
# detailed routes take turns by the Makefile's lock. The grade's build is the
# first step of its own chain below.
build_start=$SECONDS
make --no-print-directory gds > "$out/release_build.log" 2>&1 &
release_pid=$!

# The speed grade's steps run beside the ECOs' from the end of the grade's
# build. The grade's frozen pins are judged against ECO 1's final database,
# so its verdict waits for ECO 1's stage.
wait_for() {
  while [[ ! -e $out/$1.done ]]; do sleep 20; done
  return "$(cat "$out/$1.done")"
}

grade_chain() {
  step g1250_build make --no-print-directory g1250
  echo "speed grade to GDS: $((SECONDS - build_start)) s from the start"
  wait_for eco1 || echo "ECO 1's stage failed"
  step g1250_signoff verdict girasol_det_1250

  step g1250_views       make --no-print-directory g1250-views
  step g1250_views_check make --no-print-directory g1250-check-views
  step g1250_views_fault make --no-print-directory g1250-check-views-fault

  # Register clock latency spread at SS, on the hand-off views and as the ECO
  # stage read it with the flow's constraints, against the specification's 40 ps
  step g1250_clock_spread       python3 scripts/clock_spread.py "$grade/views/reports/clock_groups_SS.txt" \
                                "$grade/reports/5_4_eco_clock_groups.txt"
  step g1250_clock_spread_fault python3 scripts/clock_spread.py --expect-fail tests/cases/clock_groups_wide.txt

  step g1250_scan_shift       scripts/scan_shift.sh --out build/scan_shift_g1250 \
                              --stitch "$grade/reports/scan_chains.txt" "$grade/6_final.v"
  step g1250_scan_shift_fault scripts/scan_shift.sh --out build/scan_shift_g1250 --fault "$grade/6_final.v"
  step g1250_xcheck_rtl       tests/xcheck/run.sh "$grade/src/rtl"
  step g1250_xcheck_netlist   tests/xcheck/run.sh --netlist "$grade/6_final.v" --out build/xcheck/g1250_gate
  step g1250_xcheck_fault     tests/xcheck/run.sh --netlist "$grade/6_final.v" --fault --out build/xcheck/g1250_gate_fault
  step g1250_vt_count         python3 scripts/vt_count.py "$grade/6_final.v"
  step g1250_floorplan        make --no-print-directory g1250-check-floorplan FLOORPLAN_DB="$grade/6_final.odb"
  step g1250_floorplan_fault  make --no-print-directory g1250-check-floorplan-fault
  step g1250_scan_west_fault  make --no-print-directory g1250-check-floorplan-scan-fault SCAN_FAULT_DB="$eco/6_final.odb"
  step g1250_vt_budget_fault  make --no-print-directory g1250-check-vt-budget-fault
}
grade_chain > "$out/grade_chain.log" 2>&1 &
chain_pid=$!

step release_build finish $release_pid "$out/release_build.log"
echo "release to GDS: $((SECONDS - build_start)) s"

# ECO 1 rebuilds release 1.1's final database from release 1.0's, and ECO 2
# edits that. The grade's frozen pins are judged against ECO 1's database.
eco_start=$SECONDS
( make --no-print-directory eco1 > "$out/eco1.log" 2>&1; echo $? > "$out/eco1.done" ) &
eco_pid=$!

eco_done() {
  wait "$eco_pid"
  cat "$out/eco1.log"
  echo "ECO 1 stage to GDS: $((SECONDS - eco_start)) s from its start"
  return "$(cat "$out/eco1.done")"
}
step eco1 eco_done

# Both releases must rebuild to their released final netlists, so that ECO 2
# starts from release 1.1 itself
step release_netlists       scripts/release_netlists.sh
step release_netlists_fault scripts/release_netlists.sh --fault

# ----------------------------------------------------------------------------
# ECO 2
# ----------------------------------------------------------------------------

eco2_start=$SECONDS
step eco2 make --no-print-directory eco2
echo "ECO 2 stage to GDS: $((SECONDS - eco2_start)) s from its start"
step eco2_signoff verdict girasol_det_eco2

# Hand-off views of the signed-off database, and their own check
step eco2_views       make --no-print-directory eco2-views
step eco2_views_check make --no-print-directory eco2-check-views

# The chains are the release's, so the release's stitch report is the
# reference for the ECO's netlist
step eco2_scan_shift       scripts/scan_shift.sh --out build/scan_shift_eco2 \
                           --stitch "$results/reports/scan_chains.txt" "$eco2/6_final.v"
step eco2_scan_shift_fault scripts/scan_shift.sh --out build/scan_shift_eco2 --fault "$eco2/6_final.v"
step eco2_xcheck_rtl       tests/xcheck/run.sh "$eco2/src/rtl"
step eco2_xcheck_netlist   tests/xcheck/run.sh --netlist "$eco2/6_final.v" --out build/xcheck/eco2_gate
step eco2_xcheck_fault     tests/xcheck/run.sh --netlist "$eco2/6_final.v" --fault --out build/xcheck/eco2_gate_fault
step eco2_vt_count         python3 scripts/vt_count.py "$eco2/6_final.v"
step vt_count_fault        python3 scripts/vt_count.py --expect-fail tests/cases/vt_mix_slvt_heavy.v
step eco2_floorplan        make --no-print-directory check-floorplan FLOORPLAN_DB="$eco2/6_final.odb"
step floorplan_fault       make --no-print-directory check-floorplan-fault

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

wait "$chain_pid"
echo
echo "=== speed grade's steps, run beside the above"
cat "$out/grade_chain.log"

passed=$(grep -c "^PASS" "$steps")
failed=$(grep -c "^FAIL" "$steps")
failures=$(sed -n 's/^FAIL / /p' "$steps" | tr -d '\n')
echo
echo "signoff: $passed passed, $failed failed"
if [[ $failed -ne 0 ]]; then
  echo "failed:$failures"
  exit 1
fi
