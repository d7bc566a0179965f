#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cores="${BENCH_CORES:-64}"
build="${BENCH_SIZES_BUILD:-$root/build/tb/bench_$cores}"
cd "$root"

# SOURCES
# A file given on the command line stands in for the design or bench file of the same name.
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["bench"]["files"] if f != "tb/payette_cwd_tb.sv"))')
for override in "$@"; do
  [[ -f "$override" ]] || { echo "bench at $cores cores FAIL: $override is missing"; exit 1; }
  name=$(basename "$override")
  path=$(cd "$(dirname "$override")" && pwd)/$name
  found=0
  for index in "${!rtl[@]}"; do
    if [[ "$(basename "${rtl[$index]}")" == "$name" ]]; then
      echo "$override stands in for ${rtl[$index]}"
      rtl[$index]=$path
      found=1
    fi
  done
  for index in "${!bench[@]}"; do
    if [[ "$(basename "${bench[$index]}")" == "$name" ]]; then
      echo "$override stands in for ${bench[$index]}"
      bench[$index]=$path
      found=1
    fi
  done
  [[ $found -eq 1 ]] || { echo "bench at $cores cores FAIL: $override stands in for no file of design.json"; exit 1; }
done
macros=(tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv)
cells=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
       "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

# The run list is the sign-off bench's, and BENCH_TESTS picks some of its runs by test name.
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [[ -n "${BENCH_TESTS:-}" ]]; then
  mapfile -t runs < <(printf '%s\n' "${runs[@]}" | awk -v names="$BENCH_TESTS" '
    BEGIN { split(names, list, " "); for (i in list) wanted["+test=" list[i]] = 1 }
    $1 in wanted')
fi
[[ ${#runs[@]} -gt 0 ]] || { echo "bench at $cores cores FAIL: no run selected from design.json"; exit 1; }

# Each run gets four times the sign-off bench's time-out unless BENCH_TIMEOUT gives one in seconds.
limit=${BENCH_TIMEOUT:-$((4 * $(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])')))}
[[ "$limit" =~ ^[1-9][0-9]*$ ]] || { echo "bench at $cores cores FAIL: time-out '$limit' is not a number of seconds"; exit 1; }

mkdir -p "$build"
rm -f "$build"/*.log

# BUILD
# The sign-off bench instantiates the design with its default size, so a copy of the bench passes its own
# NUM_CORES down, and -G sets that on the bench top.
sed 's/^  payette_cwd dut (/  payette_cwd #(.NUM_CORES(NUM_CORES)) dut (/' tb/payette_cwd_tb.sv > "$build/payette_cwd_tb.sv"
if ! grep -q 'payette_cwd #(.NUM_CORES(NUM_CORES)) dut (' "$build/payette_cwd_tb.sv"; then
  echo "bench at $cores cores FAIL: the bench's instance of payette_cwd was not found"
  exit 1
fi

# The bench's run process becomes one C++ function of about 150,000 lines, which takes the compiler about
# 18 minutes at Verilator's -Os and under one minute at -O0, while every run stays within a few seconds.
start=$SECONDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${JOBS:-3}" \
  -MAKEFLAGS "OPT_FAST=${BENCH_OPT:--O0}" --top-module payette_cwd_tb -GNUM_CORES="$cores" -Mdir "$build/obj" \
  "${cells[@]}" "${rtl[@]}" "${bench[@]}" "${macros[@]}" "$build/payette_cwd_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "bench at $cores cores FAIL: the build failed ($build/build.log)"
  exit 1
fi
echo "built at $cores cores in $((SECONDS - start)) s"

# RUNS
failed=0
for plusargs in "${runs[@]}"; do
  name=${plusargs%% *}
  name=${name#+test=}
  log="$build/$name.log"
  begin=$SECONDS
  status=0
  # shellcheck disable=SC2086
  timeout "$limit" "$build/obj/Vpayette_cwd_tb" $plusargs +period_ns=1.25 > "$log" 2>&1 || status=$?

  # A run passes only if the pass line is the last line of the bench and the simulator exits cleanly.
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  last=$(grep -Ev '^- |^$' "$log" | tail -n 1 || true)
  if [[ $status -eq 124 ]]; then
    result="FAIL (time-out after $limit s)"
  elif [[ "$verdict" == "BENCH PASS" && "$last" == "BENCH PASS" && $status -eq 0 ]]; then
    result=PASS
  elif [[ -z "$verdict" ]]; then
    result="FAIL (no verdict, exit $status)"
  elif [[ "$verdict" == "BENCH PASS" ]]; then
    result="FAIL (exit $status, or lines after the pass)"
  else
    result=${verdict#BENCH }
  fi
  if [[ "$result" != PASS ]]; then
    failed=$((failed + 1))
  fi
  printf '%-10s %-36s %3d s  %s\n' "$name" "$result" $((SECONDS - begin)) "$(grep -m 1 '^ERROR' "$log" || true)"
done

if [[ $failed -ne 0 ]]; then
  echo "bench at $cores cores FAIL: $failed of ${#runs[@]} runs failed, logs in $build ($((SECONDS - start)) s)"
  exit 1
fi
echo "bench at $cores cores PASS: ${#runs[@]} of ${#runs[@]} runs ($((SECONDS - start)) s)"
