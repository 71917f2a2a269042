#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "standby: $1"
  echo "STANDBY FAIL"
  exit 1
}

out=${OUT:-build/standby}
top_netlist=${TOP_NETLIST:-build/pte_top/results/6_final.v}
lane_netlist=${LANE_NETLIST:-build/pte_lane/results/6_final.v}
top_spef=${TOP_SPEF:-build/pte_top/results/6_final.spef}
lane_spef=${LANE_SPEF:-build/pte_lane/results/6_final.spef}
design=${DESIGN:-designs/pte_top.json}
period=${PERIOD_NS:-0.888}
constraints=${CONSTRAINTS:-pte_top}
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out"
for file in "$top_netlist" "$lane_netlist" "$top_spef" "$lane_spef" "$design" "constraints/$constraints.func.sdc"; do
  [ -r "$file" ] || fail "can't read $file"
done
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "PERIOD_NS '$period' is not a period in ns"
started=$(date +%s)

# CELL MODELS
python3 scripts/liberty_cells.py --platform "$platform" --netlist "$top_netlist" --netlist "$lane_netlist" \
  --macro fakeregfile_64x64 --macro fakeram_256x128 --out "$out/cells.sv" || fail "no cell models"

# BUILD
# The gate-level bench of the latency runs, with SAIF tracing. Instance names such as _10971_
# are traced only with --trace-underscore.
bench=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['bench']['files']))" "$design")
package=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(f for f in d['files'] if f.endswith('/pte_pkg.sv')))" "$design")
[ -n "$package" ] || fail "no pte_pkg.sv among the files of $design"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --trace-saif --trace-underscore --cc --main --exe --prefix Vbench --top-module pte_tb -o bench \
  --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" "$out/cells.sv" "$lane_netlist" \
  "$top_netlist" models/fakeregfile_64x64.v models/fakeram_256x128.v $package $bench \
  tb/pte_activity_dump.sv > "$out/build.log" 2>&1 ||
  ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1; then
  grep -m 20 "%Error\|error:" "$out/build.log" || tail -20 "$out/build.log"
  fail "the build failed, see $out/build.log"
fi
built=$(date +%s)

# RUNS
# The workload with lanes 0 and 1 enabled, and with all eight. Every lane receives the same
# link, so a disabled lane still has its lane_clk and words. core_clk runs at PERIOD_NS, and
# the power analysis reads the func constraints of CONSTRAINTS, whose core_clk must match it.
declare -A lanes=([two_lanes]=03 [all_lanes]=FF)
for run in two_lanes all_lanes; do
  prlimit --stack=1000000000 "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=workload \
    +period_ns=$period +workload_lanes=${lanes[$run]} +activity="$out/$run.dump.saif" > "$out/$run.log" 2>&1 &
done
wait || true
for run in two_lanes all_lanes; do
  log="$out/$run.log"
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    grep -m 5 "BENCH FAIL" "$log" || tail -5 "$log"
    fail "the $run run did not pass"
  fi

  from=$(sed -n 's/^ACTIVITY from \([0-9]*\) ps$/\1/p' "$log")
  to=$(sed -n 's/^ACTIVITY to \([0-9]*\) ps$/\1/p' "$log")
  [ -n "$from" ] && [ -n "$to" ] && [ -s "$out/$run.dump.saif" ] || fail "the $run run wrote no activity window"
  python3 scripts/saif_window.py --saif "$out/$run.dump.saif" --scope pte_tb --start-ps "$from" --end-ps "$to" \
    --out "$out/$run.saif" || fail "the $run activity can't be read"
  rm "$out/$run.dump.saif"
  echo "$run: workload_lanes=${lanes[$run]}, core_clk $period ns, activity from $from to $to ps" >> "$out/windows.txt"
done
simulated=$(date +%s)

# POWER
python3 scripts/power_macro_libs.py --lib "$platform/lib/NLDM/fakeregfile_64x64.lib" \
  --lib "$platform/lib/NLDM/fakeram_256x128.lib" --out-dir "$out/libs" || fail "no memory libraries for power"
sessions=()
for run in two_lanes all_lanes; do
  ACTIVITY="$out/$run.saif" OUT="$out/$run.tsv" TOP_NETLIST="$top_netlist" LANE_NETLIST="$lane_netlist" \
    TOP_SPEF="$top_spef" LANE_SPEF="$lane_spef" MACRO_LIBS="$out/libs" CONSTRAINTS="$constraints" PERIOD_NS="$period" \
    sta -exit -no_init -no_splash -threads "$threads" scripts/standby_power.tcl > "$out/$run.power.log" 2>&1 &
  sessions+=($!)
done
status=0
for session in "${sessions[@]}"; do
  wait "$session" || status=1
done
for run in two_lanes all_lanes; do
  grep "^standby_power:" "$out/$run.power.log" || true
done
[ "$status" -eq 0 ] || fail "power analysis failed, see $out/*.power.log"

# TARGETS
# Each limit in mW is judged where it is given: a disabled lane's 64x64, and the whole block
# with lanes 0 and 1 enabled and with all eight.
limits=()
[ -z "${DISABLED_REGFILE_MW:-}" ] || limits+=(--disabled-regfile-mw "$DISABLED_REGFILE_MW")
[ -z "${TWO_LANES_MW:-}" ] || limits+=(--two-lanes-mw "$TWO_LANES_MW")
[ -z "${ALL_LANES_MW:-}" ] || limits+=(--all-lanes-mw "$ALL_LANES_MW")
python3 scripts/standby_report.py --two "$out/two_lanes.tsv" --all "$out/all_lanes.tsv" "${limits[@]}" \
  --out "$out/summary.txt" || fail "the figures do not hold, see $out/summary.txt"
finished=$(date +%s)
echo "build $((built - started)) s, runs $((simulated - built)) s, power $((finished - simulated)) s" >> "$out/summary.txt"
cat "$out/windows.txt" "$out/summary.txt"
echo "STANDBY PASS"
