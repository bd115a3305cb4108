#!/usr/bin/env python3
"""Cell counts per unit from the synthesis hierarchy report, buffers, ties and macros aside."""
import re
import sys


TOP = "karnali_bdm"


def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"=== (.+?) ===", line)
        if header:
            name = header.group(1)
            modules[name] = {}
            continue
        cell = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
        if name and cell and cell.group(2) != "cells":
            modules[name][cell.group(2)] = int(cell.group(1))
    modules.pop("design hierarchy", None)
    for cells in modules.values():
        for name in list(cells):
            if name in modules:
                del cells[name]
    return modules


def logic_cells(cells):
    return sum(count for cell, count in cells.items()
               if not re.match(r"sg13g2_(buf|tie)|RM_IHPSG13", cell))


def main():
    modules = read_modules(sys.argv[1])
    if not modules:
        sys.exit("unit_counts: no modules in " + sys.argv[1])
    total = 0
    print(f"{'unit':24} {'cells':>8} {'flops':>7} {'all':>8}")
    for name, cells in sorted(modules.items()):
        logic = logic_cells(cells)
        flops = sum(count for cell, count in cells.items() if re.match(r"sg13g2_s?dfr", cell))
        total += logic
        label = name + " (top)" if name == TOP else name
        print(f"{label:24} {logic:8d} {flops:7d} {sum(cells.values()):8d}")
    print(f"{'total':24} {total:8d}")


if __name__ == "__main__":
    main()
