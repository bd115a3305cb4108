#!/usr/bin/env python3
"""Bin count whose placed size, estimated from synthesis, comes nearest the planned cell count."""
import sys

from unit_counts import logic_cells, read_modules

PLANNED_CELLS = 31000
# Placed cells over synthesized logic cells in the signed-off layout of release 1.1 (68,130 placed,
# 57,821 synthesized): buffers, ties, clock tree and repairs.
PLACED_RATIO = 68130 / 57821
LOW_BINS = 6
HIGH_BINS = 12


def total(path):
    return sum(logic_cells(cells) for cells in read_modules(path).values())


def main():
    low = total(sys.argv[1])
    high = total(sys.argv[2])
    per_bin = (high - low) / (HIGH_BINS - LOW_BINS)
    print(f"cells at {LOW_BINS} bins {low}, at {HIGH_BINS} bins {high}, {per_bin:.0f} a bin")
    placed = lambda bins: PLACED_RATIO * (low + per_bin * (bins - LOW_BINS))
    best = min(range(LOW_BINS, HIGH_BINS + 1), key=lambda bins: abs(placed(bins) - PLANNED_CELLS))
    for bins in range(LOW_BINS, HIGH_BINS + 1):
        cells = low + per_bin * (bins - LOW_BINS)
        print(f"N_BINS {bins:2d}: about {cells:.0f} synthesized, {placed(bins):.0f} placed{'  <- nearest' if bins == best else ''}")
    print(f"choice N_BINS {best}")


if __name__ == "__main__":
    main()
