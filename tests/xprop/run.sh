#!/usr/bin/env bash
set -uo pipefail

rtl_dir=${1:-rtl}
work_dir=${2:-build/checks/xprop}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
gate_model=$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v
inverter_model=$cell_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
and_or_model=$cell_models/asap7sc7p5t_AO_RVT_TT_201020.v
mkdir -p "$work_dir"

fail() {
  echo "MISS xprop_run 1 $1"
  echo "xprop: cannot run"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for model in "$gate_model" "$inverter_model" "$and_or_model"; do
  [ -f "$model" ] || fail "missing $model"
done

# The kit has models of its RVT cells only. The clock mux wrapper instantiates an
# SLVT AND-OR, whose function is the same, so a copy of the RVT models under the
# SLVT names serves it.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$and_or_model" > "$work_dir/and_or_slvt.v" \
  || fail "cannot write $work_dir/and_or_slvt.v"

# design files in the order of the top's design description
sources=$(python3 -c '
import json, sys
for name in json.load(open("designs/acq_top.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl_dir") || fail "cannot read designs/acq_top.json"
for source in $sources; do
  [ -f "$source" ] || fail "missing $source"
done

# Icarus drops the concurrent assertions, and takes the kit's models for the ICG cell
# that the clock gate wrapper instantiates and the cells of the clock mux wrapper.
iverilog -g2012 -gsupported-assertions -o "$work_dir/xprop.vvp" -s xprop_tb \
  $sources tests/xprop/xprop_tb.sv "$gate_model" "$inverter_model" "$work_dir/and_or_slvt.v" > "$work_dir/compile.log" 2>&1 \
  || { grep -v sorry "$work_dir/compile.log" | tail -20; fail "iverilog failed, see $work_dir/compile.log"; }

timeout 300 vvp -n "$work_dir/xprop.vvp" > "$work_dir/xprop.log" 2>&1
status=$?
grep '^MISS ' "$work_dir/xprop.log"
[ $status -eq 124 ] && fail "vvp timed out after 300 s"
[ $status -eq 0 ] || fail "vvp exited with $status"

verdict=$(grep '^xprop: ' "$work_dir/xprop.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work_dir/xprop.log"
echo "$verdict"
case $verdict in
  "xprop: passed"*) exit 0 ;;
  *) exit 1 ;;
esac
