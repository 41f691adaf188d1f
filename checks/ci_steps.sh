#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_steps.sh: run every CI step and count the results
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Each step runs to its end, so one failure does not hide the others
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 15 "build/ci/$name.log"
}

# Function: lock, design, bench and mutants
step function signoff run signoff/pwc.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_function

# Flow at full size through placement
step flow make place
step flow_gate make check-flow
step flow_gate_case make check-flow-case
step floorplan make check-floorplan
step floorplan_case make check-floorplan-case
step bumps make check-bumps
step bumps_case make check-bumps-case
step scan make check-scan
step scan_case make check-scan-case
step reset_x make check-reset-x
step reset_x_case make check-reset-x-case
step random_start make check-random-start
step random_start_case make check-random-start-case
step vt_mix make check-vt
step vt_mix_case make check-vt-case
step early make early
step route make route
step repair make repair
step route_gate make check-route
step route_gate_case make check-route-case
step equivalence make equivalence
step gds make gds
step reserved_m7 make own-reserved
step hold_area make own-hold-area
step own_cases make own-checks-cases
step handoff_report_case make handoff-report-case
step eco_disturbance_case make own-eco-disturbance-case

# Proofs behind the mutant record
step formal make formal
step formal_case make formal-case

echo
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
