#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh: shift a pattern through every chain and judge it
# ----------------------------------------------------------------------

# Run as: checks/scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR [CASE]
# with SIMULATE naming the four-state simulation command and CELL_MODELS
# the kit's cell model folder. A CASE file swaps two scan inputs of a
# copy of the netlist first.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=$1
report=$2
work=$3
case_file=${4:-}

rm -rf "$work"
mkdir -p "$work"

# Cell wrappers, file list and the broken copy
prepare=(python3 checks/scan_shift.py prepare --netlist "$netlist" --report "$report"
         --work "$work" --kit "$CELL_MODELS")
if [ -n "$case_file" ]; then
  prepare+=(--case "$case_file")
  netlist=$work/netlist_case.v
fi
"${prepare[@]}" || exit 1

# Shift
start=$SECONDS
$SIMULATE "$work/files.f" scan_shift_tb "$work" "+cycles=$(cat "$work/cycles")" > "$work/sim.log" 2>&1
status=$?
echo "scan shift: simulation took $((SECONDS - start)) s, exit $status"
if [ $status -ne 0 ] || ! grep -q "^scan shift: done" "$work/sim.log"; then
  tail -n 20 "$work/sim.log"
  echo "FAIL scan shift: the simulation did not finish"
  exit 1
fi

# Verdict
python3 checks/scan_shift.py judge --netlist "$netlist" --report "$report" --work "$work" --log "$work/sim.log"
