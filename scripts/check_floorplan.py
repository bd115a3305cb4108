#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan rules."""
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
PLANNED = {
    "u_burst_buffer?u_bb0?*": "R0", "u_burst_buffer?u_bb1?*": "MX",
    "u_burst_buffer?u_bb2?*": "R0", "u_burst_buffer?u_bb3?*": "MX",
    "u_trellis_detector?u_mb0?*": "MX", "u_trellis_detector?u_mb1?*": "MX", "u_trellis_detector?u_mb2?*": "MX",
}
TOLERANCE = 0.01
SPARE_PREFIX = "spare_"
FANOUT_LIMIT = 8  # the cell library's max_fanout
ROW_HEIGHT = 3780


class Failures:
    def __init__(self):
        self.items = []
        self.checked = 0

    def expect(self, condition, message):
        self.checked += 1
        if not condition:
            self.items.append(message)
        return condition


# READERS
def read_settings(path):
    values = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|.+?)\s*$", text, re.M):
        if match.group(1) not in values:
            values[match.group(1)] = " ".join(match.group(2).strip("{}").split())
    return values


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                masters[name]["block"] = True
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "boxes": []}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "RECT":
                masters[name]["pins"][pin]["boxes"].append(tuple(float(value) for value in words[1:5]))
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "regions": {}, "groups": {}, "nets": {}, "rows": []}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + (count_y * step_y if step_y else ROW_HEIGHT)))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orientation": place.group(4) if place else None,
        }
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "direction": direction.group(1) if direction else None,
        }
    for entry in section("BLOCKAGES").split(";"):
        match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            design["blockages"].append({"soft": "SOFT" in match.group(1),
                                        "box": tuple(int(value) for value in match.groups()[1:])})
    for entry in section("REGIONS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
            design["regions"][match.group(1)] = [tuple(int(value) for value in box) for box in boxes]
    for entry in section("GROUPS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            body = match.group(2)
            region = re.search(r"\+ REGION (\S+)", body)
            members = body.split("+")[0].split()
            design["groups"][match.group(1)] = {"members": [unescape(member) for member in members],
                                                "region": region.group(1) if region else None}
    for entry in section("NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+ ROUTED")[0]
        design["nets"][unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in
                                                    re.findall(r"\( (\S+) (\S+) \)", body)]
    return design


# GEOMETRY
def box_of(component, master, units):
    width, height = master["size"]
    x, y = component["location"]
    if ORIENTATIONS[component["orientation"]] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def core_of(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def covered(strip, boxes):
    # A strip counts as covered when the boxes' union spans it; the strips here are plain rectangles.
    x0, y0, x1, y1 = strip
    if x1 <= x0 or y1 <= y0:
        return True
    area = 0
    for box in boxes:
        dx = min(x1, box[2]) - max(x0, box[0])
        dy = min(y1, box[3]) - max(y0, box[1])
        if dx > 0 and dy > 0:
            area += dx * dy
    return area >= (x1 - x0) * (y1 - y0) * 0.999


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def pin_edges(component, master):
    # Edges (in the placed orientation) that carry signal pins.
    width, height = master["size"]
    edges = set()
    for name, pin in master["pins"].items():
        if name.endswith("!"):
            continue
        for x0, y0, x1, y1 in pin["boxes"]:
            if y0 <= 0.01:
                edges.add("bottom")
            if y1 >= height - 0.01:
                edges.add("top")
            if x0 <= 0.01:
                edges.add("left")
            if x1 >= width - 0.01:
                edges.add("right")
    orientation = ORIENTATIONS[component["orientation"]]
    flip = {"MX": {"bottom": "top", "top": "bottom"}, "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
            "MY": {"left": "right", "right": "left"}}.get(orientation, {})
    return {flip.get(edge, edge) for edge in edges}


# CHECKS
def check_utilization(failures, design, masters, target):
    core = core_of(design)
    units = design["units"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    utilization = used / core_area
    failures.expect(abs(utilization - target) <= TOLERANCE,
                    f"utilization at the floorplan is {100 * utilization:.2f}%, planned {100 * target:.1f}%")
    return utilization


def check_core_size(failures, design, settings):
    core = core_of(design)
    units = design["units"]
    width, height = (float(value) for value in settings["core_size"].split())
    failures.expect((core[2] - core[0], core[3] - core[1]) == (round(width * units), round(height * units)),
                    f"core is {(core[2] - core[0]) / units} x {(core[3] - core[1]) / units} um, the settings fix {width} x {height} um")


def check_macros(failures, design, masters, settings):
    units = design["units"]
    core = core_of(design)
    channel = round(float(settings["macro_channel"]) * units)
    halo = round(float(settings["macro_halo"]) * units)
    setback = round(float(settings["metric_setback"]) * units)
    hard = [b["box"] for b in design["blockages"] if not b["soft"]]
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["block"]}
    failures.expect(len(macros) == 7, f"{len(macros)} macros, planned 7")
    boxes = {}
    for pattern, orientation in PLANNED.items():
        found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        if not failures.expect(len(found) == 1, f"{len(found)} macros match {pattern}"):
            continue
        name = found[0]
        component = macros[name]
        master = masters[component["master"]]
        placed = ORIENTATIONS[component["orientation"]]
        failures.expect(placed in ("R0", "MX", "R180", "MY"), f"{name} is turned by 90 degrees ({placed})")
        failures.expect(placed == orientation, f"{name} is {placed}, planned {orientation}")
        failures.expect(component["status"] in ("FIXED", "FIRM"), f"{name} is not fixed")
        box = box_of(component, master, units)
        boxes[pattern[:-2]] = box
        failures.expect(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                        f"{name} leaves the core")

        # Keep-outs on edges without pins, unless the edge lies on the core boundary.
        edges = pin_edges(component, master)
        strips = {"left": (box[0] - halo, box[1], box[0], box[3]), "right": (box[2], box[1], box[2] + halo, box[3]),
                  "bottom": (box[0], box[1] - halo, box[2], box[1]), "top": (box[0], box[3], box[2], box[3] + halo)}
        for edge, strip in strips.items():
            if edge in edges:
                continue
            strip = (max(strip[0], core[0]), max(strip[1], core[1]), min(strip[2], core[2]), min(strip[3], core[3]))
            failures.expect(covered(strip, hard + [b for b in boxes.values()] + [box_of(m, masters[m["master"]], units) for m in macros.values()]),
                            f"{name}: no {settings['macro_halo']} um keep-out on its {edge} edge, which has no pins")
        for edge in edges:
            strip = strips[edge]
            failures.expect(not any(covered(strip, [b]) for b in hard), f"{name}: its pin edge ({edge}) is blocked")

    bb = [boxes.get(f"u_burst_buffer?u_bb{index}") for index in range(4)]
    mb = [boxes.get(f"u_trellis_detector?u_mb{index}") for index in range(3)]
    if all(bb):
        street = round(float(settings["burst_street"]) * units)
        west = round(float(settings["burst_setback"]) * units)
        failures.expect(bb[0][3] == core[3], "u_bb0 is not flush with the north core edge")
        failures.expect(bb[0][0] - core[0] == west and bb[1][0] == bb[0][0],
                        f"bank 0 does not stand {settings['burst_setback']} um back from the west edge")
        failures.expect(covered((core[0], bb[1][1], bb[0][0], core[3]), hard), "the strip west of bank 0 is not kept clear")
        failures.expect(bb[2][3] == core[3], "u_bb2 is not flush with the north core edge")
        failures.expect(bb[2][0] - bb[0][2] == street and bb[3][0] == bb[2][0],
                        f"bank 1 does not stand {settings['burst_street']} um east of bank 0")
        failures.expect(bb[0][1] - bb[1][3] == channel, "the bank 0 channel is not the planned width")
        failures.expect(bb[2][1] - bb[3][3] == channel, "the bank 1 channel is not the planned width")
    if all(mb):
        east = core[2] - setback
        metric_channel = round(float(settings["metric_channel"]) * units)
        room = round(float(settings["output_room"]) * units)
        failures.expect(abs(mb[2][1] - core[1] - room) <= TOLERANCE * units,
                        f"u_mb2 does not stand {settings['output_room']} um above the south core edge")
        failures.expect(all(abs(box[2] - east) <= TOLERANCE * units for box in mb),
                        f"the metric buffer does not stand {settings['metric_setback']} um back from the east edge")
        for box in mb:
            failures.expect(covered((box[2], box[1], core[2], box[3]), hard), "the strip east of a metric macro is not kept clear")
        failures.expect(mb[0][1] - mb[1][3] == metric_channel and mb[1][1] - mb[2][3] == metric_channel,
                        "the metric buffer channels are not the planned width")
        failures.expect(mb[0][1] > mb[1][1] > mb[2][1], "the metric buffer is not stacked u_mb0 over u_mb1 over u_mb2")
    if all(bb) and all(mb):
        failures.expect(mb[0][0] > bb[2][2] + halo or mb[0][3] + metric_channel < bb[3][1] - halo,
                        "the metric buffer reaches the burst buffer")
        channels = [(bb[0][0], bb[1][3], bb[0][2], bb[0][1]), (bb[2][0], bb[3][3], bb[2][2], bb[2][1])]
        channels += [(box[0], box[3], box[2], box[3] + metric_channel) for box in mb]
        for index, area in enumerate(channels):
            failures.expect(any(overlaps(area, box) for box in soft), f"channel {index} has no soft blockage")
    return macros


def check_channels(failures, design, masters):
    units = design["units"]
    for group, entry in design["groups"].items():
        if not group.startswith("channel_"):
            continue
        boxes = design["regions"].get(entry["region"], [])
        failures.expect(len(entry["members"]) > 0, f"{group} holds no cells")
        outside = []
        for member in entry["members"]:
            component = design["components"].get(member)
            if component is not None and "dfr" not in component["master"]:
                continue
            if component is None or component["location"] is None:
                outside.append(member)
                continue
            box = box_of(component, masters[component["master"]], units)
            if not any(b[0] <= box[0] and box[2] <= b[2] and b[1] <= box[1] and box[3] <= b[3] for b in boxes):
                outside.append(member)
        failures.expect(not outside, f"{group}: {len(outside)} capture registers outside the channel, such as {outside[:2]}")


def check_pins(failures, design, pin_order, allowed_layers):
    die = design["die"]
    expected = {}
    for line in open(pin_order):
        words = line.split()
        if len(words) == 3:
            expected.setdefault(words[0], []).append(words[2])
    listed = {name for names in expected.values() for name in names}
    failures.expect(listed == set(design["pins"]),
                    f"pins missing from the pin-order file or the layout: {sorted(listed ^ set(design['pins']))[:5]}")
    for edge, names in expected.items():
        previous = None
        for name in names:
            pin = design["pins"].get(name)
            if pin is None or pin["location"] is None:
                failures.expect(False, f"pin {name} is not placed")
                continue
            x, y = pin["location"]
            on_edge = {"south": abs(y - die[1]) < 1000, "north": abs(y - die[3]) < 1000}.get(edge, False)
            failures.expect(on_edge, f"pin {name} is not on the {edge} edge")
            failures.expect(pin["layer"] in allowed_layers, f"pin {name} is on {pin['layer']}")
            if previous is not None:
                failures.expect(x > previous[1], f"pin {name} lies west of {previous[0]}, against the pin order")
            previous = (name, x)


def check_layers(failures, settings):
    stack = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings.get(key, "").partition("-")
        failures.expect(low in stack and high in stack, f"{key} {settings.get(key)} leaves Metal1 to Metal5")
        failures.expect(high == "Metal5", f"{key} tops out at {high}, planned Metal5")


def check_scan(failures, design, masters, settings, used):
    scan_family = settings["scan_cell"].rsplit("_", 1)[0]
    core_chains = int(settings["scan_core_chains"])
    cfg_chain = int(settings["scan_cfg_chain"])
    sync_match = settings["sync_first_stage_match"]
    pins_of = defaultdict(dict)
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            pins_of[inst][pin] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        master = masters[design["components"][inst]["master"]]
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(100):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins = pins_of[source[0]]
            net = pins.get("CLK") or pins.get("A")
            if net is None:
                return None
        return None

    def follow(net, seen):
        # Loads reached from a net through buffers, inverters and delay cells.
        reached = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    reached.append(("PIN", pin))
                continue
            master = design["components"][inst]["master"]
            if master.startswith(scan_family + "_") and pin == "SCD":
                reached.append((inst, pin))
            elif re.match(r"sg13g2_(buf_|inv_|dlygate)", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                reached += follow(pins_of[inst].get("X") or pins_of[inst].get("Y"), seen)
        return reached

    flops = {name for name, c in design["components"].items()
             if c["master"].startswith(scan_family + "_") and (not name.startswith(SPARE_PREFIX) or name in used)}
    stitched = set()
    for chain in range(8):
        port = f"scan_in[{chain}]"
        net = pins_of["PIN"].get(port)
        if not failures.expect(net is not None, f"{port} drives nothing"):
            continue
        members = []
        while True:
            reached = follow(net, set())
            if len(reached) != 1:
                failures.expect(False, f"chain {chain} forks or breaks after {members[-1] if members else port}: {reached[:3]}")
                break
            inst, pin = reached[0]
            if inst == "PIN":
                failures.expect(pin == f"scan_out[{chain}]", f"chain {chain} ends on {pin}")
                break
            if inst in stitched or inst in members:
                failures.expect(False, f"chain {chain} passes {inst} twice")
                break
            members.append(inst)
            net = pins_of[inst].get("Q")
        stitched.update(members)
        if not members:
            continue
        roots = {clock_root(inst) for inst in members}
        wanted = "clk_cfg" if chain == cfg_chain else "clk_core"
        failures.expect(roots == {wanted}, f"chain {chain} shifts on {sorted(map(str, roots))}, planned {wanted}")
        failures.expect(not fnmatch.fnmatchcase(members[-1], sync_match),
                        f"chain {chain} ends on the synchronizer first stage {members[-1]}")
    failures.expect(core_chains == 7 and cfg_chain == 7, "the settings do not give 7 clk_core chains and chain 7 on clk_cfg")
    failures.expect(stitched == flops, f"{len(flops - stitched)} scan flops are in no chain")
    return stitched


def read_islands(path):
    text = open(path).read()
    islands = {}
    for name, unit, x, y in re.findall(r"\{(\S+) (\S+) (\S+) (\S+)\}", text.split("set spare_regions")[0]):
        islands[name] = (unit, float(x), float(y))
    regions = {}
    for unit, box in re.findall(r"^\s+(\S+) \{([^}]*)\}", text.split("set spare_regions")[1], re.M):
        regions[unit] = tuple(float(value) for value in box.split())
    return islands, regions


def check_spares(failures, design, masters, settings, islands_file, stitched, used):
    # The spares against the plan: count by kind in each island, each island in its unit's region
    # and near its planned place, every input tied through a spare tie cell, no output used, none on
    # a scan chain or a clock net, none in a keep-out. A spare that a metal-only change uses keeps
    # its place, and each of its inputs is driven by logic and each output has loads. A used flop
    # takes a clock leaf, a reset leaf and a scan-enable leaf and stands on a chain.
    units = design["units"]
    core = core_of(design)
    islands, regions = read_islands(islands_file)
    words = settings["spare_mix"].split()
    mix = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    high_pins = set(settings["spare_high_pins"].split())
    fanout = FANOUT_LIMIT
    band = float(settings["spare_edge_band"]) * units
    search = float(settings["spare_search"]) * units
    macro_keepout = float(settings["spare_macro_keepout"]) * units
    width = float(settings["spare_island_width"]) * units
    spares = {name: c for name, c in design["components"].items() if name.startswith(SPARE_PREFIX)}
    pins_of = defaultdict(dict)
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            pins_of[inst][pin] = net

    keepouts = [("blockage", b["box"]) for b in design["blockages"]]
    for region, boxes in design["regions"].items():
        if region.startswith("channel_"):
            keepouts += [("channel " + region, box) for box in boxes]
    for name, component in design["components"].items():
        if masters[component["master"]]["block"]:
            box = box_of(component, masters[component["master"]], units)
            keepouts.append(("macro " + name, (box[0] - macro_keepout, box[1] - macro_keepout,
                                               box[2] + macro_keepout, box[3] + macro_keepout)))

    scan_family = settings["scan_cell"].rsplit("_", 1)[0]
    unit_flops = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"].startswith(scan_family + "_") and not name.startswith(SPARE_PREFIX) \
                and component["location"] is not None:
            unit_flops[re.split(r"[./]", name)[0][2:]].append(component["location"])

    by_island = defaultdict(list)
    for name in spares:
        island = next((island for island in sorted(islands, key=len, reverse=True)
                       if name.startswith(f"{SPARE_PREFIX}{island}_")), None)
        failures.expect(island is not None, f"spare {name} belongs to no planned island")
        if island is not None:
            by_island[island].append(name)
    failures.expect(set(by_island) == set(islands),
                    f"planned islands without spares: {sorted(set(islands) - set(by_island))[:3]}")

    failures.expect(used <= set(spares), f"used spares that the layout lacks: {sorted(used - set(spares))[:3]}")
    cells = 0
    used_cells = 0
    for island, (unit, x_plan, y_plan) in sorted(islands.items()):
        names = by_island.get(island, [])
        kinds = defaultdict(int)
        boxes = []
        for name in names:
            component = spares[name]
            master = component["master"]
            if component["location"] is None:
                failures.expect(False, f"spare {name} is not placed")
                continue
            box = box_of(component, masters[master], units)
            boxes.append(box)
            failures.expect(component["status"] == "FIXED", f"spare {name} is {component['status']}, not FIXED")
            for reason, keepout in keepouts:
                failures.expect(not overlaps(box, keepout), f"spare {name} lies in a keep-out ({reason})")
            failures.expect(box[0] >= core[0] + band and box[2] <= core[2] - band and
                            box[1] >= core[1] + band and box[3] <= core[3] - band,
                            f"spare {name} lies in the {settings['spare_edge_band']} um edge band")
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                continue
            kinds[master] += 1
            cells += 1
            if name in used:
                used_cells += 1
                check_used_spare(failures, design, masters, name, pins_of, spares, stitched)
                continue
            for pin, info in masters[master]["pins"].items():
                net = pins_of[name].get(pin)
                if info["direction"] == "OUTPUT":
                    loads = [end for end in design["nets"].get(net, []) if end != (name, pin)] if net else []
                    failures.expect(not loads, f"spare {name} drives {loads[:2]} from {pin}")
                    continue
                if info["direction"] != "INPUT" or pin in ("VDD", "VSS"):
                    continue
                wanted = "sg13g2_tiehi" if pin in high_pins else "sg13g2_tielo"
                ends = design["nets"].get(net, []) if net else []
                drivers = [inst for inst, _ in ends if inst in spares and spares[inst]["master"] in ("sg13g2_tielo", "sg13g2_tiehi")]
                tied = (len(drivers) == 1 and spares[drivers[0]]["master"] == wanted
                        and drivers[0].startswith(f"{SPARE_PREFIX}{island}_"))
                failures.expect(tied, f"spare {name} pin {pin} is not tied through a {wanted} of its island (net {net})")
                if net:
                    others = [inst for inst, _ in ends if not inst.startswith(SPARE_PREFIX)]
                    failures.expect(not others, f"spare tie net {net} also reaches {others[:2]}")
                    failures.expect(len(ends) - 1 <= fanout, f"spare tie net {net} has {len(ends) - 1} loads")
                    failures.expect(net.startswith(SPARE_PREFIX), f"spare {name} pin {pin} is on net {net}, not a spare tie net")
            failures.expect(name not in stitched, f"spare {name} is on a scan chain")
        failures.expect(dict(kinds) == mix, f"island {island} holds {dict(kinds)}, planned {mix}")
        if boxes:
            low_x = min(b[0] for b in boxes) / units
            low_y = min(b[1] for b in boxes) / units
            high_x = max(b[2] for b in boxes) / units
            high_y = max(b[3] for b in boxes) / units
            region = regions.get(unit)
            failures.expect(region is not None and region[0] <= low_x and high_x <= region[2]
                            and region[1] <= low_y and high_y <= region[3],
                            f"island {island} ({low_x:.1f} {low_y:.1f} {high_x:.1f} {high_y:.1f}) leaves the region of {unit} {region}")
            reach = float(settings["spare_unit_reach"])
            centre = ((low_x + high_x) / 2, (low_y + high_y) / 2)
            nearest = min((abs(x / units - centre[0]) + abs(y / units - centre[1])
                           for x, y in unit_flops.get(unit, [])), default=float("inf"))
            failures.expect(nearest <= reach, f"island {island} stands {nearest:.0f} um from the nearest register of "
                                              f"{unit}, more than {settings['spare_unit_reach']} um")
            failures.expect(abs((low_x + high_x) / 2 - x_plan) * units <= search + width / 2
                            and abs((low_y + high_y) / 2 - y_plan) * units <= search + width / 2,
                            f"island {island} stands more than {settings['spare_search']} um from its planned place")
    planned = len(islands) * sum(mix.values())
    failures.expect(cells == planned, f"{cells} spare cells, planned {planned}")
    return cells, used_cells


def check_used_spare(failures, design, masters, name, pins_of, spares, stitched):
    master = spares[name]["master"]
    leaves = {"CLK": "clknet_leaf_", "RESET_B": "reset_core_l0_", "SCE": "scan_enable_l0_"}
    for pin, info in masters[master]["pins"].items():
        net = pins_of[name].get(pin)
        ends = design["nets"].get(net, []) if net else []
        if info["direction"] == "OUTPUT":
            failures.expect(len(ends) > 1, f"used spare {name} drives nothing from {pin}")
            continue
        if info["direction"] != "INPUT" or pin in ("VDD", "VSS"):
            continue
        drivers = [(inst, end_pin) for inst, end_pin in ends if inst != "PIN" and inst != name
                   and masters[design["components"][inst]["master"]]["pins"].get(end_pin, {}).get("direction") == "OUTPUT"]
        tie = [inst for inst, _ in drivers if design["components"][inst]["master"] in ("sg13g2_tielo", "sg13g2_tiehi")]
        failures.expect(len(drivers) == 1 and not tie,
                        f"used spare {name} pin {pin} is not driven by logic (net {net})")
        if pin in leaves:
            failures.expect(bool(net) and net.startswith(leaves[pin]),
                            f"used spare {name} pin {pin} is on {net}, not a {leaves[pin]}* leaf")
    if master.startswith("sg13g2_sdf"):
        failures.expect(name in stitched, f"used spare flop {name} is on no scan chain")


def read_used_spares(path):
    # The spares that a change file connects, by its use_spare lines.
    if path is None:
        return set()
    used = set(re.findall(r"^use_spare (\S+)", open(path).read(), re.M))
    if not used:
        raise SystemExit(f"{path} uses no spare")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--placed-def")
    parser.add_argument("--islands", default="flow/spare_islands.tcl")
    parser.add_argument("--eco-change", help="change file of a metal-only ECO, whose used spares are checked as such")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    target = float(os.environ.get("FLOW_UTILIZATION", settings["core_utilization"]))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"),
                        os.path.join(kit, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
                        os.path.join(platform, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")])
    floorplan = read_def(args.floorplan_def or os.path.join(args.results, "2_scan_swap.def"))
    placed = read_def(args.placed_def or os.path.join(args.results, "4_place.def"))

    failures = Failures()
    utilization = check_utilization(failures, floorplan, masters, target)
    check_core_size(failures, floorplan, settings)
    check_macros(failures, placed, masters, settings)
    check_channels(failures, placed, masters)
    check_pins(failures, placed, args.pins, {"Metal2", "Metal3"})
    check_layers(failures, settings)
    used = read_used_spares(args.eco_change)
    stitched = check_scan(failures, placed, masters, settings, used)
    spares, used_cells = check_spares(failures, placed, masters, settings, args.islands, stitched, used)

    print(f"utilization {100 * utilization:.2f}%, {len(stitched)} flops in scan chains, {spares} spare cells, "
          f"{used_cells} of them used by a change")
    for item in failures.items:
        print("FAIL " + item)
    print(f"{failures.checked - len(failures.items)} passed, {len(failures.items)} failed")
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()
