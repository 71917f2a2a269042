#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# BUILD
out=${OUT:-build/latency}
design=${DESIGN:-designs/pte_top.json}
probe=${PROBE:-tb/pte_latency_probe.sv}
seeds=${SEEDS:-1}
period=${PERIOD_NS:-0.888}
mkdir -p "$out"
for file in "$design" "$probe"; do
  [ -r "$file" ] || { echo "trigger_latency: can't read $file"; echo "TRIGGER LATENCY FAIL"; exit 1; }
done
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "trigger_latency: PERIOD_NS '$period' is not a period in ns"; echo "TRIGGER LATENCY FAIL"; exit 1; }
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
rtl=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files']))" "$design")
bench=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['bench']['files']))" "$design")

verilator --binary --timing -Wno-fatal -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module pte_tb \
  --Mdir "$out/obj" -o pte_tb $rtl "$kit_cells" $bench "$probe" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

# RUNS
# Every trigger must come within 16 cycles plus the deskew offset of its completing record,
# the distance from its time field to the latest one in its column. Each seed is given to the
# bench as +seed, whose default is 1. core_clk runs at PERIOD_NS, release 1.1's 0.888 ns unless
# a grade gives its own.
limit=16
failed=0
for seed in $seeds; do
  echo "seed $seed, design $design, probe $probe, core_clk $period ns"
  mkdir -p "$out/seed$seed"
  for run in usb_training dp_training skew_sweep two_links fallback lock_loss lane_resets core_reset \
    ahb_reset random_reset config workload; do
    log="$out/seed$seed/$run.log"
    "$out/obj/pte_tb" +test=$run +period_ns=$period +latency_limit=$limit +seed=$seed > "$log" 2>&1 || true

    if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
      echo "$run: the run did not pass"
      failed=1
      continue
    fi

    latency=$(sed -n 's/^FIGURE trigger_latency_cycles \([0-9]*\) over \([0-9]*\) triggers.*/\1 \2/p' "$log")
    offset=$(sed -n 's/^FIGURE trigger_offset_cycles \([0-9]*\)$/\1/p' "$log")
    excess=$(sed -n 's/^FIGURE trigger_latency_less_offset_cycles \(-\{0,1\}[0-9]*\) (latency \([0-9]*\), offset \([0-9]*\))$/\1 \2 \3/p' "$log")
    over=$(sed -n 's/^FIGURE trigger_over_limit \([0-9]*\)$/\1/p' "$log")
    held=$(sed -n 's/^FIGURE trigger_held_columns \([0-9]*\)$/\1/p' "$log")
    matched=$(sed -n 's/^FIGURE trigger_completing_records \([0-9]*\) of .*/\1/p' "$log")
    stay=$(sed -n 's/^FIGURE deskew_shortest_stay_cycles \([0-9]*\) (taken as \([0-9]*\))$/\1 \2/p' "$log")
    if [ -z "$latency" ] || [ -z "$offset" ] || [ -z "$excess" ] || [ -z "$over" ] || [ -z "$held" ] \
      || [ -z "$matched" ] || [ -z "$stay" ]; then
      echo "$run: a latency figure is missing"
      failed=1
      continue
    fi
    read -r worst count <<< "$latency"
    read -r worst_excess excess_latency excess_offset <<< "$excess"
    read -r shortest assumed <<< "$stay"

    echo "$run: worst latency $worst cycles, worst offset $offset cycles, worst latency less offset" \
      "$worst_excess cycles (latency $excess_latency, offset $excess_offset; limit $limit)"
    echo "  $count triggers, $matched completed by a record, $over over the limit, $held on a column held" \
      "longer than its offset"
    if [ "$count" -eq 0 ] || [ "$matched" -eq 0 ]; then
      echo "$run: no trigger completed by a record"
      failed=1
    elif [ "$shortest" -ne "$assumed" ]; then
      echo "$run: shortest deskew stay $shortest cycles, the probe takes $assumed"
      failed=1
    elif [ "$over" -ne 0 ] || [ "$worst_excess" -gt "$limit" ]; then
      grep "^LATENCY over" "$log" | head -5
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "TRIGGER LATENCY FAIL"
  exit 1
fi
echo "TRIGGER LATENCY PASS"
