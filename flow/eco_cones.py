#!/usr/bin/env python3
import gzip
import hashlib
import random
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|ASYNC|DHL|DLL|ICG|fake)')
PRIVATE = re.compile(r'(^|\.)_\d+_$')
CLOCK_PINS = {'CLK'}


def lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and words[1] == 'OUTPUT' and macro and pin:
                    outputs[macro].add(re.sub(r'\[\d+\]$', '', pin))
    return outputs


def liberty_functions(paths):
    """Output functions of the combinational cells, by cell name without its threshold suffix."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+?)_ASAP7_75t_\w+"?\s*\)', text):
            cell = cell_match.group(1)
            end = text.find('\n  cell', cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                function = re.match(r'[^{}]*?\bfunction\s*:\s*"([^"]+)"', body[pin_match.end():])
                if function:
                    functions.setdefault(cell, {})[pin_match.group(1)] = function.group(1)
    return functions


def python_expression(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r'\b([A-Z]\w*)\b', r'v["\1"]', expression)


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in '({':
            depth += 1
        elif char in ')}':
            depth -= 1
        elif char == ',' and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_bits(expression, widths):
    """Bits of a connection, most significant first; constants as '1'b0' and '1'b1'."""
    expression = expression.strip()
    if expression.startswith('{'):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += net_bits(part, widths)
        return bits
    match = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
    if match:
        return ["1'b" + bit for bit in match.group(2)]
    name = expression.rstrip()
    if name.startswith('\\'):
        name = name[1:].strip()
    if name in widths and not re.search(r'\[\d+\]$', name):
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, bit) for bit in range(msb, lsb + step, step)]
    return [name]


def parse(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        raise SystemExit('%s: no module' % path)
    body = module.group(3)
    widths = {}
    ports = {}
    statements = [statement.strip() for statement in body.split(';')]
    instances = {}
    for statement in statements:
        if not statement:
            continue
        match = re.match(r'(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$', statement)
        if match:
            kind, msb, lsb, name = match.groups()
            name = name.lstrip('\\')
            if msb is not None:
                widths[name] = (int(msb), int(lsb))
            if kind in ('input', 'output', 'inout'):
                ports[name] = kind
            continue
        if statement.startswith('assign'):
            raise SystemExit('%s: assign statements are not read: %s' % (path, statement[:80]))
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise SystemExit('%s: unread statement: %s' % (path, statement[:120]))
        master, name, pins = match.groups()
        name = name.lstrip('\\')
        connections = {}
        for pin in split_top(pins):
            pin_match = re.fullmatch(r'\.(\w+)\((.*)\)', pin, re.S)
            if not pin_match:
                raise SystemExit('%s: unread pin %s of %s' % (path, pin, name))
            if pin_match.group(2).strip():
                connections[pin_match.group(1)] = net_bits(pin_match.group(2), widths)
        instances[name] = (master, connections)
    port_bits = {}
    for name, kind in ports.items():
        for bit in net_bits(name, widths):
            port_bits[bit] = kind
    wires = set()
    for statement in statements:
        match = re.match(r'wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\S+)$', statement)
        if match:
            wires.update(net_bits(match.group(1).lstrip('\\'), widths))
    return instances, port_bits, wires


class Netlist:
    def __init__(self, path, outputs):
        self.instances, self.ports, wires = parse(path)
        self.named = set(bit for bit in wires if not PRIVATE.search(bit))
        self.cuts = set()
        self.outputs = outputs
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            if master not in outputs:
                raise SystemExit('%s: cell %s of %s is in no LEF' % (path, master, name))
            for pin, bits in connections.items():
                if pin in outputs[master]:
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, len(bits) - 1 - index)
        self.memo = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def leaf(self, bit, cut=True):
        """The cone leaf that drives a bit, or None for a combinational cell's output."""
        if bit.startswith("1'b"):
            return 'C:' + bit[3:]
        if bit in self.ports and self.ports[bit] == 'input':
            return 'P:' + bit
        if cut and bit in self.cuts:
            return 'W:' + bit
        if bit not in self.driver:
            return 'U:' + bit
        name, pin, index = self.driver[bit]
        master = self.instances[name][0]
        if master.startswith('TIEHI'):
            return "C:1"
        if master.startswith('TIELO'):
            return "C:0"
        if self.sequential(name):
            return 'S:%s:%s:%d' % (name, pin, index)
        return None

    def signature(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin, index = self.driver[current]
            master, connections = self.instances[name]
            inputs = [(input_pin, bits[0]) for input_pin, bits in sorted(connections.items())
                      if input_pin not in self.outputs[master]]
            missing = [input_bit for _, input_bit in inputs if input_bit not in self.memo]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise SystemExit('combinational loop near %s' % name)
                continue
            text = '%s.%s(%s)' % (master, pin, ','.join('%s=%s' % (input_pin, self.memo[input_bit])
                                                        for input_pin, input_bit in inputs))
            self.memo[current] = 'G:' + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]

    def driver_signature(self, bit):
        name, pin, index = self.driver[bit]
        master, connections = self.instances[name]
        inputs = [(input_pin, bits[0]) for input_pin, bits in sorted(connections.items())
                  if input_pin not in self.outputs[master]]
        text = '%s.%s(%s)' % (master, pin, ','.join('%s=%s' % (input_pin, self.signature(input_bit))
                                                    for input_pin, input_bit in inputs))
        return 'G:' + hashlib.sha1(text.encode()).hexdigest()

    def roots(self):
        """(root name, bit) for every data input of a sequential cell or macro, and every output port."""
        result = []
        for name, (master, connections) in self.instances.items():
            if not self.sequential(name):
                continue
            for pin, bits in connections.items():
                if pin in self.outputs[master] or pin in CLOCK_PINS:
                    continue
                for index, bit in enumerate(bits):
                    suffix = '[%d]' % (len(bits) - 1 - index) if len(bits) > 1 else ''
                    result.append(('%s/%s%s' % (name, pin, suffix), bit))
        for bit, kind in self.ports.items():
            if kind == 'output':
                result.append(('port:' + bit, bit))
        for bit in sorted(self.cuts):
            if bit in self.driver and not self.sequential(self.driver[bit][0]):
                result.append(('net:' + bit, bit))
        return result

    def evaluate(self, bit, leaves, functions, mask, memo):
        """Value of a bit for the leaf values given (one bit per vector of a Python integer)."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current, cut=False)
            if leaf is not None:
                if leaf.startswith('C:'):
                    memo[current] = mask if leaf == 'C:1' else 0
                else:
                    key = leaf.rsplit(':', 1)[0] if leaf.startswith('S:') else leaf
                    if key not in leaves:
                        leaves[key] = random.getrandbits(mask.bit_length())
                    memo[current] = leaves[key]
                stack.pop()
                continue
            name, pin, index = self.driver[current]
            master, connections = self.instances[name]
            missing = [bits[0] for input_pin, bits in connections.items()
                       if input_pin not in self.outputs[master] and bits[0] not in memo]
            if missing:
                stack.extend(missing)
                continue
            cell = re.sub(r'_ASAP7_75t_\w+$', '', master)
            if cell not in functions or pin not in functions[cell]:
                raise SystemExit('no Liberty function for %s/%s' % (master, pin))
            values = {input_pin: memo[bits[0]] for input_pin, bits in connections.items()
                      if input_pin not in self.outputs[master]}
            memo[current] = eval(python_expression(functions[cell][pin]), {}, {'v': values}) & mask
            stack.pop()
        return memo[bit]

    def evaluate_driver(self, bit, leaves, functions, mask, memo):
        name, pin, index = self.driver[bit]
        master, connections = self.instances[name]
        values = {input_pin: self.evaluate(bits[0], leaves, functions, mask, memo)
                  for input_pin, bits in connections.items() if input_pin not in self.outputs[master]}
        cell = re.sub(r'_ASAP7_75t_\w+$', '', master)
        return eval(python_expression(functions[cell][pin]), {}, {'v': values}) & mask

    def cone(self, bit, cells, stop):
        stack = [bit]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None or stop(current):
                continue
            name = self.driver[current][0]
            if name in cells:
                continue
            cells.add(name)
            master, connections = self.instances[name]
            for pin, bits in connections.items():
                if pin not in self.outputs[master]:
                    stack.extend(bits)


def main():
    if len(sys.argv) < 5:
        raise SystemExit('usage: eco_cones.py OLD.v NEW.v PLAN.json LEF... LIBERTY...')
    old_path, new_path, plan_path = sys.argv[1:4]
    outputs = lef_outputs([path for path in sys.argv[4:] if path.endswith('.lef')])
    functions = liberty_functions([path for path in sys.argv[4:] if re.search(r'\.lib(\.gz)?$', path)])
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)

    # Named nets that both netlists have, such as the ports of the units that synthesis kept apart, cut the cones,
    # so that a unit that was mapped afresh does not make every cone behind it differ.
    cuts = old.named & new.named
    old.cuts = new.cuts = cuts

    # Every register, latch, clock gate and macro data pin, every output port and every named net is a cone root.
    # A root whose fan-in differs in structure from OLD's, or that OLD lacks, is a candidate.
    changed = []
    new_registers = []
    old_root_bit = {}
    for root, bit in new.roots():
        name = root.split('/')[0]
        if not root.startswith(('port:', 'net:')) and name not in old.instances:
            if name not in new_registers:
                new_registers.append(name)
            changed.append((root, bit))
            continue
        if root.startswith('port:'):
            old_bit = root[5:]
        elif root.startswith('net:'):
            if old.driver.get(bit) is None or old.sequential(old.driver[bit][0]):
                changed.append((root, bit))
            elif old.driver_signature(bit) != new.driver_signature(bit):
                changed.append((root, bit))
            continue
        else:
            pin = root.split('/', 1)[1]
            pin_name = re.sub(r'\[\d+\]$', '', pin)
            old_bits = old.instances[name][1].get(pin_name)
            if old_bits is None:
                old_root_bit[root] = None
                changed.append((root, bit))
                continue
            index = int(re.search(r'\[(\d+)\]$', pin).group(1)) if pin != pin_name else 0
            old_bit = old_bits[len(old_bits) - 1 - index]
        old_root_bit[root] = old_bit
        if old.signature(old_bit) != new.signature(bit):
            changed.append((root, bit))
    removed = sorted(name for name in old.instances if old.sequential(name) and name not in new.instances)

    # A root whose structure differs but whose function of the same registers, ports and constants is the same, on
    # random values of each, keeps its old cone. The named nets do not cut this comparison. Sign-off's equivalence check of the final netlist stands behind this filter.
    random.seed(1)
    mask = (1 << 65536) - 1
    leaves = {}
    old_memo, new_memo = {}, {}
    same = []
    for root, bit in changed:
        name = root.split('/')[0]
        if name in new_registers:
            continue
        if root.startswith('net:'):
            if bit not in old.driver or old.sequential(old.driver[bit][0]):
                continue
            old_value = old.evaluate_driver(bit, leaves, functions, mask, old_memo)
            new_value = new.evaluate_driver(bit, leaves, functions, mask, new_memo)
        else:
            old_bit = old_root_bit[root]
            if old_bit is None:
                continue
            old_value = old.evaluate(old_bit, leaves, functions, mask, old_memo)
            new_value = new.evaluate(bit, leaves, functions, mask, new_memo)
        if old_value == new_value:
            same.append(root)
    print('Roots that differ in structure only: %d of %d' % (len(same), len(changed)))
    same = set(same)
    changed = [(root, bit) for root, bit in changed if root not in same]

    # A net inside a changed cone whose structure OLD already has is taken from OLD's net of that name, which the
    # database kept, so that only the logic that really changed is added.
    old_nets = {}
    for bit in old.driver:
        if not old.sequential(old.driver[bit][0]) and old.leaf(bit) is None:
            old_nets.setdefault(old.signature(bit), bit)
    reused = {}

    def stop(bit):
        twin = old_nets.get(new.signature(bit))
        if twin is not None:
            reused[bit] = twin
            return True
        return False

    cells = set()
    for root, bit in changed:
        if root.startswith('net:'):
            name = new.driver[bit][0]
            cells.add(name)
            master, connections = new.instances[name]
            for pin, bits in connections.items():
                if pin not in outputs[master]:
                    for input_bit in bits:
                        new.cone(input_bit, cells, stop)
        elif root.split('/')[0] in new_registers:
            new.cone(bit, cells, stop)
        else:
            new.cone(bit, cells, lambda other: other != bit and stop(other))

    def reference(bit):
        if bit in cuts:
            return 'W:' + bit
        if bit in reused:
            return 'O:' + reused[bit]
        leaf = new.leaf(bit)
        if leaf is None:
            return 'N:' + bit
        if leaf.startswith('S:'):
            _, name, pin, index = leaf.split(':')
            if name in old.instances or name in new_registers:
                return 'S:%s:%s' % (name, pin)
        return leaf

    # Buffers that synthesis mapped inside the cones are left out, and the repair stage buffers the new nets as it
    # needs.
    buffers = {}
    for name in sorted(cells):
        master, connections = new.instances[name]
        if master.startswith('BUF'):
            buffers[connections['Y'][0]] = connections['A'][0]
    cells = set(name for name in cells if not new.instances[name][0].startswith('BUF'))
    plain_reference = reference

    def reference(bit):
        while bit in buffers:
            bit = buffers[bit]
        return plain_reference(bit)

    plan = {'cells': [], 'registers': [], 'roots': [], 'removed_registers': removed}
    for name in sorted(cells):
        master, connections = new.instances[name]
        plan['cells'].append({'name': name, 'master': master,
                              'pins': {pin: reference(bits[0]) for pin, bits in connections.items()}})
    for name in new_registers:
        master, connections = new.instances[name]
        clock_bit = connections['CLK'][0]
        siblings = sorted(other for other, (other_master, other_connections) in new.instances.items()
                          if other in old.instances and other_connections.get('CLK', [None])[0] == clock_bit)
        plan['registers'].append({'name': name, 'master': master, 'clock': clock_bit, 'siblings': siblings,
                                  'pins': {pin: 'S:%s:%s' % (name, pin) if pin in outputs[master]
                                           else reference(bits[0])
                                           for pin, bits in connections.items() if pin != 'CLK'}})
    for root, bit in changed:
        if root.startswith('net:'):
            plan['roots'].append({'root': root, 'net': 'W:' + bit})
        elif root.startswith('port:'):
            if bit not in cuts:
                plan['roots'].append({'root': root, 'net': reference(bit)})
        elif root.split('/')[0] not in new_registers:
            plan['roots'].append({'root': root, 'net': reference(bit)})
    with open(plan_path, 'w') as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    print('Cone roots: %d in the new netlist, %d changed (%d of them new registers), %d registers removed'
          % (len(new.roots()), len(changed), len(new_registers), len(removed)))
    print('Cells in the changed cones: %d, with %d nets taken from the old netlist' % (len(cells), len(reused)))
    for root, _ in changed:
        print('changed root ' + root)


if __name__ == '__main__':
    main()
