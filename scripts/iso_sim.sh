#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/iso}
if [ $# -gt 0 ]; then
  shift
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
rm -f "$out"/*.v "$out"/*.svh "$out"/*.json "$out"/*.vvp "$out"/*.log

# SOURCES
# Each further argument replaces the RTL file of the same name, for a copy with a planted fault.
for file in "$@"; do
  if [ ! -f "$file" ] || [ ! -f "$root/rtl/$(basename "$file")" ]; then
    echo "ISO FAIL: $file does not replace a file of rtl/"
    exit 1
  fi
done
rtl=""
for file in "$root"/rtl/*.sv; do
  name=$(basename "$file")
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$name" ]; then
      file=$replacement
    fi
  done
  if [ "$name" != cwd_pkg.sv ]; then
    rtl="$rtl $file"
  fi
done

# RTL TO PLAIN VERILOG
# The seam is read as a black box, so that the bench can put a model in its place whose outputs all
# follow one level of the bench, X while the seam is unpowered.
macros=$(ls "$root"/tb/macros/*.sv | tr '\n' ' ')
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $liberty/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
  read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_slang $root/tb/cwd_fault_pkg.sv $macros $root/rtl/cwd_pkg.sv $rtl --top payette_cwd \
    --blackboxed-module cwd_seam \
    --blackboxed-module fakeram_256x128 \
    --blackboxed-module fakeram_256x64 \
    --blackboxed-module fakeregfile_128x64
  hierarchy -top payette_cwd
  proc
  memory -nomap
  memory_map
  bmuxmap
  demuxmap
  bwmuxmap
  setundef -zero -init
  autoname
  opt_clean
  write_json $out/design.json
  write_verilog -noattr $out/payette_cwd_rtl.v
"

# SEAM MODEL, FLOP CHECKS AND MACRO START VALUES
python3 - "$out" <<'PYTHON'
import json
import re
import sys

out = sys.argv[1]
design = json.load(open(f"{out}/design.json"))["modules"]
top = design["payette_cwd"]


def ref(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


seam = design["cwd_seam"]
seam_cell = next(cell for cell in top["cells"].values() if cell["type"] == "cwd_seam")
lines = ["module cwd_seam #("]
lines.append(",\n".join(f"  parameter {name} = 0" for name in seam_cell["parameters"]))
lines.append(") (")
ports = []
for name, port in seam["ports"].items():
    width = len(port["bits"])
    ports.append(f"  {port['direction']} [{width - 1}:0] {name}")
lines.append(",\n".join(ports))
lines.append(");")
for name, port in seam["ports"].items():
    if port["direction"] == "output":
        lines.append(f"  assign {name} = {{{len(port['bits'])}{{iso_tb.seam_level}}}};")
lines.append("endmodule")
open(f"{out}/seam_x.v", "w").write("\n".join(lines) + "\n")

bit_names = {}
for name, net in top["netnames"].items():
    if net["hide_name"]:
        continue
    offset = net.get("offset", 0)
    upto = net.get("upto", 0)
    width = len(net["bits"])
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and bit not in bit_names:
            position = offset + (width - 1 - index if upto else index)
            bit_names[bit] = (name, position, width)

flop_bits = {}
unnamed = 0
for cell in top["cells"].values():
    if not re.match(r"\$_?(a?l?dff|sdff|dffe|adffe|sdffe|sdffce|dffsr|dffsre|aldffe|dlatch|ff)", cell["type"]):
        continue
    for bit in cell["connections"].get("Q", []):
        if bit in bit_names:
            name, position, width = bit_names[bit]
            flop_bits.setdefault(name, (set(), width))[0].add(position)
        else:
            unnamed += 1

with open(f"{out}/flop_check.svh", "w") as handle:
    handle.write("task automatic check_flops(inout int x_count);\n")
    for name in sorted(flop_bits):
        positions, width = flop_bits[name]
        if len(positions) == width:
            target = ref(name)
        else:
            target = "{" + ", ".join(f"{ref(name)}[{p}]" for p in sorted(positions)) + "}"
        handle.write(f"  if ((^{target}) === 1'bx) begin\n")
        handle.write(f"    x_count++;\n")
        handle.write(f"    if (x_count <= 20) $display(\"X in flop %s at %0t\", \"{name}\", $time);\n")
        handle.write("  end\n")
    handle.write("endtask\n")
    handle.write(f"localparam int FLOP_SIGNALS = {len(flop_bits)};\n")
    handle.write(f"localparam int FLOP_BITS = {sum(len(p) for p, _ in flop_bits.values())};\n")
    handle.write(f"localparam int UNNAMED_FLOP_BITS = {unnamed};\n")

with open(f"{out}/macro_init.svh", "w") as handle:
    handle.write("task automatic clear_macros();\n")
    for name, cell in top["cells"].items():
        if cell["type"].startswith("fakeram_256x"):
            handle.write(f"  for (int word = 0; word < 256; word++) {ref(name)}.mem[word] = '0;\n")
            handle.write(f"  {ref(name)}.rd_out = '0;\n")
        elif cell["type"] == "fakeregfile_128x64":
            handle.write(f"  for (int word = 0; word < 128; word++) {ref(name)}.mem[word] = '0;\n")
            handle.write(f"  {ref(name)}.rdata_out = '0;\n")
    handle.write("endtask\n")
PYTHON

# SIMULATION
iverilog -g2012 -o "$out/iso.vvp" -I "$out" \
  "$root/tests/iso/iso_tb.sv" \
  "$out/payette_cwd_rtl.v" \
  "$out/seam_x.v" \
  "$root/tb/cwd_fault_pkg.sv" \
  "$root"/tb/macros/*.sv \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; exit 1; }
timeout 600 vvp -n "$out/iso.vvp" > "$out/iso.log" 2>&1 || true
tail -n 20 "$out/iso.log"
grep -q '^ISO PASS: isolated and hold cases' "$out/iso.log"

# A failed assertion of the RTL fails the check as well.
if grep -q '^ERROR' "$out/iso.log"; then
  echo "ISO FAIL: $(grep -c '^ERROR' "$out/iso.log") failed RTL assertions"
  exit 1
fi
