#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh: build to GDS, sign off and run the own checks
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SIGNOFF_OUT:-build/signoff/pwc}
jobs=${SIGNOFF_JOBS:-3}
# SIGNOFF_RECORD=1 writes this run's figures to runs/signoff.csv; without
# it the run compares its figures with that file.
record_flag=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record_flag=(--record)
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
  results+=("$(printf '%-12s %-5s %5d s' "$name" "$result" "$seconds")")
  if [ "$result" != PASS ] && [ "$result" != OPEN ]; then
    status=1
  fi
}

# Layout to GDS and the hand-off views
start=$SECONDS
if make repair gds views > "$log_dir/build.log" 2>&1; then
  record build PASS $((SECONDS - start))
else
  tail -n 20 "$log_dir/build.log"
  record build FAIL $((SECONDS - start))
  printf '%s\n' "${results[@]}"
  exit 1
fi

# The project's own checks on the final layout, beside the sign-off command
own_start=$SECONDS
make own-checks FLOW_CPUS="$own_cpus" FLOW_THREADS="$own_threads" \
  > "$log_dir/own_checks.log" 2>&1 &
own_pid=$!

# The sign-off command, whole
start=$SECONDS
signoff run signoff/pwc.toml -j "$jobs" "${record_flag[@]}" --out "$out" > "$log_dir/signoff.log" 2>&1
verdict=$(grep -o "SIGNOFF [A-Z]*" "$log_dir/signoff.log" | tail -n 1)
grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) " "$log_dir/signoff.log"
echo "$verdict"
case "$verdict" in
  "SIGNOFF PASS") record signoff PASS $((SECONDS - start)) ;;
  "SIGNOFF OPEN") record signoff OPEN $((SECONDS - start)) ;;
  *)              record signoff FAIL $((SECONDS - start)) ;;
esac

if wait "$own_pid"; then
  record own-checks PASS $((SECONDS - own_start))
else
  record own-checks FAIL $((SECONDS - own_start))
fi
grep -E "^(PASS|FAIL) " "$log_dir/own_checks.log"

echo
printf '%s\n' "${results[@]}"
exit $status
