#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eqcheck.sh: prove the flow's last netlist equal to the RTL
# ----------------------------------------------------------------------

# Run as: tools/eqcheck.sh DATABASE|NETLIST STAGES_DIR
#     or: tools/eqcheck.sh --netlists GOLDEN REVISED (each a database or netlist)
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
# EQ_WORK names that folder (default build/eq).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ "$1" = "--netlists" ]; then
  mode=netlists
  golden=$(readlink -f "$2")
  database=$(readlink -f "$3")
else
  mode=rtl
  database=$(readlink -f "$1")
  stages=$(readlink -f "$2")
fi
work=${EQ_WORK:-$root/build/eq}
lib_dir=$PLATFORM_DIR/lib/NLDM
threads=${EQ_THREADS:-8}

rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")

# Netlist of a database (laypnr writes it) or a copy of a netlist
write_netlist() {
  if [[ $1 == *.v ]]; then
    cp "$1" "$2"
  else
    cat > "$work/write_netlist.tcl" <<EOF
read_db $1
write_verilog $2
EOF
    laypnr -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
  fi
}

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

# Layout-only cells carry no logic
cells_without_logic=""
for flavour in L R SL; do
  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10; do
    cells_without_logic="$cells_without_logic ${cell}_ASAP7_75t_$flavour"
  done
done
lib_list=$(printf "'%s', " "${libs[@]}")

# Netlist against netlist: scan ports and scan_en stay free, so that the
# scan paths and their order are compared too
if [ $mode = netlists ]; then
  write_netlist "$golden" "$work/in/golden.v"
  write_netlist "$database" "$work/in/revised.v"
  cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/revised.v']
verilog_design1_top: 'pwc_top'
verilog_design2_top: 'pwc_top'
liberty_files: [${lib_list%, }]
mode: replace
coarse_cells: true
clock: [clk, ring_clk]
control_rule: off
ignored_cells: [$(echo $cells_without_logic | sed 's/ /, /g')]
threads: $threads
budget_wall_s: 1500
report_json: report.json
EOF
fi

# Reference from the RTL, without the scan outputs
if [ $mode = rtl ]; then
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
write_netlist "$database" "$work/netlist_full.v"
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
fi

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
