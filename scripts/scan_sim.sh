#!/bin/sh
set -eu

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/payette_cwd/placed.v}
out=${2:-$root/build/scan}

# TOOLS, KIT AND NETLIST
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
for file in $models; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -f "$netlist" ] || fail "$netlist is missing (the flow writes the stitched netlist at placement, make place)"

mkdir -p "$out"
rm -f "$out/trace.txt" "$out/chains.svh" "$out/cells_vt.v" "$out/scan.vvp" "$out/iverilog.log" "$out"/scan*.log
macros=$(ls "$root"/tb/macros/*.sv | tr '\n' ' ')

# CHAIN TRACE
# Each chain is followed backwards from its scan_out port to its scan_in port, through buffers, inverters, the
# isolation clamp and the SI pin of every scan flop. The kit models only the RVT cells, so the LVT and SLVT
# cells of the netlist get wrappers around their RVT twins.
trace=0
python3 - "$netlist" "$out" $models -- $macros > "$out/trace.txt" 2>&1 <<'PYTHON' || trace=$?
import re
import sys

netlist_path = sys.argv[1]
out = sys.argv[2]
split = sys.argv.index("--")
model_paths = sys.argv[3:split]
macro_paths = sys.argv[split + 1:]
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_cfg", "clk_seam"]

# CELL PINS
cell_ports = {}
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
for path in macro_paths:
    text = open(path).read()
    name = re.search(r"\bmodule\s+(\w+)", text).group(1)
    directions = {m.group(2): m.group(1) for m in re.finditer(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)}
    cell_ports[name] = (list(directions), directions)

# NETLIST
text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(netlist_path).read(), flags=re.S)
token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
tokens = token_pattern.findall(text)
position = 0


def peek():
    return tokens[position] if position < len(tokens) else ""


def take(expected=None):
    global position
    token = tokens[position]
    if expected is not None and token != expected:
        raise SystemExit(f"netlist parse error near token {position}: {token!r}, expected {expected!r}")
    position += 1
    return token


def name_token():
    token = take()
    if token.startswith("\\"):
        return token[1:]
    if peek() == "[" and re.fullmatch(r"\d+", tokens[position + 1]) and tokens[position + 2] == "]":
        take("[")
        index = take()
        take("]")
        return f"{token}[{index}]"
    return token


def expression():
    if peek() == "{":
        take("{")
        parts = [expression()]
        while peek() == ",":
            take(",")
            parts.append(expression())
        take("}")
        return ("concat", parts)
    if re.fullmatch(r"\d+'.*|\d+", peek()):
        return ("const", take())
    return ("net", name_token())


modules = {}
while position < len(tokens):
    take("module")
    module = name_token()
    ports = {}
    instances = {}
    assigns = {}
    while peek() != "(" and peek() != ";":
        take()
    if peek() == "(":
        while take() != ")":
            pass
    take(";")
    while peek() != "endmodule":
        keyword = peek()
        if keyword in ("input", "output", "inout", "wire", "reg"):
            take()
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = [name_token()]
            while peek() == ",":
                take(",")
                names.append(name_token())
            take(";")
            if keyword in ("input", "output", "inout"):
                for name in names:
                    if width is None:
                        ports[name] = keyword
                    else:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = keyword
        elif keyword == "assign":
            take()
            target = expression()
            take("=")
            source = expression()
            take(";")
            if target[0] == "net":
                assigns[target[1]] = source
        else:
            cell = take()
            instance = name_token()
            connections = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                if peek() != ")":
                    connections[pin] = expression()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            instances[instance] = (cell, connections)
    take("endmodule")
    modules[module] = (ports, instances, assigns)

if "payette_cwd" not in modules:
    raise SystemExit("the netlist has no module payette_cwd")
ports, instances, assigns = modules["payette_cwd"]

# VT WRAPPERS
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
    lines = [f"module {cell} ({', '.join(order)});"] if order else [f"module {cell};"]
    for port in order:
        lines.append(f"  {directions[port]} {port};")
    if order:
        lines.append(f"  {twin} u_twin ({', '.join(f'.{port}({port})' for port in order)});")
    lines.append("endmodule")
    wrappers.append("\n".join(lines))
open(f"{out}/cells_vt.v", "w").write("\n".join(wrappers) + "\n")

# DRIVERS
drivers = {}
for name, direction in ports.items():
    if direction == "input":
        drivers[name] = ("port", name)
for name, source in assigns.items():
    drivers[name] = ("assign", source)
for instance, (cell, connections) in instances.items():
    if cell not in cell_ports:
        raise SystemExit(f"no simulation model for {cell} ({instance})")
    directions = cell_ports[cell][1]
    for pin, connection in connections.items():
        if directions.get(pin) == "output" and connection[0] == "net":
            drivers[connection[1]] = ("cell", instance, pin)


def describe(driver):
    if driver is None:
        return "nothing"
    if driver[0] == "cell":
        return f"{instances[driver[1]][0]} {driver[1]}.{driver[2]}"
    if driver[0] == "assign":
        return f"an assign from {driver[1][1]}"
    return f"port {driver[1]}"


def single_net(connection):
    return connection[1] if connection is not None and connection[0] == "net" else None


def clock_root(net):
    if net is None:
        return "no clock net"
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return f"undriven net {net}"
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            net = single_net(driver[1])
            continue
        cell, connections = instances[driver[1]]
        if re.match(r"(BUF|HB|INV|CKINV)", cell):
            net = single_net(connections.get("A"))
        elif cell.startswith("ICG"):
            net = single_net(connections.get("CLK"))
        else:
            return describe(driver)
    return "a loop"


# CHAINS
errors = []
chains = []
for index in range(len(CHAIN_CLOCKS)):
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    path = []
    broken = None
    while True:
        driver = drivers.get(net)
        if driver is not None and driver[0] == "port":
            if driver[1] != start:
                broken = f"reaches port {driver[1]}"
            break
        if driver is None or driver[0] == "assign" and single_net(driver[1]) is None:
            broken = f"net {net} is driven by {describe(driver)}"
            break
        if driver[0] == "assign":
            net = single_net(driver[1])
            continue
        instance, pin = driver[1], driver[2]
        cell, connections = instances[instance]
        if instance in path:
            broken = f"loops at {instance}"
            break
        path.append(instance)
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = single_net(connections.get("SI"))
        elif re.match(r"(BUF|HB)", cell):
            net = single_net(connections.get("A"))
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            net = single_net(connections.get("A"))
        elif cell.startswith("AND2") and not flops:
            net = single_net(connections.get("A"))
        else:
            broken = f"net {net} is driven by {describe(driver)}"
            break
        if net is None:
            broken = f"{instance} has no single net on its chain input"
            break
    flops.reverse()
    clocks = sorted({clock_root(single_net(instances[flop][1].get("CLK"))) for flop in flops})
    if broken is None and not flops:
        broken = "holds no scan flop"
    if broken is not None:
        errors.append(f"chain {index} is broken: {broken}, {len(flops)} flops traced back from scan_out[{index}]")
    elif len(clocks) > 1:
        errors.append(f"chain {index} mixes clocks: {', '.join(clocks)}")
    elif clocks[0] != CHAIN_CLOCKS[index]:
        errors.append(f"chain {index} is clocked by {clocks[0]}, not {CHAIN_CLOCKS[index]}")
    usable = broken is None and clocks == [CHAIN_CLOCKS[index]]
    chains.append((index, len(flops), inversions % 2, usable, flops))
    print(f"chain {index}: {len(flops)} flops, {inversions} inversions, clocks {' '.join(clocks) or 'none'}")

# Spare flops stand off every chain until a metal-only ECO links one in.
on_chain = {flop for chain in chains for flop in chain[4]}
spare_flops = sum(1 for instance, (cell, _) in instances.items() if cell.startswith("SDFH") and instance.startswith("spare_"))
loose = sorted(instance for instance, (cell, _) in instances.items()
               if cell.startswith("SDFH") and instance not in on_chain and not instance.startswith("spare_"))
print(f"{spare_flops} spare flops off the chains")
if loose:
    errors.append(f"{len(loose)} scan flops are on no chain, for example {loose[0]}")

# BENCH PARAMETERS
with open(f"{out}/chains.svh", "w") as handle:
    handle.write(f"localparam int NUM_CHAINS = {len(chains)};\n")
    for function, column in (("chain_length", 1), ("chain_parity", 2), ("chain_usable", 3)):
        handle.write(f"function automatic int {function}(input int index);\n  case (index)\n")
        for chain in chains:
            handle.write(f"    {chain[0]}: return {int(chain[column])};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n")
    handle.write("function automatic int chain_clock(input int index);\n  case (index)\n")
    for index, clock in enumerate(CHAIN_CLOCKS):
        handle.write(f"    {index}: return {['clk_core', 'clk_cfg', 'clk_seam'].index(clock)};\n")
    handle.write("    default: return 0;\n  endcase\nendfunction\n")

for error in errors:
    print(f"trace: {error}")
sys.exit(2 if errors else 0)
PYTHON
[ "$trace" -eq 0 ] || [ "$trace" -eq 2 ] || fail "the chain trace stopped: $(tail -n 1 "$out/trace.txt")"
cat "$out/trace.txt"

# SIMULATION
iverilog -g2012 -s scan_tb -o "$out/scan.vvp" -I "$out" \
  "$root/tests/scan/scan_tb.sv" \
  "$netlist" \
  "$out/cells_vt.v" \
  "$root/tb/cwd_fault_pkg.sv" \
  $macros \
  $models \
  > "$out/iverilog.log" 2>&1 || fail "Icarus could not build the bench, see $out/iverilog.log"

# The four phases (each clock alone, then all together) run side by side, each from a reset of its own, and every
# one of them must end with SCAN PASS.
pids=""
for phase in 0 1 2 3; do
  timeout 3600 vvp -n "$out/scan.vvp" +phase=$phase > "$out/scan_$phase.log" 2>&1 &
  pids="$pids $!"
done
statuses=""
for pid in $pids; do
  status=0
  wait "$pid" || status=$?
  statuses="$statuses $status"
done
cat "$out"/scan_0.log "$out"/scan_1.log "$out"/scan_2.log "$out"/scan_3.log > "$out/scan.log"
set -- $statuses
failed=0
for phase in 0 1 2 3; do
  status=$1
  shift
  [ "$status" -ne 124 ] || fail "phase $phase ran past 3600 s"
  grep -v '^SCAN' "$out/scan_$phase.log" | tail -n 12
  verdict=$(grep '^SCAN' "$out/scan_$phase.log" | tail -n 1)
  [ -n "$verdict" ] || fail "phase $phase stopped without a verdict (exit $status), see $out/scan_$phase.log"
  echo "phase $phase: $verdict"
  case $verdict in
    "SCAN PASS"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
if [ "$trace" -ne 0 ]; then
  fail "$(grep -c '^trace:' "$out/trace.txt") trace errors, first: $(grep -m 1 '^trace:' "$out/trace.txt" | cut -c 8-)"
fi
[ "$failed" -eq 0 ] || fail "$failed of 4 phases failed"
counts=$(grep '^SCAN PASS' "$out/scan_0.log" | sed 's/^SCAN PASS: \([0-9]* chains, [0-9]* flops\).*/\1/')
echo "SCAN PASS: $counts, shifted at 100 MHz on each clock alone and on all together"
exit 0
