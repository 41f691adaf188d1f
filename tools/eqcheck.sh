#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eqcheck.sh: prove the flow's last netlist equal to the RTL
# ----------------------------------------------------------------------

# Run as: tools/eqcheck.sh DATABASE|NETLIST STAGES_DIR
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(readlink -f "$1")
stages=$(readlink -f "$2")
work=$(readlink -f "$root/build")/eq
lib_dir=$PLATFORM_DIR/lib/NLDM
threads=${EQ_THREADS:-8}

rm -rf "$work"
mkdir -p "$work/in"

# Libraries: every flavour at SS, the sequential cells, the macros
libs=()
for flavour in LVT RVT SLVT; do
  for group in INVBUF_${flavour}_SS_nldm_220122 SIMPLE_${flavour}_SS_nldm_211120 \
               AO_${flavour}_SS_nldm_211120 OA_${flavour}_SS_nldm_211120; do
    zcat "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/in/$group.lib"
    libs+=("in/$group.lib")
  done
done
cp "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$work/in/"
libs+=("in/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
for macro in fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46; do
  cp "$lib_dir/$macro.lib" "$work/in/"
  libs+=("in/$macro.lib")
done

# Reference from the RTL, without the scan outputs
sources=("$root/rtl/pwc_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/pwc_pkg.sv" ] || sources+=("$file")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$work/$lib")
done
gatesyn ref --top pwc_top "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/ref_findings.txt" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1

# Netlist from the database (or as given), the scan outputs made inner wires
if [[ $database == *.v ]]; then
  cp "$database" "$work/netlist_full.v"
else
  cat > "$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog $work/netlist_full.v
EOF
  laypnr -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
fi
python3 - "$work/netlist_full.v" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
body = re.sub(r"output\s*(\[[^\]]*\])?\s*scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + " scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
EOF
rm -f "$work/netlist_full.v"

# Layout-only cells carry no logic
cells_without_logic=""
for flavour in L R SL; do
  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10; do
    cells_without_logic="$cells_without_logic ${cell}_ASAP7_75t_$flavour"
  done
done

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pwc_top'
verilog_design2_top: 'pwc_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, ring_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: [$(echo $cells_without_logic | sed 's/ /, /g')]
hints: ['$stages']
threads: $threads
budget_wall_s: 1500
report_json: report.json
EOF

cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -n 5 eqcheck.log
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: NOT equivalent" ;;
  2) echo "equivalence: no answer (fails)" ;;
  *) echo "equivalence: refused or could not run (exit $status)" ;;
esac
exit $status
