#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import json
import os
import re
import subprocess
from collections import Counter, defaultdict

DOMAINS = ('aon', 'seam')
LIBRARY_GROUPS = ('AO', 'INVBUF', 'OA', 'SIMPLE', 'SEQ')
THRESHOLDS = ('LVT', 'RVT', 'SLVT')


def fail(message):
    raise SystemExit('spare_map: ' + message)


# KIT LIBERTY
def kit_libraries(corner):
    directory = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lib/NLDM')
    paths = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            found = glob.glob('%s/asap7sc7p5t_%s_%s_%s_nldm_*.lib*' % (directory, group, threshold, corner))
            if len(found) != 1:
                fail('expected one %s %s Liberty file at %s in %s, found %d' % (group, threshold, corner, directory,
                                                                              len(found)))
            paths.append(found[0])
    return paths


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


BRACE = re.compile(r'[{}]')


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, text.index('{', start)):
        depth += 1 if match.group() == '{' else -1
        if depth == 0:
            return match.end()
    fail('unbalanced group at offset %d' % start)


def split_library(path):
    """Header text before the first cell and the text of each cell group, by cell name."""
    text = read_text(path)
    cells = {}
    header_end = None
    for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        if header_end is None:
            header_end = match.start()
        cells[match.group(1)] = text[match.start():group_end(text, match.start())]
    if header_end is None:
        fail('%s holds no cell' % path)
    return text[:header_end], cells


def cell_pins(body):
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        end = group_end(body, match.start())
        pin_body = body[match.end():end]
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
        function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
        pins[match.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
    return pins


def evaluate(function, values):
    expression = function.replace("'", '').replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'values["\1"]', expression)
    return eval(expression, {}, {'values': values}) & 1


def flop_polarity(body, pins):
    """True when the flop's output follows D, with every other data input low, as a tied spare's are."""
    ff = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
    next_state = re.search(r'\bnext_state\s*:\s*"([^"]+)"', body[ff.end():]) if ff else None
    outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == 'output' and function]
    if not next_state or len(outputs) != 1:
        fail('flop with no single output or no next state: %s' % body.split('{')[0].strip())
    state, state_inverse = ff.group(1), ff.group(2)
    follows = []
    for data in (0, 1):
        values = {pin: 0 for pin, (direction, _) in pins.items() if direction == 'input'}
        values['D'] = data
        stored = evaluate(next_state.group(1), values)
        follows.append(evaluate(outputs[0][1], {state: stored, state_inverse: 1 - stored}) == data)
    if follows[0] != follows[1]:
        fail('flop output is not a function of D alone: %s' % body.split('{')[0].strip())
    return follows[0], outputs[0][0]


# SPARE KINDS
def read_kinds(path, excluded):
    """Spare kinds of each domain, the keys of its table of counts per cluster, less the excluded ones."""
    with open(path) as handle:
        spares = json.load(handle)
    listed = spares.get('kinds') if isinstance(spares, dict) else None
    if not isinstance(listed, dict) or set(listed) != set(DOMAINS) or \
            not all(isinstance(listed[domain], (dict, list)) for domain in DOMAINS):
        fail('%s: "kinds" must give the masters of each of %s' % (path, ' and '.join(DOMAINS)))
    kinds = {}
    for domain in DOMAINS:
        kinds[domain] = [kind for kind in listed[domain]
                         if not any(fnmatch.fnmatch(kind, pattern) for pattern in excluded)]
    return kinds


def seam_prefix(setup_path):
    with open(setup_path) as handle:
        match = re.search(r'^\s*set\s+seam_prefix\s+(\S+)', handle.read(), re.M)
    if not match:
        fail('%s sets no seam_prefix' % setup_path)
    return match.group(1)


# CONE NETLIST
def verilog_name(reference):
    return '\\%s ' % reference


def connection(reference):
    if reference.startswith('C:'):
        return "1'b%s" % reference[2:]
    return verilog_name(reference)


class Cones:
    def __init__(self, path, outputs, prefix):
        with open(path) as handle:
            plan = json.load(handle)
        for key in ('cells', 'registers', 'roots'):
            if key not in plan:
                fail('%s has no "%s" list' % (path, key))
        self.cells = plan['cells']
        self.registers = plan['registers']
        self.registered = set(register['name'] for register in self.registers)
        self.register_data = {register['name']: register['pins']['D'] for register in self.registers}

        for cell in self.cells + self.registers:
            if cell['master'] not in outputs:
                fail('%s: master %s of %s is in no kit Liberty file' % (path, cell['master'], cell['name']))
        self.driver = {}
        for cell in self.cells:
            for pin, reference in cell['pins'].items():
                if pin in outputs[cell['master']]:
                    if not reference.startswith('N:'):
                        fail('%s: output %s of %s drives %s, not a net of the cones' % (path, pin, cell['name'],
                                                                                      reference))
                    self.driver[reference] = cell
        self.region = {cell['name']: self.unit(cell['name']) for cell in self.cells}
        self.outputs = outputs

        # Roots: the data pin of each new register, and each changed register pin or named net
        self.root_net = {}
        self.root_info = {}
        for register in self.registers:
            root = '%s/D' % register['name']
            self.root_net[root] = register['pins']['D']
            self.root_info[root] = {'type': 'register', 'instance': register['name'], 'pin': 'D', 'new': True,
                                    'region': self.unit(register['name'])}
        for entry in plan['roots']:
            root = entry['root']
            self.root_net[root] = entry['net']
            if root.startswith('net:'):
                info = {'type': 'net', 'net': root[4:], 'new': False}
            elif root.startswith('port:'):
                info = {'type': 'port', 'port': root[5:], 'new': False}
            else:
                instance, pin = root.rsplit('/', 1)
                info = {'type': 'register', 'instance': instance, 'pin': pin, 'new': False}
            info['region'] = self.unit(root.split(':', 1)[-1])
            self.root_info[root] = info
        for root, reference in self.root_net.items():
            if reference.startswith('N:') and reference not in self.driver:
                fail('%s: root %s reads %s, which no cell of the cones drives' % (path, root, reference))

        self.domain = {}
        for region in set(self.region.values()) | set(info['region'] for info in self.root_info.values()):
            self.domain[region] = 'seam' if (region + '.').startswith(prefix) else 'aon'

        self.loads = defaultdict(list)
        for cell in self.cells + self.registers:
            for pin, reference in cell['pins'].items():
                if pin in outputs[cell['master']]:
                    continue
                if reference.startswith('N:') and reference not in self.driver:
                    fail('%s: %s of %s reads %s, which no cell of the cones drives' % (path, pin, cell['name'],
                                                                                     reference))
                if reference[:2] not in ('N:', 'S:', 'W:', 'O:', 'P:', 'C:'):
                    fail('%s: %s of %s reads %s, an unknown kind of reference' % (path, pin, cell['name'],
                                                                                reference))
                if cell in self.cells:
                    self.loads[reference].append(cell)
        self.roots_of_net = {}
        for reference in list(self.driver) + [reference for reference in self.root_net.values()]:
            self.roots_of_net[reference] = self.reached_roots(reference)
        for info in self.root_info.values():
            info['leaves'] = []
        for root, reference in self.root_net.items():
            self.root_info[root]['leaves'] = sorted(self.leaves(reference))

    @staticmethod
    def unit(name):
        return name.split('.', 1)[0]

    def reached_roots(self, reference):
        """Cone roots that a net of the cones feeds, through cells of the cones."""
        targets = defaultdict(set)
        for root, net in self.root_net.items():
            targets[net].add(root)
        found = set()
        stack = [reference]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found |= targets.get(net, set())
            for cell in self.loads.get(net, []):
                for pin, output in cell['pins'].items():
                    if pin in self.outputs[cell['master']]:
                        stack.append(output)
        return found

    def leaves(self, reference):
        """Leaves of the cone behind a net that the database must hold: registers, nets and ports. The cone goes on
        through a register that the patch adds, which the database may not hold yet."""
        found = set()
        stack = [reference]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.driver:
                cell = self.driver[net]
                for pin, input_net in cell['pins'].items():
                    if pin not in self.outputs[cell['master']]:
                        stack.append(input_net)
            elif net.startswith('S:'):
                register = net[2:].rsplit(':', 1)[0]
                if register in self.registered:
                    stack.append(self.register_data[register])
                else:
                    found.add(net)
            elif net[:2] in ('W:', 'O:', 'P:'):
                found.add(net)
        return found

    def write_verilog(self, path):
        """One module of kit cells for each region, with the nets that cross into another region as ports."""
        regions = sorted(set(self.region.values()))
        sinks = set(self.root_net.values())
        modules = []
        ports = {}
        for region in regions:
            cells = [cell for cell in self.cells if self.region[cell['name']] == region]
            driven = set()
            read = set()
            for cell in cells:
                for pin, reference in cell['pins'].items():
                    if pin in self.outputs[cell['master']]:
                        driven.add(reference)
                    elif not reference.startswith('C:'):
                        read.add(reference)
            read_elsewhere = set(reference for other in self.cells if self.region[other['name']] != region
                                 for pin, reference in other['pins'].items()
                                 if pin not in self.outputs[other['master']])
            inputs = sorted(read - driven)
            outputs = sorted(reference for reference in driven if reference in sinks or reference in read_elsewhere)
            if not outputs:
                fail('region %s drives no root' % region)
            ports[region] = (inputs, outputs)
            lines = ['module %s (%s);' % (verilog_name(region), ', '.join(verilog_name(net)
                                                                          for net in inputs + outputs))]
            lines += ['  input %s;' % verilog_name(net) for net in inputs]
            lines += ['  output %s;' % verilog_name(net) for net in outputs]
            lines += ['  wire %s;' % verilog_name(net) for net in sorted(driven - set(outputs))]
            for cell in cells:
                pins = ', '.join('.%s(%s)' % (pin, connection(reference))
                                 for pin, reference in sorted(cell['pins'].items()))
                lines.append('  %s %s(%s);' % (cell['master'], verilog_name(cell['name']), pins))
            lines.append('endmodule')
            modules.append('\n'.join(lines))
        with open(path, 'w') as handle:
            handle.write('\n\n'.join(modules) + '\n')
        return ports


# RESTRICTED LIBERTY
def write_spare_library(libraries, kinds, path):
    """The combinational spare kinds in one Liberty file for ABC, under the header of the first kit file that holds
    one. ABC refuses a file of fewer than three kinds, so the kit's files are not cut down one by one."""
    header = None
    bodies = []
    for kind in kinds:
        for library_header, cells in libraries.values():
            if kind in cells:
                header = header or library_header
                bodies.append(cells[kind])
                break
        else:
            fail('spare kind %s is in no kit Liberty file' % kind)
    for body in bodies:
        for template in re.findall(r'\b(?:cell_rise|cell_fall|rise_transition|fall_transition|rise_power|fall_power|'
                                   r'rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)', body):
            if not re.search(r'_template\s*\(\s*%s\s*\)' % template, header):
                fail('template %s of the spare kinds is not in the header of the kit file taken' % template)
    header = re.sub(r'\blibrary\s*\(\s*"?\w+"?\s*\)', 'library (spare_kinds)', header, count=1)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, 'w') as handle:
        handle.write(header + '\n'.join(bodies) + '\n}\n')
    return path


# YOSYS
def run_yosys(directory, netlist, regions, function_libraries, spare_libraries, plant_fault):
    script = ['read_liberty -overwrite %s' % path for path in function_libraries]
    script += ['read_verilog -noautowire %s' % netlist, 'hierarchy -check']
    selection = ' '.join('%s' % region for region in regions)
    for region in regions:
        script.append('copy %s %s_reference' % (region, region))
    script += ['flatten %s %s' % (selection, ' '.join('%s_reference' % region for region in regions)),
               'opt -purge %s' % selection]
    for region, library in spare_libraries.items():
        script.append('abc -liberty %s %s' % (library, region))
    script += ['opt_clean -purge %s' % selection]
    if plant_fault:
        # Planted fault for the equivalence check below
        script.append('chtype -map NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R %s' % selection)
    for region in regions:
        script += ['copy %s %s_mapped' % (region, region), 'flatten %s_mapped' % region,
                   'equiv_make %s_reference %s_mapped %s_equiv' % (region, region, region),
                   'equiv_simple %s_equiv' % region, 'equiv_status -assert %s_equiv' % region]
    script += ['select %s' % selection, 'tee -o %s/stat.txt stat' % directory,
               'write_json -selected %s/mapped.json' % directory]
    script_path = os.path.join(directory, 'spare_map.ys')
    with open(script_path, 'w') as handle:
        handle.write('\n'.join(script) + '\n')
    log_path = os.path.join(directory, 'yosys.log')
    result = subprocess.run(['yosys', '-q', '-l', log_path, '-s', script_path], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        errors = [line.strip() for line in result.stdout.splitlines() if line.startswith('ERROR')]
        fail('Yosys stopped (%s): %s' % (log_path, errors[-1] if errors else 'exit %d' % result.returncode))
    with open(os.path.join(directory, 'mapped.json')) as handle:
        return json.load(handle)


# MAPPED CELLS
def mapped_cells(design, cones, regions, kinds):
    """Cells of the mapped netlist with the roots that they feed, and the roots that need no cell."""
    cells = []
    direct = {}
    for region in regions:
        module = design['modules'].get(region)
        if module is None:
            fail('Yosys wrote no module %s' % region)
        names = {}
        for name, port in module['ports'].items():
            for bit in port['bits']:
                names[bit] = name
        for name, net in module['netnames'].items():
            for bit in net['bits']:
                names.setdefault(bit, '%s.m%s' % (region, bit))
        loads = defaultdict(list)
        for name, cell in module['cells'].items():
            if cell['type'] not in kinds:
                fail('%s: cell %s of type %s is not a spare kind' % (region, name, cell['type']))
            for pin, bits in cell['connections'].items():
                if cell['port_directions'][pin] == 'input':
                    for bit in bits:
                        loads[bit].append(name)
        output_bits = {bit: name for name, port in module['ports'].items() if port['direction'] == 'output'
                       for bit in port['bits']}
        driven = set(bit for cell in module['cells'].values() for pin, bits in cell['connections'].items()
                     if cell['port_directions'][pin] == 'output' for bit in bits)
        for name, port in module['ports'].items():
            if port['direction'] == 'output' and port['bits'][0] not in driven:
                bit = port['bits'][0]
                direct[name] = 'C:' + bit if bit in ('0', '1') else names[bit]
        for name, cell in sorted(module['cells'].items()):
            roots = set()
            stack = [bit for pin, bits in cell['connections'].items()
                     if cell['port_directions'][pin] == 'output' for bit in bits]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                if bit in output_bits:
                    roots |= cones.roots_of_net[output_bits[bit]]
                for load in loads.get(bit, []):
                    load_cell = module['cells'][load]
                    stack += [out for pin, bits in load_cell['connections'].items()
                              if load_cell['port_directions'][pin] == 'output' for out in bits]
            if not roots:
                fail('%s: mapped cell %s feeds no root' % (region, name))
            pins = {pin: 'C:' + bits[0] if bits[0] in ('0', '1') else names[bits[0]]
                    for pin, bits in cell['connections'].items()}
            cells.append({'kind': cell['type'], 'region': region, 'domain': cones.domain[region],
                          'roots': sorted(roots), 'pins': pins})
    for index, cell in enumerate(cells):
        cell['name'] = '%s.spare_map_%d' % (cell['region'], index)
    return cells, direct


def mapped_registers(cones, flops):
    cells = []
    for register in cones.registers:
        region = cones.unit(register['name'])
        domain = cones.domain[region]
        if domain not in flops:
            fail('no flop among the %s spare kinds for %s' % (domain, register['name']))
        kind, follows, output_pin = flops[domain]
        root = '%s/D' % register['name']
        original = [pin for pin in register['pins'] if pin != 'D']
        if len(original) != 1:
            fail('register %s has pins %s, where one data input and one output were expected'
                 % (register['name'], ', '.join(sorted(register['pins']))))
        flop = {'name': register['name'], 'kind': kind, 'region': region, 'domain': domain, 'roots': [root],
                'register': register['name'], 'pins': {'D': register['pins']['D'],
                                                       output_pin: register['pins'][original[0]]}}
        cells.append(flop)
        if register['follows'] != follows:
            # The spare flop's output has the other polarity, so an inverter restores the register's own.
            inverted = 'N:%s.spare_map_output' % register['name']
            inverter, input_pin, inverter_output = flops['inverter'][domain]
            cells.append({'name': register['name'] + '.spare_map_inverter', 'kind': inverter, 'region': region,
                          'domain': domain, 'roots': [root], 'register': register['name'],
                          'pins': {input_pin: inverted, inverter_output: flop['pins'][output_pin]}})
            flop['pins'][output_pin] = inverted
    return cells


# REPORT
def print_counts(cells, kinds):
    by_kind = Counter(cell['kind'] for cell in cells)
    regions = sorted(set(cell['region'] for cell in cells))
    by_region = {region: Counter(cell['kind'] for cell in cells if cell['region'] == region) for region in regions}
    width = max(len(kind) for kind in kinds)
    print('%-*s %6s %s' % (width, 'Kind', 'Total', ' '.join('%10s' % region for region in regions)))
    for kind in kinds:
        if by_kind[kind]:
            print('%-*s %6d %s' % (width, kind, by_kind[kind],
                                   ' '.join('%10d' % by_region[region][kind] for region in regions)))
    print('%-*s %6d %s' % (width, 'All', len(cells),
                           ' '.join('%10d' % sum(by_region[region].values()) for region in regions)))
    return {kind: count for kind, count in by_kind.items()}, \
        {region: dict(counter) for region, counter in by_region.items()}


def main():
    parser = argparse.ArgumentParser(description='Map the changed cones of a patch onto the spare kinds.')
    parser.add_argument('cones', help='cone file written by flow/eco_cones.py')
    parser.add_argument('out', help='folder for the netlists, the restricted Liberty and the mapped cells')
    parser.add_argument('--kinds', required=True, help='spare description, with the kinds of each domain')
    parser.add_argument('--exclude', action='append', default=[], help='leave out the kinds matching a pattern')
    parser.add_argument('--setup', default='flow/payette_cwd/setup.tcl', help='design settings with seam_prefix')
    parser.add_argument('--plant-fault', action='store_true',
                        help='turn every NAND2 of the mapped netlist into a NOR2 before the equivalence check')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    kinds = read_kinds(arguments.kinds, arguments.exclude)
    prefix = seam_prefix(arguments.setup)
    libraries = {path: split_library(path) for path in kit_libraries('TT')}
    cells = {}
    for library in libraries.values():
        cells.update(library[1])
    pins = {name: cell_pins(body) for name, body in cells.items()}
    outputs = {name: set(pin for pin, (direction, _) in cell.items() if direction == 'output')
               for name, cell in pins.items()}

    # Flops and combinational kinds of each domain
    flops = {'inverter': {}}
    combinational = {}
    for domain in DOMAINS:
        missing = [kind for kind in kinds[domain] if kind not in cells]
        if missing:
            fail('spare kinds not in the kit Liberty files: %s' % ', '.join(missing))
        sequential = [kind for kind in kinds[domain] if re.search(r'\bff\s*\(', cells[kind])]
        combinational[domain] = [kind for kind in kinds[domain] if kind not in sequential]
        if sequential:
            follows, output_pin = flop_polarity(cells[sequential[0]], pins[sequential[0]])
            flops[domain] = (sequential[0], follows, output_pin)
        for kind in combinational[domain]:
            functions = [(pin, function) for pin, (direction, function) in pins[kind].items() if function]
            inputs = [pin for pin, (direction, _) in pins[kind].items() if direction == 'input']
            if len(functions) == 1 and len(inputs) == 1 and functions[0][1].replace(' ', '') == '!' + inputs[0]:
                flops['inverter'].setdefault(domain, (kind, inputs[0], functions[0][0]))
    print('Spare kinds from %s: %s' % (arguments.kinds, '; '.join('%s %s' % (domain, ' '.join(kinds[domain]))
                                                           for domain in DOMAINS)))

    cones = Cones(arguments.cones, outputs, prefix)
    for register in cones.registers:
        register['follows'] = flop_polarity(cells[register['master']], pins[register['master']])[0]
        domain = cones.domain[cones.unit(register['name'])]
        if domain in flops and register['follows'] != flops[domain][1] and domain not in flops['inverter']:
            fail('%s needs an inverter behind its spare flop, and the %s kinds have none' % (register['name'],
                                                                                             domain))
    print('Cones of %s: %d cells, %d registers, %d roots, regions %s'
          % (arguments.cones, len(cones.cells), len(cones.registers), len(cones.root_net),
             ', '.join('%s (%s)' % (region, cones.domain[region]) for region in sorted(cones.domain))))

    netlist = os.path.join(arguments.out, 'cones.v')
    regions = sorted(cones.write_verilog(netlist))
    domain_libraries = {}
    for domain in sorted(set(cones.domain[region] for region in regions)):
        domain_libraries[domain] = write_spare_library(libraries, combinational[domain],
                                                       os.path.join(arguments.out, 'spare_kinds_%s.lib' % domain))
    spare_libraries = {region: domain_libraries[cones.domain[region]] for region in regions}
    function_libraries = [path for path in libraries if '_SEQ_' not in path]
    design = run_yosys(arguments.out, netlist, regions, function_libraries, spare_libraries, arguments.plant_fault)
    print('Equivalence of each region\'s mapped netlist with its cones: proven by Yosys (equiv_simple)')

    all_kinds = kinds['aon'] + [kind for kind in kinds['seam'] if kind not in kinds['aon']]
    gates, direct = mapped_cells(design, cones, regions, all_kinds)
    mapped = gates + mapped_registers(cones, flops)
    for net, source in sorted(direct.items()):
        print('Net %s needs no spare cell: it is %s' % (net, source))

    # The clusters hold low ties alone, so a high input would need a spare inverter of its own
    high = sum(1 for cell in mapped for reference in cell['pins'].values() if reference == 'C:1')
    if high:
        print('Inputs tied high: %d, each needing an inverter on a low tie' % high)
    print('Spare cells for the changed cones, by kind and region:')
    by_kind, by_region = print_counts(mapped, all_kinds)
    print('Original cones: %d cells and %d registers; mapped: %d spare cells'
          % (len(cones.cells), len(cones.registers), len(mapped)))
    for root in sorted(cones.root_info):
        feeding = sum(1 for cell in mapped if root in cell['roots'])
        print('root %s: %d spare cells' % (root, feeding))

    result = {'cones': arguments.cones, 'kinds': kinds, 'kinds_source': arguments.kinds, 'cells': mapped,
              'direct': direct, 'roots': cones.root_info, 'by_kind': by_kind, 'by_region': by_region}
    with open(os.path.join(arguments.out, 'spare_map.json'), 'w') as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print('Mapped cells written to %s' % os.path.join(arguments.out, 'spare_map.json'))


if __name__ == '__main__':
    main()
