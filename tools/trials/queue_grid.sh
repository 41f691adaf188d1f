#!/usr/bin/env bash
# ----------------------------------------------------------------------
# queue_grid.sh: drop trials of the queue macros (run R19)
# ----------------------------------------------------------------------
#
#   tools/trials/queue_grid.sh OUT SHIFT GRID STAGE...
#
# Copies flow/ into OUT/src, applies queue_grid.patch (the queue pairs
# moved east by SHIFT, "intake:invq" in um, and a macro grid of M5 and M6
# at GRID um over the four queue macros, 0 for none), and runs the named
# flow stages into OUT from the synthesized netlist of build/flow. A stage
# drop-NAME runs drop_trial.tcl on OUT/NAME.odb and prints the worst drop
# at each queue macro and at any other instance. TRIAL_WEST_VSS=1 adds a
# VSS bump column at the west edge to the bump map. TRIAL_THREADS (2) and
# TRIAL_CPUS (10-11) pin the runs.
set -euo pipefail
if [ $# -lt 4 ]; then
  echo "usage: $0 OUT SHIFT GRID STAGE..." >&2
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift_um=$2
grid_um=$3
shift 3
root=$(cd "$(dirname "$0")/../.." && pwd)
src=$out/src
rm -rf "$src"
mkdir -p "$src"
cp -r "$root/flow" "$src/flow"
ln -s "$root/constraints" "$src/constraints"
(cd "$src" && patch -p0 --quiet --forward < "$root/tools/trials/queue_grid.patch")

export FLOW_BUILD_DIR=$out
export FLOW_NETLIST=${FLOW_NETLIST:-$root/build/flow/synth/pwc_top.v}
export TRIAL_QUEUE_SHIFT=$shift_um TRIAL_QUEUE_GRID=$grid_um
export TRIAL_THREADS=${TRIAL_THREADS:-2}
cpus=${TRIAL_CPUS:-10-11}
[ -f "$FLOW_NETLIST" ] || { echo "queue_grid: no netlist $FLOW_NETLIST" >&2; exit 1; }

for stage in "$@"; do
  log=$out/$stage.log
  case $stage in
    drop-*)
      name=${stage#drop-}
      IR_STAGE=$name IR_OUT=$out/$stage taskset -c "$cpus" \
        laypnr -exit "$root/tools/trials/drop_trial.tcl" > "$log" 2>&1 \
        || { echo "queue_grid: $stage failed" >&2; tail -5 "$log" >&2; exit 1; }
      grep -E "Worstcase IR drop|Total power" "$log"
      python3 - "$out/$stage" <<'PY'
import csv, re, sys
folder = sys.argv[1]
macro = re.compile(r"\.u_queue_(lo|hi)\.u_ram$")
for net, ref in (("VDD", 0.63), ("VSS", 0.0)):
    worst = {}
    other = (0.0, "")
    with open(f"{folder}/{net}.voltage.csv") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"queue_grid: {net} voltage file is empty")
    for row in rows:
        drop = abs(ref - float(row["Voltage"])) * 1e3
        name = row["Instance"]
        if macro.search(name):
            worst[name] = max(worst.get(name, 0.0), drop)
        elif drop > other[0]:
            other = (drop, name)
    if len(worst) != 4:
        sys.exit(f"queue_grid: {len(worst)} queue macros in the {net} file, not 4")
    text = ", ".join(f"{k} {v:.1f}" for k, v in sorted(worst.items()))
    print(f"{net} mV: {text}; worst other {other[0]:.1f} ({other[1]})")
PY
      ;;
    *)
      taskset -c "$cpus" laypnr -exit "$src/flow/$stage.tcl" > "$log" 2>&1 \
        || { echo "queue_grid: $stage failed" >&2; tail -5 "$log" >&2; exit 1; }
      ;;
  esac
  echo "queue_grid: $stage done"
done
