#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict


class ParseError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"liberty: cannot read text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise ParseError(f"liberty: cannot read text at offset {position}")


def liberty_groups(text):
    # Each group is (kind, arguments, attributes, children).
    tokens = list(liberty_tokens(text))
    index = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal index
        attributes = {}
        children = []
        while True:
            if index >= len(tokens):
                raise ParseError("liberty: a group is not closed")
            token = tokens[index]
            if token == "}":
                index += 1
                return attributes, children
            name = token
            index += 1
            following = tokens[index] if index < len(tokens) else ""
            if following == ":":
                # A simple attribute holds one token, and some files end it by the line alone.
                value = unquote(tokens[index + 1])
                index += 2
                if tokens[index] == ";":
                    index += 1
                attributes[name] = value
            elif following == "(":
                index += 1
                arguments = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(unquote(tokens[index]))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    child_attributes, grandchildren = group_body()
                    children.append((name, arguments, child_attributes, grandchildren))
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                    attributes.setdefault(name, " ".join(arguments))
            else:
                raise ParseError(f"liberty: unexpected token {token!r}")

    top = []
    while index < len(tokens):
        name = tokens[index]
        if index + 1 >= len(tokens) or tokens[index + 1] != "(":
            raise ParseError(f"liberty: expected a group, found {name!r}")
        index += 2
        arguments = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                arguments.append(unquote(tokens[index]))
            index += 1
        index += 1
        if tokens[index] != "{":
            raise ParseError("liberty: the library group has no body")
        index += 1
        attributes, children = group_body()
        top.append((name, arguments, attributes, children))
    return top


def expression_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", expression))


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.clock_pins = set()
        self.gate_clock_pin = None
        self.gate_out_pin = None
        self.gate_enable_pins = []
        self.functions = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            groups = liberty_groups(handle.read())
        for library in groups:
            if library[0] != "library":
                raise ParseError(f"{path}: no library group")
            for kind, arguments, attributes, children in library[3]:
                if kind != "cell":
                    continue
                cell = Cell(arguments[0])
                cells[cell.name] = cell
                read_cell(cell, attributes, children)
    return cells


def read_cell(cell, attributes, children):
    flop_clocks = set()
    for kind, arguments, pin_attributes, _ in children:
        if kind in ("pin", "bus"):
            direction = pin_attributes.get("direction", "")
            if direction == "input":
                cell.inputs.append(arguments[0])
            elif direction == "output":
                cell.outputs.append(arguments[0])
                if "function" in pin_attributes:
                    cell.functions[arguments[0]] = pin_attributes["function"].replace(" ", "")
            if pin_attributes.get("clock") == "true":
                cell.clock_pins.add(arguments[0])
            if pin_attributes.get("clock_gate_clock_pin") == "true":
                cell.gate_clock_pin = arguments[0]
            if pin_attributes.get("clock_gate_out_pin") == "true":
                cell.gate_out_pin = arguments[0]
            if "true" in (pin_attributes.get("clock_gate_enable_pin"), pin_attributes.get("clock_gate_test_pin")):
                cell.gate_enable_pins.append(arguments[0])
        elif kind == "ff":
            cell.kind = "flop"
            flop_clocks |= expression_names(pin_attributes.get("clocked_on", ""))
        elif kind == "latch":
            if cell.kind != "flop":
                cell.kind = "latch"
            flop_clocks |= expression_names(pin_attributes.get("enable", ""))

    if "clock_gating_integrated_cell" in attributes:
        cell.kind = "gate"
        if cell.gate_clock_pin is None or cell.gate_out_pin is None:
            raise ParseError(f"liberty: clock gate {cell.name} does not mark its clock and output pins")
        return

    if cell.kind in ("flop", "latch"):
        cell.clock_pins = (flop_clocks & set(cell.inputs)) or cell.clock_pins
        if len(cell.clock_pins) != 1:
            raise ParseError(f"liberty: cannot tell the clock pin of {cell.name}")
        return

    # Buffers and inverters carry a clock unchanged apart from polarity.
    if len(cell.inputs) == 1 and len(cell.outputs) == 1:
        function = cell.functions.get(cell.outputs[0], "")
        source = cell.inputs[0]
        if function in (source, f"({source})"):
            cell.kind = "buffer"
        elif function in (f"!{source}", f"{source}'", f"(!{source})", f"({source}')", f"!({source})"):
            cell.kind = "inverter"


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]",
    re.S,
)


def verilog_tokens(text):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token.startswith("(*"):
            continue
        # An escaped name stays apart from a bit select that reads the same, unless it is a plain name.
        if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token[1:]):
            token = token[1:]
        tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ParseError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
    return tokens


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return [f"const:{int(token)}"]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        return [f"const:{digits[-1]}"] * width
    value = int(digits, base)
    return [f"const:{(value >> bit) & 1}" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class NetlistParser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ParseError("netlist: unexpected end of file")
        if expected is not None and token != expected:
            raise ParseError(f"netlist: expected {expected!r}, found {token!r} (token {self.index})")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ParseError(f"netlist: expected a number, found {token!r}")
        return int(token)

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise ParseError(f"netlist: module {module.name} has parameters")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.take(), ansi=True)
                    continue
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"):
                self.declaration(module, token, ansi=False)
            elif token == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module, token)

    def declaration(self, module, kind, ansi):
        if self.peek() == "wire":
            self.take()
        if self.peek() == "signed":
            self.take()
        width = self.range_() if self.peek() == "[" else None
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.ports.append(name)
            if width is not None or name not in module.ranges:
                module.ranges[name] = width
            if kind == "supply0" or kind == "supply1":
                module.assigns.append(([(name, None)], [f"const:{kind[-1]}"]))
            separator = self.peek()
            if separator == ",":
                self.take()
                if ansi and self.peek() in ("input", "output", "inout", ")"):
                    return
                continue
            if ansi:
                return
            self.take(";")
            return

    def instance(self, module, cell_type):
        if self.peek() == "#":
            self.take("#")
            self.skip_parentheses()
        name = self.take()
        if self.peek() == "[":
            raise ParseError(f"netlist: instance array {name} is not supported")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise ParseError(f"netlist: instance {name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell_type, name, connections))

    def skip_parentheses(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self):
        # A list of terms, most significant first: (net, bit or None for all bits) or a constant bit.
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek().isdigit() and self.tokens[self.index + 1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            terms = []
            while True:
                terms += self.expression()
                if self.take() == "}":
                    return terms
        if re.match(r"\d", token) or token.startswith("'"):
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(name, bit) for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [(name, msb)]
        return [(name, None)]


# CONNECTIVITY

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants stay the root, so a tied net is seen as a constant.
        if second.startswith("const:"):
            first, second = second, first
        self.parent[second] = first


def bits(module, scope, terms):
    result = []
    for term in terms:
        if isinstance(term, str):
            result.append(term)
            continue
        name, bit = term
        if bit is not None:
            result.append(f"{scope}{name}[{bit}]")
            continue
        width = module.ranges.get(name)
        if width is None:
            result.append(f"{scope}{name}")
        else:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            result += [f"{scope}{name}[{index}]" for index in range(msb, lsb + step, step)]
    return result


def elaborate(modules, cells, top):
    nets = Nets()
    leaves = []
    drivers = defaultdict(list)
    unknown = Counter()

    def walk(module, scope, path):
        for left, right in module.assigns:
            left_bits = bits(module, scope, left)
            right_bits = bits(module, scope, right)
            if len(right_bits) < len(left_bits):
                right_bits = ["const:0"] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                nets.union(source, target)
        for cell_type, name, connections in module.instances:
            if cell_type in modules:
                child = modules[cell_type]
                child_scope = f"{path}{name}/"
                for pin, terms in connections.items():
                    if pin not in child.ranges and pin not in child.directions:
                        raise ParseError(f"netlist: {cell_type} has no port {pin}")
                    outer = bits(module, scope, terms)
                    inner = bits(child, child_scope, [(pin, None)])
                    if len(outer) != len(inner):
                        raise ParseError(f"netlist: {path}{name}.{pin} connects {len(outer)} bits to {len(inner)}")
                    for outside, inside in zip(outer, inner):
                        nets.union(outside, inside)
                walk(child, child_scope, child_scope)
                continue
            cell = cells.get(cell_type)
            if cell is None:
                if connections:
                    unknown[cell_type] += 1
                continue
            pins = {pin: bits(module, scope, terms) for pin, terms in connections.items()}
            leaves.append((f"{path}{name}".replace("\\", ""), cell, pins))

    walk(modules[top], "", "")
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        raise ParseError(f"netlist: cells missing from the Liberty files: {listed}")

    for name, cell, pins in leaves:
        for pin in cell.outputs:
            for bit in pins.get(pin, []):
                drivers[nets.find(bit)].append((name, cell, pin))
    top_module = modules[top]
    ports = {}
    for port, direction in top_module.directions.items():
        if direction == "input":
            for bit in bits(top_module, "", [(port, None)]):
                ports[nets.find(bit)] = bit
    return nets, leaves, drivers, ports


def tied_high(net, nets, drivers):
    root = nets.find(net)
    if root == "const:1":
        return True
    found = drivers.get(root, [])
    return len(found) == 1 and found[0][1].functions.get(found[0][2]) == "1"


def trace_clock(net, nets, drivers, ports, pins_of):
    # Walk from a clock pin back to the port through buffers, inverters and gates.
    gates = 0
    seen = set()
    while True:
        root = nets.find(net)
        if root in seen:
            return gates, "loop in the clock network"
        seen.add(root)
        if root.startswith("const:"):
            return gates, f"tied to {root[6:]}"
        if root in ports:
            return gates, "port " + ports[root].replace("\\", "")
        found = drivers.get(root, [])
        if not found:
            return gates, "undriven net"
        if len(found) > 1:
            return gates, "net with several drivers"
        name, cell, pin = found[0]
        if cell.functions.get(pin) in ("0", "1") and not cell.inputs:
            return gates, f"tied to {cell.functions[pin]} by {cell.name}"
        if cell.kind == "gate" and pin == cell.gate_out_pin:
            # A gate with an enable tied high passes every edge and saves nothing.
            for enable in cell.gate_enable_pins:
                enable_bits = pins_of[name].get(enable, [])
                if len(enable_bits) == 1 and tied_high(enable_bits[0], nets, drivers):
                    return 0, f"{cell.name} {name} pin {enable} tied high"
            gates += 1
            source = cell.gate_clock_pin
        elif cell.kind in ("buffer", "inverter"):
            source = cell.inputs[0]
        else:
            return gates, f"{cell.name} {name} pin {pin}"
        source_bits = pins_of[name].get(source, [])
        if len(source_bits) != 1:
            return gates, f"{cell.name} {name} has no single {source} connection"
        net = source_bits[0]


def prefix(name, depth):
    parts = re.split(r"[./]", name)
    if len(parts) <= 1:
        return "(top level)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once for each")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--minimum", type=float, default=90.0, help="least gated share in percent")
    parser.add_argument("--depth", type=int, default=1, help="instance name levels in the ungated grouping")
    parser.add_argument("--list", action="store_true", help="print every ungated flop")
    parser.add_argument("--unclocked", action="append", default=[],
                        help="name pattern of flops meant to have a tied clock pin (spares), left out of the share")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        with open(args.netlist) as handle:
            modules = NetlistParser(verilog_tokens(handle.read())).modules()
        if not modules:
            raise ParseError("netlist: no module")
        top = args.top
        if top is None:
            used = {cell_type for module in modules.values() for cell_type, _, _ in module.instances}
            candidates = [name for name in modules if name not in used]
            if len(candidates) != 1:
                raise ParseError(f"netlist: cannot tell the top module among {candidates}")
            top = candidates[0]
        if top not in modules:
            raise ParseError(f"netlist: no module {top}")
        nets, leaves, drivers, ports = elaborate(modules, cells, top)
    except (ParseError, OSError, IndexError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    pins_of = {name: pins for name, _, pins in leaves}
    read_nets = set()
    for _, cell, pins in leaves:
        for pin in cell.inputs:
            read_nets.update(nets.find(bit) for bit in pins.get(pin, []))
    for port, direction in modules[top].directions.items():
        if direction == "output":
            read_nets.update(nets.find(bit) for bit in bits(modules[top], "", [(port, None)]))
    total = 0
    gated = 0
    unclocked = Counter()
    unclocked_count = 0
    ungated = defaultdict(list)
    kinds = Counter()
    roots = Counter()
    for name, cell, pins in leaves:
        if cell.kind not in ("flop", "latch"):
            continue
        total += 1
        kinds[cell.name] += 1
        clock = next(iter(cell.clock_pins))
        clock_bits = pins.get(clock, [])
        if len(clock_bits) != 1:
            count, root = 0, "clock pin not connected"
        else:
            count, root = trace_clock(clock_bits[0], nets, drivers, ports, pins_of)
        plain = name.replace("\\", "")
        if root.startswith("tied to ") and any(fnmatch.fnmatchcase(plain, pattern) for pattern in args.unclocked):
            # No clock reaches these flops, so they are neither gated nor free-running, unless a
            # change has put one to use without a clock.
            output_nets = {nets.find(bit) for pin in cell.outputs for bit in pins.get(pin, [])}
            if output_nets & read_nets:
                root = root + ", output used"
                ungated[prefix(name, args.depth)].append((name, count, root))
                roots[root] += 1
                continue
            total -= 1
            kinds[cell.name] -= 1
            unclocked[root] += 1
            unclocked_count += 1
            continue
        if count > 0 and root.startswith("port "):
            gated += 1
        else:
            ungated[prefix(name, args.depth)].append((name, count, root))
            roots[root if count == 0 else f"{root} (through a gate)"] += 1

    gates = sum(1 for _, cell, _ in leaves if cell.kind == "gate")
    print(f"netlist {args.netlist} top {top}")
    print(f"flip-flops {total} clock gates {gates}")
    for cell_name, count in sorted(kinds.items()):
        print(f"  {cell_name:24s} {count}")
    if total == 0:
        print("error: no flip-flop found", file=sys.stderr)
        return 1
    if args.unclocked:
        print(f"flip-flops that no clock reaches, matching {' '.join(args.unclocked)}: {unclocked_count}, "
              "left out of the share")
        for root, count in unclocked.most_common():
            print(f"  {root:40s} {count}")
    share = 100.0 * gated / total
    print(f"gated {gated} of {total} ({share:.2f} %), minimum {args.minimum:.1f} %")
    print(f"ungated {total - gated}")
    for group in sorted(ungated, key=lambda key: (-len(ungated[key]), key)):
        print(f"  {group:40s} {len(ungated[group])}")
    if roots:
        print("ungated clock sources")
        for root, count in roots.most_common():
            print(f"  {root:40s} {count}")
    if args.list:
        for group in sorted(ungated):
            for name, count, root in ungated[group]:
                print(f"  {name}  <- {root}")
    if share < args.minimum:
        print(f"FAIL: gated share {share:.2f} % is below {args.minimum:.1f} %")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
