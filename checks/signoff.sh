#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh: build A0 and B0, sign both off, run the own checks
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-10}
# SIGNOFF_RECORD=1 writes this run's figures to runs/signoff.csv; without
# it the run compares its figures with that file.
# SIGNOFF_RELEASE=1 runs each configuration against the release bars
# instead, where no item may be open: pending rows fail, and the run still
# compares its figures with runs/signoff.csv. The two cannot be combined.
record_flag=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ] && [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  echo "signoff.sh: SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other" >&2
  exit 2
fi
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record_flag=(--record)
fi
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  record_flag=(--release)
fi
# The own checks run beside the sign-off command, on cores of their own
own_cpus=${OWN_CPUS:-12-14}
own_threads=${OWN_THREADS:-3}
log_dir=build/signoff_logs
mkdir -p "$log_dir"

results=()
status=0

record() {
  local name=$1 result=$2 seconds=$3
  results+=("$(printf '%-14s %-5s %5d s' "$name" "$result" "$seconds")")
  if [ "$result" != PASS ] && [ "$result" != OPEN ]; then
    status=1
  fi
}

# A0 to GDS, the B0 ECO on A0's routed database, and both revisions'
# hand-off views
start=$SECONDS
if make repair gds b0 handoff > "$log_dir/build.log" 2>&1; then
  record build PASS $((SECONDS - start))
else
  tail -n 20 "$log_dir/build.log"
  record build FAIL $((SECONDS - start))
  printf '%s\n' "${results[@]}"
  exit 1
fi

# B0 against A0 and the RTL, and its disturbance of A0. These run on the
# flow's own cores: with other cores make would see other commands and
# rebuild the stages that they depend on.
start=$SECONDS
if make b0-equivalence own-eco-disturbance > "$log_dir/b0_checks.log" 2>&1; then
  record b0-checks PASS $((SECONDS - start))
else
  record b0-checks FAIL $((SECONDS - start))
fi
grep -E "^(PASS|FAIL)|eco_disturbance|equivalence" "$log_dir/b0_checks.log" | head -20

# Every corner's hand-off timing model of each revision meets the periods
# of the functional constraints
start=$SECONDS
if make handoff-period > "$log_dir/handoff_period.log" 2>&1; then
  record handoff-period PASS $((SECONDS - start))
else
  record handoff-period FAIL $((SECONDS - start))
fi
cat "$log_dir/handoff_period.log"

# The project's own checks of A0's layout and then of B0's, beside the
# sign-off command; they read the final DEFs and depend on no stage of the
# flow
own_start=$SECONDS
(
  a0=0
  make own-checks FLOW_CPUS="$own_cpus" FLOW_THREADS="$own_threads" \
    > "$log_dir/own_checks.log" 2>&1 || a0=1
  make own-checks-b0 FLOW_CPUS="$own_cpus" FLOW_THREADS="$own_threads" \
    > "$log_dir/own_checks_b0.log" 2>&1 || a0=1
  # The early run on the placed layout, moved here from CI. It keeps the
  # flow's own FLOW_CPUS, so that the placement stamp stays as built, and
  # runs on the own checks' cores.
  taskset -c "$own_cpus" make early JOBS="$own_threads" > "$log_dir/early.log" 2>&1
  exit $a0
) &
own_pid=$!

# The sign-off command, whole, on one revision at a time
signoff_revision() {
  local name=$1 config=$2
  local out=build/signoff/$name log=$log_dir/signoff_$name.log
  local start=$SECONDS verdict
  signoff run "$config" -j "$jobs" "${record_flag[@]}" --out "$out" > "$log" 2>&1
  verdict=$(grep -o "SIGNOFF [A-Z]*" "$log" | tail -n 1)
  echo "== $name"
  grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) " "$log"
  echo "$verdict"
  case "$verdict" in
    "SIGNOFF PASS") record "signoff $name" PASS $((SECONDS - start)) ;;
    "SIGNOFF OPEN") record "signoff $name" OPEN $((SECONDS - start)) ;;
    *)              record "signoff $name" FAIL $((SECONDS - start)) ;;
  esac
}
signoff_revision pwc signoff/pwc.toml
signoff_revision pwc_b0 signoff/pwc_b0.toml

if wait "$own_pid"; then
  record own-checks PASS $((SECONDS - own_start))
else
  record own-checks FAIL $((SECONDS - own_start))
fi
grep -E "^(PASS|FAIL) " "$log_dir/own_checks.log" "$log_dir/own_checks_b0.log"

# The early run ends SIGNOFF PARTIAL; it passes only with no failed check
if grep -q "^SIGNOFF PARTIAL" "$log_dir/early.log" && ! grep -q "^FAIL " "$log_dir/early.log"; then
  record early PASS 0
else
  record early FAIL 0
fi
grep -E "^(PASS|FAIL) |^SIGNOFF" "$log_dir/early.log"

echo
printf '%s\n' "${results[@]}"
exit $status
