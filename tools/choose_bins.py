#!/usr/bin/env python3
"""Bin count whose synthesized size comes nearest the planned cell count."""
import sys

from unit_counts import logic_cells, read_modules

PLANNED_CELLS = 31000
LOW_BINS = 6
HIGH_BINS = 12


def total(path):
    return sum(logic_cells(cells) for cells in read_modules(path).values())


def main():
    low = total(sys.argv[1])
    high = total(sys.argv[2])
    per_bin = (high - low) / (HIGH_BINS - LOW_BINS)
    print(f"cells at {LOW_BINS} bins {low}, at {HIGH_BINS} bins {high}, {per_bin:.0f} a bin")
    best = min(range(LOW_BINS, HIGH_BINS + 1), key=lambda bins: abs(low + per_bin * (bins - LOW_BINS) - PLANNED_CELLS))
    for bins in range(LOW_BINS, HIGH_BINS + 1):
        cells = low + per_bin * (bins - LOW_BINS)
        print(f"N_BINS {bins:2d}: about {cells:.0f} cells{'  <- nearest' if bins == best else ''}")
    print(f"choice N_BINS {best}")


if __name__ == "__main__":
    main()
