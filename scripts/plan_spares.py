#!/usr/bin/env python3
"""Spare-cell islands from a routed layout: count per unit, places, spacing and the congestion map."""

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy as np

# UNITS
# Registers are found by their instance prefix. The register port holds the register file.
UNITS = ["trellis_detector", "tracking_loops", "sync_correlator", "correlator_bank", "ls_estimator",
         "sample_input", "burst_buffer", "register_port", "llr_output", "slot_control", "peak_search",
         "memory_bist"]
FLOP_MASTERS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
VERTICAL = {"Metal2": 0.48, "Metal4": 0.48}
HORIZONTAL = {"Metal3": 0.42, "Metal5": 0.42}
REACH_STEP = 25.0       # um


def settings_value(text, name):
    match = re.search(r"^set\s+" + name + r"\s+(\{[^}]*\}|\S+)", text, re.M)
    if not match:
        raise SystemExit(f"plan_spares: no {name} in the settings")
    value = match.group(1)
    return value[1:-1].split() if value.startswith("{") else value


def read_def(path):
    units = 1000
    die = None
    components = {}
    blockages = []
    regions = []
    segments = defaultdict(list)
    section = None
    net_lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "REGIONS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1].replace("\\", "")] = (words[2], int(match.group(1)), int(match.group(2)))
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])]
                blockages.append(("soft" if "SOFT" in words else "hard", numbers))
            elif section == "REGIONS" and words[0] == "-":
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split(None, 2)[2])][:4]
                regions.append((words[1], numbers))
            elif section == "NETS" and ("ROUTED" in words or words[0] == "NEW"):
                net_lines.append(line)
    for line in net_lines:
        text = line.split("ROUTED", 1)[1] if "ROUTED" in line else line.split("NEW", 1)[1]
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" and points else int(values[0]) if values[0] != "*" else None
                y = points[-1][1] if values[1] == "*" and points else int(values[1]) if values[1] != "*" else None
                points.append((x, y))
                index = close + 1
            else:
                index += 1
        for first, second in zip(points, points[1:]):
            segments[layer].append((first, second))
    return units, die, components, blockages, regions, segments


def congestion_map(segments, units, die, tile):
    # Routed length on each layer in each tile, over the length that its tracks give.
    step = int(tile * units)
    columns = die[2] // step + 1
    rows = die[3] // step + 1
    use = {layer: [[0.0] * columns for _ in range(rows)] for layer in list(VERTICAL) + list(HORIZONTAL)}
    for layer, parts in segments.items():
        if layer not in use:
            continue
        grid = use[layer]
        for (x0, y0), (x1, y1) in parts:
            if x0 == x1:
                low, high = sorted((y0, y1))
                column = x0 // step
                position = low
                while position < high:
                    row = position // step
                    end = min(high, (row + 1) * step)
                    grid[row][column] += (end - position) / units
                    position = end
            elif y0 == y1:
                low, high = sorted((x0, x1))
                row = y0 // step
                position = low
                while position < high:
                    column = position // step
                    end = min(high, (column + 1) * step)
                    grid[row][column] += (end - position) / units
                    position = end
    share = {}
    for layer, grid in use.items():
        pitch = VERTICAL.get(layer) or HORIZONTAL.get(layer)
        capacity = (tile / pitch) * tile
        share[layer] = [[value / capacity for value in row] for row in grid]
    return share, columns, rows


def kmeans(points, count, rounds=60):
    # Deterministic start: points spread along the longer axis.
    axis = 0 if (max(p[0] for p in points) - min(p[0] for p in points)) >= \
        (max(p[1] for p in points) - min(p[1] for p in points)) else 1
    ordered = sorted(points, key=lambda p: (p[axis], p[1 - axis]))
    centres = [ordered[int((index + 0.5) * len(ordered) / count)] for index in range(count)]
    for _ in range(rounds):
        groups = [[] for _ in range(count)]
        for point in points:
            nearest = min(range(count), key=lambda k: abs(point[0] - centres[k][0]) + abs(point[1] - centres[k][1]))
            groups[nearest].append(point)
        moved = []
        for index, group in enumerate(groups):
            if group:
                xs = sorted(p[0] for p in group)
                ys = sorted(p[1] for p in group)
                moved.append((xs[len(xs) // 2], ys[len(ys) // 2]))
            else:
                moved.append(centres[index])
        if moved == centres:
            break
        centres = moved
    return centres


def shares(weights, total, minimum=None):
    # Largest remainder, at least one island a unit, or the unit's own minimum, which the units with
    # the most islands give up.
    minimum = minimum or {}
    whole = sum(weights.values())
    exact = {unit: total * weight / whole for unit, weight in weights.items()}
    counts = {unit: max(minimum.get(unit, 1), int(value)) for unit, value in exact.items()}
    order = sorted(weights, key=lambda unit: -(exact[unit] - int(exact[unit])))
    index = 0
    while sum(counts.values()) < total:
        counts[order[index % len(order)]] += 1
        index += 1
    while sum(counts.values()) > total:
        largest = max((unit for unit in counts if counts[unit] > minimum.get(unit, 1)),
                      key=lambda unit: (counts[unit] - exact[unit], counts[unit]))
        counts[largest] -= 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout the plan is taken from")
    parser.add_argument("--slack", required=True, help="sign-off endpoint slacks (sta.tsv of func, slow corner)")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the SRAMs, once for each")
    parser.add_argument("--placed-cells", type=int, required=True)
    parser.add_argument("--islands-out", required=True)
    parser.add_argument("--report-out", required=True)
    parser.add_argument("--source", required=True, help="what the inputs are, for the files' first line")
    args = parser.parse_args()

    settings = open(args.settings).read()
    mix = settings_value(settings, "spare_mix")
    mix = {mix[index]: int(mix[index + 1]) for index in range(0, len(mix), 2)}
    per_island = sum(mix.values())
    aim = float(settings_value(settings, "spare_share_aim"))
    dense_units = settings_value(settings, "spare_dense_units")
    dense_weight = float(settings_value(settings, "spare_dense_weight"))
    tile = float(settings_value(settings, "spare_tile"))
    crowded_limit = float(settings_value(settings, "spare_crowded_use"))
    edge_band = float(settings_value(settings, "spare_edge_band"))
    macro_keepout = float(settings_value(settings, "spare_macro_keepout"))
    core_margin_x = float(settings_value(settings, "core_margin_x"))
    core_margin_y = float(settings_value(settings, "core_margin_y"))

    guide_line = re.search(r"^set\s+unit_guides\s+(.*)$", settings, re.M)
    guides = {unit: [float(value) for value in box.split()]
              for unit, box in re.findall(r"(\w+) \{([^}]*)\}", guide_line.group(1))} if guide_line else {}

    units, die, components, blockages, regions, segments = read_def(args.def_file)
    core = [core_margin_x * units, core_margin_y * units, die[2] - core_margin_x * units, die[3] - core_margin_y * units]

    flops = defaultdict(list)
    macros = []
    for name, (master, x, y) in components.items():
        if master.startswith("RM_IHPSG13"):
            macros.append((name, master, x, y))
        if master not in FLOP_MASTERS:
            continue
        for unit in UNITS:
            if name.startswith("u_" + unit + "."):
                flops[unit].append((x / units, y / units, name))
                break
    sizes = {}
    for lef in args.lef:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.M | re.S):
            size = re.search(r"SIZE (\S+) BY (\S+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    macro_boxes = []
    for name, master, x, y in macros:
        width, height = sizes[master]
        macro_boxes.append((x / units, y / units, x / units + width, y / units + height))

    # KEEP-OUTS
    keepouts = []
    for kind, (x0, y0, x1, y1) in blockages:
        keepouts.append(("blockage " + kind, (x0 / units, y0 / units, x1 / units, y1 / units)))
    for name, (x0, y0, x1, y1) in regions:
        keepouts.append(("channel " + name, (x0 / units, y0 / units, x1 / units, y1 / units)))
    for x0, y0, x1, y1 in macro_boxes:
        keepouts.append(("macro", (x0 - macro_keepout, y0 - macro_keepout, x1 + macro_keepout, y1 + macro_keepout)))
    cx0, cy0, cx1, cy1 = [value / units for value in core]

    def blocked(x, y, half_width, half_height):
        if x - half_width < cx0 + edge_band or x + half_width > cx1 - edge_band:
            return "edge band"
        if y - half_height < cy0 + edge_band or y + half_height > cy1 - edge_band:
            return "edge band"
        for reason, (x0, y0, x1, y1) in keepouts:
            if x + half_width > x0 and x - half_width < x1 and y + half_height > y0 and y - half_height < y1:
                return reason
        return ""

    # CONGESTION MAP
    share, columns, rows = congestion_map(segments, units, die, tile)

    def tile_use(x, y):
        column = min(columns - 1, int(x / tile))
        row = min(rows - 1, int(y / tile))
        return max(share["Metal2"][row][column], share["Metal3"][row][column])

    core_tiles = []
    for row in range(rows):
        for column in range(columns):
            x = (column + 0.5) * tile
            y = (row + 0.5) * tile
            if cx0 < x < cx1 and cy0 < y < cy1 and not blocked(x, y, 0, 0):
                core_tiles.append(max(share["Metal2"][row][column], share["Metal3"][row][column]))
    core_tiles.sort()

    # ISLAND COUNT
    placed = args.placed_cells
    island_count = round(aim * placed / per_island)
    registers = {unit: len(flops[unit]) for unit in UNITS}
    weights = {unit: registers[unit] * (dense_weight if unit in dense_units else 1.0) for unit in UNITS}
    minimum_line = settings_value(settings, "spare_minimum_islands")
    minimum = {minimum_line[index]: int(minimum_line[index + 1]) for index in range(0, len(minimum_line), 2)}
    counts = shares(weights, island_count, minimum)

    # PLACES
    # Each unit's registers are cut into as many groups as it gets islands, and each island goes to
    # its group's median register, or the nearest free and uncrowded spot to it.
    half_width = float(settings_value(settings, "spare_island_width")) / 2.0
    half_height = float(settings_value(settings, "spare_island_height")) / 2.0
    step = 5.0
    search = float(settings_value(settings, "spare_search"))
    islands = []
    moves = []
    # A guided unit's registers fill its guide box, so its islands are spread over the box, and
    # points of the box on a 5 um grid stand in for its registers in the spacing figures.
    for unit, (x0, y0, x1, y1) in guides.items():
        flops[unit] = [(x0 + 2.5 + 5 * i, y0 + 2.5 + 5 * j, f"{unit}_point_{i}_{j}")
                       for i in range(int((x1 - x0) / 5)) for j in range(int((y1 - y0) / 5))]
    for unit in UNITS:
        points = [(x, y) for x, y, _ in flops[unit]]
        register_x = np.array([point[0] for point in points])
        register_y = np.array([point[1] for point in points])
        centres = kmeans(points, counts[unit])
        for index, (cx, cy) in enumerate(sorted(centres, key=lambda point: (round(point[0], 3), round(point[1], 3)))):
            # The group's median point can fall inside a macro, between the channels that hold the
            # group's registers, so the search starts from the register nearest to it.
            x, y = min(points, key=lambda point: (abs(point[0] - cx) + abs(point[1] - cy), point))
            # Of the free and uncrowded spots, the island takes one nearest to a register of its unit,
            # in steps of REACH_STEP, and of those the nearest to the start: where the start lies in a
            # channel that islands keep out of, the nearest free spot to it can lie far from every
            # register.
            best = None
            for ring in range(0, 80):
                for dx in range(-ring, ring + 1):
                    for dy in sorted({-ring + abs(dx), ring - abs(dx)}):
                        px = x + dx * step
                        py = y + dy * step
                        if blocked(px, py, half_width, half_height) or tile_use(px, py) > crowded_limit:
                            continue
                        if any(abs(px - other[2]) < 2 * half_width + 20 and abs(py - other[3]) < 2 * half_height + 20
                               for other in islands):
                            continue
                        reach = math.ceil(float(np.min(np.abs(register_x - px) + np.abs(register_y - py))) / REACH_STEP)
                        distance = abs(dx * step) + abs(dy * step)
                        if best is None or (reach, distance) < (best[3], best[0]):
                            best = (distance, px, py, reach)
            if best is None:
                raise SystemExit(f"plan_spares: no place for an island of {unit} near {x:.0f} {y:.0f}")
            name = f"{unit}_{index}"
            islands.append((name, unit, round(best[1], 2), round(best[2], 2)))
            moves.append((name, best[0], blocked(x, y, half_width, half_height) or
                          ("crowded" if tile_use(x, y) > crowded_limit else "")))

    # UNIT REGIONS
    # A unit's region is the box of the middle 96% of its registers in each axis, widened to hold its
    # islands with the distance that the layout may move them.
    regions_out = {}
    for unit in UNITS:
        xs = sorted(p[0] for p in flops[unit])
        ys = sorted(p[1] for p in flops[unit])
        low = int(0.02 * len(xs))
        high = len(xs) - 1 - low
        box = [xs[low], ys[low], xs[high], ys[high]]
        for name, island_unit, x, y in islands:
            if island_unit == unit:
                box = [min(box[0], x - half_width - search), min(box[1], y - half_height - search),
                       max(box[2], x + half_width + search), max(box[3], y + half_height + search)]
        regions_out[unit] = [round(value, 2) for value in box]

    # SPACING
    nearest = {}
    for unit in UNITS:
        for x, y, name in flops[unit]:
            nearest[name] = (unit, min(abs(x - ix) + abs(y - iy) for _, _, ix, iy in islands),
                             min(abs(x - ix) + abs(y - iy) for _, island_unit, ix, iy in islands if island_unit == unit))

    # SLACK
    slack = defaultdict(lambda: math.inf)
    with open(args.slack) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            endpoint = fields[5]
            value = float(fields[4])
            for unit in UNITS:
                if endpoint.startswith("u_" + unit + "."):
                    slack[unit] = min(slack[unit], value)
                    break
            else:
                slack["ports and top"] = min(slack["ports and top"], value)

    # OUTPUT
    with open(args.islands_out, "w") as out:
        out.write(f"# Generated by scripts/plan_spares.py from {args.source}; do not edit.\n")
        out.write("set spare_islands {\n")
        for name, unit, x, y in islands:
            out.write(f"    {{{name} {unit} {x:.2f} {y:.2f}}}\n")
        out.write("}\n")
        out.write("set spare_regions {\n")
        for unit in UNITS:
            out.write(f"    {unit} {{{' '.join(f'{value:.2f}' for value in regions_out[unit])}}}\n")
        out.write("}\n")

    with open(args.report_out, "w") as out:
        out.write(f"spare plan, generated by scripts/plan_spares.py from {args.source}\n\n")
        out.write(f"placed_cells {placed} aim {aim:.4f} spares_per_island {per_island} islands {island_count} "
                  f"spares {island_count * per_island} share {100.0 * island_count * per_island / placed:.2f} %\n")
        out.write("mix " + " ".join(f"{master} {count * island_count}" for master, count in mix.items()) + "\n\n")
        out.write(f"congestion map: {tile:.0f} um tiles, routed share of Metal2 or Metal3 tracks, free core tiles "
                  f"{len(core_tiles)}\n")
        for percent in (50, 75, 90, 95, 99, 100):
            value = core_tiles[min(len(core_tiles) - 1, int(percent / 100.0 * len(core_tiles)))]
            out.write(f"  tile use p{percent} {value:.3f}\n")
        out.write(f"  crowded above {crowded_limit:.2f}: {sum(1 for value in core_tiles if value > crowded_limit)} tiles\n\n")
        out.write("unit registers weight islands worst_setup_slack_ns region_um max_to_any_um p95_to_any_um max_to_own_um\n")
        for unit in UNITS:
            distances = sorted(nearest[name][1] for _, _, name in flops[unit])
            own = max(nearest[name][2] for _, _, name in flops[unit])
            out.write(f"{unit}{' (guided, distances to points of the guide)' if unit in guides else ''} "
                  f"{registers[unit]} {weights[unit]:.0f} {counts[unit]} {slack[unit]:.3f} "
                      f"{'x'.join(f'{value:.0f}' for value in regions_out[unit])} {distances[-1]:.1f} "
                      f"{distances[int(0.95 * (len(distances) - 1))]:.1f} {own:.1f}\n")
        out.write(f"ports and top worst_setup_slack_ns {slack['ports and top']:.3f}\n")
        overall = max(value[1] for value in nearest.values())
        out.write(f"all registers max_to_any_um {overall:.1f}\n\n")
        out.write("island unit x_um y_um moved_um reason tile_use\n")
        for (name, unit, x, y), (_, moved, reason) in zip(islands, moves):
            out.write(f"{name} {unit} {x:.2f} {y:.2f} {moved:.0f} {reason.replace(' ', '_') or '-'} {tile_use(x, y):.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
