#!/bin/bash
# ============================================================================
# equiv.sh
# Proves a level's netlist equal to its RTL
# ============================================================================
# Usage: equiv.sh LEVEL FILELIST NETLIST WORKDIR THREADS [BLOCK...]
# Each BLOCK is a hardened module that both sides keep as a black box.
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.

set -euo pipefail
level=$1
file_list=$2
netlist=$3
work=$(realpath -m "$4")
threads=$5
shift 5
blocks=("$@")
lib_dir=$PLATFORM_DIR/lib/NLDM

mkdir -p "$work/in"
rm -f "$work/in/"*

# Libraries
libs=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram_256x128.lib")

# Reference and candidate, without the scan outputs
box_args=()
for block in "${blocks[@]}"; do
  box_args+=(--blackbox "$block")
done
gatesyn ref --top "$level" --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "$lib_dir/fakeram_256x64.lib" --lib "$lib_dir/fakeram_256x128.lib" \
  "${box_args[@]}" --remove-port scan_out -o "$work/in/ref.v" -f "$file_list" > "$work/ref.log" 2>&1
python3 scripts/strip_ports.py --top "$level" --port scan_out "$netlist" "$work/in/net.v"

# A level with blocks has both clocks and both resets, and its blocks'
# ports are compared as the boxes' inputs
inputs='["in/ref.v", "in/net.v"]'
clocks='["clk"]'
wall=1200
extra=()
if [ ${#blocks[@]} -gt 0 ]; then
  test -f "$work/in/ref.v.boxes" || { echo "equiv.sh: no black-box file beside the reference"; exit 4; }
  inputs=$'\n  - [\'in/ref.v\', \'in/ref.v.boxes\']\n  - [\'in/net.v\', \'in/ref.v.boxes\']'
  clocks='["clk", "ring_clk"]'
  wall=2400
  extra=("reset: {rst_n: 0, ring_rst_n: 0}" "reset_cycles: 16" "control_rule: off" "crossings: best_effort")
fi

# Job
{
  echo "input_paths: $inputs"
  echo "verilog_design1_top: $level"
  echo "verilog_design2_top: $level"
  printf 'liberty_files: ['
  printf '"%s", ' "${libs[@]:0:${#libs[@]}-1}"
  printf '"%s"]\n' "${libs[-1]}"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  for line in "${extra[@]}"; do echo "$line"; done
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQUIV_WALL:-$wall}"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -1 run.log
exit $status
