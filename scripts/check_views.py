#!/usr/bin/env python3
"""Reads the hand-off views as the chip team would and holds them to the layout, the pin order and the port budgets."""
import argparse
import re
import sys
import tomllib

CORNERS = ("slow", "fast")
EDGES = ("north", "south", "east", "west")


class Unreadable(Exception):
    pass


class Failures:
    def __init__(self):
        self.items = []
        self.checked = 0

    def expect(self, condition, message):
        self.checked += 1
        if not condition:
            self.items.append(message)
        return condition


# SPECIFICATION
def list_tables(path):
    tables = {}
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"\.\. list-table:: (.+)", line)
        if not match:
            continue
        rows = []
        for body in lines[index + 1:]:
            if body.strip() and not body.startswith("   "):
                break
            if re.match(r"\s+\* - ", body):
                rows.append([body.split("* - ", 1)[1].strip()])
            elif re.match(r"\s+- ", body) and rows:
                rows[-1].append(body.split("- ", 1)[1].strip())
            elif body.strip() and rows and not body.strip().startswith(":"):
                rows[-1][-1] += " " + body.strip()
        tables[match.group(1).strip()] = rows[1:]
    return tables


def read_budgets(path):
    text = open(path).read()
    tables = list_tables(path)
    if "Clocks" not in tables or "Port budgets in func" not in tables:
        raise Unreadable(f"{path}: no Clocks or Port budgets in func table")
    clocks = {}
    for name, period, setup, hold, _ in tables["Clocks"]:
        func = re.search(r"([\d.]+) ns \(func\)", period) or re.fullmatch(r"([\d.]+) ns", period)
        setup_match, hold_match = re.fullmatch(r"([\d.]+) ns", setup), re.fullmatch(r"([\d.]+) ns", hold)
        if not (func and setup_match and hold_match):
            raise Unreadable(f"{path}: clock row {name} unreadable")
        clocks[name] = (float(func.group(1)), float(setup_match.group(1)), float(hold_match.group(1)))
    budgets = []
    for ports, clock, budget, _ in tables["Port budgets in func"]:
        if budget.endswith("in shift"):
            continue
        match = re.fullmatch(r"(input|output) ([\d.]+) ns|([\d.]+) ns in and out", budget)
        if not match or clock not in clocks:
            raise Unreadable(f"{path}: budget row {ports} unreadable")
        kinds = {match.group(1)} if match.group(1) else {"input", "output"}
        value = float(match.group(2) or match.group(3))
        budgets.append({"ports": [name.strip() for name in ports.split(",")], "clock": clock, "kinds": kinds, "ns": value})
    derate = re.search(r"Derates are (\d+)% early and late on cells and nets", text)
    load = re.search(r"loaded with (\d+) fF", text)
    if not (derate and load):
        raise Unreadable(f"{path}: no derate or port load")
    return clocks, budgets, float(derate.group(1)) / 100, float(load.group(1)) / 1000


# LEF, DEF, NETLIST AND PIN ORDER
def read_lef(path, top):
    words = re.sub(r"#.*", "", open(path).read()).split()
    macro = {"pins": {}, "obs": {}}
    stack, layer, index = [], None, 0
    while index < len(words):
        word = words[index]
        if word == "END":
            if not stack and words[index + 1:] == ["LIBRARY"]:
                break
            if not stack:
                raise Unreadable(f"{path}: END outside a block")
            kind, name = stack.pop()
            if name is not None:
                if index + 1 >= len(words) or words[index + 1] != name:
                    raise Unreadable(f"{path}: {kind} {name} does not end with its name")
                index += 1
            index += 1
            continue
        if word in ("MACRO", "PIN"):
            stack.append((word, words[index + 1]))
            if word == "PIN":
                macro["pins"][words[index + 1]] = {"use": "SIGNAL", "shapes": []}
            index += 2
            continue
        if word in ("PORT", "OBS", "UNITS"):
            stack.append((word, "UNITS" if word == "UNITS" else None))
            layer = None
            index += 1
            continue
        end = words.index(";", index) if ";" in words[index:] else -1
        if end < 0:
            raise Unreadable(f"{path}: statement {word} has no ';'")
        statement, index = words[index:end], end + 1
        context = [kind for kind, _ in stack]
        if context[:1] == ["MACRO"] and stack[0][1] != top:
            continue
        if word == "SIZE" and context == ["MACRO"]:
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif word == "USE" and context == ["MACRO", "PIN"]:
            macro["pins"][stack[-1][1]]["use"] = statement[1]
        elif word == "LAYER" and context[-1:] in (["PORT"], ["OBS"]):
            layer = statement[1]
        elif word == "RECT" and context[-1:] in (["PORT"], ["OBS"]):
            if layer is None or len(statement) != 5:
                raise Unreadable(f"{path}: RECT {' '.join(statement[1:])} without a layer or four numbers")
            box = tuple(float(value) for value in statement[1:])
            if context[-1] == "PORT":
                macro["pins"][stack[-2][1]]["shapes"].append((layer, box))
            else:
                macro["obs"].setdefault(layer, []).append(box)
        elif not (word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY", "ORIGIN",
                           "DIRECTION", "SHAPE") or word.startswith("ANTENNA")):
            raise Unreadable(f"{path}: unexpected statement {' '.join(statement)}")
    if stack or "size" not in macro:
        raise Unreadable(f"{path}: macro {top} incomplete")
    return macro


def read_die(path):
    text = open(path).read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not (units and die):
        raise Unreadable(f"{path}: no units or rectangular DIEAREA")
    return tuple(int(value) / int(units.group(1)) for value in die.groups())


def read_ports(path, top):
    ports, header = set(), None
    with open(path) as netlist:
        for line in netlist:
            if header is None and re.match(rf"module {top}\b", line):
                header = ""
            if header is not None:
                header += line
                if ");" in line:
                    break
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w,\s]+);", line)
            if not match:
                break
            for name in match.group(5).replace(",", " ").split():
                if match.group(2):
                    low, high = sorted((int(match.group(3)), int(match.group(4))))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    ports.add(name)
    if not ports:
        raise Unreadable(f"{path}: no ports of module {top}")
    return ports


def read_pin_order(path):
    order = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[0] not in EDGES:
            raise Unreadable(f"{path}: line '{line.strip()}' is not 'edge group name'")
        order.setdefault(words[0], []).append(words[2])
    return order


# LIBERTY
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ").rstrip()
    token = re.compile(r'\s*("[^"]*"|[^\s(){}:;,"]+|[(){}:;,])')
    tokens, position = [], 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            raise Unreadable(f"{path}: no token at character {position}")
        tokens.append(match.group(1))
        position = match.end()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens) or (expected and tokens[position] != expected):
            raise Unreadable(f"{path}: expected {expected} at token {position}")
        position += 1
        return tokens[position - 1]

    def group():
        name = take()
        take("(")
        arguments = []
        while tokens[position] != ")":
            arguments.append(take().strip('"'))
            if tokens[position] == ",":
                take(",")
        take(")")
        if tokens[position] == ";":
            take(";")
            return {"name": name, "args": arguments, "attrs": {}, "groups": []}
        take("{")
        body = {"name": name, "args": arguments, "attrs": {}, "groups": []}
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = take()
                take(":")
                body["attrs"][key] = take().strip('"')
                take(";")
            else:
                body["groups"].append(group())
        take("}")
        return body

    try:
        library = group()
    except IndexError:
        raise Unreadable(f"{path}: ends inside a group")
    if position != len(tokens):
        raise Unreadable(f"{path}: text after the library group")
    return library


def table_value(timing, kind, templates, point):
    # Bilinear interpolation in the arc's table at the point's transitions and load.
    entry = next((g for g in timing["groups"] if g["name"] == kind), None)
    if entry is None or (entry["args"][0] != "scalar" and entry["args"][0] not in templates):
        raise Unreadable(f"arc without a {kind} table or with an unknown template")
    template = templates.get(entry["args"][0], {"variables": []})
    axes = []
    for number, variable in enumerate(template["variables"], 1):
        own = next((g for g in entry["groups"] if g["name"] == f"index_{number}"), None)
        axes.append(([float(v) for v in own["args"][0].split(",")] if own else template[f"index_{number}"], point[variable]))
    grid = [[float(v) for v in row.split(",")] for row in next(g for g in entry["groups"] if g["name"] == "values")["args"]]
    while len(axes) < 2:
        axes.insert(0, ([0.0], 0.0))

    def weights(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        step = next((i for i in range(len(axis) - 2) if value <= axis[i + 1]), len(axis) - 2)
        share = (value - axis[step]) / (axis[step + 1] - axis[step])
        return [(step, 1 - share), (step + 1, share)]

    return sum(w1 * w2 * grid[i][j] for i, w1 in weights(*axes[0]) for j, w2 in weights(*axes[1]))


def liberty_pins(library, top, path):
    cells = [g for g in library["groups"] if g["name"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != [top]:
        raise Unreadable(f"{path}: expected one cell {top}")
    pins, supplies, stack = {}, set(), list(cells[0]["groups"])
    while stack:
        item = stack.pop()
        if item["name"] == "pin":
            pins[item["args"][0]] = item
        elif item["name"] == "pg_pin":
            supplies.add(item["args"][0])
        elif item["name"] == "bus":
            stack.extend(item["groups"])
    templates = {}
    for entry in library["groups"]:
        if entry["name"] == "lu_table_template":
            templates[entry["args"][0]] = {
                "variables": [entry["attrs"][k] for k in ("variable_1", "variable_2") if k in entry["attrs"]],
                **{g["name"]: [float(v) for v in g["args"][0].split(",")] for g in entry["groups"] if g["name"].startswith("index_")}}
    return pins, supplies, templates


# CHECKS
def check_lef(failures, lef, die, order, pin_layer, top_layer, supply_layer, ports):
    width, height = die[2] - die[0], die[3] - die[1]
    failures.expect(abs(lef["size"][0] - width) < 5e-4 and abs(lef["size"][1] - height) < 5e-4,
                    f"LEF size {lef['size'][0]} x {lef['size'][1]} differs from the die {width:g} x {height:g}")
    signals = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    listed = {name for names in order.values() for name in names}
    failures.expect(not signals - listed, f"LEF pins missing from the pin-order file: {sorted(signals - listed)[:5]}")
    failures.expect(not listed - signals, f"pin-order file names pins that the LEF lacks: {sorted(listed - signals)[:5]}")
    failures.expect(signals == ports, f"LEF pins and netlist ports differ: {sorted(signals ^ ports)[:5]}")
    along = {}
    for name in sorted(signals):
        shapes = lef["pins"][name]["shapes"]
        layers = {layer for layer, _ in shapes}
        failures.expect(layers == {pin_layer}, f"pin {name} is on {sorted(layers)}, not {pin_layer}")
        edges = set()
        for _, (x0, y0, x1, y1) in shapes:
            edges |= {edge for edge, hit in (("south", y0 <= 5e-4), ("north", y1 >= height - 5e-4),
                                              ("west", x0 <= 5e-4), ("east", x1 >= width - 5e-4)) if hit}
        edge = next((e for e, names in order.items() if name in names), None)
        if failures.expect(edges == {edge}, f"pin {name} is on the {'/'.join(sorted(edges)) or 'no'} edge, not the {edge} edge"):
            x0, y0, x1, y1 = shapes[0][1]
            along.setdefault(edge, []).append(((x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2, name))
    for edge, names in order.items():
        placed = [name for _, name in sorted(along.get(edge, []))]
        expected = [name for name in names if name in placed]
        wrong = next((index for index, (a, b) in enumerate(zip(placed, expected)) if a != b), None)
        failures.expect(wrong is None, f"{edge} edge out of pin order: {placed[wrong] if wrong is not None else ''} "
                                       f"stands where the pin-order file has {expected[wrong] if wrong is not None else ''}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        failures.expect(pin is not None and pin["use"] == use and layers == {supply_layer},
                        f"supply pin {name} missing, not {use} or not on {supply_layer} alone ({sorted(layers)})")
    blocked = [f"Metal{number}" for number in range(1, int(top_layer.removeprefix("Metal")) + 1)] + ["TopMetal1"]
    for layer in blocked:
        boxes = lef["obs"].get(layer, [])
        failures.expect(any(b[0] <= die[0] and b[1] <= die[1] and b[2] >= die[2] and b[3] >= die[3] for b in boxes),
                        f"{layer} is not blocked over the whole die")
    failures.expect(supply_layer not in lef["obs"], f"{supply_layer} carries a blockage over the supply pins")


def check_liberty(failures, corner, library, top, ports, supplies_expected, arrival, spec, unread):
    clocks, budgets, derate, load = spec
    pins, supplies, templates = liberty_pins(library, top, corner)
    failures.expect(set(pins) == ports, f"{corner} Liberty pins and netlist ports differ: {sorted(set(pins) ^ ports)[:5]}")
    failures.expect(supplies == supplies_expected, f"{corner} Liberty supplies {sorted(supplies)}, netlist {sorted(supplies_expected)}")
    rows = []
    for budget in budgets:
        period, setup_uncertainty, hold_uncertainty = clocks[budget["clock"]]
        # A budget counts from the mean arrival, which the derates make late for setup and early for
        # hold, as they do at the sign-off's reference register.
        mean = arrival[budget["clock"]]
        late, early = (1 + derate) * mean, (1 - derate) * mean
        figures = {"setup": [], "hold": [], "late": [], "early": [], "setup_slack": [], "hold_slack": []}
        members = [name for name in pins if name.split("[")[0] in budget["ports"]]
        failures.expect(members, f"{corner} Liberty has no port of {', '.join(budget['ports'])}")
        for name in members:
            pin = pins[name]
            timings = [g for g in pin["groups"] if g["name"] == "timing"]
            if any(t["attrs"].get("related_pin") != budget["clock"] for t in timings):
                failures.expect(False, f"{corner} {name} has an arc from another pin than {budget['clock']}")
                continue
            kinds = {t["attrs"].get("timing_type") for t in timings}
            direction = pin["attrs"].get("direction")
            if direction == "input" and "input" in budget["kinds"]:
                if not timings and name in unread:
                    continue
                if not failures.expect(len(timings) == 2 and kinds == {"setup_rising", "hold_rising"},
                                       f"{corner} {name} has arcs {sorted(kinds)}, not one setup and one hold"):
                    continue
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                value = {t["attrs"]["timing_type"]: max(table_value(t, side, templates, point) for side in ("rise_constraint", "fall_constraint"))
                         for t in timings}
                setup_slack = period - setup_uncertainty - (late + budget["ns"] + value["setup_rising"])
                hold_slack = early - value["hold_rising"] - hold_uncertainty
                figures["setup"].append(value["setup_rising"])
                figures["hold"].append(value["hold_rising"])
                failures.expect(setup_slack >= 0, f"{corner} {name}: setup {value['setup_rising']:.3f} ns misses the {budget['ns']} ns budget by {-setup_slack:.3f} ns")
                failures.expect(hold_slack >= 0, f"{corner} {name}: hold {value['hold_rising']:.3f} ns misses by {-hold_slack:.3f} ns")
            elif direction == "output" and "output" in budget["kinds"]:
                groups = {"early" if "sdf_cond" in t["attrs"] else "late": t for t in timings if t["attrs"].get("timing_type") == "rising_edge"}
                if not failures.expect(len(timings) == 2 and len(groups) == 2, f"{corner} {name} lacks an early and a late clock-to-output arc"):
                    continue
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": float(pin["attrs"].get("capacitance", 0)) + load}
                latest = max(table_value(groups["late"], side, templates, point) for side in ("cell_rise", "cell_fall"))
                earliest = min(table_value(groups["early"], side, templates, point) for side in ("cell_rise", "cell_fall"))
                # The model's delay arcs carry no derate, and the chip's timer adds it, so the check does too.
                setup_slack = period - setup_uncertainty - budget["ns"] - ((1 + derate) * latest - early)
                hold_slack = (1 - derate) * earliest - late - hold_uncertainty
                figures["late"].append(latest)
                figures["early"].append(earliest)
                failures.expect(setup_slack >= 0, f"{corner} {name}: clock-to-output {latest:.3f} ns misses the {budget['ns']} ns budget by {-setup_slack:.3f} ns")
                failures.expect(hold_slack >= 0, f"{corner} {name}: clock-to-output {earliest:.3f} ns misses hold by {-hold_slack:.3f} ns")
            else:
                failures.expect(False, f"{corner} {name} is an {direction} without a budget of that kind")
                continue
            figures["setup_slack"].append(setup_slack)
            figures["hold_slack"].append(hold_slack)
        rows.append((corner, ", ".join(budget["ports"]), figures))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--pins")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/karnali_bdm.limits.toml")
    parser.add_argument("--signoff", default="signoff/karnali_bdm.toml")
    args = parser.parse_args()
    views = f"{args.views}/{args.top}"

    failures = Failures()
    try:
        spec = read_budgets(args.spec)
        pin_layer = re.search(r"^set pin_layer\s+(\S+)", open(args.settings).read(), re.M).group(1)
        routing = tomllib.load(open(args.limits, "rb"))["routing"]
        unread = {name for entry in tomllib.load(open(args.signoff, "rb")).get("allow", [])
                  if entry["what"] == "unread_input" for name in entry["names"]}
        lef = read_lef(args.lef or f"{views}.lef", args.top)
        die = read_die(args.def_file)
        order = read_pin_order(args.pins or f"{views}.pins")
        ports = read_ports(f"{views}.v", args.top)
        supplied = read_ports(f"{views}.power.v", args.top)
        failures.expect(supplied - ports == {"VDD", "VSS"} and ports <= supplied,
                        f"netlist with supplies adds {sorted(supplied - ports)} and drops {sorted(ports - supplied)}")
        check_lef(failures, lef, die, order, pin_layer, routing["top_layer"], routing["top_supply_layer"], ports)
        rows = []
        for corner in CORNERS:
            arrival = {}
            for line in open(f"{views}.{corner}.arrival"):
                clock, value = line.split()
                arrival[clock] = float(value)
            rows += check_liberty(failures, corner, read_liberty(f"{views}.{corner}.lib"), args.top, ports,
                                  supplied - ports, arrival, spec, unread)
    except (Unreadable, OSError, ValueError, KeyError, IndexError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL views unreadable: {type(error).__name__}: {error}")
        sys.exit(1)

    print(f"{'corner':6} {'ports':52} {'setup ns':>16} {'hold ns':>16} {'clock-to-out ns':>16} {'setup slack':>11} {'hold slack':>10}")
    for corner, ports_text, figures in rows:
        span = {key: f"{min(v):.3f} to {max(v):.3f}" if v else "-" for key, v in figures.items()}
        least = {key: f"{min(v):.3f}" if v else "-" for key, v in figures.items()}
        out = f"{min(figures['early']):.3f} to {max(figures['late']):.3f}" if figures["late"] else "-"
        print(f"{corner:6} {ports_text:52} {span['setup']:>16} {span['hold']:>16} {out:>16} "
              f"{least['setup_slack']:>11} {least['hold_slack']:>10}")
    for item in failures.items:
        print("FAIL " + item)
    print(f"{failures.checked - len(failures.items)} passed, {len(failures.items)} failed")
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()
