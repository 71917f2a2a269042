#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "latency_gates: $1"
  echo "GATE LATENCY FAIL"
  exit 1
}

out=${OUT:-build/latency_gates}
top_netlist=${TOP_NETLIST:-build/pte_top/results/6_final.v}
lane_netlist=${LANE_NETLIST:-build/pte_lane/results/6_final.v}
probe=${PROBE:-tb/pte_latency_probe.sv}
design=${DESIGN:-designs/pte_top.json}
runs=${RUNS:-"usb_training dp_training skew_sweep two_links fallback lock_loss lane_resets core_reset ahb_reset
  random_reset config workload"}
seeds=${SEEDS:-${SEED:-1}}
period=${PERIOD_NS:-0.888}
rm -rf "$out"
mkdir -p "$out"
for file in "$top_netlist" "$lane_netlist" "$probe" "$design"; do
  [ -r "$file" ] || fail "can't read $file"
done
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "PERIOD_NS '$period' is not a period in ns"
started=$(date +%s)

# CELL MODELS
# The functions come from the typical Liberty files, which also give the timing and power.
python3 scripts/liberty_cells.py --platform "$platform" --netlist "$top_netlist" --netlist "$lane_netlist" \
  --macro fakeregfile_64x64 --macro fakeram_256x128 --out "$out/cells.sv" || fail "no cell models"

# PROBE
python3 scripts/probe_netlist_bind.py --netlist "$top_netlist" --probe "$probe" \
  --module-out "$out/probe.sv" --bind-out "$out/probe_bind.sv" || fail "the probe can't be bound to $top_netlist"

# BUILD
# Both levels' routed netlists under the top's bench, with the options of the sign-off gate
# simulation. Verilator's own lint is off, as there.
bench=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['bench']['files']))" "$design")
package=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(f for f in d['files'] if f.endswith('/pte_pkg.sv')))" "$design")
[ -n "$package" ] || fail "no pte_pkg.sv among the files of $design"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --cc --main --exe --prefix Vbench --top-module pte_tb -o bench --output-groups 4 --output-split-cfuncs 1000 \
  --Mdir "$out/obj" "$out/cells.sv" "$lane_netlist" "$top_netlist" models/fakeregfile_64x64.v \
  models/fakeram_256x128.v $package $bench "$out/probe.sv" "$out/probe_bind.sv" > "$out/build.log" 2>&1 ||
  ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1; then
  grep -m 20 "%Error\|error:" "$out/build.log" || tail -20 "$out/build.log"
  fail "the build failed, see $out/build.log"
fi
built=$(date +%s)

# RUNS
# Each trigger may come 16 cycles plus its completing record's deskew offset, by the time
# fields, after the elastic-buffer read of its completing symbol. The probe holds every trigger
# to the limit that it is given and reports the worst. A seed sets both the random start state
# and the bench's own stimulus (+seed, whose default is 1), and each has its own table.
limit=16
failed=0
summary="$out/summary.txt"
: > "$summary"
for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  printf "%-13s %8s %8s %8s %8s %12s %8s %8s  %s\n" run triggers records latency offset "less offset" over \
    seconds verdict >> "$summary"
  for run in $runs; do
    log="$out/seed$seed/$run.log"
    run_started=$(date +%s)
    prlimit --stack=1000000000 "$out/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 +test=$run \
      +period_ns=$period +latency_limit=$limit +seed=$seed > "$log" 2>&1 || true
    seconds=$(($(date +%s) - run_started))

    offset=$(sed -n 's/^FIGURE trigger_offset_cycles \([0-9]*\)$/\1/p' "$log")
    excess=$(sed -n 's/^FIGURE trigger_latency_less_offset_cycles \(-\{0,1\}[0-9]*\) .*/\1/p' "$log")
    over=$(sed -n 's/^FIGURE trigger_over_limit \([0-9]*\)$/\1/p' "$log")
    latency=$(sed -n 's/^FIGURE trigger_latency_cycles \([0-9]*\) over \([0-9]*\) triggers.*/\1 \2/p' "$log")
    matched=$(sed -n 's/^FIGURE trigger_completing_records \([0-9]*\) of .*/\1/p' "$log")
    stay=$(sed -n 's/^FIGURE deskew_shortest_stay_cycles \([0-9]*\) (taken as \([0-9]*\))$/\1 \2/p' "$log")
    steps=$(sed -n 's/^FIGURE netlist_timestamp_steps \([0-9]*\) of \([0-9]*\) cycles$/\1 \2/p' "$log")
    verdict=pass
    if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
      verdict="the run did not pass"
    elif [ -z "$offset" ] || [ -z "$excess" ] || [ -z "$over" ] || [ -z "$latency" ] || [ -z "$matched" ] || [ -z "$stay" ] || [ -z "$steps" ]; then
      verdict="a figure is missing"
    else
      read -r worst count <<< "$latency"
      read -r shortest assumed <<< "$stay"
      read -r counted cycles <<< "$steps"
      if [ "$((2 * counted))" -le "$cycles" ]; then
        verdict="the netlist timestamp counted up in only $counted of $cycles cycles"
      elif [ "$count" -eq 0 ] || [ "$matched" -eq 0 ]; then
        verdict="no trigger completed by a record"
      elif [ "$shortest" -ne "$assumed" ]; then
        verdict="shortest deskew stay $shortest cycles, the probe takes $assumed"
      elif [ "$over" -ne 0 ] || [ "$excess" -gt "$limit" ] || grep -q "^LATENCY over" "$log"; then
        verdict="over the limit of $limit"
      fi
    fi
    printf "%-13s %8s %8s %8s %8s %12s %8s %8s  %s\n" "$run" "${count:-}" "${matched:-}" "${worst:-}" \
      "${offset:-}" "${excess:-}" "${over:-}" "$seconds" "$verdict" >> "$summary"
    if [ "$verdict" != pass ]; then
      failed=1
      grep -m 5 "^LATENCY over\|BENCH FAIL" "$log" || true
    fi
    unset count worst offset excess over
  done
  echo "netlists $top_netlist and $lane_netlist, probe $probe, seed $seed, core_clk $period ns" >> "$summary"
done

finished=$(date +%s)
echo "build $((built - started)) s, runs $((finished - built)) s" >> "$summary"
cat "$summary"
if [ "$failed" -ne 0 ]; then
  echo "GATE LATENCY FAIL"
  exit 1
fi
echo "GATE LATENCY PASS"
