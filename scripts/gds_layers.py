#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MAX_JOBS = 3


class CompareError(Exception):
    pass


# LAYER NAMES

def layer_names(path):
    """Maps (layer, datatype) to the name the layer properties file gives it."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError("cannot read layer properties %s: %s" % (path, error))
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.search(r"(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise CompareError("%s names no layer" % path)
    return names


def label(key, names):
    return names.get(key, "-")


def title(key, names):
    return "%s (%d/%d)" % (names.get(key, "unnamed"), key[0], key[1])


def resolve_same(text, names):
    """Turns the --same list (names or layer/datatype) into a set of (layer, datatype)."""
    by_name = collections.defaultdict(set)
    for key, name in names.items():
        by_name[name].add(key)
    wanted = set()
    for item in filter(None, (part.strip() for part in text.split(","))):
        match = re.fullmatch(r"(\d+)/(\d+)", item)
        if match:
            wanted.add((int(match.group(1)), int(match.group(2))))
        elif item in by_name:
            wanted |= by_name[item]
        else:
            raise CompareError("--same names unknown layer %s" % item)
    if not wanted:
        raise CompareError("--same lists no layer")
    return wanted


# LAYOUTS

def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    top = layout.cell(top_name)
    if top is None:
        raise CompareError("%s has no cell %s" % (path, top_name))

    # A reference to a cell the file does not define reads as an empty ghost cell, so any change
    # inside it would pass unseen. Such a file is refused.
    ghosts = [layout.cell(index).name for index in top.called_cells()
              if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise CompareError("%s: cell %s is used under %s but not defined"
                           % (path, ghosts[0], top_name))

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in layers:
            raise CompareError("%s holds layer %d/%d twice" % (path, key[0], key[1]))
        layers[key] = index
    return layout, top, layers


def texts_of(top, index):
    counts = collections.Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        counts[(text.string, text.x, text.y)] += 1
    return counts


# COMPARISON

def compare_layer(key, old, new, store):
    """Returns shape and text counts of both sides, the XOR area in dbu2 and the text mismatch."""
    started = time.time()
    counts = []
    regions = []
    texts = []
    for layout, top, layers in (old, new):
        index = layers.get(key)
        if index is None:
            counts.append((0, 0))
            regions.append(db.Region())
            texts.append(collections.Counter())
            continue
        flat_texts = db.Texts(top.begin_shapes_rec(index)).count()
        counts.append((db.Region(top.begin_shapes_rec(index)).count(), flat_texts))
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts.append(texts_of(top, index) if flat_texts else collections.Counter())

    difference = regions[0] ^ regions[1]
    area = 0 if difference.is_empty() else difference.area()
    text_mismatch = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return counts, area, text_mismatch, time.time() - started


# WORKERS
# The deep XOR stayed on one core on release 2.2's GDS with the store's threads set, so the layers
# are shared out to forked worker processes instead. They inherit the two layouts read before the
# fork and each keeps a deep shape store of its own.
shared = {}


def layer_job(key):
    if "store" not in shared:
        shared["store"] = db.DeepShapeStore()
        shared["store"].threads = 1
    return compare_layer(key, shared["old"], shared["new"], shared["store"])


def layer_results(keys, old, new, jobs):
    shared.update(old=old, new=new)
    if jobs == 1:
        yield from map(layer_job, keys)
        return
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(jobs, mp_context=context) as pool:
        yield from pool.map(layer_job, keys)


def run(arguments):
    started = time.time()
    names = layer_names(arguments.layers)
    wanted = resolve_same(arguments.same, names) if arguments.same is not None else set()
    old = load(arguments.old, arguments.top)
    new = load(arguments.new, arguments.top)
    dbu = old[0].dbu
    if abs(new[0].dbu - dbu) > 1e-12:
        raise CompareError("database units differ: %g um and %g um" % (dbu, new[0].dbu))
    loaded = time.time() - started

    keys = sorted(set(old[2]) | set(new[2]))
    lines = []

    def emit(line):
        lines.append(line)
        print(line, flush=True)

    emit("%-8s %-22s %10s %10s %9s %9s  %-9s %14s %6s"
         % ("layer", "name", "shapes old", "shapes new", "texts old", "texts new", "verdict",
            "xor area um2", "s"))
    different = []
    results = layer_results(keys, old, new, arguments.jobs)
    for key, (counts, area, text_mismatch, seconds) in zip(keys, results):
        verdict = "SAME" if area == 0 and text_mismatch == 0 else "DIFFERENT"
        notes = []
        if text_mismatch:
            notes.append("%d texts unmatched" % text_mismatch)
        if verdict == "SAME" and counts[0] != counts[1]:
            notes.append("same geometry, other shape count")
        if verdict == "DIFFERENT":
            different.append(key)
        emit("%-8s %-22s %10d %10d %9d %9d  %-9s %14.6f %6.1f%s"
             % ("%d/%d" % key, label(key, names), counts[0][0], counts[1][0], counts[0][1],
                counts[1][1], verdict, area * dbu * dbu, seconds,
                "  " + "; ".join(notes) if notes else ""))

    emit("layers different: %s" % (", ".join(title(key, names) for key in different) or "none"))
    status = 0
    if arguments.same is not None:
        absent = sorted(wanted - set(keys))
        if absent:
            emit("--same layers in neither file: %s"
                 % ", ".join(title(key, names) for key in absent))
        broken = [key for key in different if key in wanted]
        if broken:
            emit("gds layers: FAIL, --same layers differ: %s"
                 % ", ".join(title(key, names) for key in broken))
            status = 1
        else:
            emit("gds layers: PASS, all %d --same layers SAME" % len(wanted))
    emit("time: %.1f s (reading %.1f s), %d layers, %d jobs"
         % (time.time() - started, loaded, len(keys), arguments.jobs))
    return lines, status


def main():
    parser = argparse.ArgumentParser(
        description="Per-layer XOR of the flat geometry of one top cell in two GDS files. "
                    "Exit 1 if a --same layer differs, 2 on an error, else 0.")
    parser.add_argument("--old", required=True, help="reference GDS")
    parser.add_argument("--new", required=True, help="GDS to compare with it")
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--layers", required=True,
                        help="KLayout layer properties file (.lyp) naming the layers")
    parser.add_argument("--same",
                        help="comma-separated layers that must not differ, by name or layer/datatype")
    parser.add_argument("--report", help="also write the table to this file")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS,
                        help="worker processes of one thread each, 1 to %d" % MAX_JOBS)
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= MAX_JOBS:
        parser.error("--jobs must be 1 to %d" % MAX_JOBS)

    try:
        lines, status = run(arguments)
        if arguments.report:
            text = "".join(line + "\n" for line in lines)
            try:
                with open(arguments.report, "w") as stream:
                    stream.write(text)
            except OSError as error:
                raise CompareError("cannot write %s: %s" % (arguments.report, error.strerror))
        return status
    except CompareError as error:
        print("gds layers: ERROR: %s" % error, file=sys.stderr)
        return 2
    except Exception as error:
        print("gds layers: ERROR: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
