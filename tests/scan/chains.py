#!/usr/bin/env python3

import argparse
import re
import sys


class NetlistError(Exception):
    pass


# LIBERTY

def read_liberty(path):
    """Return {cell: {"inputs", "outputs", "functions", "kind", "clock_pin"}}."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
            if match and cell is None:
                cell = {"inputs": set(), "outputs": set(), "functions": {},
                        "kind": "logic", "clock_pin": None}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r'(ff|ff_bank)\s*\(', text):
                    cell["kind"] = "flop"
                elif re.match(r'(latch|latch_bank)\s*\(', text) and cell["kind"] == "logic":
                    cell["kind"] = "latch"
                elif re.match(r'clock_gating_integrated_cell\s*:', text):
                    cell["kind"] = "clock_gate"
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                    if match and match.group(1) in ("input", "output"):
                        cell[match.group(1) + "s"].add(pin)
                    match = re.match(r'function\s*:\s*"([^"]*)"\s*;', text)
                    if match:
                        cell["functions"][pin] = match.group(1).replace(" ", "")
                    if re.match(r'clock_gate_clock_pin\s*:\s*true', text) or re.match(r'clock\s*:\s*true', text):
                        cell["clock_pin"] = pin
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise NetlistError(f"{path}: no cells read")
    return cells


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{};,.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"line {token[2]}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value
        if kind == "name":
            return value
        raise NetlistError(f"line {line}: expected a name, found {value!r}")

    def bit_list(self):
        """One connection or right-hand side as a list of bit names, MSB first."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.bit_list()
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", value)
            if not match:
                return [f"const:{value}"]
            width = int(match.group(1) or 32)
            return [f"const:{value}"] * width
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]


def read_netlist(path, top):
    with open(path) as handle:
        parser = Parser(tokenize(handle.read()))
    ports = {}          # name -> (direction, [bits])
    vectors = {}        # declared range of every vector
    assigns = {}        # bit -> bit
    instances = {}      # name -> (master, {pin: [bits]})
    found = False
    while parser.index < len(parser.tokens):
        parser.take("module")
        name = parser.identifier()
        if name != top:
            while parser.take()[1] != "endmodule":
                pass
            continue
        found = True
        parser.take("(")
        while parser.peek()[1] != ")":
            parser.take()
        parser.take(")")
        parser.take(";")
        while True:
            kind, value, line = parser.peek()
            if value == "endmodule":
                parser.take()
                break
            if value in ("input", "output", "inout", "wire"):
                parser.take()
                width = None
                if parser.peek()[1] == "[":
                    parser.take("[")
                    high = int(parser.take()[1])
                    parser.take(":")
                    low = int(parser.take()[1])
                    parser.take("]")
                    width = (high, low)
                while True:
                    net = parser.identifier()
                    if width:
                        vectors[net] = width
                        step = -1 if width[0] >= width[1] else 1
                        bits = [f"{net}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                    else:
                        bits = [net]
                    if value != "wire":
                        ports[net] = (value, bits)
                    if parser.peek()[1] == ",":
                        parser.take(",")
                        continue
                    parser.take(";")
                    break
                continue
            if value == "assign":
                parser.take()
                left = parser.bit_list()
                parser.take("=")
                right = parser.bit_list()
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    assigns[target] = source
                continue
            if kind in ("name", "escaped"):
                master = parser.identifier()
                instance = parser.identifier()
                parser.take("(")
                pins = {}
                while parser.peek()[1] != ")":
                    parser.take(".")
                    pin = parser.identifier()
                    parser.take("(")
                    pins[pin] = parser.bit_list() if parser.peek()[1] != ")" else []
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                instances[instance] = (master, pins)
                continue
            raise NetlistError(f"line {line}: cannot read statement starting {value!r}")
    if not found:
        raise NetlistError(f"{path}: no module {top}")

    # Whole-vector references are expanded once every range is known.
    def expand(bits):
        out = []
        for bit in bits:
            out += [f"{bit}[{index}]" for index in range(vectors[bit][0], vectors[bit][1] - 1, -1)] \
                if bit in vectors and vectors[bit][0] >= vectors[bit][1] else [bit]
        return out

    instances = {name: (master, {pin: expand(bits) for pin, bits in pins.items()})
                 for name, (master, pins) in instances.items()}
    return ports, assigns, instances


# TRACING

class Design:
    def __init__(self, ports, assigns, instances, cells):
        self.ports = ports
        self.assigns = assigns
        self.instances = instances
        self.cells = cells
        self.input_bits = {bit: name for name, (direction, bits) in ports.items()
                           if direction == "input" for bit in bits}
        self.drivers = {}
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin in cell["outputs"]:
                for bit in pins.get(pin, []):
                    if bit in self.drivers:
                        raise NetlistError(f"net {bit} has two drivers")
                    self.drivers[bit] = (name, pin)

    def single(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{name} pin {pin} is not connected to one net")
        return bits[0]

    def follow(self, bit):
        """Step back one driver: ('port', name), ('const', value), ('buffer', input, invert),
        ('flop', instance, invert) or ('other', description)."""
        if bit in self.assigns:
            return ("buffer", self.assigns[bit], False)
        if bit.startswith("const:"):
            return ("const", bit[6:])
        if bit in self.input_bits:
            return ("port", bit)
        if bit not in self.drivers:
            return ("other", f"net {bit} has no driver")
        name, pin = self.drivers[bit]
        master = self.instances[name][0]
        cell = self.cells[master]
        function = cell["functions"].get(pin, "")
        inputs = [pin for pin in cell["inputs"] if pin in self.instances[name][1]]
        if cell["kind"] == "flop" and "SCD" in cell["inputs"]:
            return ("flop", name, pin.endswith("_N"))
        if cell["kind"] == "logic" and len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})"):
            return ("buffer", self.single(name, inputs[0]), function != inputs[0])
        if cell["kind"] == "logic" and function in ("0", "1"):
            return ("const", function)
        return ("other", f"net {bit} is driven by {master} {name}")

    def clock_root(self, bit, memo):
        start = bit
        seen = []
        while True:
            if bit in memo:
                root = memo[bit]
                break
            seen.append(bit)
            step = self.follow(bit)
            if step[0] == "port":
                root = step[1]
                break
            if step[0] == "buffer":
                bit = step[1]
                continue
            if step[0] == "other" and bit in self.drivers:
                name, pin = self.drivers[bit]
                cell = self.cells[self.instances[name][0]]
                if cell["kind"] == "clock_gate" and cell["clock_pin"]:
                    bit = self.single(name, cell["clock_pin"])
                    continue
            raise NetlistError(f"clock net {start} does not trace to a port ({step[-1]})")
        for net in seen:
            memo[net] = root
        return root


def trace_chain(design, index):
    """Walk from scan_out[index] back to scan_in[index]; return flops from scan_in on, and parity."""
    bit = f"scan_out[{index}]"
    flops = []
    visited = set()
    invert = False
    while True:
        step = design.follow(bit)
        if step[0] == "buffer":
            bit = step[1]
            invert ^= step[2]
            continue
        if step[0] == "flop":
            name = step[1]
            if name in visited:
                raise NetlistError(f"chain {index} loops at {name}")
            visited.add(name)
            flops.append(name)
            invert ^= step[2]
            bit = design.single(name, "SCD")
            continue
        if step[0] == "port" and step[1] == f"scan_in[{index}]":
            break
        if step[0] == "port":
            raise NetlistError(f"chain {index} reaches input {step[1]} instead of scan_in[{index}]"
                               f" after {len(flops)} flops")
        if step[0] == "const":
            raise NetlistError(f"chain {index} reaches constant {step[1]} after {len(flops)} flops")
        raise NetlistError(f"chain {index} is broken after {len(flops)} flops: {step[1]}")
    flops.reverse()
    return flops, invert


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="frer")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--core-chains", type=int, default=8)
    parser.add_argument("--spread", type=int, default=0,
                        help="flops by which a core chain may differ from an even share")
    parser.add_argument("--port-clocks", default="rx_clk0,rx_clk1,rx_clk2,rx_clk3")
    parser.add_argument("--chains", required=True, help="chain list for the testbench")
    parser.add_argument("--flops", required=True, help="flop listing, chain by chain")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        design = Design(*read_netlist(args.netlist, args.top), cells)
    except (NetlistError, OSError) as error:
        print(f"chains: {error}", file=sys.stderr)
        return 1

    port_clocks = args.port_clocks.split(",")
    plan = [args.core_clock] * args.core_chains + port_clocks
    errors = []

    # DOMAINS
    memo = {}
    domains = {}
    unknown = [name for name, (master, _) in design.instances.items() if master not in cells
               and not master.startswith("RM_IHPSG13")]
    if unknown:
        errors.append(f"{len(unknown)} instances of cells missing from the library, first {unknown[0]}")
    plain = []
    for name, (master, pins) in sorted(design.instances.items()):
        cell = cells.get(master)
        if cell is None or cell["kind"] != "flop":
            continue
        if "SCD" not in cell["inputs"]:
            plain.append(name)
            continue
        try:
            domains[name] = design.clock_root(design.single(name, "CLK"), memo)
        except NetlistError as error:
            errors.append(str(error))
    if plain:
        errors.append(f"{len(plain)} flops without scan, first {plain[0]}")
    for name, clock in domains.items():
        if clock not in plan:
            errors.append(f"{name} is clocked from {clock}, which has no chain")
            break

    # CHAINS
    chains = []
    for index, clock in enumerate(plan):
        try:
            flops, invert = trace_chain(design, index)
        except NetlistError as error:
            errors.append(str(error))
            chains.append(None)
            continue
        chains.append((flops, invert))
        crossing = [name for name in flops if domains.get(name) != clock]
        if crossing:
            errors.append(f"chain {index} on {clock} holds {len(crossing)} flops of another domain,"
                          f" first {crossing[0]} on {domains.get(crossing[0])}")
        if flops and "stage1_q" in flops[-1]:
            errors.append(f"chain {index} ends on synchroniser first stage {flops[-1]}")

    # PLAN
    on_chain = {}
    for index, chain in enumerate(chains):
        for name in chain[0] if chain else []:
            if name in on_chain:
                errors.append(f"{name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
    if all(chains):
        missing = [name for name in domains if name not in on_chain]
        if missing:
            errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    core_flops = sum(1 for clock in domains.values() if clock == args.core_clock)
    for index, clock in enumerate(plan):
        if not chains[index]:
            continue
        length = len(chains[index][0])
        if clock == args.core_clock:
            allowed = set(range(core_flops // args.core_chains - args.spread,
                                -(-core_flops // args.core_chains) + args.spread + 1))
        else:
            allowed = {sum(1 for root in domains.values() if root == clock)}
        if length not in allowed:
            errors.append(f"chain {index} holds {length} flops, the plan gives "
                          f"{min(allowed)} to {max(allowed)}")

    # OUTPUT
    with open(args.chains, "w") as handle:
        handle.write(f"// Generated by tests/scan/chains.py from {args.netlist}\n")
        handle.write("// chain length invert\n")
        for index, chain in enumerate(chains):
            if chain:
                handle.write(f"{index} {len(chain[0])} {int(chain[1])}\n")
    with open(args.flops, "w") as handle:
        handle.write(f"# Generated by tests/scan/chains.py from {args.netlist}\n")
        for index, chain in enumerate(chains):
            if chain:
                handle.write(f"chain {index} {plan[index]} {len(chain[0])} flops invert {int(chain[1])}\n")
                handle.writelines(f"  {position} {name}\n" for position, name in enumerate(chain[0]))

    for index, chain in enumerate(chains):
        if chain:
            print(f"chains: chain {index:2d} on {plan[index]:8s} {len(chain[0]):5d} flops"
                  f"{', inverted' if chain[1] else ''}")
    print(f"chains: {len(domains)} scan flops, {core_flops} on {args.core_clock}")
    for error in errors:
        print(f"chains: ERROR {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
