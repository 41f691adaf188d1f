#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_steps.sh: run every CI step and count the results
# ----------------------------------------------------------------------
# Two lines of steps run side by side on cores of their own: the layout
# line (the flow through repair and GDS, and the checks of its layouts) on
# the flow's eight cores, and the function line (the sign-off command's
# function checks, the RTL runs and the proofs) on the rest. Within a line
# the steps run in order, and each step runs to its end, so one failure
# does not hide the others. The early sign-off run on the placed layout
# (about 15 minutes) is left to `make signoff`.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

LAYOUT_CPUS=${CI_LAYOUT_CPUS:-0-7}
FUNCTION_CPUS=${CI_FUNCTION_CPUS:-8-14}

# step LINE NAME COMMAND...: runs one step and writes its result
step() {
  local line=$1 name=$2
  shift 2
  local start=$SECONDS result
  if "$@" > "build/ci/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  echo "$result $name $((SECONDS - start))" >> "build/ci/$line.result"
  {
    echo "=== $name"
    echo "$result $name ($((SECONDS - start)) s)"
    tail -n 15 "build/ci/$name.log"
  } >> "build/ci/$line.out"
}

layout_line() {
  local s="step layout"
  $s flow make place
  $s flow_gate make check-flow
  $s flow_gate_case make check-flow-case
  $s floorplan make check-floorplan
  $s floorplan_case make check-floorplan-case
  $s bumps make check-bumps
  $s bumps_case make check-bumps-case
  $s scan make check-scan
  $s scan_case make check-scan-case
  $s vt_mix make check-vt
  $s vt_mix_case make check-vt-case
  $s route make route
  $s repair make repair
  $s first_stages make check-first-stages
  $s first_stages_case make check-first-stages-case
  $s route_gate make check-route
  $s route_gate_case make check-route-case
  $s equivalence make equivalence
  $s gds make gds
  $s reserved_m7 make own-reserved
  $s hold_area make own-hold-area
  $s own_cases make own-checks-cases
  $s handoff_report_case make handoff-report-case
  $s eco_disturbance_case make own-eco-disturbance-case
  $s b0_clock_slew_case make own-b0-clock-slew-case
  $s handoff_period_case make handoff-period-case
}

function_line() {
  local s="step function"
  $s function signoff run signoff/pwc.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function
  $s reset_x make check-reset-x
  $s reset_x_case make check-reset-x-case
  $s random_start make check-random-start
  $s random_start_case make check-random-start-case
  # Proofs behind the mutant record
  $s formal make formal
  $s formal_case make formal-case
}

start=$SECONDS
: > build/ci/layout.out
: > build/ci/function.out
taskset -c "$LAYOUT_CPUS" bash -c "$(declare -f step layout_line); layout_line" &
layout_pid=$!
taskset -c "$FUNCTION_CPUS" bash -c "$(declare -f step function_line); function_line" &
function_pid=$!
wait "$layout_pid"
layout_status=$?
wait "$function_pid"
function_status=$?

cat build/ci/function.out build/ci/layout.out

# Every step must have written a result, and a line that stopped early fails
passed=0
failed=0
failures=()
expected=$(( $(declare -f layout_line | grep -c '^ *\$s ') + $(declare -f function_line | grep -c '^ *\$s ') ))
while read -r result name seconds; do
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done < <(cat build/ci/function.result build/ci/layout.result 2>/dev/null)

echo
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
counted=$((passed + failed))
if [ "$counted" -ne "$expected" ]; then
  echo "ci: $counted of $expected steps gave a result (lines exited $layout_status and $function_status)"
  failed=$((failed + expected - counted))
fi
echo "$passed passed, $failed failed, $((SECONDS - start)) s"
test "$failed" -eq 0
