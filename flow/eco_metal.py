#!/usr/bin/env python3
import argparse
import json
import re
import sys


class EcoError(Exception):
    pass


class Apart(EcoError):
    pass


# LEF

def read_lef(paths):
    """Layer widths, via shapes and cell pin shapes, in microns."""
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            line = lines[index].strip()
            words = line.split()
            index += 1
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2 and words[1] not in widths:
                name = words[1]
                while index < len(lines) and not lines[index].strip().startswith(f'END {name}'):
                    match = re.match(r'\s*WIDTH\s+([\d.]+)\s*;', lines[index])
                    if match and name not in widths:
                        widths[name] = float(match.group(1))
                    index += 1
            elif words[0].upper() == 'VIA' and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                while index < len(lines) and not lines[index].strip().startswith(f'END {name}'):
                    inner = lines[index].split()
                    if inner[:1] == ['LAYER']:
                        layer = inner[1]
                    elif inner[:1] == ['RECT'] and layer:
                        shapes.append((layer, tuple(float(value) for value in inner[1:5])))
                    index += 1
                vias[name] = shapes
            elif words[0] == 'MACRO' and len(words) == 2:
                name = words[1]
                macro = {'size': (0.0, 0.0), 'pins': {}}
                macros[name] = macro
                pin = None
                layer = None
                while index < len(lines) and lines[index].strip() != f'END {name}':
                    inner = lines[index].split()
                    if inner[:1] == ['SIZE']:
                        macro['size'] = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ['PIN']:
                        pin = inner[1]
                        macro['pins'][pin] = []
                    elif inner[:1] == ['OBS']:
                        pin = None
                    elif inner[:1] == ['LAYER']:
                        layer = inner[1]
                    elif inner[:1] == ['RECT'] and pin:
                        macro['pins'][pin].append((layer, tuple(float(value) for value in inner[1:5])))
                    elif inner[:1] == ['POLYGON'] and pin:
                        values = [float(value) for value in inner[1:] if value != ';']
                        xs, ys = values[0::2], values[1::2]
                        macro['pins'][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    index += 1
    return widths, vias, macros


# DEF

class Def:
    """The DEF as text, with the components and nets parsed."""

    def __init__(self, path):
        self.lines = open(path).read().splitlines()
        self.units = 1000
        self.components = {}
        self.written = {}        # names as the DEF writes them, escapes and all
        self.nets = {}
        self.order = []
        start = end = None
        section = None
        entry = []
        for number, line in enumerate(self.lines):
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                self.units = int(match.group(1))
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('NETS '):
                section = 'nets'
                start = number
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                if section == 'nets':
                    end = number
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)',
                                 line)
                if match:
                    name, master, _status, x, y, orient = match.groups()
                    self.components[name.replace('\\', '')] = (master, int(x), int(y), orient)
                    self.written[name.replace('\\', '')] = name
            elif section == 'nets':
                entry.append(line)
                if line.rstrip().endswith(';'):
                    net = parse_net(' '.join(entry))
                    self.written[net['name']] = net.pop('written')
                    self.nets[net['name']] = net
                    self.order.append(net['name'])
                    entry = []
        if start is None or end is None or not self.nets:
            raise EcoError(f'{path}: no NETS section read')
        self.head = self.lines[:start]
        self.tail = self.lines[end + 1:]

    def write(self, path, nets, special=None, pins=None):
        with open(path, 'w') as handle:
            for line in self.head:
                if pins and line.startswith('PINS '):
                    handle.write(f'PINS {int(line.split()[1]) + len(pins)} ;\n')
                    continue
                if pins and line.startswith('END PINS'):
                    for text in pins:
                        handle.write(text + '\n')
                if special is not None and line.startswith('SPECIALNETS '):
                    count = int(line.split()[1]) + len(special)
                    handle.write(f'SPECIALNETS {count} ;\n')
                    continue
                if special is not None and line.startswith('END SPECIALNETS'):
                    for text in special:
                        handle.write(text + '\n')
                handle.write(line + '\n')
            handle.write(f'NETS {len(nets)} ;\n')
            for net in nets:
                handle.write(format_net(net, self.written) + '\n')
            handle.write('END NETS\n')
            for line in self.tail:
                handle.write(line + '\n')


def parse_net(text):
    text = text.strip().rstrip(';').strip()
    match = re.match(r'-\s+(\S+)\s*(.*)$', text, re.S)
    if not match:
        raise EcoError(f'net entry not read: {text[:80]}')
    name, rest = match.group(1), match.group(2)
    routed = re.search(r'\+\s+ROUTED\s', rest)
    routing = []
    if routed:
        head, wiring = rest[:routed.start()], rest[routed.end():]
        if re.search(r'\+\s*[A-Z]', wiring):
            raise EcoError(f'net {name}: a keyword after its wiring is not read')
        routing = [element.strip() for element in re.split(r'\bNEW\b', wiring) if element.strip()]
    else:
        head = rest
    pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+')[0])
    properties = '+' + head.split('+', 1)[1] if '+' in head else ''
    return {'name': name.replace('\\', ''), 'written': name,
            'pins': [[inst.replace('\\', ''), pin] for inst, pin in pins], 'properties': properties.strip(),
            'routing': routing}


def format_net(net, written):
    pins = ' '.join(f'( {written.get(inst, inst)} {pin} )' for inst, pin in net['pins'])
    text = f'    - {written.get(net["name"], net["name"])} {pins} {net["properties"]}'.rstrip()
    for number, element in enumerate(net['routing']):
        text += ('\n      + ROUTED ' if number == 0 else '\n      NEW ') + element
    return text + ' ;'


# GEOMETRY
# Every routing element as rectangles in database units on its layers. A
# regular wire runs half its width past each end unless the point gives
# its own extension.

def element_shapes(element, widths, vias, units):
    tokens = re.findall(r'\(|\)|[^\s()]+', element)
    layer = tokens[0]
    shapes = []
    points = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == 'RECT':
            close = tokens.index(')', index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            x, y = points[-1][:2]
            shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            index = close + 1
        elif token == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            x = points[-1][0] if values[0] == '*' else int(values[0])
            y = points[-1][1] if values[1] == '*' else int(values[1])
            points.append((x, y, int(values[2]) if len(values) > 2 else None))
            if len(points) >= 2:
                shapes.append((layer, segment(points[-2], points[-1], widths[layer] * units)))
            index = close + 1
        elif token in ('TAPER', 'VIRTUAL'):
            index += 1
        elif token in vias:
            x, y = points[-1][:2]
            for via_layer, (x1, y1, x2, y2) in vias[token]:
                shapes.append((via_layer, (round(x + x1 * units), round(y + y1 * units),
                                           round(x + x2 * units), round(y + y2 * units))))
            metals = [via_layer for via_layer, _box in vias[token]
                      if via_layer != layer and via_layer.startswith(('Metal', 'TopMetal'))]
            layer = metals[-1] if metals else layer
            points = [(x, y, None)]
            index += 1
        else:
            raise EcoError(f'routing element not read: {element}')
    return shapes


def segment(a, b, width):
    half = width / 2
    begin = half if a[2] is None else a[2]
    end = half if b[2] is None else b[2]
    (x1, y1), (x2, y2) = sorted([(a[0], a[1]), (b[0], b[1])])
    if x1 == x2:
        low, high = (begin, end) if (a[1], a[0]) <= (b[1], b[0]) else (end, begin)
        return (round(x1 - half), round(y1 - low), round(x1 + half), round(y2 + high))
    if y1 == y2:
        low, high = (begin, end) if (a[0], a[1]) <= (b[0], b[1]) else (end, begin)
        return (round(x1 - low), round(y1 - half), round(x2 + high), round(y1 + half))
    raise EcoError(f'diagonal wire from {a} to {b}')


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pin_shapes(layout, macros, inst, pin):
    master, x, y, orient = layout.components[inst]
    macro = macros[master]
    width, height = macro['size']
    units = layout.units
    shapes = []
    for layer, (x1, y1, x2, y2) in macro['pins'].get(pin, []):
        if orient == 'N':
            box = (x1, y1, x2, y2)
        elif orient == 'S':
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == 'FN':
            box = (width - x2, y1, width - x1, y2)
        elif orient == 'FS':
            box = (x1, height - y2, x2, height - y1)
        else:
            raise EcoError(f'{inst}: orientation {orient} not handled')
        shapes.append((layer, (round(x + box[0] * units), round(y + box[1] * units),
                               round(x + box[2] * units), round(y + box[3] * units))))
    if not shapes:
        raise EcoError(f'{inst}/{pin}: no pin shapes in the LEF of {master}')
    return shapes


def touches(shapes, others):
    return any(layer == other_layer and touch(box, other_box)
               for layer, box in shapes for other_layer, other_box in others)


# KEPT WIRES
# A net that keeps its wires loses every element that touches a pin which
# left it, then every dangling element on the layers that the ECO may
# change, back to the wires that still join its remaining pins. A patch
# goes only with the elements that it sits on. The cut fails unless one
# piece joins every remaining pin and nothing left touches a pin that left.

def is_via(element, vias):
    return any(token in vias for token in element.split())


def open_pad(index, shapes, alive, kept):
    """A via of which one metal pad touches nothing else: it leads nowhere."""
    for layer, box in shapes[index]:
        if not layer.startswith(('Metal', 'TopMetal')):
            continue
        pad = [(layer, box)]
        if not any(touches(pad, shapes[other]) for other in alive if other != index) and \
                not any(touches(pad, pin) for pin in kept):
            return True
    return False


def is_patch(element):
    return 'RECT' in element.split()


def keep_wires(layout, macros, widths, vias, name, routing, kept_pins, lost_pins, layers):
    shapes = [element_shapes(element, widths, vias, layout.units) for element in routing]
    lost = [pin_shapes(layout, macros, *pin) for pin in lost_pins]
    kept = [pin_shapes(layout, macros, *pin) for pin in kept_pins]
    alive = {index for index, element in enumerate(shapes) if not any(touches(element, pin) for pin in lost)}
    cut = len(routing) - len(alive)
    changeable = {index for index, element in enumerate(shapes) if all(layer in layers for layer, _box in element)}
    neighbours = {index: {other for other in range(len(shapes)) if other != index and touches(shapes[index], shapes[other])}
                  for index in range(len(shapes))}
    at_pin = {index for index in range(len(shapes)) if any(touches(shapes[index], pin) for pin in kept)}
    pruned = 0
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if index in at_pin or index not in changeable:
                continue
            # A wire or patch on a via that stays keeps the via's pad at its
            # area. A via below it goes like any other.
            if not is_via(routing[index], vias) and any(other not in changeable for other in neighbours[index] & alive):
                continue
            if is_patch(routing[index]):
                if not neighbours[index] & alive - {index}:
                    alive.discard(index)
                    pruned += 1
                    changed = True
                continue
            linked = [other for other in neighbours[index] & alive if not is_patch(routing[other])]
            if len(linked) <= 1 or is_via(routing[index], vias) and open_pad(index, shapes, alive, kept):
                alive.discard(index)
                pruned += 1
                changed = True

    # Connectivity
    parent = {index: index for index in alive}
    parent.update({('pin', number): ('pin', number) for number in range(len(kept))})

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for index in alive:
        for other in neighbours[index] & alive:
            parent[find(index)] = find(other)
        for number, pin in enumerate(kept):
            if touches(shapes[index], pin):
                parent[find(index)] = find(('pin', number))
    roots = {find(('pin', number)) for number in range(len(kept))}
    if len(kept) > 1 and len(roots) != 1:
        raise Apart(f'its kept wires fall into {len(roots)} pieces between its pins after the cut')
    orphans = {index for index in alive if find(index) not in roots}
    if orphans - changeable:
        raise EcoError(f'net {name}: a piece cut loose lies on a layer that stays')
    alive -= orphans
    removed = [index for index in range(len(routing)) if index not in alive]
    removed_layers = sorted({layer for index in removed for layer, _box in shapes[index]})

    frozen = [routing[index] for index in sorted(alive) if any(layer not in layers for layer, _box in shapes[index])]
    return ([routing[index] for index in sorted(alive)], [shapes[index] for index in sorted(alive)],
            {'cut': cut, 'pruned': pruned + len(orphans), 'layers': removed_layers, 'frozen': frozen})


# PREPARE
# The start layout with the pin moves, and the scratch layout for the
# router. There every net within reach that is not routed now is special,
# so that it stays as it is, and the router joins the new pins to the kept
# wires of the routed nets. A pin of the net on each anchored end keeps
# that end from being taken up as a dead end.

def read_edits(path):
    """The Tcl lists that flow/spare_map.py writes, read back as Python lists."""
    text = open(path).read()
    result = {}
    for name in ('eco_metal_moves', 'eco_metal_routes'):
        match = re.search(r'set ' + name + r' \{\n(.*?)\n\}', text, re.S)
        if not match:
            raise EcoError(f'{path}: no {name}')
        items = []
        for line in match.group(1).splitlines():
            fields = re.findall(r'\{([^{}]*)\}|(\S+)', line.strip()[1:-1])
            items.append([braced if braced or not bare else bare for braced, bare in fields])
        result[name] = items
    routes = [dict(zip(item[0::2], item[1::2])) for item in result['eco_metal_routes']]
    return result['eco_metal_moves'], routes


def special_entry(name, pins, use, element_list, widths, vias, units, written):
    """Held wires as a special net: each wire a rectangle, each via a via."""
    rects = []
    paths = []
    for element in element_list:
        tokens = re.findall(r'\(|\)|[^\s()]+', element)
        via = [token for token in tokens if token in vias]
        if via and tokens.count('(') == 1 and 'RECT' not in tokens:
            x, y = tokens[tokens.index('(') + 1:tokens.index('(') + 3]
            paths.append(f'{tokens[0]} 0 ( {x} {y} ) {via[0]}')
            continue
        if via:
            raise EcoError(f'net {name}: a via inside a wire is not held: {element}')
        for layer, (x1, y1, x2, y2) in element_shapes(element, widths, vias, units):
            # A special rectangle needs one even side, so an odd patch
            # grows by one grid step. It is an obstacle only.
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                x2 += 5
            rects.append(f'+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )')
    connections = ' '.join(f'( {written.get(inst, inst)} {pin} )' for inst, pin in pins)
    text = f'    - {written.get(name, name)} {connections} {use}'
    if paths:
        text += '\n      + ROUTED ' + '\n      NEW '.join(paths)
    if rects:
        text += '\n      ' + '\n      '.join(rects)
    return text + ' ;'


def reach(layout, pins, margin):
    xs = [layout.components[inst][1] for inst, _pin in pins]
    ys = [layout.components[inst][2] for inst, _pin in pins]
    extra = round(margin * layout.units)
    return (min(xs) - extra, min(ys) - extra, max(xs) + extra, max(ys) + extra)


def net_box(layout, net):
    xs = [layout.components[inst][1] for inst, _pin in net['pins'] if inst in layout.components]
    ys = [layout.components[inst][2] for inst, _pin in net['pins'] if inst in layout.components]
    for element in net['routing']:
        for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)', element):
            if x != '*':
                xs.append(int(x))
            if y != '*':
                ys.append(int(y))
    if not xs or not ys:
        return None
    return (min(xs), min(ys), max(xs), max(ys))


def prepare(arguments):
    widths, vias, macros = read_lef(arguments.lef)
    layout = Def(arguments.start)
    moves, routes = read_edits(arguments.edits)
    layers = set(arguments.layers.split())
    nets = {name: dict(net, pins=[list(pin) for pin in net['pins']], routing=list(net['routing']))
            for name, net in layout.nets.items()}
    order = list(layout.order)
    report = []

    # Pin moves
    for inst, pin, old, new in moves:
        if inst not in layout.components:
            raise EcoError(f'no instance {inst} in the layout')
        if old:
            if old not in nets or [inst, pin] not in nets[old]['pins']:
                raise EcoError(f'{inst}/{pin} is not on {old}')
            nets[old]['pins'].remove([inst, pin])
        elif any([inst, pin] in net['pins'] for net in nets.values()):
            raise EcoError(f'{inst}/{pin} is on a net already, none expected')
        if new not in nets:
            nets[new] = {'name': new, 'pins': [], 'properties': '+ USE SIGNAL', 'routing': []}
            order.append(new)
        nets[new]['pins'].append([inst, pin])
    report.append(f'{len(moves)} pin moves')

    # Wires
    plan = []
    for route in routes:
        name = route['net']
        if name not in nets:
            raise EcoError(f'routed net {name} not in the layout')
        if route['mode'] == 'fresh':
            nets[name]['routing'] = []
            plan.append({'net': name, 'mode': 'fresh', 'pins': nets[name]['pins']})
            continue
        if route['mode'] != 'keep':
            raise EcoError(f'net {name}: routing mode {route["mode"]} unknown')
        before = layout.nets[name]['pins']
        kept_pins = [pin for pin in nets[name]['pins'] if pin in before]
        lost_pins = [pin for pin in before if pin not in nets[name]['pins']]
        new_pins = [pin for pin in nets[name]['pins'] if pin not in before]
        # Where the cut leaves the remaining pins apart, the net is routed
        # again from nothing.
        try:
            routing, shapes, counts = keep_wires(layout, macros, widths, vias, name, layout.nets[name]['routing'],
                                                 kept_pins, lost_pins, layers)
        except Apart as error:
            nets[name]['routing'] = []
            plan.append({'net': name, 'mode': 'fresh', 'pins': nets[name]['pins']})
            report.append(f'{name} (fresh): {error}')
            continue
        nets[name]['routing'] = routing
        mode, route_pins = 'extend', nets[name]['pins']
        plan.append({'net': name, 'mode': mode, 'pins': route_pins, 'new_pins': new_pins,
                     'kept_pins': kept_pins, 'lost_pins': lost_pins, 'kept': routing, **counts})
        report.append(f'{name} ({mode}): keeps {len(routing)} wire elements, {counts["cut"]} cut at the pins that '
                      f'left and {counts["pruned"]} dangling taken up, on {", ".join(counts["layers"]) or "no layer"}'
                      )
    routed = {item['net'] for item in plan}

    layout.write(arguments.patched, [nets[name] for name in order])

    # Scratch layout
    # Only nets within reach of the routed ones are held. The others leave
    # the scratch layout, and their pins stand there as obstacles.
    window = reach(layout, [pin for item in plan for pin in item['pins'] + item.get('kept_pins', [])],
                   arguments.margin)
    special = []
    scratch = []
    dropped = 0
    for name in order:
        net = nets[name]
        if name in routed:
            scratch.append(net)
            continue
        if not overlaps(net_box(layout, net), window):
            dropped += 1
            continue
        use = re.search(r'\+ USE \w+', net['properties'])
        special.append(special_entry(name, net['pins'], use.group(0) if use else '+ USE SIGNAL', net['routing'],
                                     widths, vias, layout.units, layout.written))
    layout.write(arguments.scratch, scratch, special)
    with open(arguments.plan, 'w') as handle:
        json.dump(plan, handle, indent=1)
    report.append(f'{len(plan)} nets to route, {len(special)} held as special nets in the scratch layout within '
                  f'({window[0] / layout.units:.0f}, {window[1] / layout.units:.0f}) to '
                  f'({window[2] / layout.units:.0f}, {window[3] / layout.units:.0f}) um, {dropped} further away left out')
    return report


def overlaps(box, window):
    return box is not None and touch(box, window)


# SPLICE
# The router's wires of each routed net take the place of its wires in the
# start layout with the pin moves. Every kept element on a layer that must
# not change is still there, and every new one lies on the layers that may.

def splice(arguments):
    layout = Def(arguments.patched)
    routed_layout = Def(arguments.routed)
    plan = json.load(open(arguments.plan))
    layers = set(arguments.layers.split())
    route_layers = set(arguments.route_layers.split())
    _widths, vias, _macros = read_lef(arguments.lef)
    report = []
    normal = lambda element: ' '.join(element.split())
    for item in plan:
        name = item['net']
        if name not in routed_layout.nets:
            raise EcoError(f'net {name} missing from the routed scratch layout')
        routing = routed_layout.nets[name]['routing']
        if not routing and len(item['pins']) > 1:
            raise EcoError(f'net {name} has {len(item["pins"])} pins to join and no wire')
        before = {normal(element) for element in item.get('kept', [])}
        after = {normal(element) for element in routing}
        for element in before - after:
            if element_layers(element, vias) - layers:
                raise EcoError(f'net {name}: the router took up a kept element on a layer that stays: {element}')
        new = [element for element in routing if normal(element) not in before]
        for element in new:
            if element_layers(element, vias) - route_layers:
                raise EcoError(f'net {name}: a new element lies outside the route\'s layers: {element}')
        layout.nets[name]['routing'] = routing
        report.append(f'{name} ({item["mode"]}): {len(new)} new wire elements, {len(before - after)} kept ones '
                      f'taken up by the router')
    layout.write(arguments.out, [layout.nets[name] for name in layout.order])
    return report


def element_layers(element, vias):
    tokens = element.split()
    found = {tokens[0]}
    for token in tokens:
        if token in vias:
            found |= {layer for layer, _box in vias[token]}
    return found


def main():
    parser = argparse.ArgumentParser(description='Metal-only ECO: scratch layout for the router, and the splice')
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prepare')
    first.add_argument('--start', required=True)
    first.add_argument('--edits', required=True)
    first.add_argument('--lef', action='append', required=True)
    first.add_argument('--patched', required=True)
    first.add_argument('--scratch', required=True)
    first.add_argument('--plan', required=True)
    first.add_argument('--margin', type=float, default=40.0, help='um around the routed pins')
    first.add_argument('--layers', required=True, help='the layers that the ECO may change')
    second = commands.add_parser('splice')
    second.add_argument('--patched', required=True)
    second.add_argument('--routed', required=True)
    second.add_argument('--plan', required=True)
    second.add_argument('--out', required=True)
    second.add_argument('--lef', action='append', required=True)
    second.add_argument('--layers', required=True, help='the layers that the ECO may change')
    second.add_argument('--route-layers', required=True, help='the layers that new wires may use')
    arguments = parser.parse_args()
    try:
        report = prepare(arguments) if arguments.command == 'prepare' else splice(arguments)
    except (EcoError, OSError, KeyError, ValueError) as error:
        print(f'eco_metal: {error}', file=sys.stderr)
        return 1
    for line in report:
        print(f'eco_metal: {line}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
