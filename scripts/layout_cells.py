#!/usr/bin/env python3
"""Counts the cells that the layout adds to the synthesized netlist, by the step that inserted them
and by where they sit (unit and net class).

Reads the instance dumps that scripts/cell_dump.tcl writes for each saved stage of the layout.
A cell is added when its name is not in the first dump (the power-grid stage, which holds the
synthesized netlist after the scan swap). Its step is the first stage whose dump holds it, refined
by the name that the repair gave it. Its net class comes from the net that it buffers: the cells
behind it back to the first cell of the synthesized netlist, port or SRAM that drives the net (the
root), and the loads of the synthesized netlist, ports and SRAMs ahead of it (the leaves).

Usage: layout_cells.py --dump STAGE=FILE ... --out REPORT [--csv FILE]
The stages are given in flow order; the last is the one counted.
"""
import argparse
import collections
import csv
import sys

PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp", "sg13g2_filler")

# Step by the first stage that holds a cell, refined by name where one stage runs several steps.
STAGE_STEP = {
    "4_0_spares": "placement: spare cells and their ties",
    "4_1_global_place": "placement: timing-driven global placement's repair",
    "4_2_scan_stitch": "placement: scan stitching",
    "4_3_repair_design": "placement: design repair (slew, capacitance, fanout)",
    "4_4_repair_timing": "placement: setup repair",
    "4_place": "placement: detailed placement",
    "5_1_cts_tree": "clock tree",
    "5_2_channel_bands": "clock tree: channel bands",
    "5_cts": "after the tree: design, setup and hold repair",
    "6_route": "global route: design, setup and hold repair",
    "6_eco": "ECO on extracted wires: design, setup and hold repair",
    "7_final": "finish",
}


def load(path):
    ports = {}
    insts = {}
    clock_nets = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "inst":
                name, master, kind = fields[1], fields[2], fields[3]
                x, y, w, h = (int(value) for value in fields[4:8])
                pins = []
                if len(fields) > 8 and fields[8]:
                    for pin in fields[8].split(" "):
                        mterm, direction, net = pin.split(":", 2)
                        pins.append((mterm, direction, net))
                insts[name] = {"master": master, "kind": kind, "x": x, "y": y, "w": w, "h": h, "pins": pins}
            elif fields[0] == "clocknet":
                clock_nets.add(fields[1])
            else:
                raise SystemExit(f"layout_cells: unparsed line in {path}: {line[:80]}")
    if not insts:
        raise SystemExit(f"layout_cells: no instances in {path}")
    return ports, insts, clock_nets


def unit_of(name):
    clean = name.replace("\\", "")
    for separator in (".", "/"):
        if separator in clean:
            return clean.split(separator, 1)[0]
    return "top"


def is_physical(master):
    return master.startswith(PHYSICAL)


def step_of(name, master, stage):
    base = STAGE_STEP[stage]
    if name.startswith("spare_"):
        return STAGE_STEP["4_0_spares"]
    if master in ("sg13g2_tielo", "sg13g2_tiehi"):
        if name.startswith("tie_"):
            return "placement: tie cells by place, 8 pins at most"
        return "placement: design repair's tie cells, one a pin"
    if name.startswith("scan_enable_"):
        return "placement: scan enable tree"
    if name.startswith("reset_"):
        return "placement: reset trees"
    if stage == "4_3_repair_design" and (name.startswith("input") or name.startswith("output")):
        return "placement: port buffers"
    if master.startswith("sg13g2_dlygate") or name.startswith("hold"):
        if stage in ("5_cts", "6_route", "6_eco"):
            return {"5_cts": "after the tree: hold repair", "6_route": "global route: hold repair",
                    "6_eco": "ECO: hold repair"}[stage]
    return base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", action="append", required=True, help="STAGE=FILE, in flow order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    stages = []
    for item in args.dump:
        stage, _, path = item.partition("=")
        if stage not in STAGE_STEP and stage != "3_pdn":
            raise SystemExit(f"layout_cells: unknown stage {stage}")
        stages.append((stage, path))
    if stages[0][0] != "3_pdn":
        raise SystemExit("layout_cells: the first dump must be 3_pdn, the synthesized netlist")

    _, original, _ = load(stages[0][1])
    first_seen = {}
    for stage, path in stages[1:]:
        _, insts, _ = load(path)
        for name in insts:
            if name not in original and name not in first_seen:
                first_seen[name] = stage
    final_stage = stages[-1][0]
    ports, insts, clock_nets = load(stages[-1][1])

    # Nets: driver and loads.
    drivers = {}
    loads = collections.defaultdict(list)
    for name, inst in insts.items():
        for mterm, direction, net in inst["pins"]:
            if direction == "o":
                drivers[net] = ("inst", name, mterm)
            else:
                loads[net].append(("inst", name, mterm))
    for port, (io, net) in ports.items():
        if net == "-":
            continue
        if io == "INPUT":
            drivers[net] = ("port", port, None)
        else:
            loads[net].append(("port", port, None))

    added = {name for name, inst in insts.items()
             if name not in original and not is_physical(inst["master"])}
    physical = collections.Counter(inst["master"] for name, inst in insts.items() if is_physical(inst["master"]))
    buffer_like = {name for name in added
                   if insts[name]["master"].split("_")[1].startswith(("buf", "inv", "dlygate", "clkbuf", "clkinv"))}

    def output_net(name):
        for mterm, direction, net in insts[name]["pins"]:
            if direction == "o":
                return net
        return None

    def input_net(name):
        nets = [net for mterm, direction, net in insts[name]["pins"] if direction == "i"]
        return nets[0] if len(nets) == 1 else None

    def root(name):
        """The driver of the net that a chain of added buffers carries."""
        seen = set()
        current = name
        while current in buffer_like and current not in seen:
            seen.add(current)
            net = input_net(current)
            if net is None or net not in drivers:
                return ("none", current, None), net
            kind, driver, mterm = drivers[net]
            if kind == "port" or driver not in buffer_like:
                return drivers[net], net
            current = driver
        return ("inst", current, None), None

    leaf_cache = {}

    def leaves(net):
        if net in leaf_cache:
            return leaf_cache[net]
        result = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, name, mterm in loads.get(current, []):
                if kind == "inst" and name in buffer_like:
                    next_net = output_net(name)
                    if next_net:
                        stack.append(next_net)
                else:
                    result.append((kind, name, mterm))
        leaf_cache[net] = result
        return result

    def is_macro(name):
        return insts[name]["kind"] == "BLOCK"

    def net_class(name):
        inst = insts[name]
        master = inst["master"]
        if name.startswith("spare_"):
            return "spare cells and their ties", "spares"
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            return "tie cells", "top" if unit_of(name) == "top" else unit_of(name)
        if name.startswith(("clkbuf", "clkload", "clkinv")) or "clkbuf" in master or output_net(name) in clock_nets:
            return "clock tree", "clock"
        if name.startswith("reset_"):
            return "reset trees", "reset"
        if name not in buffer_like:
            return "other added logic", unit_of(name)
        (kind, driver, mterm), root_net = root(name)
        own = leaves(output_net(name)) if output_net(name) else []
        all_leaves = leaves(root_net) if root_net else own
        if kind == "port":
            unit = unit_of(own[0][1]) if own and own[0][0] == "inst" else "top"
            if driver.startswith("scan_en") or driver.startswith("scan_mode"):
                return "scan enable and mode", unit
            if driver.startswith("rst_"):
                return "reset trees", "reset"
            return "port paths (inputs)", unit
        unit = unit_of(driver) if kind == "inst" else "top"
        if kind == "inst" and driver in insts and is_macro(driver):
            return "SRAM outputs", unit
        if any(leaf[0] == "port" for leaf in own):
            return "port paths (outputs)", unit
        if any(leaf[0] == "inst" and is_macro(leaf[1]) and leaf[2].startswith("A_BIST_") for leaf in own):
            return "SRAM BIST inputs", unit
        if any(leaf[0] == "inst" and is_macro(leaf[1]) for leaf in own):
            return "SRAM inputs", unit
        if own and all(leaf[0] == "inst" and leaf[2] == "SCD" for leaf in own):
            return "scan hops", unit
        if len(all_leaves) > 8:
            return "high-fanout data nets (over 8 loads)", unit
        return "data paths (8 loads or fewer)", unit

    rows = []
    for name in sorted(added):
        inst = insts[name]
        step = step_of(name, inst["master"], first_seen.get(name, final_stage))
        cls, unit = net_class(name)
        area = inst["w"] * inst["h"] / 1e6
        rows.append((name, inst["master"], step, cls, unit, area))

    # The least repeaters that a class's nets need at the library's fanout limit of 8: a net of N
    # pins needs ceil((N - 8) / 7) buffers, and N tied pins need ceil(N / 8) tie cells.
    least = collections.Counter()
    roots = collections.defaultdict(set)
    for name, _, _, cls, _, _ in rows:
        if name in buffer_like and cls in ("high-fanout data nets (over 8 loads)", "scan enable and mode"):
            roots[cls].add(root(name)[1])
    for cls, nets in roots.items():
        for net in nets:
            if net is not None:
                least[cls] += max(0, -(-(len(leaves(net)) - 8) // 7))
    tied_pins = 0
    for name, inst in insts.items():
        if inst["master"] in ("sg13g2_tielo", "sg13g2_tiehi"):
            net = output_net(name)
            tied_pins += len(leaves(net)) if net else 0
    least["tie cells"] = -(-tied_pins // 8)

    by_step = collections.Counter(row[2] for row in rows)
    by_class = collections.Counter(row[3] for row in rows)
    by_unit = collections.Counter(row[4] for row in rows)
    area_class = collections.defaultdict(float)
    for row in rows:
        area_class[row[3]] += row[5]
    cross = collections.Counter((row[2], row[3]) for row in rows)
    unit_class = collections.Counter((row[4], row[3]) for row in rows)
    master_class = collections.Counter((row[3], row[1]) for row in rows)

    removed = [name for name in original if name not in insts]
    placed = [name for name, inst in insts.items() if not is_physical(inst["master"])]
    with open(args.out, "w") as out:
        out.write(f"stage {final_stage}\n")
        out.write(f"synthesized_cells {len(original)}\n")
        out.write(f"synthesized_cells_removed {len(removed)}\n")
        out.write(f"placed_cells {len(placed)}\n")
        out.write(f"added_cells {len(rows)}\n")
        out.write(f"added_area_um2 {sum(row[5] for row in rows):.1f}\n")
        for master, count in sorted(physical.items()):
            out.write(f"physical {master} {count}\n")
        out.write("\n# by step\n")
        for step, count in by_step.most_common():
            out.write(f"step\t{count}\t{step}\n")
        out.write("\n# by net class\n")
        for cls, count in by_class.most_common():
            out.write(f"class\t{count}\t{area_class[cls]:.1f}\t{cls}\n")
        out.write("\n# least at the fanout limit, for the classes that it bounds\n")
        for cls, count in sorted(least.items()):
            out.write(f"least\t{count}\t{by_class.get(cls, 0)}\t{cls}\n")
        out.write("\n# by unit\n")
        for unit, count in by_unit.most_common():
            out.write(f"unit\t{count}\t{unit}\n")
        out.write("\n# step by class\n")
        for (step, cls), count in sorted(cross.items(), key=lambda item: -item[1]):
            out.write(f"step_class\t{count}\t{step}\t{cls}\n")
        out.write("\n# unit by class\n")
        for (unit, cls), count in sorted(unit_class.items(), key=lambda item: -item[1]):
            out.write(f"unit_class\t{count}\t{unit}\t{cls}\n")
        out.write("\n# class by master\n")
        for (cls, master), count in sorted(master_class.items(), key=lambda item: -item[1]):
            out.write(f"class_master\t{count}\t{cls}\t{master}\n")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["name", "master", "step", "class", "unit", "area_um2"])
            writer.writerows(rows)


if __name__ == "__main__":
    main()
