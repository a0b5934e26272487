#!/usr/bin/env python3
"""Functional ECO between a routed netlist and a new synthesized netlist.

Every net of both netlists gets a signature by random simulation from the
same values on registers, ports and macro outputs. A pin of a register,
macro or port whose new signature differs from its routed one is rewired to
the new function, built from new gates wherever no routed net already
carries it. Logic of the routed netlist that then drives nothing is
removed. The result is a script of database edits for the layout tool.
"""

import argparse
import collections
import fnmatch
import random
import re
import sys

WIDTH = 8192
RARE = 192     # a value with fewer ones or zeros than this is not trusted to match
MASK = (1 << WIDTH) - 1

# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = {'outputs': {}, 'inputs': set(), 'sequential': False}
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(?:ff|latch|statetable|clock_gating_integrated_cell)\b', line)
            if match:
                cells[cell]['sequential'] = True
            if re.match(r'\s*clock_gating_integrated_cell\b', line):
                cells[cell]['gate'] = True
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                if match.group(1) == 'output':
                    cells[cell]['outputs'].setdefault(pin, None)
                else:
                    cells[cell]['inputs'].add(pin)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin and pin in cells[cell]['outputs']:
                cells[cell]['outputs'][pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    code = compile(expression.strip(), text, 'eval')
    return names, code


# NETLISTS

def split_names(text):
    """Nets of a connection, escaped names kept whole."""
    names = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace() or char == ',':
            position += 1
        elif char == '\\':
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            names.append(text[position + 1:end])
            position = end
        else:
            end = position
            while end < len(text) and not text[end].isspace() and text[end] != ',':
                end += 1
            names.append(text[position:end])
            position = end
    return names


def parse_pins(text):
    pins = {}
    position = 0
    while True:
        match = re.compile(r'\.(\w+)\s*\(').search(text, position)
        if not match:
            return pins
        depth = 1
        end = match.end()
        while depth:
            if text[end] == '\\':
                while not text[end].isspace():
                    end += 1
            elif text[end] == '(':
                depth += 1
            elif text[end] == ')':
                depth -= 1
            end += 1
        content = text[match.end():end - 1].strip()
        position = end
        if not content:
            continue
        if content.startswith('{'):
            nets = split_names(content[1:-1])
            width = len(nets)
            for index, net in enumerate(nets):
                pins[f'{match.group(1)}[{width - 1 - index}]'] = net
        else:
            if "'" in content:
                raise ValueError('constant connection not handled: ' + content)
            pins[match.group(1)] = split_names(content)[0]

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.inputs = []
        self.outputs = []
        self.insts = {}
        body = text[text.index(');') + 2:]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('endmodule'):
                continue
            match = re.match(r'(input|output|wire|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$',
                             statement, re.S)
            if match:
                names = [name.strip().lstrip('\\') for name in match.group(5).split(',')]
                bits = []
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = -1 if high >= low else 1
                        bits += [f'{name}[{i}]' for i in range(high, low + step, step)]
                    else:
                        bits.append(name)
                if match.group(1) == 'input':
                    self.inputs += bits
                elif match.group(1) == 'output':
                    self.outputs += bits
                continue
            if statement.startswith('assign'):
                raise ValueError('assign statements are not handled: ' + statement[:120])
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise ValueError('unparsed statement: ' + statement[:200])
            self.insts[match.group(2).lstrip('\\')] = (match.group(1), parse_pins(match.group(3)))

    def index(self, library):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ('port', port)
        for name, (cell, pins) in self.insts.items():
            outputs = library[cell]['outputs'] if cell in library else {}
            for pin, net in pins.items():
                if pin.split('[')[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def db_name(name):
    """A new instance's name as the database keeps the release's: brackets escaped."""
    return name.replace('[', '\\[').replace(']', '\\]')


def is_output(library, cell, pin):
    return cell in library and pin.split('[')[0] in library[cell]['outputs']


def register_key(name):
    return name.split('$')[0]


def is_logic(library, cell):
    info = library.get(cell)
    if info is None or info['sequential'] or cell.startswith('RM_'):
        return False
    outputs = info['outputs']
    return bool(outputs) and all(function not in (None, '0', '1') for function in outputs.values())


def is_tie(library, cell):
    info = library.get(cell)
    return info is not None and any(function in ('0', '1') for function in info['outputs'].values())


SALT = ['']


def anchor_value(key):
    return random.Random(SALT[0] + repr(key)).getrandbits(WIDTH)


def rare(value):
    ones = bin(value).count('1')
    return ones < RARE or ones > WIDTH - RARE


def simulate(netlist, library, functions):
    value = {}
    for port in netlist.inputs:
        value[port] = anchor_value(('port', port))
    order = []
    state = {}

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in value or state.get(current) == 2:
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                value[current] = 0
                continue
            name, pin = driver
            cell, pins = netlist.insts[name]
            if not is_logic(library, cell):
                if is_tie(library, cell):
                    value[current] = MASK if library[cell]['outputs'][pin] == '1' else 0
                else:
                    key = register_key(name) if not cell.startswith('RM_') else name
                    value[current] = anchor_value(('inst', key, pin))
                continue
            if done:
                names, code = functions[(cell, pin)]
                scope = {input_pin: value[pins[input_pin]] for input_pin in names}
                value[current] = eval(code, {}, scope) & MASK
                state[current] = 2
                continue
            if state.get(current) == 1:
                raise ValueError('combinational loop at ' + current)
            state[current] = 1
            stack.append((current, True))
            names, _ = functions[(cell, pin)]
            for input_pin in names:
                if input_pin not in pins:
                    raise ValueError(f'{name} ({cell}) has no net on {input_pin}')
                stack.append((pins[input_pin], False))

    for net in list(netlist.driver):
        visit(net)
    for net in netlist.loads:
        visit(net)
    return value



# PATCH POINT SEARCH

class RoutedGraph:
    def __init__(self, netlist, library, functions, value):
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.value = dict(value)
        self.gate = {}
        for net, (name, pin) in netlist.driver.items():
            if name == 'port':
                continue
            cell, pins = netlist.insts[name]
            if is_logic(library, cell):
                names, code = functions[(cell, pin)]
                self.gate[net] = (code, [(input_pin, pins[input_pin]) for input_pin in names])
        self.pinned = set()
        self.level = {}
        for net in self.gate:
            self.depth(net)

    def depth(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.level:
                stack.pop()
                continue
            if current not in self.gate:
                self.level[current] = 0
                stack.pop()
                continue
            waiting = [input_net for _, input_net in self.gate[current][1] if input_net not in self.level]
            if waiting:
                stack += waiting
            else:
                self.level[current] = 1 + max([self.level[input_net] for _, input_net in self.gate[current][1]] or [0])
                stack.pop()
        return self.level[net]

    def cone(self, net):
        """Logic nets in the fanout of net, in level order, and the sink pins."""
        nets = {net}
        sinks = []
        stack = [net]
        while stack:
            current = stack.pop()
            for load_name, load_pin in self.netlist.loads.get(current, []):
                cell, pins = self.netlist.insts[load_name]
                if is_logic(self.library, cell):
                    for pin, output in pins.items():
                        if is_output(self.library, cell, pin) and output not in nets \
                                and output not in self.pinned:
                            nets.add(output)
                            stack.append(output)
                else:
                    sinks.append((load_name, load_pin, current))
        return sorted(nets - {net}, key=lambda item: self.level.get(item, 0)), sinks

    def fan_in(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in self.gate:
                continue
            seen.add(current)
            stack += [input_net for _, input_net in self.gate[current][1]]
        return seen

    def cone_nets(self, net):
        nets, _ = self.cone(net)
        return set(nets) | {net}

    def trial(self, net, new_value, target):
        nets, sinks = self.cone(net)
        trial = {net: new_value}
        for current in nets:
            code, inputs = self.gate[current]
            scope = {pin: trial.get(input_net, self.value.get(input_net, 0)) for pin, input_net in inputs}
            trial[current] = eval(code, {}, scope) & MASK
        fixed = 0
        broken = 0
        for load_name, load_pin, sink_net in sinks:
            key = (load_name, load_pin)
            if key not in target:
                continue
            before = self.value.get(sink_net) == target[key]
            after = trial[sink_net] == target[key]
            if after and not before:
                fixed += 1
            elif before and not after:
                broken += 1
        return fixed, broken, trial

    def search(self, synth, library, synth_value, endpoints, target):
        routed_values = set(self.value.values())
        synth_values = set(synth_value.values())
        changed = [(name, pin, net) for name, pin, net, _ in endpoints
                   if net is not None and self.value.get(net) != target[(name, pin)]]
        # Routed candidates: vanished nets in the fan-in of changed registers,
        # each buffer tree taken at its root.
        fan_in = set()
        stack = [net for _, _, net in changed]
        while stack:
            net = stack.pop()
            if net in fan_in or net not in self.gate:
                continue
            fan_in.add(net)
            stack += [input_net for _, input_net in self.gate[net][1]]
        candidates = [net for net in fan_in if self.value[net] not in synth_values and not rare(self.value[net])]

        # Changed registers reached from each net, as bit masks, in both netlists
        index = {}
        for name, pin, net, synth_net in endpoints:
            if net is not None and self.value.get(net) != target[(name, pin)]:
                index[(name, pin)] = len(index)
        routed_reach = collections.defaultdict(int)
        for net in sorted(self.gate, key=lambda item: -self.level[item]):
            mask = 0
            for load_name, load_pin in self.netlist.loads.get(net, []):
                cell, pins = self.netlist.insts[load_name]
                if is_logic(self.library, cell):
                    for pin, output in pins.items():
                        if is_output(self.library, cell, pin):
                            mask |= routed_reach[output]
                elif (load_name, load_pin) in index:
                    mask |= 1 << index[(load_name, load_pin)]
            routed_reach[net] = mask
        synth_level = {}

        def level_of(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in synth_level:
                    stack.pop()
                    continue
                driver = synth.driver.get(current)
                if driver is None or driver[0] == 'port' or not is_logic(library, synth.insts[driver[0]][0]):
                    synth_level[current] = 0
                    stack.pop()
                    continue
                cell, pins = synth.insts[driver[0]]
                inputs = [input_net for input_pin, input_net in pins.items()
                          if not is_output(library, cell, input_pin)]
                waiting = [input_net for input_net in inputs if input_net not in synth_level]
                if waiting:
                    stack += waiting
                else:
                    synth_level[current] = 1 + max([synth_level[input_net] for input_net in inputs] or [0])
                    stack.pop()
            return synth_level[net]

        synth_sinks = collections.defaultdict(list)
        for name, pin, net, synth_net in endpoints:
            if (name, pin) in index:
                synth_sinks[synth_net].append(index[(name, pin)])
        synth_nets = [net for net in synth.driver if synth.driver[net][0] != 'port']
        for net in synth_nets:
            level_of(net)
        synth_reach = collections.defaultdict(int)
        for net in sorted(synth_nets, key=lambda item: -synth_level[item]):
            mask = 0
            for position in synth_sinks.get(net, []):
                mask |= 1 << position
            for load_name, load_pin in synth.loads.get(net, []):
                cell, pins = synth.insts[load_name]
                if is_logic(library, cell):
                    for pin, output in pins.items():
                        if is_output(library, cell, pin):
                            mask |= synth_reach[output]
            synth_reach[net] = mask

        by_reach = collections.defaultdict(list)
        for net in candidates:
            by_reach[routed_reach[net]].append(net)
        novel = [net for net in synth_nets if synth_value[net] not in routed_values and synth_reach[net]
                 and not rare(synth_value[net]) and is_logic(library, synth.insts[synth.driver[net][0]][0])]
        novel.sort(key=lambda net: (-bin(synth_reach[net]).count('1'), -synth_level[net]))
        substitutions = []
        used = set()
        blocked = set()
        remaining = (1 << len(index)) - 1
        # Large fixes first, so that a small one does not block the cone of a
        # large one.
        for least in (64, 8, 1):
            for synth_net in novel:
                wanted_reach = synth_reach[synth_net]
                if bin(wanted_reach).count('1') < 2 or not (wanted_reach & remaining):
                    continue
                wanted = synth_value[synth_net]
                for attempt in range(32):
                    if not (wanted_reach & remaining):
                        break
                    ranked = []
                    for net in candidates:
                        if net in used or net in blocked:
                            continue
                        overlap = bin(routed_reach[net] & wanted_reach & remaining).count('1')
                        if overlap < 2:
                            continue
                        direct = bin(self.value[net] ^ wanted).count('1')
                        inverse = bin(self.value[net] ^ wanted ^ MASK).count('1')
                        ranked.append((min(direct, inverse), -overlap, -self.level[net], net, inverse < direct))
                    ranked.sort()
                    accepted = False
                    for distance, _, _, net, inverted in ranked[:6]:
                        new_value = wanted ^ MASK if inverted else wanted
                        fixed, broken, trial = self.trial(net, new_value, target)
                        if fixed >= least and not broken:
                            print(f'eco_netlist: patch point {net} takes {"inverted " if inverted else ""}{synth_net}: '
                                  f'{fixed} registers fixed', file=sys.stderr)
                            self.value.update(trial)
                            self.pinned.add(net)
                            used.add(net)
                            blocked |= self.cone_nets(net) | self.fan_in(net)
                            substitutions.append((net, synth_net, inverted))
                            remaining &= ~routed_reach[net]
                            accepted = True
                            break
                    if not accepted:
                        break
        return substitutions


# PLACEMENT

def read_def_locations(path):
    locations = {}
    inside = False
    pending = ''
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if not inside:
            continue
        pending += line
        if ';' not in line:
            continue
        match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', pending, re.S)
        if match:
            locations[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))
        pending = ''
    return locations


# ECO

class Mismatch(Exception):
    """Register pins that the self-check found different, by synthesis net."""

    def __init__(self, nets):
        super().__init__(f'{len(nets)} pins differ')
        self.nets = nets


def main(force=frozenset()):
    sys.setrecursionlimit(100000)
    SALT[0] = ''
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist written from the routed database')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed database')
    parser.add_argument('--synth', required=True, help='synthesized netlist of the new RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--scan-map', required=True, help='pairs of plain and scan flop masters')
    parser.add_argument('--tcl', required=True, help='database edits, written')
    parser.add_argument('--report', required=True, help='summary, written')
    parser.add_argument('--clock-gates', action='store_true',
                        help='build the clock gates that synthesis adds, and clock their flops from them')
    parser.add_argument('--no-patch-points', action='store_true',
                        help='rewire every changed register pin on its own, with no routed net taking a new function')
    parser.add_argument('--prune-new', action='store_true',
                        help='leave out new cells that drive only logic that the edits leave dead')
    parser.add_argument('--rebuild-new-state', action='store_true',
                        help='build from gates every net of synthesis that a new register reaches, and rewire '
                             'every register pin that such a net feeds, whatever the random values say')
    parser.add_argument('--keep', action='append', default=[],
                        help='instances of the routed netlist, by name pattern, that the ECO leaves as they are '
                             'and out of the comparison (spare cells)')
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    functions = {}
    for cell, info in library.items():
        for pin, function in info['outputs'].items():
            if function and function not in ('0', '1'):
                functions[(cell, pin)] = compile_function(function)
    scan_map = dict(zip(args.scan_map.split()[0::2], args.scan_map.split()[1::2]))

    routed = Netlist(args.routed)
    # Kept cells, such as spare cells with their inputs tied and their
    # outputs open, stay as they are: they are no registers to match, no
    # dead logic, and what drives them (a hold buffer of a spare flop's scan
    # link) stays too.
    kept = {name for name in routed.insts if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep)}
    if args.keep:
        print(f'eco_netlist: {len(kept)} routed cells kept as they are ({" ".join(args.keep)})', file=sys.stderr)
    routed.index(library)
    synth = Netlist(args.synth)
    synth.index(library)
    locations = read_def_locations(args.def_file)

    for netlist in (routed, synth):
        for name, (cell, _) in netlist.insts.items():
            if cell not in library and not cell.startswith(('sg13g2_fill', 'sg13g2_decap')):
                if netlist.insts[name][1]:
                    raise ValueError(f'{name}: cell {cell} is not in the Liberty files')

    routed_value = simulate(routed, library, functions)
    synth_value = simulate(synth, library, functions)

    # ENDPOINTS
    # Registers, macros and clock gates are matched by name, the scan flops
    # of the layout against the plain flops of synthesis.
    routed_regs = {}
    for name, (cell, pins) in routed.insts.items():
        if name in kept:
            continue
        if cell in library and not is_logic(library, cell) and not is_tie(library, cell) \
                and library[cell]['outputs']:
            routed_regs[register_key(name) if not cell.startswith('RM_') else name] = name
    synth_regs = {}
    for name, (cell, pins) in synth.insts.items():
        if cell in library and not is_logic(library, cell) and not is_tie(library, cell) \
                and library[cell]['outputs']:
            synth_regs[register_key(name) if not cell.startswith('RM_') else name] = name

    added_regs = sorted(set(synth_regs) - set(routed_regs))
    removed_regs = sorted(set(routed_regs) - set(synth_regs))

    # A function that reads a new register can differ from the routed one in
    # cases too rare for random values (a 6-bit compare of two new
    # registers, say), and the routed net would then be kept or matched by
    # value. With --rebuild-new-state every net that a new register reaches
    # through logic is built from gates, and every register pin on one is
    # rewired.
    rebuild = set()
    if args.rebuild_new_state:
        stack = []
        for key in added_regs:
            name = synth_regs[key]
            cell, pins = synth.insts[name]
            stack += [net for pin, net in pins.items() if is_output(library, cell, pin)]
        while stack:
            net = stack.pop()
            for load_name, load_pin in synth.loads.get(net, []):
                cell, pins = synth.insts[load_name]
                if cell not in library or not is_logic(library, cell):
                    continue
                for pin, out_net in pins.items():
                    if is_output(library, cell, pin) and out_net not in rebuild:
                        rebuild.add(out_net)
                        stack.append(out_net)
        print(f'eco_netlist: {len(rebuild)} nets of synthesis read a new register and are built from gates',
              file=sys.stderr)
    force_or_rebuild = force | rebuild

    skip_pins = {'CLK', 'SCD', 'SCE', 'GCLK'}
    endpoints = []
    for key, synth_name in sorted(synth_regs.items()):
        if key in added_regs:
            continue
        routed_name = routed_regs[key]
        cell, pins = synth.insts[synth_name]
        routed_pins = routed.insts[routed_name][1]
        for pin, net in sorted(pins.items()):
            if is_output(library, cell, pin) or pin in skip_pins:
                continue
            endpoints.append((routed_name, pin, routed_pins.get(pin), net))

    # PATCH POINTS
    # A changed control signal reaches many registers. Its routed net is
    # found as the one whose simulated value lies nearest the new signal's,
    # and it takes the new function where that fixes registers and breaks
    # none. Registers left over are rewired one by one.
    graph = RoutedGraph(routed, library, functions, routed_value)
    target = {}
    for routed_name, pin, routed_net, synth_net in endpoints:
        if routed_net is not None:
            target[(routed_name, pin)] = synth_value[synth_net]
    # With --no-patch-points every changed register pin is rewired on its own
    # and no routed net takes a new function: a patch point is accepted on
    # random values alone, and release 1.2's and 1.7's trials found ones that
    # differ from the new function only in rare cases, which the
    # equivalence check refuted.
    substitutions = [] if args.no_patch_points else graph.search(synth, library, synth_value, endpoints, target)
    # A patch point keeps its old driver, and its loads move to the new net
    for point, _, _ in substitutions:
        graph.value[point] = routed_value[point]
    routed_value = graph.value
    # Rare values (a wide compare, say) look alike under random simulation,
    # so a net with one is always built from gates and never matched.
    by_value = collections.defaultdict(list)
    for net, value in routed_value.items():
        if net in routed.driver and not rare(value):
            by_value[value].append(net)

    # Of the routed nets that carry a value, the one nearest its source comes
    # first: a buffer's output only after the buffer's input, so that new
    # gates hang on a tree's root and not on a far leaf.
    def source_rank(net):
        depth = 0
        current = net
        while depth < 64:
            driver = routed.driver.get(current)
            if driver is None or driver[0] == 'port':
                break
            cell, pins = routed.insts[driver[0]]
            if not is_logic(library, cell) or library[cell]['outputs'][driver[1]] not in ('A', '!(A)'):
                break
            current = pins['A']
            depth += 1
        return (depth, len(routed.loads.get(net, [])))

    for value in by_value:
        if len(by_value[value]) > 1:
            by_value[value].sort(key=source_rank)

    edits = []            # (kind, ...) in order
    new_nets = {}
    new_insts = []
    counter = [0]

    # New names skip those that an earlier ECO left in the routed netlist
    taken = set(routed.insts) | set(routed.driver) | set(routed.loads)

    def fresh(prefix):
        while True:
            counter[0] += 1
            name = f'eco_{prefix}_{counter[0]}'
            if name not in taken:
                return name

    realized = {}
    realized_support = collections.defaultdict(set)

    banned = set()

    def realize(net):
        """Routed net that carries the new netlist's net, built if needed."""
        value = synth_value[net]
        for candidate in by_value.get(value, []):
            if candidate not in banned and net not in force_or_rebuild:
                return candidate
        if net in realized and not (banned & realized_support[net]):
            return realized[net]
        driver = synth.driver.get(net)
        if driver is None or driver[0] == 'port':
            raise ValueError(f'net {net} has no routed equivalent and no gate to build it')
        name, pin = driver
        cell, pins = synth.insts[name]
        if is_tie(library, cell):
            target = fresh('net')
            realized[net] = target
            new_nets[target] = True
            tie = fresh('tie')
            new_insts.append((tie, cell, {pin: target}))
            return target
        if not is_logic(library, cell):
            key = register_key(name) if not cell.startswith('RM_') else name
            if key in added_regs:
                return new_register_q(key)
            raise ValueError(f'register {name} of synthesis has no routed twin')
        names, _ = functions[(cell, pin)]
        if names and library[cell]['outputs'][pin] == names[0] and len(names) == 1:
            target = realize(pins[names[0]])
            realized[net] = target
            return target
        connections = {}
        support = set()
        for input_pin in names:
            connections[input_pin] = realize(pins[input_pin])
            if connections[input_pin] in routed.driver:
                support.add(connections[input_pin])
            support |= realized_support.get(connections[input_pin], set())
        target = fresh('net')
        realized[net] = target
        realized_support[net] = support
        realized_support[target] = support
        new_nets[target] = True
        connections[pin] = target
        new_insts.append((fresh('gate'), cell, connections))
        return target

    register_q = {}

    def new_register_q(key):
        if key in register_q:
            return register_q[key]
        name = synth_regs[key]
        cell, pins = synth.insts[name]
        q_net = fresh('net')
        new_nets[q_net] = True
        register_q[key] = q_net
        return q_net

    rewired = []
    point_cones = set()
    for point, synth_net, inverted in substitutions:
        point_cones |= graph.cone_nets(point)
    for point, synth_net, inverted in substitutions:
        banned = point_cones
        net = realize(synth_net)
        banned = set()
        if inverted:
            inverse = fresh('net')
            new_nets[inverse] = True
            new_insts.append((fresh('gate'), 'sg13g2_inv_1', {'A': net, 'Y': inverse}))
            net = inverse
        for load_name, load_pin in routed.loads.get(point, []):
            rewired.append((load_name, load_pin, net))

    for routed_name, pin, routed_net, synth_net in endpoints:
        if routed_net is None or routed_value.get(routed_net) != synth_value[synth_net] or synth_net in force_or_rebuild:
            rewired.append((routed_name, pin, realize(synth_net)))

    for port in synth.outputs:
        if port.startswith('scan_out'):
            continue
        if routed_value.get(port) != synth_value.get(port):
            raise ValueError(f'output port {port} changes; port rewiring is not handled')

    # New registers, each built as the scan flop of its plain master
    def nearest(points):
        if not points:
            return None
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        return (x, y)

    def sibling(net, pin, near, chained=False):
        """Nearest routed register whose synthesis pin shares net, in a chain if asked."""
        best = None
        for load_name, load_pin in synth.loads.get(net, []):
            if load_pin != pin:
                continue
            key = register_key(load_name)
            if key not in routed_regs:
                continue
            routed_name = routed_regs[key]
            if chained and 'SCD' not in routed.insts[routed_name][1]:
                continue
            location = locations.get(routed_name)
            if location is None:
                continue
            distance = 0 if near is None else abs(location[0] - near[0]) + abs(location[1] - near[1])
            if best is None or distance < best[0]:
                best = (distance, routed_name)
        if best is None:
            raise ValueError(f'no routed register shares {net} on {pin}')
        return best[1]

    # NEW CLOCK GATES
    # With --clock-gates, a clock gate that synthesis adds is built with its
    # own master. Its enable is the new function, and its clock and test
    # enable come from the routed gate that shares them in synthesis, the one
    # of the same unit and generate index first, else the nearest. Its output
    # is a new net that its flops take as their clock; the layout stage joins
    # the gate to the tree and builds the tree below it.
    def is_gate(cell):
        return cell in library and library[cell].get('gate', False)

    added_gates = []
    gate_clock = {}          # new gate's GCLK net in synthesis -> its key
    if args.clock_gates:
        for key in added_regs:
            cell, pins = synth.insts[synth_regs[key]]
            if is_gate(cell):
                gate_clock[pins['GCLK']] = key

    def gate_twin(key):
        """Routed gate that shares the new gate's clock in synthesis: same unit and index first, else nearest."""
        synth_name = synth_regs[key]
        cell, pins = synth.insts[synth_name]
        candidates = []
        for load_name, load_pin in synth.loads.get(pins['CLK'], []):
            load_key = register_key(load_name)
            if load_pin != 'CLK' or load_key not in routed_regs or not is_gate(synth.insts[load_name][0]):
                continue
            candidates.append(routed_regs[load_key])
        if not candidates:
            raise ValueError(f'{synth_name}: no routed clock gate shares its clock')
        unit = synth_name.split('.')[0]
        index = re.findall(r'\[(\d+)\]', synth_name)

        def rank(name):
            return (name.split('.')[0] != unit, re.findall(r'\[(\d+)\]', name) != index, name)
        return sorted(candidates, key=rank)[0]

    added_flops = []
    for key in added_regs:
        synth_name = synth_regs[key]
        cell, pins = synth.insts[synth_name]
        if args.clock_gates and is_gate(cell):
            twin = gate_twin(key)
            connections = {'GCLK': new_register_q(key)}
            for pin, net in pins.items():
                if is_output(library, cell, pin) or pin in ('CLK', 'SCE'):
                    continue
                connections[pin] = realize(net)
            for pin in ('CLK', 'SCE'):
                connections[pin] = routed.insts[twin][1][pin]
            new_insts.append((synth_name, cell, connections))
            added_gates.append((synth_name, twin))
            continue
        if cell not in scan_map:
            raise ValueError(f'{synth_name}: no scan master for {cell}')
        q_net = new_register_q(key)
        connections = {'Q': q_net}
        for pin, net in pins.items():
            if is_output(library, cell, pin) or pin in ('CLK', 'RESET_B'):
                continue
            connections[pin] = realize(net)
        added_flops.append((synth_name, scan_map[cell], connections, pins))

    # Place hints and clock, reset and scan nets of the new flops from the
    # nearest register that shares them in synthesis.
    def net_points(net):
        points = []
        for load_name, _ in routed.loads.get(net, []):
            if load_name in locations:
                points.append(locations[load_name])
        driver = routed.driver.get(net)
        if driver and driver[0] in locations:
            points.append(locations[driver[0]])
        return points

    # With --clock-gates, a new flop without a reset (its reset pin tied in
    # synthesis) gets no routed tie net, whose shared tie cells are kept
    # from changes and full: the layout stage gives the new tied pins tie
    # cells of their own (eco_tied_resets).
    tied_resets = {}

    def tie_value(net):
        driver = synth.driver.get(net)
        if driver is None or driver[0] == 'port':
            return None
        cell = synth.insts[driver[0]][0]
        if not is_tie(library, cell):
            return None
        return library[cell]['outputs'][driver[1]]

    for synth_name, master, connections, pins in added_flops:
        near = nearest(sum((net_points(net) for pin, net in connections.items() if pin != 'Q'), []))
        for pin in ('CLK', 'RESET_B'):
            if pin in pins:
                if pin == 'CLK' and pins[pin] in gate_clock:
                    connections[pin] = new_register_q(gate_clock[pins[pin]])
                    continue
                if pin == 'RESET_B' and args.clock_gates and tie_value(pins[pin]) is not None:
                    tied_resets[synth_name] = tie_value(pins[pin])
                    continue
                twin = sibling(pins[pin], pin, near)
                connections[pin] = routed.insts[twin][1][pin]
        # A flop behind a new gate is chained in the domain of the gate's clock
        clock_net = pins['CLK']
        if clock_net in gate_clock:
            clock_net = synth.insts[synth_regs[gate_clock[clock_net]]][1]['CLK']
        twin = sibling(clock_net, 'CLK', near, chained=True)
        connections['SCE'] = routed.insts[twin][1]['SCE']
        new_insts.append((synth_name, master, connections))
        edits.append(('chain', synth_name, twin))

    # DEAD LOGIC
    # The edits are applied to a copy of the routed netlist. Walking back
    # from every register, macro and port through logic, what is not
    # reached drives nothing any more and is removed.
    removed_names = {routed_regs[key] for key in removed_regs}
    patched = Netlist.__new__(Netlist)
    patched.inputs = routed.inputs
    patched.outputs = routed.outputs
    patched.insts = {name: (cell, dict(pins)) for name, (cell, pins) in routed.insts.items()
                     if name not in removed_names}
    for name, pin, net in rewired:
        patched.insts[name][1][pin] = net
    for name, cell, connections in new_insts:
        patched.insts[name] = (cell, dict(connections))
    patched.index(library)
    reached = set()
    stack = list(patched.outputs)
    for name, (cell, pins) in patched.insts.items():
        if (is_logic(library, cell) or is_tie(library, cell)) and name not in kept:
            continue
        for pin, net in pins.items():
            if not is_output(library, cell, pin):
                stack.append(net)
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = patched.driver.get(net)
        if driver is None or driver[0] == 'port':
            continue
        name, pin = driver
        cell, pins = patched.insts[name]
        if not (is_logic(library, cell) or is_tie(library, cell)):
            continue
        reached.add(name)
        for input_pin, input_net in pins.items():
            if not is_output(library, cell, input_pin):
                stack.append(input_net)
    dead = []
    for name, (cell, pins) in patched.insts.items():
        if (is_logic(library, cell) or is_tie(library, cell)) and name not in reached and name not in kept:
            dead.append(name)
    dead_set = set(dead)
    # Antenna diodes on nets that only dead logic drove go too
    for name, (cell, pins) in patched.insts.items():
        if cell.startswith('sg13g2_antenna') and pins:
            net = next(iter(pins.values()))
            driver = patched.driver.get(net)
            if driver is None or driver[0] in dead_set:
                dead.append(name)
    new_names = {name for name, _, _ in new_insts}
    dead_new = [name for name in dead if name in new_names]
    if dead_new and args.prune_new:
        # A new cell can end up driving only logic that the edits leave dead,
        # such as the inverter of a patch point whose loads all go. With
        # --prune-new it goes with that logic and is never made.
        print(f'eco_netlist: {len(dead_new)} new cells drive only dead logic and are not made: '
              f'{" ".join(sorted(dead_new)[:10])}', file=sys.stderr)
        new_insts[:] = [entry for entry in new_insts if entry[0] not in set(dead_new)]
        dead = [name for name in dead if name not in set(dead_new)]
        for name in dead_new:
            del patched.insts[name]
        dead_new = []
    if dead_new:
        sys.exit(f'eco_netlist: {len(dead_new)} new cells drive nothing: {" ".join(sorted(dead_new)[:10])}')
    for name in dead:
        del patched.insts[name]
    patched.index(library)

    # SELF-CHECK
    # The edited netlist is simulated again from the same register values,
    # and every register, macro and port input must match synthesis.
    # Fresh register values, so that a match that held by chance in the
    # search does not hold here too.
    SALT[0] = 'check '
    patched_value = simulate(patched, library, functions)
    synth_value = simulate(synth, library, functions)
    rare_pins = 0
    mismatches = 0
    missed = set()
    for key, synth_name in synth_regs.items():
        cell, pins = synth.insts[synth_name]
        routed_name = routed_regs.get(key, synth_name)
        routed_pins = patched.insts[routed_name][1]
        for pin, net in pins.items():
            if is_output(library, cell, pin) or pin in skip_pins or pin in ('CLK', 'RESET_B'):
                continue
            if rare(synth_value[net]):
                rare_pins += 1
            if patched_value.get(routed_pins.get(pin)) != synth_value[net]:
                mismatches += 1
                missed.add(net)
                print(f'eco_netlist: {routed_name}/{pin} differs after the edits', file=sys.stderr)
    port_mismatches = 0
    for port in synth.outputs:
        if not port.startswith('scan_out') and patched_value.get(port) != synth_value.get(port):
            mismatches += 1
            port_mismatches += 1
            print(f'eco_netlist: port {port} differs after the edits', file=sys.stderr)
    print(f'eco_netlist: {rare_pins} register pins carry rare values, which random simulation '
          f'does not tell apart; the equivalence check covers them', file=sys.stderr)
    if mismatches:
        if 'ECO_DEBUG' in __import__('os').environ:
            synth_by_value = {value: net for net, value in synth_value.items()}
            name = __import__('os').environ['ECO_DEBUG']
            def show(net, depth):
                driver = patched.driver.get(net)
                mark = synth_by_value.get(patched_value.get(net), '-')
                old_mark = 'same' if routed_value.get(net) == patched_value.get(net) else 'changed'
                print('  ' * depth + f'{net} [{mark}] {old_mark} <- {driver and patched.insts.get(driver[0], ("port",))[0]} {driver}', file=sys.stderr)
                if depth < 6 and driver and driver[0] != 'port':
                    cell, pins = patched.insts[driver[0]]
                    if is_logic(library, cell):
                        for pin, input_net in pins.items():
                            if not is_output(library, cell, pin):
                                show(input_net, depth + 1)
            show(patched.insts[name][1]['D'], 0)
        print(f'eco_netlist: {mismatches} pins differ from synthesis after the edits', file=sys.stderr)
        if force or port_mismatches:
            sys.exit(f'eco_netlist: {mismatches} pins differ from synthesis after the edits')

        # The logic cones of those pins in synthesis, up to registers and
        # ports, are then built from gates, with no net matched by value
        cone = set()
        stack = list(missed)
        while stack:
            net = stack.pop()
            driver = synth.driver.get(net)
            if net in cone or driver is None or driver[0] == 'port':
                continue
            cell, pins = synth.insts[driver[0]]
            if not is_logic(library, cell):
                continue
            cone.add(net)
            stack += [input_net for input_pin, input_net in pins.items() if not is_output(library, cell, input_pin)]
        raise Mismatch(frozenset(missed | cone))

    # TCL
    out = open(args.tcl, 'w')
    out.write('# Database edits of the functional ECO, written by flow/eco_netlist.py.\n')
    out.write('set block [ord::get_db_block]\nset db [ord::get_db]\n')
    out.write('set eco_new_insts {}\nset eco_touched_nets {}\n')
    out.write('proc eco_net {name} {\n  set net [[ord::get_db_block] findNet $name]\n'
              '  if {$net eq "NULL"} { error "eco: no net $name" }\n  return $net\n}\n')
    out.write('proc eco_inst {name} {\n  set inst [[ord::get_db_block] findInst $name]\n'
              '  if {$inst eq "NULL"} { error "eco: no instance $name" }\n  return $inst\n}\n')

    def tcl(text):
        return '{' + text + '}'

    for net in sorted(new_nets, key=lambda name: int(name.rsplit('_', 1)[1])):
        out.write(f'odb::dbNet_create $block {tcl(net)}\n')
    for name, pin, net in rewired:
        out.write(f'set term [[eco_inst {tcl(name)}] findITerm {pin}]\n')
        out.write('lappend eco_touched_nets [[$term getNet] getName]\n')
        out.write('$term disconnect\n')
        out.write(f'$term connect [eco_net {tcl(net)}]\n')
        out.write(f'lappend eco_touched_nets {tcl(net)}\n')
    for name, cell, connections in new_insts:
        out.write(f'set inst [odb::dbInst_create $block [$db findMaster {cell}] {tcl(db_name(name))}]\n')
        out.write('lappend eco_new_insts $inst\n')
        for pin, net in sorted(connections.items()):
            out.write(f'[$inst findITerm {pin}] connect [eco_net {tcl(net)}]\n')
            out.write(f'lappend eco_touched_nets {tcl(net)}\n')
    # Routed registers that share each new flop's reset in synthesis, from
    # which the layout stage takes the nearest one's reset net.
    out.write('set eco_reset_groups [dict create]\nset eco_reset_of [dict create]\n')
    groups_written = set()
    for synth_name, master, connections, pins in added_flops:
        reset_net = pins.get('RESET_B')
        if reset_net is None or synth_name in tied_resets:
            continue
        if reset_net not in groups_written:
            members = sorted({routed_regs[register_key(load)] for load, load_pin in synth.loads.get(reset_net, [])
                              if load_pin == 'RESET_B' and register_key(load) in routed_regs})
            if not members:
                raise ValueError(f'no routed register shares the reset {reset_net}')
            out.write(f'dict set eco_reset_groups {tcl(reset_net)} [list ' +
                      ' '.join(tcl(member) for member in members) + ']\n')
            groups_written.add(reset_net)
        out.write(f'dict set eco_reset_of {tcl(db_name(synth_name))} {tcl(reset_net)}\n')
    out.write('set eco_chain_inserts {}\n')
    for kind, name, twin in edits:
        out.write(f'lappend eco_chain_inserts [list {tcl(db_name(name))} {tcl(twin)}]\n')
    if args.clock_gates:
        # New flops whose reset pin is tied, with the value
        out.write('set eco_tied_resets {}\n')
        for name, value in sorted(tied_resets.items()):
            out.write(f'lappend eco_tied_resets [list {tcl(db_name(name))} {value}]\n')
        # New clock gates and the routed gate whose clock each takes
        out.write('set eco_gate_inserts {}\n')
        for name, twin in added_gates:
            out.write(f'lappend eco_gate_inserts [list {tcl(db_name(name))} {tcl(twin)}]\n')
    out.write('set eco_dead {}\n')
    for name in sorted(dead) + sorted(removed_names - set(dead)):
        out.write(f'lappend eco_dead {tcl(name)}\n')
    out.close()

    changed_cells = collections.Counter(cell for _, cell, _ in new_insts)
    with open(args.report, 'w') as report:
        lines = [
            f'registers added {len(added_regs)}',
            f'registers removed {len(removed_regs)}',
            f'endpoint pins rewired {len(rewired)}',
            f'cells added {len(new_insts)}',
            f'logic cells removed {len(dead)}',
            f'nets added {len(new_nets)}',
        ]
        if args.clock_gates:
            lines += [f'clock gates added {len(added_gates)}', f'flops added {len(added_flops)}']
        for line in lines:
            print('eco_netlist: ' + line)
            report.write(line + '\n')
        for key in added_regs:
            report.write(f'added register {key}\n')
        for key in removed_regs:
            report.write(f'removed register {key}\n')
        for name, pin, net in rewired:
            report.write(f'rewired {name}/{pin}\n')


if __name__ == '__main__':
    # Patch points that matched by chance under the first values can leave
    # pins that the self-check finds different. The edits are then made again
    # with those pins' cones built from gates.
    try:
        main()
    except Mismatch as missed:
        print(f'eco_netlist: edits made again with {len(missed.nets)} nets of synthesis built from gates',
              file=sys.stderr)
        main(missed.nets)
