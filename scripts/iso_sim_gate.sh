#!/bin/sh
set -eu

fail() {
  echo "ISO FAIL: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/payette_cwd/final.v}
out=${2:-$root/build/iso_gate_final}

# CASES
# Both cases run by default. "isolated" alone runs the first, for a netlist of release 1.0, which has
# no isolation hold, and the verdict then says that the hold case was not run.
cases=${3:-isolated hold}
case $cases in
  "isolated hold") plusargs="" ;;
  isolated) plusargs="+isolated_only" ;;
  *) fail "unknown cases \"$cases\", expected \"isolated hold\" or \"isolated\"" ;;
esac

# TOOLS, KIT AND NETLIST
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
for file in $models "$root/upf/payette_cwd.upf"; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -f "$netlist" ] || fail "$netlist is missing"

mkdir -p "$out"
rm -f "$out"/*.svh "$out/cells_vt.v" "$out/netlist.txt" "$out/iso.vvp" "$out/iverilog.log" "$out/iso.log"
macros=$(ls "$root"/tb/macros/*.sv | tr '\n' ' ')

# SEAM NETS, FLOPS AND MACROS
# The seam's cells are found by the instance prefix of PD_SEAM in the UPF. Every net that one of them drives is
# forced from time zero to the bench's seam level, which is X while VDD_SEAM is cut. Every other sequential cell
# is checked for X.
python3 - "$netlist" "$out" "$root/upf/payette_cwd.upf" $models -- $macros > "$out/netlist.txt" 2>&1 <<'PYTHON' || \
  fail "the netlist could not be read: $(tail -n 1 "$out/netlist.txt")"
import re
import sys

netlist_path = sys.argv[1]
out = sys.argv[2]
upf_path = sys.argv[3]
split = sys.argv.index("--")
model_paths = sys.argv[4:split]
macro_paths = sys.argv[split + 1:]
GROUP = 64

# DOMAIN PREFIX
match = re.search(r"create_power_domain\s+PD_SEAM\s+-elements\s+\{\s*(\S+)\s*\}", open(upf_path).read())
if match is None:
    raise SystemExit("the UPF gives no elements for PD_SEAM")
seam_prefix = match.group(1) + "."

# CELL MODELS
# The kit's flops are UDPs: a clock edge with X on the data loads X, and an X on the clock loads X wherever the
# data and the state differ, so they are used as they are. For each one the storage and data nodes of its UDP are
# kept.
cell_ports = {}
storage = {}
for path in model_paths:
    text = open(path).read()
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(4)
        order = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
        directions = {}
        for decl in re.finditer(r"^\s*(input|output)\s+([^;]*);", body, re.M):
            for port in decl.group(2).split(","):
                directions[port.strip()] = decl.group(1)
        cell_ports[name] = (order, directions)
        udp = re.search(r"\baltos_(dff|latch)\w*\s*\(([^)]*)\)", re.sub(r"\baltos_\w+_err\s*\([^)]*\)", "", body))
        if udp is not None:
            pins = [pin.strip() for pin in udp.group(2).split(",")]
            storage[name] = (udp.group(1), pins[0], pins[3])
macro_state = {}
for path in macro_paths:
    text = open(path).read()
    name = re.search(r"\bmodule\s+(\w+)", text).group(1)
    directions = {m.group(2): m.group(1) for m in re.finditer(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)}
    cell_ports[name] = (list(directions), directions)
    memory = re.search(r"\blogic\s*\[[^\]]*\]\s*(\w+)\s*\[0:(\d+)\]", text)
    if memory is None:
        raise SystemExit(f"no memory array in {path}")
    outputs = [port for port, direction in directions.items() if direction == "output"]
    macro_state[name] = (memory.group(1), int(memory.group(2)) + 1, outputs)

# NETLIST
text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(netlist_path).read(), flags=re.S)
tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", text)
position = 0


def peek(offset=0):
    return tokens[position + offset] if position + offset < len(tokens) else ""


def take(expected=None):
    global position
    token = tokens[position]
    if expected is not None and token != expected:
        raise SystemExit(f"netlist parse error near token {position}: {token!r}, expected {expected!r}")
    position += 1
    return token


# A net is kept as the text that names it from the bench, for example "\u_seam.x[3] " or "launch_data[5]".
def net_token():
    token = take()
    if token.startswith("\\"):
        return token + " "
    if peek() == "[" and re.fullmatch(r"\d+", peek(1)) and peek(2) == "]":
        take("[")
        index = take()
        take("]")
        return f"{token}[{index}]"
    return token


def expression():
    if peek() == "{":
        take("{")
        nets = expression()
        while peek() == ",":
            take(",")
            nets += expression()
        take("}")
        return nets
    if re.fullmatch(r"\d+'.*|\d+", peek()):
        take()
        return []
    return [net_token()]


def instance_name(token):
    return token[1:] if token.startswith("\\") else token


instances = {}
found_top = False
while position < len(tokens):
    take("module")
    module = take()
    while take() != ";":
        pass
    while peek() != "endmodule":
        keyword = peek()
        if keyword in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
            while take() != ";":
                pass
            continue
        cell = take()
        instance = instance_name(take())
        connections = {}
        take("(")
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            connections[pin] = expression() if peek() != ")" else []
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if module == "payette_cwd":
            instances[instance] = (cell, connections)
    take("endmodule")
    found_top = found_top or module == "payette_cwd"
if not found_top:
    raise SystemExit("the netlist has no module payette_cwd")

# VT WRAPPERS
# The kit models only the RVT cells, so every LVT and SLVT cell gets a wrapper around its RVT twin.
twins = {}
wrappers = []
for cell in sorted({cell for cell, _ in instances.values()}):
    match = re.fullmatch(r"(\w+_ASAP7_75t_)(L|SL)", cell)
    if cell in cell_ports or not match:
        continue
    twin = match.group(1) + "R"
    if twin not in cell_ports:
        raise SystemExit(f"no simulation model for {cell}")
    order, directions = cell_ports[twin]
    cell_ports[cell] = (order, directions)
    twins[cell] = twin
    lines = [f"module {cell} ({', '.join(order)});"] if order else [f"module {cell};"]
    for port in order:
        lines.append(f"  {directions[port]} {port};")
    if order:
        lines.append(f"  {twin} u_twin ({', '.join(f'.{port}({port})' for port in order)});")
    lines.append("endmodule")
    wrappers.append("\n".join(lines))
open(f"{out}/cells_vt.v", "w").write("\n".join(wrappers) + "\n")


def ref(instance):
    return f"dut.\\{instance} " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else f"dut.{instance}"


def inner(instance, cell):
    return ref(instance) + (".u_twin" if cell in twins else "")


# DOMAINS
seam_cells = 0
seam_nets = set()
flops = []
latches = []
macros = []
spares = 0
for instance, (cell, connections) in sorted(instances.items()):
    if cell not in cell_ports:
        raise SystemExit(f"no simulation model for {cell} ({instance})")
    # Spare cells are tied off and drive nothing, and their flops are never clocked, so they keep X for good.
    if instance.startswith("spare_"):
        spares += 1
        continue
    directions = cell_ports[cell][1]
    if instance.startswith(seam_prefix):
        seam_cells += 1
        for pin, nets in connections.items():
            if directions.get(pin) is None:
                raise SystemExit(f"{cell} has no pin {pin} ({instance})")
            if directions[pin] == "output":
                seam_nets.update(nets)
        continue
    model = twins.get(cell, cell)
    if model in storage:
        kind, node, data = storage[model]
        (flops if kind == "dff" else latches).append((instance, cell, inner(instance, cell), node, data))
    elif cell in macro_state:
        macros.append((instance, cell))

if seam_cells == 0 or not seam_nets:
    raise SystemExit(f"no cell of the netlist starts with {seam_prefix}, so nothing can be forced")
if not flops:
    raise SystemExit("no always-on flop found in the netlist")

# SEAM FORCES AND START VALUES
# Icarus joins a cell's pins to the nets of the netlist, so a force on a pin would reach every cell on its net.
# Start values are therefore set on nodes inside the models: each always-on flop has the data node of its UDP
# forced so that it loads 0 (QN at 1), and each clock gate latch has its enable forced on, until every clock has
# risen once.
for instance, cell, _, _, data in flops + latches:
    if data.startswith("delayed_"):
        raise SystemExit(f"{cell} has no inner data node to set a start value on ({instance})")

with open(f"{out}/seam_x.svh", "w") as handle:
    handle.write(f"localparam int SEAM_CELLS = {seam_cells};\n")
    handle.write(f"localparam int SEAM_NETS = {len(seam_nets)};\n")
    handle.write("initial begin\n")
    for net in sorted(seam_nets):
        handle.write(f"  force dut.{net} = seam_level;\n")
    handle.write("end\n")
    handle.write("task automatic hold_start_values();\n")
    for _, _, path, node, data in flops:
        handle.write(f"  force {path}.{data} = 1'b{1 if node.endswith('QN') else 0};\n")
    for _, _, path, _, data in latches:
        handle.write(f"  force {path}.{data} = 1'b1;\n")
    handle.write("endtask\n")
    handle.write("task automatic release_start_values();\n")
    for _, _, path, _, data in flops + latches:
        handle.write(f"  release {path}.{data};\n")
    handle.write("endtask\n")

# FLOP CHECKS
# The storage nodes are read in groups, and a group with an X is searched cell by cell.
checked = [(instance, path, node, "flop") for instance, _, path, node, _ in flops]
checked += [(instance, path, node, "clock gate latch") for instance, _, path, node, _ in latches]
with open(f"{out}/flop_check.svh", "w") as handle:
    handle.write(f"localparam int FLOP_CELLS = {len(flops)};\n")
    handle.write(f"localparam int LATCH_CELLS = {len(latches)};\n")
    handle.write("task automatic check_flops(inout int x_count);\n")
    for start in range(0, len(checked), GROUP):
        group = checked[start:start + GROUP]
        nodes = [f"{path}.{node}" for _, path, node, _ in group]
        handle.write(f"  if ((^{{{', '.join(nodes)}}}) === 1'bx) begin\n")
        for (instance, _, _, kind), node in zip(group, nodes):
            handle.write(f"    if ({node} === 1'bx) begin\n")
            handle.write("      x_count++;\n")
            handle.write(f"      if (x_count <= 20) $display(\"X in {kind} %s at %0t\", \"{instance}\", $time);\n")
            handle.write("    end\n")
        handle.write("  end\n")
    handle.write("endtask\n")

with open(f"{out}/macro_init.svh", "w") as handle:
    handle.write(f"localparam int MACRO_CELLS = {len(macros)};\n")
    handle.write("task automatic clear_macros();\n")
    for instance, cell in macros:
        memory, depth, outputs = macro_state[cell]
        handle.write(f"  for (int word = 0; word < {depth}; word++) {ref(instance)}.{memory}[word] = '0;\n")
        for port in outputs:
            handle.write(f"  {ref(instance)}.{port} = '0;\n")
    handle.write("endtask\n")

print(f"{seam_cells} cells in {seam_prefix.rstrip('.')}, {len(seam_nets)} nets forced to X")
print(f"{len(flops)} flops, {len(latches)} clock gate latches and {len(macros)} macros in the always-on domain")
print(f"{spares} spare cells left out")
PYTHON
cat "$out/netlist.txt"

# SIMULATION
iverilog -g2012 -s iso_gate_tb -o "$out/iso.vvp" -I "$out" \
  "$root/tests/iso/iso_gate_tb.sv" \
  "$netlist" \
  "$out/cells_vt.v" \
  "$root/tb/cwd_fault_pkg.sv" \
  $macros \
  $models \
  > "$out/iverilog.log" 2>&1 || fail "Icarus could not build the bench, see $out/iverilog.log"

start=$(date +%s)
status=0
timeout 1200 vvp -n "$out/iso.vvp" $plusargs > "$out/iso.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "the simulation ran past 1200 s"
grep -v '^ISO' "$out/iso.log" | tail -n 20
verdict=$(grep '^ISO' "$out/iso.log" | tail -n 1)
[ -n "$verdict" ] || fail "the simulation stopped without a verdict (exit $status), see $out/iso.log"
echo "$verdict"
echo "simulation time $(( $(date +%s) - start )) s"
case $verdict in
  "ISO PASS: isolated and hold cases"*) exit 0 ;;
  "ISO PASS: isolated case only"*) [ "$cases" = isolated ] && exit 0 ;;
esac
exit 1
