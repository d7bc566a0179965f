#!/usr/bin/env python3
"""Clock-to-output tables of the hand-off timing model, from flat timing of the outputs.

Usage: handoff_lib.py RAW_MODEL OUTPUT_TABLE MODEL

RAW_MODEL is the Liberty model that write_timing_model wrote. Its clock-to-output arcs hold, at each load L of the
output driver's own axis, the delay D to the port with no external load plus the growth of the driver's delay from
the pin's capacitance C to L, so at L = C the table gives D exactly. OUTPUT_TABLE (flow/handoff.tcl) holds, for each
output, transition and external load E, the flat delay from the driver's input to the port and the slew at the
port. MODEL is RAW_MODEL with each clock-to-output table of an output rewritten on the axis C + E: the delay D plus
the flat growth of the driver-to-port delay from E = 0, and the flat slew at the port. A top that loads the pin with
E then reads the delay that the flat design gives, wire resistance included.

Each output that has a clocked arc must have a flat figure for both transitions at every load, every table must
have a load axis and lie in an arc of type rising_edge or falling_edge, and every rewritten table is counted;
anything else stops the script with an error, so that no model is written from part of the figures.
"""
import re
import sys

TABLES = {"cell_rise": ("rise", "delay"), "cell_fall": ("fall", "delay"),
          "rise_transition": ("rise", "slew"), "fall_transition": ("fall", "slew")}
TEMPLATE = "output_load"


def fail(message):
    sys.exit(f"handoff_lib.py: {message}")


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, x):
    """Piecewise-linear value at x, extrapolated from the end segments, as the timer reads a table."""
    if len(axis) < 2:
        fail("a table axis has fewer than two points")
    segment = 0
    while segment < len(axis) - 2 and x > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_output_table(path):
    flat = {}
    loads = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: expected load, port, transition, delay and slew: {line.strip()}")
            load, port, rf = float(fields[0]), fields[1], fields[2]
            if rf not in ("rise", "fall"):
                fail(f"{path}:{number}: transition {rf}")
            if load not in loads:
                loads.append(load)
            flat[(port, rf, load)] = (float(fields[3]), float(fields[4]))
    if not loads or loads[0] != 0.0 or loads != sorted(loads):
        fail(f"{path}: the loads must rise from 0: {loads}")
    return loads, flat


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_lib.py RAW_MODEL OUTPUT_TABLE MODEL")
    raw_path, table_path, out_path = sys.argv[1:]
    loads, flat = read_output_table(table_path)
    lines = open(raw_path).read().split("\n")

    out = []
    pin = direction = capacitance = timing_type = None
    pending = None          # (table name, header line index in out) of the table being read
    index = None
    rewritten = 0
    ports_rewritten = set()
    template_written = False
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("(.+)"\) \{$', stripped)
        if match:
            pin, direction, capacitance, timing_type = match.group(1), None, None, None
        elif stripped.startswith("direction :"):
            direction = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("capacitance :"):
            capacitance = float(stripped.split(":")[1].strip(" ;"))
        elif stripped == "timing() {":
            timing_type = None
        elif stripped.startswith("timing_type :"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("lu_table_template(") and not template_written:
            # The rewritten tables' template comes first among the templates; each table gives its own axis.
            indent = line[:len(line) - len(line.lstrip())]
            axis = ", ".join(f"{load:.5f}" for load in loads)
            out += [f"{indent}lu_table_template({TEMPLATE}) {{", f"{indent}  variable_1 : total_output_net_capacitance;",
                    f'{indent}  index_1("{axis}");', f"{indent}}}"]
            template_written = True

        match = re.match(r"(\w+)\((\w+)\) \{$", stripped)
        if match and match.group(1) in TABLES and direction == "output":
            if timing_type not in ("rising_edge", "falling_edge"):
                fail(f"pin {pin}: a {match.group(1)} table in an arc of type {timing_type}, which is not rewritten")
            pending = (match.group(1), len(out), line[:len(line) - len(line.lstrip())])
            index = None
            out.append(line)
            continue
        if pending:
            if stripped.startswith("index_1("):
                index = numbers(re.search(r"\((.*)\)", stripped).group(1))
                continue
            if stripped.startswith("values("):
                if index is None:
                    fail(f"pin {pin}: {pending[0]} has no load axis")
                raw_values = numbers(re.search(r"\((.*)\)", stripped).group(1))
                if len(raw_values) != len(index):
                    fail(f"pin {pin}: {pending[0]} has {len(raw_values)} values on {len(index)} loads")
                if capacitance is None:
                    fail(f"pin {pin}: no capacitance before its tables")
                rf, kind = TABLES[pending[0]]
                figures = []
                for load in loads:
                    if (pin, rf, load) not in flat:
                        fail(f"pin {pin}: no flat {rf} figure at {load} fF")
                    figures.append(flat[(pin, rf, load)])
                if kind == "delay":
                    at_pin = interpolate(index, raw_values, capacitance)
                    values = [at_pin + delay - figures[0][0] for delay, slew in figures]
                else:
                    values = [slew for delay, slew in figures]
                name, header, indent = pending
                out[header] = f"{indent}{name}({TEMPLATE}) {{"
                axis = ", ".join(f"{capacitance + load:.5f}" for load in loads)
                out.append(f'{indent}  index_1("{axis}");')
                out.append(f'{indent}  values("' + ",".join(f"{value:.5f}" for value in values) + '");')
                rewritten += 1
                ports_rewritten.add(pin)
                pending = None
                continue
        out.append(line)

    if pending:
        fail(f"pin {pin}: {pending[0]} ends without values")
    if not template_written:
        fail(f"{raw_path} has no table template")
    flat_ports = {port for port, rf, load in flat}
    missing = sorted(flat_ports - ports_rewritten)
    if not rewritten:
        fail(f"{raw_path} has no clock-to-output table")
    with open(out_path, "w") as file:
        file.write("\n".join(out))
    print(f"handoff_lib.py: {rewritten} clock-to-output tables of {len(ports_rewritten)} outputs rewritten on "
          f"{len(loads)} external loads; {len(missing)} timed outputs without a clocked arc in the model"
          + (f" ({', '.join(missing[:8])})" if missing else ""))


if __name__ == "__main__":
    main()
