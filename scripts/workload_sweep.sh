#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="${WORKLOAD_SWEEP_BUILD:-$root/build/tb/workload_sweep}"
threshold=1000
cd "$root"

mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.exit

# SOURCES
# The sign-off bench instantiates the design with its default size, so a copy of the bench passes its own
# NUM_CORES down, and -G sets that on the bench top.
sed 's/^  payette_cwd dut (/  payette_cwd #(.NUM_CORES(NUM_CORES)) dut (/' tb/payette_cwd_tb.sv > "$build/payette_cwd_tb.sv"
if ! grep -q 'payette_cwd #(.NUM_CORES(NUM_CORES)) dut (' "$build/payette_cwd_tb.sv"; then
  echo "workload sweep FAIL: the bench's instance of payette_cwd was not found"
  exit 1
fi
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["bench"]["files"] if f != "tb/payette_cwd_tb.sv"))')
macros=(tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv)
cells=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
       "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

# BUILD
# At -O0 the bench's run process compiles in about a minute instead of about 18 at Verilator's -Os.
sizes=(32 64)
for cores in "${sizes[@]}"; do
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0" --top-module payette_cwd_tb -GNUM_CORES="$cores" -Mdir "$build/obj_$cores" \
    "${cells[@]}" "${rtl[@]}" "${bench[@]}" "${macros[@]}" "$build/payette_cwd_tb.sv" > "$build/build_$cores.log" 2>&1; then
    tail -n 20 "$build/build_$cores.log"
    echo "workload sweep FAIL: the build at $cores cores failed ($build/build_$cores.log)"
    exit 1
  fi
done

# RUNS
# Four runs at a time. Each gets four times the sign-off bench's time-out.
seeds=($(seq 1 24))
limit=$((4 * $(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])')))
runs=()
for cores in "${sizes[@]}"; do
  for seed in "${seeds[@]}"; do
    runs+=("$cores workload $seed")
  done
  runs+=("$cores grid_ends 1")
done

for run in "${runs[@]}"; do
  read -r cores test seed <<< "$run"
  while [[ $(jobs -rp | wc -l) -ge 4 ]]; do
    wait -n || true
  done
  (
    name="$build/${test}_${cores}_$seed"
    begin=$SECONDS
    status=0
    timeout "$limit" "$build/obj_$cores/Vpayette_cwd_tb" +test="$test" +seed="$seed" +period_ns=1.25 > "$name.log" 2>&1 || status=$?
    echo "$status $((SECONDS - begin))" > "$name.exit"
  ) &
done
wait

# RESULTS
failed=0
for run in "${runs[@]}"; do
  read -r cores test seed <<< "$run"
  name="$build/${test}_${cores}_$seed"
  status=1
  seconds=0
  [[ -f "$name.exit" ]] && read -r status seconds < "$name.exit"
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$name.log" | tail -n 1 || true)
  last=$(grep -Ev '^- |^$' "$name.log" | tail -n 1 || true)
  permille=$(awk '$1 == "FIGURE" && $2 == "local_launch_permille" { print $3 }' "$name.log")
  if [[ $status -eq 124 ]]; then
    result="FAIL (time-out after $limit s)"
  elif [[ -z "$verdict" ]]; then
    result="FAIL (no verdict, exit $status)"
  elif [[ "$verdict" != "BENCH PASS" ]]; then
    result=${verdict#BENCH }
  elif [[ "$last" != "BENCH PASS" || $status -ne 0 ]]; then
    result="FAIL (exit $status, or lines after the pass)"
  elif [[ "$test" == workload && -z "$permille" ]]; then
    result="FAIL (no local_launch_permille)"
  elif [[ "$test" == workload && "$permille" -lt "$threshold" ]]; then
    result="FAIL (below $threshold)"
  else
    result=PASS
  fi
  [[ "$result" == PASS ]] || failed=$((failed + 1))

  if [[ "$test" == workload ]]; then
    printf '%2d cores  workload seed %-3d  local_launch_permille %-8s %-26s %3d s\n' "$cores" "$seed" "${permille:-missing}" \
      "$result" "$seconds"
  else
    printf '%2d cores  grid_ends          %-26s %3d s  %s\n' "$cores" "$result" "$seconds" \
      "$(grep -m 1 '^ERROR' "$name.log" || true)"
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "workload sweep FAIL: $failed of ${#runs[@]} runs failed, logs in $build"
  exit 1
fi
echo "workload sweep PASS: ${#runs[@]} runs"
