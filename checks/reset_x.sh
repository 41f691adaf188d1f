#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_x.sh: four-state reset run of the RTL
# ----------------------------------------------------------------------

# Run as: checks/reset_x.sh WORK_DIR [PATCH]
# with SIMULATE naming the four-state simulation command and CELL_MODELS
# the kit's cell model folder. A PATCH is applied to a copy of the RTL.
set -uo pipefail
cd "$(dirname "$0")/.."

work=$1
patch_file=${2:-}

rm -rf "$work"
mkdir -p "$work"

prepare=(python3 checks/reset_x.py --work "$work" --kit "$CELL_MODELS")
if [ -n "$patch_file" ]; then
  prepare+=(--patch "$patch_file")
fi
"${prepare[@]}" || exit 1

start=$SECONDS
$SIMULATE "$work/files.f" reset_x_tb "$work" > "$work/sim.log" 2>&1
status=$?
grep "^reset x:" "$work/sim.log"
echo "reset x: simulation took $((SECONDS - start)) s, exit $status"
if [ $status -ne 0 ] || ! grep -q "^reset x: PASS" "$work/sim.log"; then
  grep -v "^reset x:" "$work/sim.log" | tail -n 10
  echo "FAIL reset_x"
  exit 1
fi
echo "PASS reset_x"
