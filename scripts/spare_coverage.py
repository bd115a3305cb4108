#!/usr/bin/env python3
"""Distance from each register to the nearest spare island in a placed layout, by unit."""
import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import SPARE_PREFIX, read_def, read_islands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--islands", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    islands, _ = read_islands(args.islands)
    units = design["units"]
    places = defaultdict(list)
    registers = defaultdict(list)
    for name, component in design["components"].items():
        if component["location"] is None:
            continue
        x, y = (value / units for value in component["location"])
        if name.startswith(SPARE_PREFIX):
            island = next((island for island in sorted(islands, key=len, reverse=True)
                           if name.startswith(f"{SPARE_PREFIX}{island}_")), None)
            places[island].append((x, y))
        elif component["master"].startswith("sg13g2_sdfrbpq"):
            registers[re.split(r"[./]", name)[0][2:]].append((x, y))
    centres = {island: (sum(p[0] for p in spots) / len(spots), sum(p[1] for p in spots) / len(spots))
               for island, spots in places.items()}
    if set(centres) != set(islands):
        print("spare_coverage: islands of the table missing from the layout", file=sys.stderr)
        return 1
    print("unit registers islands farthest_um p95_um farthest_own_um")
    for unit in sorted({unit for unit, _, _ in islands.values()}):
        own = [centres[island] for island, entry in islands.items() if entry[0] == unit]
        near = sorted(min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values()) for x, y in registers[unit])
        near_own = max(min(abs(x - cx) + abs(y - cy) for cx, cy in own) for x, y in registers[unit])
        print(f"{unit} {len(registers[unit])} {len(own)} {near[-1]:.0f} {near[int(0.95 * (len(near) - 1))]:.0f} {near_own:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
