#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_models.sh: build and check the protocol models
# ----------------------------------------------------------------------
#
# Usage: run_models.sh [OUTPUT_FOLDER] [models|faults|all]

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out="$root/build/model"
threads=4
limit=300
what=all

for argument in "$@"; do
  case "$argument" in
    models|faults|all) what=$argument ;;
    -*) echo "unknown option $argument" >&2; exit 2 ;;
    *) out=$argument ;;
  esac
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
failures=0
summary=()

# Copy a model with constants overridden, e.g. "WRITES=1 CHANGES=1"
make_variant() {
  local source=$1 target=$2 settings=$3
  cp "$source" "$target"
  local pair name value
  for pair in $settings; do
    name=${pair%%=*}
    value=${pair#*=}
    if ! grep -Eq "^  $name +: [0-9]+;" "$target"; then
      echo "constant $name not found in $source" >&2
      return 1
    fi
    sed -E -i "s/^(  $name +: )[0-9]+;/\1$value;/" "$target"
  done
}

# build NAME MODEL SETTINGS DEADLOCK
build() {
  local name=$1 model=$2 settings=$3 deadlock=$4
  make_variant "$here/$model" "$out/$name.m" "$settings" || return 1
  rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$out/$name.c" "$out/$name.m" || return 1
  cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" || return 1
}

# check NAME MODEL SETTINGS DEADLOCK: the run must find no error
check() {
  local name=$1
  local log="$out/$name.log"
  if ! build "$@"; then
    summary+=("FAIL  $name: verifier not built")
    failures=$((failures + 1))
    return
  fi
  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    summary+=("FAIL  $name: time-out after ${limit} s")
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    summary+=("FAIL  $name: $(grep -A 2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')")
    failures=$((failures + 1))
  else
    summary+=("PASS  $name: $states, ${seconds} s")
  fi
}

# expect NAME MODEL SETTINGS DEADLOCK TEXT: the seeded fault must be reported.
# The ownership faults match any of the three ownership checks, because the
# threads may reach a different failing state first.
expect() {
  local name=$1 text=$5
  local log="$out/$name.log"
  if ! build "$1" "$2" "$3" "$4"; then
    summary+=("FAIL  $name: verifier not built")
    failures=$((failures + 1))
    return
  fi
  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 124 ]; then
    summary+=("FAIL  $name: time-out after ${limit} s, fault not shown")
    failures=$((failures + 1))
  elif grep -q 'error(s) found' "$log" && grep -q "$text" "$log"; then
    summary+=("PASS  $name: found \"$text\", ${seconds} s")
  else
    summary+=("FAIL  $name: expected \"$text\"")
    failures=$((failures + 1))
  fi
}

# Message model: two writes in flight, and one bank map change
order="WRITES=2 SNOOPS=2 CHANGES=0"
change="WRITES=1 SNOOPS=1 CHANGES=1"

if [ "$what" = models ] || [ "$what" = all ]; then
  check messages_order  pwc_messages.m "$order"  stuck
  check messages_change pwc_messages.m "$change" stuck

  # Every state has a clock cycle to take, so only the invariants apply
  check pipeline        pwc_pipeline.m ""        off
fi

if [ "$what" = faults ] || [ "$what" = all ]; then
  expect messages_fault1  pwc_messages.m "FAULT=1 $order"   stuck "older than an answered write"
  expect messages_fault2  pwc_messages.m "FAULT=2 $order"   stuck "older than an answered write"
  expect messages_fault3  pwc_messages.m "FAULT=3 $order"   stuck "older than an answered write"
  expect messages_fault4  pwc_messages.m "FAULT=4 $order"   stuck "older than an answered write"
  expect messages_fault5  pwc_messages.m "FAULT=5 $change"  stuck "older than an answered write"
  expect messages_fault6  pwc_messages.m "FAULT=6 $order"   stuck "snoop response out of snoop order"
  expect messages_fault7  pwc_messages.m "FAULT=7 $order"   stuck "older than an answered write"
  expect messages_fault9  pwc_messages.m "FAULT=9 $change"  stuck "install finds every way held by the oldest walk"
  expect messages_fault10 pwc_messages.m "FAULT=10 $change" stuck "snoop response before a kill of its line pending"
  expect pipeline_fault1  pwc_pipeline.m "FAULT=1 WRITES=0" off   "install changes another way"
  expect pipeline_fault2  pwc_pipeline.m "FAULT=2"          off   "install writes data older than a snoop"
  expect pipeline_fault4  pwc_pipeline.m "FAULT=4 WRITES=0" off   "lookup returns the data of another line"
fi

if [ "${#summary[@]}" -eq 0 ]; then
  echo "no model was run"
  exit 1
fi
printf '%s\n' "${summary[@]}"
if [ "$failures" -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
