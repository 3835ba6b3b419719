#!/usr/bin/env python3
"""Finds the endpoints whose logic differs between two flat netlists and writes their new fan-in cones.

Usage: eco_cones.py --base OLD.v --new NEW.v --out DIR [--patterns N] LIBERTY...

Both netlists come from synthesis of the same design with register names kept. Every register
output, macro output and input port is a cone leaf, and every register, clock gate and macro input
and every output port is an endpoint. The two netlists are simulated on the same random leaf values;
an endpoint that differs in any pattern is changed. The final proof of the patched layout against
the RTL is the equivalence check, so this search only has to find every change, not prove the rest.

DIR/patch.tcl holds the changed endpoints with the cells and nets of their cones in the new netlist,
for the layout's ECO stage; DIR/patch.rpt counts them by unit and by cell.
"""

import argparse
import gzip
import os
import random
import re
import sys
from collections import Counter, defaultdict


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find('{', position)
                close = text.find('}', position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                segment = body[pin.end():pin.end() + 3000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment.split('timing ()')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                segment = body[bus.end():bus.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
                pins[bus.group(1)] = (direction.group(1) if direction else 'input', None)
            macro = 'is_macro_cell' in body or name.startswith('fakeram')
            cells[name] = {'pins': pins, 'sequential': sequential or macro}
    return cells


def compile_function(expression, inputs):
    text = expression.replace("'", ' ~PRIME ')
    text = re.sub(r'\s+', ' ', text)
    tokens = re.findall(r'[A-Za-z_][\w]*|[()!*+|^&~]|[01]', text)
    output = []
    previous = None
    for token in tokens:
        operand_start = re.match(r'[A-Za-z_(!01]', token) and token != 'PRIME'
        if previous is not None and operand_start and (previous == ')' or re.match(r'[\w]', previous)) \
                and previous not in ('!',):
            output.append('&')
        if token == '!':
            output.append('~')
        elif token == '*':
            output.append('&')
        elif token == '+':
            output.append('|')
        elif token in ('0', '1'):
            output.append('ZERO' if token == '0' else 'ONE')
        else:
            output.append(token if token not in inputs else 'v[%d]' % inputs.index(token))
        previous = token
    source = ' '.join(output)
    return eval('lambda v, ONE, ZERO: ' + source)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);', body, re.M):
        names = [n.strip() for n in match.group(5).split(',')]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = match.group(1)
            else:
                ports[name] = match.group(1)
    assigns = []
    for match in re.finditer(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', body, re.M):
        assigns.append((normal(match.group(1)), normal(match.group(2))))
    instances = {}
    spans = {}
    offset = module.start(3)
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ('input', 'output', 'wire', 'inout', 'assign', 'module'):
            continue
        pins = {}
        raw = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', connections, re.S):
            if not pin.group(2):
                continue
            if pin.group(2).startswith('{'):
                bits = [b.strip() for b in pin.group(2).strip('{}').split(',')]
                for index, net in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin.group(1), index)] = normal(net)
                    raw['%s[%d]' % (pin.group(1), index)] = net
            else:
                pins[pin.group(1)] = normal(pin.group(2))
                raw[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip('\\')] = (master, pins)
        spans[name.lstrip('\\')] = (offset + match.start(), offset + match.end(), raw)
    return ports, assigns, instances, spans


def normal(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return re.sub(r'\s+', '', net)


def pin_direction(cell, pin):
    entry = cell['pins'].get(pin) or cell['pins'].get(re.sub(r'\[\d+\]$', '', pin))
    return entry[0] if entry else None


class Design:
    def __init__(self, path, library):
        self.text = open(path).read()
        self.ports, assigns, self.instances, self.spans = read_netlist(path)
        self.library = library
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                sys.exit('eco_cones: no Liberty for cell %s (%s)' % (master, name))
            for pin, net in pins.items():
                if pin_direction(cell, pin) is None:
                    sys.exit('eco_cones: cell %s has no pin %s' % (master, pin))
                if pin_direction(cell, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def leaf_key(self, net):
        net = self.resolve(net)
        if net in ("1'b0", "1'h0"):
            return ('CONST', '0')
        if net in ("1'b1", "1'h1"):
            return ('CONST', '1')
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if self.library[master]['sequential']:
                return ('CELL', name, pin)
            return None
        if net in self.ports and self.ports[net] == 'input':
            return ('PORT', net)
        return ('UNDRIVEN', net)

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if not cell['sequential']:
                continue
            for pin, net in pins.items():
                if pin_direction(cell, pin) != 'output':
                    points[('CELL', name, pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[('PORT', port)] = port
        return points


def simulate(design, seed_values, width):
    mask = (1 << width) - 1
    values = {}
    functions = {}

    def value(net):
        net = design.resolve(net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = design.leaf_key(current)
            if key is not None:
                if key[0] == 'CONST':
                    values[current] = mask if key[1] == '1' else 0
                else:
                    values[current] = seed_values(key)
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, pins = design.instances[name]
            cell = design.library[master]
            inputs = [p for p, (d, _) in cell['pins'].items() if d == 'input']
            missing = [design.resolve(pins[p]) for p in inputs if p in pins and design.resolve(pins[p]) not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in functions:
                expression = cell['pins'][pin][1]
                if expression is None:
                    sys.exit('eco_cones: %s pin %s has no function' % (master, pin))
                functions[key] = compile_function(expression, inputs)
            arguments = [values[design.resolve(pins[p])] if p in pins else 0 for p in inputs]
            values[current] = functions[key](arguments, mask, 0) & mask
            stack.pop()
        return values[net]

    return value


def cone(design, net):
    cells = set()
    leaves = set()
    stack = [design.resolve(net)]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = design.leaf_key(current)
        if key is not None:
            leaves.add(current)
            continue
        name, _ = design.driver[current]
        cells.add(name)
        master, pins = design.instances[name]
        for pin, pin_net in pins.items():
            if pin_direction(design.library[master], pin) == 'input':
                stack.append(design.resolve(pin_net))
    return cells, leaves


def layout_name(prefix, name):
    stem = name.strip('_')
    if not re.match(r'^\w+$', stem):
        sys.exit('eco_cones: name %s cannot be carried into the layout' % name)
    return prefix + stem


def leaf_text(base, new, net):
    key = new.leaf_key(net)
    if key[0] == 'CELL':
        if key[1] not in base.spans or key[2] not in base.spans[key[1]][2]:
            sys.exit('eco_cones: leaf %s/%s is not in the base netlist' % key[1:])
        return base.spans[key[1]][2][key[2]]
    if key[0] == 'PORT':
        return key[1]
    if key[0] == 'CONST':
        return "1'b%s" % key[1]
    sys.exit('eco_cones: leaf %s is undriven' % net)


def write_patched(base, new, points, changed, cells, leaves, path):
    """The base netlist with the new cones driving the changed endpoints and the old cones swept."""
    def text_of(net):
        net = new.resolve(net)
        return leaf_text(base, new, net) if net in leaves else layout_name('eco_net_', net)

    base_points = base.endpoints()
    rewired = {}
    pending = []
    for point in changed:
        if point[0] != 'CELL':
            sys.exit('eco_cones: endpoint %s is not a cell pin' % ' '.join(point))
        rewired[(point[1], point[2])] = text_of(points[point])
        pending.append(base.resolve(base_points[point]))
    read_by_assign = {base.resolve(right) for right in base.alias.values()}
    removed = set()

    def loaded(net):
        if net in read_by_assign or base.ports.get(net) == 'output':
            return True
        return any(load not in rewired and load[0] not in removed for load in base.loads.get(net, []))

    while pending:
        net = pending.pop()
        if loaded(net) or net not in base.driver:
            continue
        name = base.driver[net][0]
        master, pins = base.instances[name]
        cell = base.library[master]
        if cell['sequential'] or name in removed:
            continue
        outputs = [base.resolve(n) for p, n in pins.items() if pin_direction(cell, p) == 'output']
        if any(loaded(n) for n in outputs):
            continue
        removed.add(name)
        pending.extend(base.resolve(n) for p, n in pins.items() if pin_direction(cell, p) == 'input')

    edits = []
    for name in removed:
        start, end, _ = base.spans[name]
        edits.append((start, end, '\n'))
    for (name, pin), net in rewired.items():
        start, end, raw = base.spans[name]
        old = base.text[start:end]
        new_text, count = re.subn(r'\.%s\s*\(\s*%s\s*\)' % (pin, re.escape(raw[pin])), '.%s(%s)' % (pin, net), old)
        if count != 1:
            sys.exit('eco_cones: pin %s/%s not found in the base netlist' % (name, pin))
        edits.append((start, end, new_text))
    text = base.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    wires = sorted({layout_name('eco_net_', new.resolve(n)) for c in cells for n in new.instances[c][1].values()
                    if new.resolve(n) not in leaves})
    lines = ['  // FUNCTIONAL ECO']
    lines += ['  wire %s;' % wire for wire in wires]
    for name in sorted(cells):
        master, pins = new.instances[name]
        connections = ',\n'.join('    .%s(%s)' % (pin, text_of(net)) for pin, net in sorted(pins.items()))
        lines.append('  %s %s (\n%s\n  );' % (master, layout_name('eco_', name), connections))
    end = text.rindex('endmodule')
    text = text[:end] + '\n'.join(lines) + '\n' + text[end:]
    with open(path, 'w') as out:
        out.write(text)
    return removed


def unit_of(name):
    parts = name.split('.')
    return '.'.join(parts[:-1]) if len(parts) > 1 else '(top)'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--patched', required=True, help='the base netlist with the patch applied')
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Design(arguments.base, library)
    new = Design(arguments.new, library)

    base_points = base.endpoints()
    new_points = new.endpoints()
    added = sorted(set(new_points) - set(base_points))
    removed = sorted(set(base_points) - set(new_points))
    registers_base = {n for n, (m, _) in base.instances.items() if library[m]['sequential']}
    registers_new = {n for n, (m, _) in new.instances.items() if library[m]['sequential']}

    # RANDOM SIMULATION
    width = arguments.patterns
    generator = random.Random(1)
    leaf_values = {}

    def seed_values(key):
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(width)
        return leaf_values[key]

    base_value = simulate(base, seed_values, width)
    new_value = simulate(new, seed_values, width)
    changed = []
    for point in sorted(set(base_points) & set(new_points)):
        if point[0] == 'CELL' and point[2] in ('CLK', 'clk'):
            continue
        if base_value(base_points[point]) != new_value(new_points[point]):
            changed.append(point)
    changed.extend(p for p in added if not (p[0] == 'CELL' and p[2] in ('CLK', 'clk')))

    # CONES
    patch_cells = set()
    patch_leaves = set()
    by_unit = defaultdict(set)
    for point in changed:
        cells, leaves = cone(new, new_points[point])
        patch_cells |= cells
        patch_leaves |= leaves
        by_unit[unit_of(point[1])] |= cells

    os.makedirs(arguments.out, exist_ok=True)
    nets = set()
    with open(os.path.join(arguments.out, 'patch.tcl'), 'w') as out:
        out.write('# Generated by flow/eco_cones.py from the base and new netlists; do not edit.\n')
        out.write('set ::eco_endpoints {\n')
        for point in changed:
            net = new.resolve(new_points[point])
            out.write('  {%s {%s} %s {%s}}\n' % (point[0], point[1], point[2] if len(point) > 2 else '-', net))
        out.write('}\n')
        out.write('set ::eco_cells {\n')
        for name in sorted(patch_cells):
            master, pins = new.instances[name]
            connections = ' '.join('%s {%s}' % (pin, new.resolve(net)) for pin, net in sorted(pins.items()))
            for net in pins.values():
                nets.add(new.resolve(net))
            out.write('  {{%s} %s {%s}}\n' % (layout_name('eco_', name), master, connections))
        out.write('}\n')
        out.write('set ::eco_leaves {\n')
        for net in sorted(patch_leaves):
            key = new.leaf_key(net)
            if key[0] == 'UNDRIVEN':
                sys.exit('eco_cones: cone leaf %s is undriven' % net)
            out.write('  {{%s} %s}\n' % (net, ' '.join('{%s}' % k for k in key)))
        out.write('}\n')

    swept = write_patched(base, new, new_points, changed, patch_cells, patch_leaves, arguments.patched)

    with open(os.path.join(arguments.out, 'patch.rpt'), 'w') as report:
        report.write('eco_cones: %d patterns over %d leaves\n' % (width, len(leaf_values)))
        report.write('registers: base %d, new %d, added %d, removed %d\n' % (
            len(registers_base), len(registers_new), len(registers_new - registers_base),
            len(registers_base - registers_new)))
        report.write('cells: base %d, new %d\n' % (len(base.instances), len(new.instances)))
        report.write('endpoints: %d compared, %d changed, %d added, %d removed\n' % (
            len(set(base_points) & set(new_points)), len(changed), len(added), len(removed)))
        for point in changed:
            report.write('changed: %s\n' % ' '.join(point))
        for point in removed:
            report.write('removed: %s\n' % ' '.join(point))
        report.write('patch cells: %d (%.2f%% of the new netlist), cone leaves %d\n' % (
            len(patch_cells), 100.0 * len(patch_cells) / len(new.instances), len(patch_leaves)))
        report.write('patched netlist: %d cells added, %d base cells swept\n' % (len(patch_cells), len(swept)))
        for unit in sorted(by_unit):
            report.write('unit %s: %d cells\n' % (unit, len(by_unit[unit])))
        masters = Counter(new.instances[name][0] for name in patch_cells)
        for master, count in sorted(masters.items()):
            report.write('cell %s: %d\n' % (master, count))
    print(open(os.path.join(arguments.out, 'patch.rpt')).read(), end='')
    if removed:
        sys.exit('eco_cones: endpoints of the base are missing from the new netlist')


if __name__ == '__main__':
    main()
