#!/usr/bin/env python3
import argparse
import json
import re
import sys

PORTS = 4
CONE_DEPTH = 8       # gates from a register to the net sought
SUPPORT_LIMIT = 20   # registers in a cone before it is given up


class MapError(Exception):
    pass


# LIBERTY

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = {'inputs': [], 'outputs': {}, 'sequential': False, 'reset': None}
            cells[match.group(1)] = cell
            pin = None
            continue
        if cell is None:
            continue
        if re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
            cell['sequential'] = True
        match = re.match(r'\s*(clear|preset)\s*:', line)
        if match:
            level = 0 if match.group(1) == 'clear' else 1
            cell['reset'] = level if cell['reset'] in (None, level) else 'both'
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            if match.group(1) == 'output':
                cell['outputs'].setdefault(pin, None)
            elif match.group(1) == 'input':
                cell['inputs'].append(pin)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin in cell['outputs']:
            cell['outputs'][pin] = match.group(1)
    if not cells:
        raise MapError(f'{path}: no cells read')
    return cells


def compile_function(text):
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return compile(expression.strip(), text, 'eval')


# NETLIST

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, scalar pins only."""
    text = re.sub(r'/\*.*?\*/|//[^\n]*', '', open(path).read(), flags=re.S)
    instances = {}
    pin_pattern = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s*|[^(){}]*?|\{[^}]*\})\s*\)')
    for statement in text.split(';'):
        match = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if not match or match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {}
        for pin, content in pin_pattern.findall(match.group(3)):
            if content.strip() and not content.startswith('{'):
                pins[pin] = net_name(content)
        instances[net_name(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise MapError(f'{path}: no instances read')
    return instances


class Design:
    def __init__(self, instances, cells, limit=SUPPORT_LIMIT):
        self.instances = instances
        self.cells = cells
        self.limit = limit
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell and pin in cell['outputs']:
                    self.driver[net] = (name, pin)
                elif cell and pin in cell['inputs']:
                    self.loads.setdefault(net, []).append((name, pin))
        self.supports = {}

    def gate(self, net):
        """The combinational cell that drives net, or None for a register, macro or port."""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        cell = self.cells[self.instances[name][0]]
        return None if cell['sequential'] or cell['outputs'][pin] is None else name

    def support(self, net):
        """Source nets of net's fan-in cone, or None past the design's limit."""
        if net in self.supports:
            return self.supports[net]
        self.supports[net] = None
        name = self.gate(net)
        if name is None:
            found = frozenset([net])
        else:
            found = set()
            master, pins = self.instances[name]
            for pin in self.cells[master]['inputs']:
                below = self.support(pins[pin]) if pins.get(pin) else None
                if below is None:
                    found = None
                    break
                found |= below
                if len(found) > self.limit:
                    found = None
                    break
            found = frozenset(found) if found is not None else None
        self.supports[net] = found
        return found

    def cone(self, net):
        """Gates of net's fan-in cone down to its sources."""
        gates = set()
        stack = [net]
        while stack:
            name = self.gate(stack.pop())
            if name is None or name in gates:
                continue
            gates.add(name)
            stack.extend(self.instances[name][1].values())
        return gates

    def forward(self, net, depth):
        """Output nets of the gates within depth of net, net included."""
        found = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for source in frontier:
                for name, _pin in self.loads.get(source, []):
                    master, pins = self.instances[name]
                    cell = self.cells[master]
                    if cell['sequential']:
                        continue
                    for pin in cell['outputs']:
                        if pins.get(pin) and pins[pin] not in found:
                            found.add(pins[pin])
                            following.append(pins[pin])
            frontier = following
        return found

    def evaluate(self, net, values, compiled):
        if net in values:
            return values[net]
        name = self.gate(net)
        if name is None:
            raise MapError(f'net {net} is outside the cone being evaluated')
        master, pins = self.instances[name]
        cell = self.cells[master]
        arguments = {pin: self.evaluate(pins[pin], values, compiled) for pin in cell['inputs']}
        pin = self.driver[net][1]
        key = (master, pin)
        if key not in compiled:
            compiled[key] = compile_function(cell['outputs'][pin])
        values[net] = eval(compiled[key], {}, arguments) & values['mask']
        return values[net]


# REGISTERS
# A register's reset value is in its name ($_DFF_PP1_, $_DFFE_PP1P_: reset
# to 1). A flop whose cell resets the other way holds the complement, which
# the synthesis does for every reset-to-1 register because the library has
# no set-only scan flop.

def find_register(design, name):
    prefix = name + '$'
    matches = [instance for instance in design.instances if instance.startswith(prefix)]
    if len(matches) != 1:
        raise MapError(f'register {name}: {len(matches)} flops in the netlist, one expected')
    instance = matches[0]
    master, pins = design.instances[instance]
    match = re.search(r'\$_S?DFFE?_[PN][PN]([01])', instance)
    reset = design.cells[master]['reset']
    if not match or reset not in (0, 1):
        raise MapError(f'register {name}: no reset value to tell the polarity of {instance} ({master})')
    if 'Q' not in pins:
        raise MapError(f'register {name}: {instance} has no Q net')
    return pins['Q'], int(match.group(1)) != reset


class Registers:
    """Register values as bit patterns over every combination of the cone's sources."""

    def __init__(self, design, names):
        self.nets = {}
        self.inverted = {}
        for name in names:
            self.nets[name], self.inverted[name] = find_register(design, name)
        self.order = sorted(self.nets.values())
        size = 1 << len(self.order)
        self.mask = (1 << size) - 1
        self.patterns = {}
        for index, net in enumerate(self.order):
            run = 1 << index
            block = ('0' * run + '1' * run) * (size // (2 * run))
            self.patterns[net] = int(block[::-1], 2)

    def value(self, name):
        pattern = self.patterns[self.nets[name]]
        return pattern ^ self.mask if self.inverted[name] else pattern


def not_equal(left, right):
    difference = 0
    for a, b in zip(left, right):
        difference |= a ^ b
    return difference


def request_function(port):
    reader = f'u_kbuf_reader{port}'
    sync = [f'{reader}.g_wr_sync[{bit}].u_sync.q' for bit in range(6)]
    fetch = [f'{reader}.fetch_gray_q[{bit}]' for bit in range(6)]
    names = [f'u_key_fetch.restart_key[{port}]', f'{reader}.ready_q'] + sync + fetch

    def function(registers):
        key_avail = registers.value(f'{reader}.ready_q') & not_equal(
            [registers.value(name) for name in sync], [registers.value(name) for name in fetch])
        return key_avail & ~registers.value(names[0]) & registers.mask

    return names, names[0], function


def marked_function(port):
    reader = f'u_kbuf_reader{port}'
    fetch = [f'{reader}.fetch_gray_q[{bit}]' for bit in range(6)]
    mark = [f'{reader}.mark_gray[{bit}]' for bit in range(6)]
    names = [f'{reader}.pending', f'{reader}.armed'] + fetch + mark

    def function(registers):
        equal = ~not_equal([registers.value(name) for name in fetch],
                           [registers.value(name) for name in mark]) & registers.mask
        return (registers.value(f'{reader}.armed') & equal) | registers.value(names[0])

    return names, names[0], function


def urgent_function(port):
    reader = f'u_kbuf_reader{port}'
    sync = [f'{reader}.g_wr_sync[{bit}].u_sync.q' for bit in range(6)]
    fetch = [f'{reader}.fetch_gray_q[{bit}]' for bit in range(6)]
    names = [f'u_key_fetch.eligible[{port}]', f'{reader}.ready_q'] + sync + fetch

    def function(registers):
        key_avail = registers.value(f'{reader}.ready_q') & not_equal(
            [registers.value(name) for name in sync], [registers.value(name) for name in fetch])
        return key_avail & registers.value(names[0]) & registers.mask

    return names, names[0], function


def eligible_function(port):
    names = [f'u_key_fetch.eligible[{port}]']

    def function(registers):
        return registers.value(names[0])

    return names, names[0], function


# THE CHANGES
# Each gates a net of key_fetch with the reader's mark: request leaves out
# a marked port (design review RM-4), and urgent needs the mark as it is
# now, not only as eligible registered it (ME-1). eligible feeds nothing
# but urgent in the RTL, so ME-1 gates the register's output, which reaches
# every gate that synthesis formed urgent in. "term" is what the new net
# leaves out, so new = old & ~term. derive names the function that the new
# synthesis must form where it differs from the edit's own.

CHANGES = [
    {'label': 'request', 'function': request_function, 'term_is_marked': True, 'net': 'rm4_request',
     'rule': 'request & ~marked', 'order': 1},
    {'label': 'eligible', 'function': eligible_function, 'term_is_marked': False, 'net': 'me1_eligible',
     'rule': 'eligible & marked', 'order': 0, 'derive': (urgent_function, 'urgent & marked')},
]


# NET IDENTIFICATION
# Candidates are the nets within CONE_DEPTH gates of the start register
# whose fan-in cone stops at exactly the expression's registers. Each is
# evaluated on every combination of those registers, so a match holds for
# the whole cone, not for a sample. A net fed by a buffer or inverter from
# another match is a copy of it, and follows when its driver's loads move.

def identify(design, label, port, definition):
    names, start, function = definition(port)
    registers = Registers(design, names)
    start_net = registers.nets[start]
    sources = frozenset(registers.nets.values())
    expected = function(registers)
    compiled = {}
    matches = {}
    for net in sorted(design.forward(start_net, CONE_DEPTH)):
        if design.support(net) != sources:
            continue
        values = dict(registers.patterns, mask=registers.mask)
        got = design.evaluate(net, values, compiled)
        if got == expected:
            matches[net] = False
        elif got == expected ^ registers.mask:
            matches[net] = True
    if not matches:
        raise MapError(f'{label}[{port}]: no net within {CONE_DEPTH} gates of {start} carries it '
                       f'or its complement')

    def copied(net):
        name = design.gate(net)
        if name is None:
            return False
        inputs = design.cells[design.instances[name][0]]['inputs']
        return len(inputs) == 1 and design.instances[name][1].get(inputs[0]) in matches

    roots = sorted(net for net in matches if not copied(net))
    return {
        'label': label, 'port': port, 'root': roots[0], 'roots': roots, 'matches': matches,
        'start_net': start_net, 'sources': sources,
        'cone': len(design.cone(roots[0])), 'inputs': len(sources), 'checked': 1 << len(sources),
    }


# The loads of request[p] move off one net, so request[p] must be formed
# there alone. Nets near the register that read all of its registers
# without passing through that net are listed for review, because a gate
# there could form request[p] inside a larger function.

def single_source(design, item):
    if len(item['roots']) != 1:
        raise MapError(f'{item["label"]}[{item["port"]}]: formed at {len(item["roots"])} places '
                       f'({", ".join(item["roots"])}), so no single net can be cut')
    behind = design.forward(item['root'], 2 * CONE_DEPTH)
    others = []
    for net in sorted(design.forward(item['start_net'], CONE_DEPTH)):
        support = design.support(net)
        if support is not None and item['sources'] <= support and net not in behind:
            others.append(net)
    item['others'] = others


# PLACEMENT

def read_lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
        match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def_components(path, sizes):
    """{instance: (master, status, (x, y) centre in um)}"""
    units = 1000.0
    components = {}
    inside = False
    pattern = re.compile(r'\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
    for line in open(path):
        match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            units = float(match.group(1))
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        match = pattern.match(line) if inside else None
        if not match:
            continue
        name, master, status, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        centre = (int(x) / units + width / 2, int(y) / units + height / 2)
        components[name.replace('\\', '')] = (master, status, centre)
    if not components:
        raise MapError(f'{path}: no placed components read')
    return components


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# SPARE CELLS
# A spare is free when it is FIXED in the DEF, its output is open in the
# netlist and each input sits on one of its cluster's tie nets.

SPARE_NAME = re.compile(r'spare_(\w+)_(inv|nand2|nor2)_\d+$')
TIE_NET = re.compile(r'spare_\w+_(low|high)_\d+$')


def free_spares(design, components):
    spares = {'inv': [], 'nand2': [], 'nor2': []}
    for name, (master, status, _centre) in components.items():
        match = SPARE_NAME.match(name)
        if not match or status != 'FIXED' or name not in design.instances:
            continue
        kind = match.group(2)
        if not re.fullmatch(rf'sg13g2_{kind}_\d+', master) or design.instances[name][0] != master:
            continue
        cell = design.cells[master]
        pins = design.instances[name][1]
        if any(pins.get(pin) for pin in cell['outputs']):
            continue
        if not all(TIE_NET.match(pins.get(pin, '')) for pin in cell['inputs']):
            continue
        spares[kind].append(name)
    for kind, names in spares.items():
        if not names:
            raise MapError(f'no free spare {kind} cell (spare_<cluster>_{kind}_<n>, FIXED, output open, '
                           f'inputs on spare tie nets) in the layout')
    return spares


# PLANS
# Keyed by the senses of the request and marked nets (True: the net holds
# the complement). The new net keeps the old request net's sense, so every
# load still reads the polarity it expects. Each step is (kind, pin
# sources, output): R and M are the nets found, "inner" the net between
# the two spares, "new" the net the loads move to.

PLANS = {
    (False, True): [('nand2', {'A': 'R', 'B': 'M'}, 'inner'), ('inv', {'A': 'inner'}, 'new')],
    (False, False): [('inv', {'A': 'R'}, 'inner'), ('nor2', {'A': 'inner', 'B': 'M'}, 'new')],
    (True, True): [('inv', {'A': 'R'}, 'inner'), ('nand2', {'A': 'inner', 'B': 'M'}, 'new')],
    (True, False): [('nor2', {'A': 'R', 'B': 'M'}, 'inner'), ('inv', {'A': 'inner'}, 'new')],
}


GATES = {
    'inv': lambda inputs, mask: ~inputs['A'] & mask,
    'nand2': lambda inputs, mask: ~(inputs['A'] & inputs['B']) & mask,
    'nor2': lambda inputs, mask: ~(inputs['A'] | inputs['B']) & mask,
}


# The chosen plan is evaluated on the nets found, over every combination of
# the registers of both cones, against the change's expression in the old
# net's sense.

def check_plan(design, port, change, old_net, marked_net, plan):
    old_names, _start, old = change['function'](port)
    marked_names, _start, marked = marked_function(port)
    registers = Registers(design, sorted(set(old_names) | set(marked_names)))
    values = dict(registers.patterns, mask=registers.mask)
    nets = {'R': design.evaluate(old_net, values, {}), 'M': design.evaluate(marked_net, values, {})}
    for kind, sources, output in plan:
        nets[output] = GATES[kind]({pin: nets[source] for pin, source in sources.items()}, registers.mask)
    mark = marked(registers)
    expected = old(registers) & (~mark if change['term_is_marked'] else mark) & registers.mask
    if nets['new'] not in (expected, expected ^ registers.mask):
        raise MapError(f'{change["label"]}[{port}]: the spare plan does not give {change["rule"]}')
    if (nets['R'] != old(registers)) != (nets['new'] != expected):
        raise MapError(f'{change["label"]}[{port}]: the spare plan inverts the loads of {old_net}')
    return len(registers.order)


def functional_loads(design, net):
    """Loads of net but for scan pins, which stay on the register's output."""
    return [(name, pin) for name, pin in design.loads.get(net, []) if pin not in ('SCD', 'SCE')]


def driver_centre(design, components, net):
    name = design.driver[net][0]
    if name not in components:
        raise MapError(f'driver {name} of {net} is not placed in the DEF')
    return name, components[name][2]


def choose(design, components, spares, used, change, request, marked):
    """Cheapest spare pair by the summed Manhattan length of every new connection.

    Ports take their spares in turn, each from those the ports before it left.
    """
    request_net = request['root']
    request_loads = functional_loads(design, request_net)
    if not request_loads:
        raise MapError(f'{change["label"]}[{request["port"]}]: net {request_net} has no loads to move')
    request_driver = driver_centre(design, components, request_net)
    load_places = [components[name][2] for name, _pin in request_loads]
    best = None
    for marked_net, marked_inverted in sorted(marked['matches'].items()):
        marked_driver = driver_centre(design, components, marked_net)
        term_inverted = marked_inverted if change['term_is_marked'] else not marked_inverted
        plan = PLANS[(request['matches'][request_net], term_inverted)]
        first = [name for name in spares[plan[0][0]] if name not in used]
        second = [name for name in spares[plan[1][0]] if name not in used]
        for one in first:
            for two in second:
                if one == two:
                    continue
                at = {one: components[one][2], two: components[two][2]}
                cells = [one, two]
                cost = distance(at[one], at[two])
                for (_kind, sources, _output), name in zip(plan, cells):
                    for source in sources.values():
                        if source == 'R':
                            cost += distance(at[name], request_driver[1])
                        elif source == 'M':
                            cost += distance(at[name], marked_driver[1])
                cost += sum(distance(at[two], place) for place in load_places)
                if best is None or cost < best[0]:
                    best = (cost, plan, cells, marked_net, marked_driver)
    if best is None:
        raise MapError(f'{change["label"]}[{request["port"]}]: not enough free spare cells left')
    cost, plan, cells, marked_net, marked_driver = best
    used.update(cells)
    checked = check_plan(design, request['port'], change, request_net, marked_net, plan)
    return {
        'checked': checked, 'cost': cost, 'plan': plan, 'cells': cells, 'request_driver': request_driver,
        'marked_net': marked_net, 'marked_inverted': marked['matches'][marked_net],
        'marked_driver': marked_driver, 'loads': request_loads,
    }


# THE CHANGE IN THE NEW SYNTHESIS
# The resynthesized RTL must form each change's expression, with the
# functions of the layout's nets, as one net in the fan-out of its start
# register. Its function is checked on every combination of the
# registers of both cones, so the edits below make what synthesis made of
# the RTL change, and the equivalence check then proves the whole netlist.

def derive(design, port, change):
    function, rule = change.get('derive', (change['function'], change['rule']))
    change = dict(change, rule=rule)
    old_names, start, old = function(port)
    marked_names, _start, marked = marked_function(port)
    registers = Registers(design, sorted(set(old_names) | set(marked_names)))
    mark = marked(registers)
    expected = old(registers) & (~mark if change['term_is_marked'] else mark) & registers.mask
    sources = frozenset(registers.nets.values())
    compiled = {}
    found = []
    for net in sorted(design.forward(registers.nets[start], CONE_DEPTH)):
        if design.support(net) != sources:
            continue
        got = design.evaluate(net, dict(registers.patterns, mask=registers.mask), compiled)
        if got in (expected, expected ^ registers.mask):
            found.append(net)
    if not found:
        raise MapError(f'{change["label"]}[{port}]: the new synthesis forms no net {change["rule"]} within '
                       f'{CONE_DEPTH} gates of {start}')
    return {'nets': found, 'checked': len(registers.order), 'rule': rule}


# EDITS
# Pin moves for the ECO stage, each with the net that the pin must be on
# before it, and the routing of every net that changes. The old request
# net keeps its wires from its driver, cut off at the loads that leave it,
# and the marked net keeps all of its wires, so both only join the spare
# input at the nearest point of their wires. The new nets are routed from
# nothing, and so are the tie nets that lose a pin (design review SR-3).

def edits(design, components, found, mapping, changes):
    moves = []
    routes = []
    for port in range(PORTS):
        for change in changes:
            label = change['label']
            choice = mapping[label][port]
            old_net = found[label][port]['root']
            new_net = f'{change["net"]}_{port}'
            inner_net = f'{change["net"]}_{port}_inner'
            nets = {'R': old_net, 'M': choice['marked_net'], 'inner': inner_net, 'new': new_net}
            ties = []
            for (_kind, sources, output), name in zip(choice['plan'], choice['cells']):
                for pin, source in sources.items():
                    tie = design.instances[name][1][pin]
                    ties.append(tie)
                    moves.append([name, pin, tie, nets[source]])
                moves.append([name, 'Y', '', nets[output]])
            for load, pin in choice['loads']:
                moves.append([load, pin, old_net, new_net])
            routes += [
                {'net': old_net, 'mode': 'keep', 'port': port},
                {'net': choice['marked_net'], 'mode': 'keep', 'port': port},
                {'net': new_net, 'mode': 'fresh', 'port': port},
                {'net': inner_net, 'mode': 'fresh', 'port': port},
            ]
            routes += [{'net': tie, 'mode': 'fresh', 'port': port} for tie in ties]
    unique = []
    for route in routes:
        if route['net'] not in [item['net'] for item in unique]:
            unique.append(route)
    return moves, unique


def write_tcl(path, moves, routes, label):
    with open(path, 'w') as handle:
        handle.write(f'# Written by flow/spare_map.py from {label}\n')
        handle.write('set eco_metal_moves {\n')
        for inst, pin, old, new in moves:
            handle.write(f'  {{{inst} {pin} {{{old}}} {new}}}\n')
        handle.write('}\n')
        handle.write('set eco_metal_routes {\n')
        for route in routes:
            handle.write('  {' + ' '.join(f'{key} {{{" ".join(value) if isinstance(value, list) else value}}}'
                                           for key, value in route.items()) + '}\n')
        handle.write('}\n')


# REPORT

def sense(inverted):
    return 'complement' if inverted else 'true'


def report(design, components, found, mapping, paths, changes):
    lines = [
        'Spare map of ' + ', '.join(f'{change["label"]} = {change["rule"]}' for change in changes) + ' in key_fetch',
        f'layout {paths.def_file}',
        f'netlist {paths.netlist}',
        '',
        'NETS',
        'Found structurally: forward from the named register through at most '
        f'{CONE_DEPTH} gates, each net\'s fan-in cone ending at exactly the',
        'registers of the expression, and its function checked on every combination '
        'of them (no random vectors).',
        '',
        f'{"port":<5} {"signal":<8} {"net":<12} {"sense":<11} {"driver":<22} {"cone":>5} {"inputs":>6} {"checked":>8}  copies',
    ]
    for port in range(PORTS):
        items = [(found[change['label']][port], found[change['label']][port]['root']) for change in changes]
        items.append((found['marked'][port], mapping[changes[0]['label']][port]['marked_net']))
        for item, net in items:
            name = design.driver[net][0]
            master = design.instances[name][0].replace('sg13g2_', '')
            copies = [f'{"~" if inverted else ""}{other}' for other, inverted in sorted(item['matches'].items())
                      if other != net]
            lines.append(f'{port:<5} {item["label"]:<8} {net:<12} {sense(item["matches"][net]):<11} '
                         f'{name + " (" + master + ")":<22} {item["cone"]:>5} {item["inputs"]:>6} '
                         f'{item["checked"]:>8}  {", ".join(copies) or "-"}')
    lines.append('')
    for port in range(PORTS):
        for change in changes:
            item = found[change['label']][port]
            lines.append(f'port {port}: other nets within {CONE_DEPTH} gates of the start of {change["label"]}[{port}] '
                         f'that read every register of it and do not pass through {item["root"]}: '
                         f'{", ".join(item["others"]) or "none"}')
    lines += ['', 'SPARE CELLS']
    total_edits = 0
    total_cells = 0
    for port in range(PORTS):
        for change in changes:
            label = change['label']
            item = found[label][port]
            choice = mapping[label][port]
            old_net = item['root']
            new_net = f'{change["net"]}_{port}'
            inner_net = f'{change["net"]}_{port}_inner'
            nets = {'R': old_net, 'M': choice['marked_net'], 'inner': inner_net, 'new': new_net}
            kinds = ' + '.join(step[0].upper() for step in choice['plan'])
            lines.append('')
            lines.append(f'port {port}: {label} {old_net} ({sense(item["matches"][old_net])}), '
                         f'marked {choice["marked_net"]} ({sense(choice["marked_inverted"])}), {kinds}, '
                         f'{choice["cost"]:.0f} um of new connections')
            spare_inputs = 0
            at = {name: components[name][2] for name in choice['cells']}
            for (_kind, sources, output), name in zip(choice['plan'], choice['cells']):
                master = components[name][0]
                lines.append(f'  {name} ({master}) at ({at[name][0]:.1f}, {at[name][1]:.1f}) um')
                for pin, source in sources.items():
                    tie = design.instances[name][1][pin]
                    if source == 'R':
                        where = f'{distance(at[name], choice["request_driver"][1]):.0f} um from {choice["request_driver"][0]}'
                    elif source == 'M':
                        where = f'{distance(at[name], choice["marked_driver"][1]):.0f} um from {choice["marked_driver"][0]}'
                    else:
                        other = choice['cells'][0]
                        where = f'{distance(at[name], at[other]):.0f} um from {other}'
                    lines.append(f'    {pin} <- {nets[source]}, {where}, leaves {tie}')
                    spare_inputs += 1
                if output == 'new':
                    reach = [distance(at[name], components[load][2]) for load, _pin in choice['loads']]
                    lines.append(f'    Y -> {new_net}, {len(reach)} loads at {min(reach):.0f} to {max(reach):.0f} um')
                else:
                    lines.append(f'    Y -> {inner_net}')
            lines.append(f'  loads cut from {old_net} and moved to {new_net}:')
            for load, pin in choice['loads']:
                master = design.instances[load][0].replace('sg13g2_', '')
                lines.append(f'    {load}/{pin} ({master}), '
                             f'{distance(at[choice["cells"][1]], components[load][2]):.0f} um from {choice["cells"][1]}')
            lines.append(f'  the new net is {change["rule"]} in the old net\'s sense on all 2^{choice["checked"]} '
                         f'values of both cones\' registers')
            edits = spare_inputs + 2 + len(choice['loads']) + 2
            lines.append(f'  net edits: {edits} ({spare_inputs} spare inputs off their tie nets, 2 spare outputs '
                         f'connected, {len(choice["loads"])} load pins moved, 2 nets created)')
            total_edits += edits
            total_cells += len(choice['cells'])
    lines += [
        '',
        f'Total: {total_cells} spare cells, {total_edits} net edits. No cell is added, moved or resized: '
        'every spare used is FIXED',
        'in place and keeps its master, so only metal and via layers change.',
        '',
        'Not checked here: the equivalence of a netlist with these edits to the RTL, the timing of the',
        'new connections, and gates with cones over '
        f'{SUPPORT_LIMIT} registers that could form a changed net inside a larger function.',
    ]
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Map RM-4 onto spare cells')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--out')
    parser.add_argument('--synth', help='the resynthesized netlist that must form the change')
    parser.add_argument('--tcl', help='the pin moves and routes for the ECO stage')
    parser.add_argument('--changes', nargs='+', default=['request'], help='request (RM-4), urgent (ME-1)')
    paths = parser.parse_args()
    sys.setrecursionlimit(20000)

    try:
        cells = read_liberty(paths.liberty)
        design = Design(read_netlist(paths.netlist), cells)
        components = read_def_components(paths.def_file, read_lef_sizes(paths.lef))

        selected = [change for change in CHANGES if change['label'] in paths.changes]
        if len(selected) != len(paths.changes):
            raise MapError(f'unknown change in {paths.changes}')
        found = {change['label']: [] for change in selected}
        found['marked'] = []
        for port in range(PORTS):
            for change in selected:
                found[change['label']].append(identify(design, change['label'], port, change['function']))
                single_source(design, found[change['label']][port])
            found['marked'].append(identify(design, 'marked', port, marked_function))

        spares = free_spares(design, components)
        used = set()
        # The changes that sit on the tighter paths take their spares first:
        # urgent leads to the restart arbiter and the fetch, request only to
        # the round robin.
        mapping = {change['label']: [] for change in selected}
        for change in sorted(selected, key=lambda change: change['order']):
            for port in range(PORTS):
                mapping[change['label']].append(choose(design, components, spares, used, change,
                                                       found[change['label']][port], found['marked'][port]))
        text = report(design, components, found, mapping, paths, selected)
        if paths.synth:
            synth = Design(read_netlist(paths.synth), cells, limit=2 * SUPPORT_LIMIT)
            lines = ['', 'THE CHANGE IN THE NEW SYNTHESIS', f'netlist {paths.synth}']
            for port in range(PORTS):
                for change in selected:
                    derived = derive(synth, port, change)
                    lines.append(f'port {port}: {derived["rule"]} is net {", ".join(derived["nets"])}, '
                                 f'checked on all 2^{derived["checked"]} values of its registers')
            text += '\n' + '\n'.join(lines)
        if paths.tcl:
            moves, routes = edits(design, components, found, mapping, selected)
            write_tcl(paths.tcl, moves, routes, paths.def_file)
            text += (f'\n\nEDITS\n{len(moves)} pin moves and {len(routes)} nets routed, '
                     f'written to {paths.tcl}')
    except (MapError, OSError) as error:
        print(f'spare_map: {error}', file=sys.stderr)
        return 1

    print(text)
    if paths.out:
        with open(paths.out, 'w') as handle:
            handle.write(text + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
