#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# BUILD
out=build/latency
mkdir -p "$out"
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
rtl=$(python3 -c "import json; d = json.load(open('designs/pte_top.json')); print(' '.join(d['files']))")
bench=$(python3 -c "import json; d = json.load(open('designs/pte_top.json')); print(' '.join(d['bench']['files']))")

verilator --binary --timing -Wno-fatal -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module pte_tb \
  --Mdir "$out/obj" -o pte_tb $rtl "$kit_cells" $bench tb/pte_latency_probe.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

# RUNS
# Every trigger must come within 16 cycles plus the deskew wait of its completing record,
# so the probe's worst latency less wait is held to 16 in each run.
limit=16
failed=0
for run in usb_training dp_training skew_sweep two_links fallback lock_loss lane_resets core_reset \
  ahb_reset random_reset config workload; do
  log="$out/$run.log"
  "$out/obj/pte_tb" +test=$run +period_ns=0.888 +latency_limit=$limit > "$log" 2>&1 || true

  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "$run: the run did not pass"
    failed=1
    continue
  fi

  latency=$(sed -n 's/^FIGURE trigger_latency_cycles \([0-9]*\) over \([0-9]*\) triggers.*/\1 \2/p' "$log")
  wait=$(sed -n 's/^FIGURE trigger_deskew_wait_cycles \([0-9]*\)$/\1/p' "$log")
  excess=$(sed -n 's/^FIGURE trigger_latency_less_wait_cycles \(-\{0,1\}[0-9]*\) .*/\1/p' "$log")
  field=$(sed -n 's/^FIGURE trigger_latency_less_field_wait_cycles \(-\{0,1\}[0-9]*\) (\([0-9]*\) .*/\1 \2/p' "$log")
  matched=$(sed -n 's/^FIGURE trigger_completing_records \([0-9]*\) of .*/\1/p' "$log")
  stay=$(sed -n 's/^FIGURE deskew_shortest_stay_cycles \([0-9]*\) (taken as \([0-9]*\))$/\1 \2/p' "$log")
  if [ -z "$latency" ] || [ -z "$wait" ] || [ -z "$excess" ] || [ -z "$field" ] || [ -z "$matched" ] \
    || [ -z "$stay" ]; then
    echo "$run: a latency figure is missing"
    failed=1
    continue
  fi
  read -r worst count <<< "$latency"
  read -r field_excess held <<< "$field"
  read -r shortest assumed <<< "$stay"

  echo "$run: worst latency $worst cycles, worst wait $wait cycles, worst latency less wait $excess" \
    "cycles (limit $limit), $count triggers, $matched completed by a record"
  echo "  less the wait between time fields alone $field_excess cycles, $held triggers on a held column"
  if [ "$count" -eq 0 ] || [ "$matched" -eq 0 ]; then
    echo "$run: no trigger completed by a record"
    failed=1
  elif [ "$shortest" -ne "$assumed" ]; then
    echo "$run: shortest deskew stay $shortest cycles, the probe takes $assumed"
    failed=1
  elif [ "$excess" -gt "$limit" ]; then
    grep "^LATENCY over" "$log" | head -5
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "TRIGGER LATENCY FAIL"
  exit 1
fi
echo "TRIGGER LATENCY PASS"
