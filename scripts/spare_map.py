#!/usr/bin/env python3
"""Spare-cell map of a layout: each spare's cell, island, place and the tie net on each input."""
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

from check_floorplan import FANOUT_LIMIT, SPARE_PREFIX, read_def, read_islands, unescape


def island_taps(design, rows, pins_of):
    # A spare flop needs a clock and a reset. For each island, the nearest leaf of each free clock
    # and of each reset tree whose driver still has room under the fanout limit.
    units = design["units"]
    components = design["components"]
    nets = design["nets"]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in ("X", "Y", "GCLK"):
                return (inst, pin)
        return None

    def clock_root(net):
        # The clock port and the first clock gate on the way up, if any.
        gate = ""
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None, gate
            if source[0] == "PIN":
                return source[1], gate
            if source[1] == "GCLK":
                gate = gate or source[0]
                net = pins_of[source[0]].get("CLK")
            else:
                net = pins_of[source[0]].get("A")
        return None, gate

    leaves = defaultdict(list)
    for net, ends in nets.items():
        source = driver(net)
        if source is None or source[0] == "PIN":
            continue
        loads = len(ends) - 1
        inst = source[0]
        gate = ""
        if inst.startswith("reset_core_l0_") or inst.startswith("reset_cfg_l0_"):
            tap = "reset rst_core_n" if inst.startswith("reset_core") else "reset rst_cfg_n"
        elif any(pin == "CLK" and components.get(load, {}).get("master", "").startswith("sg13g2_sdfrbpq")
                 for load, pin in ends):
            root, gate = clock_root(net)
            if root not in ("clk_core", "clk_cfg"):
                continue
            tap = f"clock {root} {'gated' if gate else 'free'}"
        else:
            continue
        if loads < FANOUT_LIMIT:
            leaves[tap].append((components[inst]["location"], net, inst, loads, gate))

    taps = []
    by_island = defaultdict(list)
    for row in rows:
        by_island[row[2]].append((float(row[4]), float(row[5])))
    for island in sorted(by_island):
        places = by_island[island]
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        for tap in ("clock clk_core free", "clock clk_core gated", "clock clk_cfg free", "reset rst_core_n",
                    "reset rst_cfg_n"):
            if not leaves[tap]:
                raise SystemExit(f"spare_map: no {tap} leaf with room")
            best = min(leaves[tap], key=lambda leaf: abs(leaf[0][0] / units - x) + abs(leaf[0][1] / units - y))
            distance = abs(best[0][0] / units - x) + abs(best[0][1] / units - y)
            taps.append([island, tap, unescape(best[1]), best[2], unescape(best[4]) or "-", best[3], f"{distance:.1f}"])
    return taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--islands", required=True, help="island table of the flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--taps", required=True, help="nearest clock and reset leaves with room, per island")
    parser.add_argument("--eco-change", help="change file of a metal-only ECO; adds a column that says which spares it uses")
    args = parser.parse_args()
    used = set(re.findall(r"^use_spare (\S+)", open(args.eco_change).read(), re.M)) if args.eco_change else None
    if used is not None and not used:
        print(f"spare_map: {args.eco_change} uses no spare", file=sys.stderr)
        return 1

    design = read_def(args.def_file)
    islands, _ = read_islands(args.islands)
    units = design["units"]
    pins_of = defaultdict(dict)
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            pins_of[inst][pin] = net

    rows = []
    for name, component in design["components"].items():
        if not name.startswith(SPARE_PREFIX):
            continue
        island = next((island for island in sorted(islands, key=len, reverse=True)
                       if name.startswith(f"{SPARE_PREFIX}{island}_")), None)
        if island is None:
            print(f"spare_map: {name} belongs to no island", file=sys.stderr)
            return 1
        if component["location"] is None:
            print(f"spare_map: {name} is not placed", file=sys.stderr)
            return 1
        x, y = component["location"]
        ties = " ".join(f"{pin}={unescape(net)}" for pin, net in sorted(pins_of[name].items()))
        row = [name, component["master"], island, islands[island][0], f"{x / units:.2f}", f"{y / units:.2f}",
               component["orientation"], component["status"], ties]
        if used is not None:
            row.append(os.path.basename(args.eco_change) if name in used else
                       ("tie" if component["master"] in ("sg13g2_tielo", "sg13g2_tiehi") else "free"))
        rows.append(row)
    if not rows:
        print("spare_map: no spare cells in the layout", file=sys.stderr)
        return 1
    rows.sort(key=lambda row: (row[2], row[1], row[0]))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "island", "unit", "x_um", "y_um", "orientation", "status", "nets"]
                        + (["use"] if used is not None else []))
        writer.writerows(rows)
    taps = island_taps(design, rows, pins_of)
    with open(args.taps, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["island", "tap", "net", "driver", "gate", "loads", "distance_um"])
        writer.writerows(taps)
    cells = sum(1 for row in rows if row[1] not in ("sg13g2_tielo", "sg13g2_tiehi"))
    print(f"spare_map: {cells} spare cells and {len(rows) - cells} tie cells in {len({row[2] for row in rows})} islands")
    if used is not None:
        missing = used - {row[0] for row in rows}
        if missing:
            print(f"spare_map: the change uses spares that the layout lacks: {sorted(missing)[:3]}", file=sys.stderr)
            return 1
        by_island = defaultdict(int)
        for row in rows:
            if row[0] in used:
                by_island[row[2]] += 1
        print("spare_map: used by the change: " + ", ".join(f"{island} {count}" for island, count in sorted(by_island.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
