#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="${LAUNCH_RATE_BUILD:-$root/build/tb/launch_rate}"
threshold=1000
mkdir -p "$build"
cd "$root"

# The sign-off bench instantiates the design with its default size, so a copy of the bench
# passes its own NUM_CORES down, and -G sets that on the bench top.
sed 's/^  payette_cwd dut (/  payette_cwd #(.NUM_CORES(NUM_CORES)) dut (/' tb/payette_cwd_tb.sv > "$build/payette_cwd_tb.sv"
grep -q 'payette_cwd #(.NUM_CORES(NUM_CORES)) dut (' "$build/payette_cwd_tb.sv"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["bench"]["files"] if f != "tb/payette_cwd_tb.sv"))')
macros=(tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv)
cells=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
       "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

status=0
# At -O0 the bench's run process compiles in about a minute instead of about 18 at Verilator's -Os.
for cores in 32 64; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${JOBS:-3}" \
    -MAKEFLAGS "OPT_FAST=-O0" --top-module payette_cwd_tb -GNUM_CORES="$cores" -Mdir "$build/obj_$cores" \
    "${cells[@]}" "${rtl[@]}" "${bench[@]}" "${macros[@]}" "$build/payette_cwd_tb.sv" > "$build/build_$cores.log" 2>&1

  "$build/obj_$cores/Vpayette_cwd_tb" +test=workload +period_ns=1.25 > "$build/run_$cores.log" 2>&1 || true
  permille=$(awk '$1 == "FIGURE" && $2 == "local_launch_permille" { print $3 }' "$build/run_$cores.log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/run_$cores.log" | tail -n 1 || true)
  echo "NUM_CORES $cores: local_launch_permille ${permille:-missing} (run ended ${verdict:-without a verdict})"

  if [[ -z "$permille" || "$permille" -lt "$threshold" ]]; then
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "launch rate FAIL: each size must reach $threshold local launches per 1000 core cycles"
else
  echo "launch rate PASS"
fi
exit $status
