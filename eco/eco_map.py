#!/usr/bin/env python3
"""Derives the metal-only change of the training's lower bound and checks it before any wiring.

Usage: eco_map.py --base-synth OLD.v --eco-synth NEW.v --base-final FINAL.v --out DIR [--patterns N] LIBERTY...

1. The released RTL's synthesis and the patched RTL's synthesis are simulated on the same random
   values of every register output, macro output and input port; each register, macro and output
   port input whose value differs is a changed endpoint, and the cells of its cone in the new netlist
   are the change as synthesis would build it.
2. In release 2.0's final netlist, for each subchannel, the pass condition of the training and the
   bits of its latest arrival are found by their simulated values against the RTL's expressions, from
   the same register values. The change is then the pass net's loads moved to pass AND
   (latest >= 4), built from two-input gates of one spare cluster.
3. The final netlist with that change is simulated against the patched RTL's synthesis at every
   endpoint, and must agree at all of them; the released final netlist must differ at the changed
   endpoints.

DIR/map.tcl gives the ECO stage the nets, loads and gates of each subchannel; DIR/map.rpt is the report.
"""

import argparse
import gzip
import os
import random
import re
import sys
from collections import Counter, defaultdict

import numpy

LANES = 10
MIN_LATENCY = 4
MAX_LATENCY = 11
# Fill, decap and tap cells have no Liberty view and no logic.
PHYSICAL_ONLY = r'(DECAP|FILLER|FILLERx|TAPCELL)'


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
    return eval('lambda v, ONE, ZERO: ' + ' '.join(output))


# NETLIST
def normal(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return re.sub(r'\s+', '', net)


def read_netlist(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);', body, re.M):
        for name in [n.strip() for n in match.group(5).split(',')]:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = match.group(1)
            else:
                ports[name] = match.group(1)
    assigns = [(normal(m.group(1)), normal(m.group(2)))
               for m in re.finditer(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', body, re.M)]
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ('input', 'output', 'wire', 'inout', 'assign', 'module'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', connections, re.S):
            if not pin.group(2):
                continue
            if pin.group(2).startswith('{'):
                bits = [b.strip() for b in pin.group(2).strip('{}').split(',')]
                for index, net in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin.group(1), index)] = normal(net)
            else:
                pins[pin.group(1)] = normal(pin.group(2))
        instances[name.lstrip('\\')] = (master, pins)
    return ports, assigns, instances


def pin_direction(cell, pin):
    entry = cell['pins'].get(pin) or cell['pins'].get(re.sub(r'\[\d+\]$', '', pin))
    return entry[0] if entry else None


class Design:
    def __init__(self, path, library):
        self.ports, assigns, instances = read_netlist(path)
        self.instances = {n: i for n, i in instances.items()
                          if i[0] in library or not re.match(PHYSICAL_ONLY, i[0])}
        self.library = library
        self.alias = dict(assigns)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            if cell is None and re.match(PHYSICAL_ONLY, master):
                continue
            if cell is None:
                sys.exit('eco_map: no Liberty for cell %s (%s)' % (master, name))
            for pin, net in pins.items():
                direction = pin_direction(cell, pin)
                if direction is None:
                    sys.exit('eco_map: cell %s has no pin %s' % (master, pin))
                if direction == 'output':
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
            if self.library[self.instances[name][0]]['sequential']:
                return ('CELL', register_name(name), pin)
            return None
        if self.ports.get(net) == 'input':
            return ('PORT', net)
        return ('UNDRIVEN', net)

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if not cell['sequential']:
                continue
            for pin, net in pins.items():
                if pin_direction(cell, pin) != 'output' and pin not in ('CLK', 'clk', 'SE', 'SI'):
                    points[('CELL', register_name(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output' and not port.startswith('scan_out'):
                points[('PORT', port)] = port
        return points

    def register(self, prefix):
        """The instance whose name starts with the RTL register bit's name."""
        found = [n for n in self.instances if n.startswith(prefix + '$') or n == prefix]
        if len(found) != 1:
            sys.exit('eco_map: %d registers named %s' % (len(found), prefix))
        return found[0]


def register_name(name):
    return name


def simulate(design, seed_values, width, constants=None):
    mask = (1 << width) - 1
    values = {}
    functions = {}
    constants = constants or {}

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
                elif key[0] == 'PORT' and key[1] in constants:
                    values[current] = mask if constants[key[1]] else 0
                elif key[0] == 'CELL' and key[2] == 'QN':
                    values[current] = seed_values(key[:2] + ('Q',)) ^ mask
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
                    sys.exit('eco_map: %s pin %s has no function' % (master, pin))
                functions[key] = compile_function(expression, inputs)
            arguments = [values[design.resolve(pins[p])] if p in pins else 0 for p in inputs]
            values[current] = functions[key](arguments, mask, 0) & mask
            stack.pop()
        return values[net]

    return value


def cone(design, net):
    cells = set()
    nets = set()
    stack = [design.resolve(net)]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        if design.leaf_key(current) is not None:
            continue
        name, _ = design.driver[current]
        cells.add(name)
        master, pins = design.instances[name]
        for pin, pin_net in pins.items():
            if pin_direction(design.library[master], pin) == 'input':
                stack.append(design.resolve(pin_net))
    return cells, nets


# RTL EXPRESSIONS
def bits(value, width):
    raw = numpy.frombuffer(value.to_bytes((width + 7) // 8, 'little'), dtype=numpy.uint8)
    return numpy.unpackbits(raw, bitorder='little')[:width].astype(numpy.int64)


def packed(array):
    return int.from_bytes(numpy.packbits(array.astype(numpy.uint8), bitorder='little').tobytes(), 'little')


def training_terms(design, value, subchannel, width):
    """pass, latest and the new pass of one subchannel's deskew, from its registers' simulated values."""
    def q(prefix):
        pins = design.instances[design.register(prefix)][1]
        if 'QN' in pins:
            return 1 - bits(value(pins['QN']), width)
        return bits(value(pins['Q']), width)

    unit = 'g_subchannel[%d].u_deskew.' % subchannel
    count = sum(q(unit + 'count[%d]' % b) << b for b in range(6))
    since_last = sum(q(unit + 'since_last[%d]' % b) << b for b in range(4))
    seen = [q(unit + 'seen[%d]' % lane) for lane in range(LANES)]
    quiet = [q(unit + 'quiet[%d]' % lane) for lane in range(LANES)]
    valid = [q('g_lane[%d].u_eb_read.capture_valid' % (LANES * subchannel + lane)) for lane in range(LANES)]
    new_arrival = [valid[l] & (1 - seen[l]) & quiet[l] for l in range(LANES)]
    missing = sum(1 - (seen[l] | new_arrival[l]) for l in range(LANES))
    any_new = numpy.max(numpy.array(new_arrival), axis=0)
    excess = numpy.where(any_new == 1, 0, since_last)
    latest = (count - excess) % 64
    released = (missing <= 1) & (latest <= MAX_LATENCY)
    patched = released & (latest >= MIN_LATENCY)
    terms = {'pass': packed(released), 'pass_new': packed(patched)}
    for b in range(6):
        terms['latest[%d]' % b] = packed((latest >> b) & 1)
    for threshold in range(1, 64):
        terms['latest>=%d' % threshold] = packed(latest >= threshold)
    terms['missing<=1'] = packed(missing <= 1)
    return terms


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base-synth', required=True)
    parser.add_argument('--eco-synth', required=True)
    parser.add_argument('--base-final', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()
    width = arguments.patterns
    mask = (1 << width) - 1
    library = read_liberty(arguments.liberty)
    report = []

    def say(line):
        report.append(line)
        print(line)

    generator = random.Random(1)
    leaf_values = {}

    def seed_values(key):
        key = (key[0], re.sub(r'\$.*', '', key[1])) + tuple(key[2:])
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(width)
        return leaf_values[key]

    # CHANGE AS SYNTHESIS BUILDS IT
    base = Design(arguments.base_synth, library)
    new = Design(arguments.eco_synth, library)
    base_points = base.endpoints()
    new_points = new.endpoints()
    base_value = simulate(base, seed_values, width)
    new_value = simulate(new, seed_values, width)
    changed = [p for p in sorted(set(base_points) & set(new_points))
               if base_value(base_points[p]) != new_value(new_points[p])]
    only_base = set(base_points) - set(new_points)
    only_new = set(new_points) - set(base_points)
    say('synthesis: released %d cells, patched %d cells' % (len(base.instances), len(new.instances)))
    say('synthesis: %d endpoints compared, %d changed, %d only in the released netlist, %d only in the patched'
        % (len(set(base_points) & set(new_points)), len(changed), len(only_base), len(only_new)))
    new_cells = set()
    for point in changed:
        new_cells |= cone(new, new_points[point])[0]
    old_cells = set()
    for point in changed:
        old_cells |= cone(base, base_points[point])[0]
    say('synthesis: cones of the changed endpoints: %d cells patched, %d released' % (len(new_cells), len(old_cells)))
    for unit, number in sorted(Counter(re.sub(r'\.[^.]*$', '', p[1]) for p in changed).items()):
        say('synthesis: changed in %s: %d register inputs' % (unit, number))

    # RELEASED FINAL NETLIST
    final = Design(arguments.base_final, library)
    final_points = final.endpoints()
    final_value = simulate(final, seed_values, width)
    differ = [p for p in sorted(set(final_points) & set(base_points))
              if final_value(final_points[p]) != base_value(base_points[p])]
    say('final: %d cells, %d endpoints shared with the released synthesis, %d differ from it'
        % (len(final.instances), len(set(final_points) & set(base_points)), len(differ)))
    if differ:
        for point in differ[:10]:
            say('final: differs at %s' % ' '.join(point))
        sys.exit('eco_map: the released final netlist does not match its synthesis')

    # SEARCH
    plan = {}
    for subchannel in (0, 1):
        terms = training_terms(final, final_value, subchannel, width)
        unit = 'g_subchannel[%d].u_deskew.' % subchannel
        scope = set()
        for point in changed:
            if point[1].startswith(unit):
                scope |= cone(final, final_points[point])[1]
        found = defaultdict(list)
        for net in sorted(scope):
            if final.leaf_key(net) is not None:
                continue
            signature = final_value(net)
            for term, target in terms.items():
                if signature == target:
                    found[term].append((net, 1))
                elif signature == target ^ mask:
                    found[term].append((net, 0))
        for term in sorted(terms):
            say('final: subchannel %d %s: %s' % (subchannel, term,
                ', '.join('%s%s' % ('' if polarity else '~', net) for net, polarity in found[term]) or 'no net'))
        plan[subchannel] = (terms, found, scope)

    # CHANGE ON THE SPARE CELLS
    # A passing training has its latest arrival at 11 or below, so bits 4 and 5 are 0 wherever the
    # pass net is 1, and pass AND (latest >= 4) is pass AND (latest[2] OR latest[3]).
    # A change is taken only if it gives the patched synthesis at every endpoint that it reaches.
    changes = {}
    for subchannel in (0, 1):
        terms, found, scope = plan[subchannel]
        for candidate in lower_bound_gates(final, subchannel, found):
            reached = fanout_endpoints(final, final_points, candidate['net'])
            trial_value = simulate(apply_changes(final, {subchannel: candidate}), seed_values, width)
            unit = 'g_subchannel[%d].u_deskew.' % subchannel
            wanted = [p for p in changed if p[1].startswith(unit)]
            good = all(trial_value(final_points[p]) == new_value(new_points[p]) for p in reached | set(wanted)
                       if p in new_points)
            say('change: subchannel %d: %s: %s' % (subchannel, candidate['kind'],
                'gives the patched synthesis' if good else 'differs'))
            if good:
                changes[subchannel] = candidate
                break
        if subchannel not in changes:
            sys.exit('eco_map: no change found for subchannel %d' % subchannel)

    # CHECK BEFORE WIRING
    patched = apply_changes(final, changes)
    patched_value = simulate(patched, seed_values, width)
    mismatch = [p for p in sorted(set(final_points) & set(new_points))
                if patched_value(final_points[p]) != new_value(new_points[p])]
    released_mismatch = [p for p in changed if final_value(final_points[p]) != new_value(new_points[p])]
    say('check: the final netlist with the change against the patched synthesis: %d endpoints, %d differ'
        % (len(set(final_points) & set(new_points)), len(mismatch)))
    for point in mismatch[:10]:
        say('check: differs at %s' % ' '.join(point))
    say('check: the released final netlist against the patched synthesis: %d of the %d changed endpoints differ'
        % (len(released_mismatch), len(changed)))

    with open(os.path.join(arguments.out, 'map.tcl'), 'w') as out:
        out.write('# Generated by eco/eco_map.py from the released and patched syntheses and the released final\n')
        out.write('# netlist; do not edit. Per subchannel: the pass net, the gates {name master {pin net ...}} with the\n')
        out.write('# new nets that they drive, and the moved loads {cell pin net}.\n')
        out.write('set ::eco_changes {\n')
        for subchannel in (0, 1):
            change = changes[subchannel]
            out.write('  {%d {%s} {\n' % (subchannel, change['net']))
            for name, master, pins in change['gates']:
                out.write('    {%s %s {%s}}\n' % (name, master, ' '.join('%s {%s}' % item for item in pins)))
            out.write('  } {\n')
            moves = change.get('moves') or [(load, change['replacement']) for load in change['loads']]
            for (name, pin), net in moves:
                out.write('    {{%s} %s {%s}}\n' % (name, pin, net))
            out.write('  }}\n')
        out.write('}\n')
    with open(os.path.join(arguments.out, 'map.rpt'), 'w') as out:
        out.write('\n'.join(report) + '\n')
    if mismatch or not released_mismatch or len(changed) == 0:
        sys.exit('eco_map: the change does not give the patched RTL')


def lower_bound_gates(design, subchannel, found):
    """Changes on spare gates that turn the pass condition into pass AND (latest[2] OR latest[3]).

    A true pass net feeds OA21x2 (B), whose A1 and A2 take the two bits and whose x2 output drives
    the pass net's loads. An inverted pass net and NOR2 of the two bits feed a second NOR2, and an
    INVx2 drives the loads. Each gate of a change comes from one cluster.
    """
    candidates = found['pass']
    if not candidates:
        sys.exit('eco_map: subchannel %d has no pass net' % subchannel)
    names = {net for net, _ in candidates}
    roots = []
    for net, polarity in candidates:
        name = design.driver[net][0]
        master, pins = design.instances[name]
        inputs = {design.resolve(n) for p, n in pins.items() if pin_direction(design.library[master], p) == 'input'}
        if not inputs & names:
            roots.append((net, polarity))
    if len(roots) != 1:
        sys.exit('eco_map: subchannel %d has %d root pass nets' % (subchannel, len(roots)))
    root, root_polarity = roots[0]

    def latest_bit(bit):
        options = found['latest[%d]' % bit]
        positive = [net for net, polarity in options if polarity]
        if not positive:
            sys.exit('eco_map: subchannel %d has no true net of latest[%d]' % (subchannel, bit))
        return positive[0]

    bit2 = latest_bit(2)
    bit3 = latest_bit(3)
    prefix = 'eco_deskew%d_' % subchannel
    if root_polarity:
        # Two OA21x2 share the pass net's loads, so each drives about half of them.
        loads = sorted(design.loads[root])
        half = (len(loads) + 1) // 2
        gates = []
        moves = []
        for index, group in enumerate((loads[:half], loads[half:])):
            net = prefix + 'pass_%d' % index
            gates.append((net, 'OA21x2_ASAP7_75t_R', [('A1', bit2), ('A2', bit3), ('B', root), ('Y', net)]))
            moves += [(load, net) for load in group]
        return [{'kind': 'on the pass net %s' % root, 'net': root, 'replacement': None,
                 'gates': gates, 'loads': [load for load, _ in moves], 'moves': moves}]
    if root_polarity:
        replacement = prefix + 'pass'
        gates = [(replacement, 'OA21x2_ASAP7_75t_R', [('A1', bit2), ('A2', bit3), ('B', root), ('Y', replacement)])]
    else:
        below = prefix + 'below_min'
        passing = prefix + 'pass'
        replacement = prefix + 'fail'
        gates = [(below, 'NOR2x1_ASAP7_75t_R', [('A', bit2), ('B', bit3), ('Y', below)]),
                 (passing, 'NOR2x1_ASAP7_75t_R', [('A', root), ('B', below), ('Y', passing)]),
                 (replacement, 'INVx2_ASAP7_75t_R', [('A', passing), ('Y', replacement)])]
    return [{'kind': 'on the pass net %s' % root, 'net': root, 'replacement': replacement,
             'gates': gates, 'loads': list(design.loads[root])}]


def fanout_endpoints(design, points, net):
    """The endpoints whose cones hold the net."""
    by_net = defaultdict(list)
    for point, point_net in points.items():
        by_net[design.resolve(point_net)].append(point)
    reached = set()
    seen = set()
    stack = [design.resolve(net)]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        reached.update(by_net.get(current, []))
        for name, pin in design.loads.get(current, []):
            master, pins = design.instances[name]
            if design.library[master]['sequential']:
                continue
            for out_pin, out_net in pins.items():
                if pin_direction(design.library[master], out_pin) == 'output':
                    stack.append(design.resolve(out_net))
    return reached


def apply_changes(design, changes):
    """A copy of the design with each change's gates added and the root net's loads moved."""
    patched = Design.__new__(Design)
    patched.ports = design.ports
    patched.library = design.library
    patched.alias = design.alias
    patched.instances = dict(design.instances)
    for change in changes.values():
        moves = change.get('moves') or [(load, change['replacement']) for load in change['loads']]
        for (name, pin), net in moves:
            master, pins = patched.instances[name]
            pins = dict(pins)
            pins[pin] = net
            patched.instances[name] = (master, pins)
        for name, master, pins in change['gates']:
            patched.instances[name] = (master, dict(pins))
    patched.index()
    return patched


if __name__ == '__main__':
    main()
