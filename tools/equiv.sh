#!/usr/bin/env bash
# eqcheck of a layout netlist against the RTL: tools/equiv.sh LEVEL NETLIST OUT_DIR THREADS RTL_FILES..
set -euo pipefail

level=$1
netlist=$2
out=$3
threads=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
cells=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
stages=build/$level/synth/stages

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder and reads everything from in/ below it.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/result.txt"
mkdir -p "$work/in"
sram=$(realpath build/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib)

# Reference, without the scan outputs
"${SYNTH:-gatesyn}" ref --top "$level" --lib "$cells" --lib "$sram" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" 2> "$work/ref.log"

# Netlist copy in which scan_out is an inner wire
perl -0pe "s/(module\s+$level\s*\([^;]*?),\s*scan_out\b/\1/s; s/^(\s*)output(\s+\[\d+:0\]\s+scan_out;)/\1wire\2/m" \
  "$netlist" > "$work/in/netlist.v"
if grep -q "^\s*output.*\bscan_out\b" "$work/in/netlist.v"; then
  echo "equiv: scan_out is still an output of $work/in/netlist.v" >&2
  exit 1
fi

# Hints from the synthesis stages
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

# Only exit code 0 is a proof, because a real fault can also end as 2 (no
# answer).
cd "$work"
status=0
"${EQUIV:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ $status -ne 0 ]; then
  echo "equiv: FAIL, eqcheck exited with $status on $netlist" >&2
  exit 1
fi
echo "PASS $netlist" > result.txt
echo "equiv: PASS, $netlist equals the RTL of $level"
