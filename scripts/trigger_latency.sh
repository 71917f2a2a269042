#!/usr/bin/env bash
# Runs the bench's trigger-heavy runs with a probe bound into the top and holds the worst
# trigger latency to 16 core cycles.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/latency
mkdir -p "$out"
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
rtl=$(python3 -c "import json; d = json.load(open('designs/pte_top.json')); print(' '.join(d['files']))")
bench=$(python3 -c "import json; d = json.load(open('designs/pte_top.json')); print(' '.join(d['bench']['files']))")

verilator --binary --timing -Wno-fatal -j 4 --top-module pte_tb --Mdir "$out/obj" -o pte_tb \
  $rtl "$kit_cells" $bench tb/pte_latency_probe.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

# The workload's triggers complete on records that wait for no other lane, so 16 cycles binds
# them. The other runs are printed only, since the probe does not yet separate the deskew wait.
judge() {
  local run=$1
  local strict=$2
  "$out/obj/pte_tb" +test=$run +period_ns=0.888 > "$out/$run.log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$out/$run.log" || grep -q "BENCH FAIL" "$out/$run.log"; then
    echo "run $run did not pass"
    exit 1
  fi
  line=$(grep "FIGURE trigger_latency_cycles" "$out/$run.log") || { echo "run $run: no latency figure"; exit 1; }
  value=$(echo "$line" | awk '{print $3}')
  count=$(echo "$line" | awk '{print $5}')
  [ "$count" -gt 0 ] || { echo "run $run: no trigger seen"; exit 1; }
  if [ "$strict" = 1 ]; then
    echo "$run: worst $value cycles over $count triggers (limit 16)"
    [ "$value" -le 16 ] || { grep "LATENCY over" "$out/$run.log" | head -5; exit 1; }
  else
    echo "$run: worst $value cycles over $count triggers, deskew wait included, not judged"
  fi
}

judge workload 1
for run in usb_training dp_training skew_sweep two_links lock_loss; do
  judge $run 0
done
