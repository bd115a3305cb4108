import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_sample_input": 0xe6194b,
    "u_correlator_bank": 0x3cb44b,
    "u_peak_search": 0xe6c800,
    "u_sync_correlator": 0x4363d8,
    "u_ls_estimator": 0xf58231,
    "u_tracking_loops": 0x911eb4,
    "u_burst_buffer": 0x42d4f4,
    "u_trellis_detector": 0xf032e6,
    "u_llr_output": 0x9acd32,
    "u_slot_control": 0x469990,
    "u_register_port": 0x9a6324,
    "u_memory_bist": 0x800000,
    "spare cells": 0x000000,
    "other": 0xc0c0c0,
}
PIN_GROUPS = {"sample": ("sample", 0x000080), "llr": ("LLR", 0x800000), "control": ("control / scan", 0x006400)}
MACRO_COLOUR = 0xe8e8e8
ROTATED = {"E", "W", "FE", "FW"}
WIDTH = 1600
CHAR_WIDTH = 0.9


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the placement with each unit's cells in its own colour.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pins", required=True, help="pin order file: side, group and pin name a line")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--congestion", help="global routing congestion report, whose gcells are drawn over the cells")
    return parser.parse_args()


# READERS
def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words == ["END", name]:
                name = None
    return sizes, blocks


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"unit_picture: no {name} section")
    return [statement for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"unit_picture: {error}")
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not design or not units or not die:
        sys.exit(f"unit_picture: no DESIGN, UNITS or DIEAREA in {path}")
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    die = db.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)

    place = r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)"
    components = []
    for statement in section(text, "COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?" + place, statement, re.S)
        if not match:
            sys.exit(f"unit_picture: unplaced or unread component: {statement.strip()[:80]}")
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    pins = []
    for statement in section(text, "PINS"):
        match = re.search(r"-\s+(\S+).*?" + place, statement, re.S)
        if not match:
            sys.exit(f"unit_picture: unplaced or unread pin: {statement.strip()[:80]}")
        if not re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            pins.append((match.group(1).replace("\\", ""), int(match.group(2)), int(match.group(3))))
    return design.group(1), int(units.group(1)), die, rows, components, pins


def read_pins(path):
    groups = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3:
            groups[words[2]] = words[1]
    return groups


def read_congestion(path):
    text = open(path).read()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if len(boxes) != text.count("violation type:"):
        sys.exit(f"unit_picture: unparsed entries in {path}")
    return [tuple(float(value) for value in box) for box in boxes]


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return first if first in UNITS else "other"


# LAYOUT
class Picture:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.micron = units
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.labels = self.layout.layer(1000, 0)

    def layer(self, colour, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, colour, width))
        return index

    def outline(self, box, colour, width):
        ring = db.Region(box) - db.Region(box.enlarged(-width * self.micron))
        self.top.shapes(self.layer(colour)).insert(ring)

    def text(self, string, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
        label = db.Text(string, db.Trans(int(x), int(y)))
        label.size = int(size * self.micron)
        label.halign = halign
        label.valign = valign
        self.top.shapes(self.labels).insert(label)

    def render(self, area, path):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                            ("text-lazy-rendering", "false"), ("text-color", "#000000")]:
            view.set_config(name, value)
        view.max_hier()
        for number, colour, width in self.styles:
            style = lay.LayerPropertiesNode()
            style.source = f"{number}/0@1"
            style.fill_color = colour
            style.frame_color = 0x000000 if colour == MACRO_COLOUR else colour
            style.dither_pattern = 0
            style.width = width
            view.insert_layer(view.end_layers(), style)
        # The viewer marks each text origin with a dot in the frame colour, so the text layer's frame is white.
        style = lay.LayerPropertiesNode()
        style.source = "1000/0@1"
        style.frame_color = 0xffffff
        view.insert_layer(view.end_layers(), style)
        box = area.to_dtype(self.layout.dbu)
        height = round(WIDTH * box.height() / box.width())
        view.save_image_with_options(path, WIDTH, height, 0, 2, 0, box, False)
        return height


def main():
    arguments = parse_arguments()
    sizes, blocks = read_lef(arguments.lef)
    design, units, die, rows, components, pins = read_def(arguments.def_file)
    pin_groups = read_pins(arguments.pins)
    picture = Picture(units)
    micron = units

    # cells by unit
    unit_layers = {unit: picture.layer(colour) for unit, colour in UNITS.items()}
    macro_layer = picture.layer(MACRO_COLOUR, width=2)
    counts = dict.fromkeys(UNITS, 0)
    regions = {unit: db.Region() for unit in UNITS}
    macros = []
    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        sys.exit(f"unit_picture: no LEF size for {', '.join(missing)}")
    for name, master, x, y, orient in components:
        width, height = (round(size * micron) for size in sizes[master])
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master in blocks:
            macros.append((name, box))
            continue
        unit = unit_of(name)
        counts[unit] += 1
        regions[unit].insert(box)
    for unit, region in regions.items():
        picture.top.shapes(unit_layers[unit]).insert(region.merged())
    empty = [unit for unit, count in counts.items() if count == 0 and unit != "other"]
    if empty:
        sys.exit(f"unit_picture: no cells of {', '.join(empty)}")

    # macros
    for name, box in macros:
        picture.top.shapes(macro_layer).insert(box)
        label = "/".join(name.split(".")[:-1]) or name
        size = min(24.0, box.width() / micron / (CHAR_WIDTH * len(label) + 1), box.height() / micron * 0.5)
        picture.text(label, box.center().x, box.center().y, size, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # die and core
    picture.outline(die, 0x000000, 3)
    if rows:
        if rows[0][0] not in sizes:
            sys.exit(f"unit_picture: no LEF size for site {rows[0][0]}")
        site_height = round(sizes[rows[0][0]][1] * micron)
        core = db.Box()
        for _, x, y, count_x, count_y, step_x, step_y in rows:
            x, y = int(x), int(y)
            core += db.Box(x, y, x + int(count_x) * int(step_x), y + (int(count_y) - 1) * int(step_y) + site_height)
        picture.outline(core, 0x808080, 2)

    # pins by group
    tick, gap = 16 * micron, 6 * micron
    pin_layers = {}
    spans = {}
    for name, x, y in pins:
        if min(x - die.left, die.right - x) < min(y - die.bottom, die.top - y):
            sys.exit(f"unit_picture: pin {name} is not on the north or south edge")
        group = pin_groups.get(name, "other")
        if group not in pin_layers:
            pin_layers[group] = picture.layer(PIN_GROUPS.get(group, (group, 0x000000))[1])
        north = y > die.center().y
        edge = die.top if north else die.bottom
        mark = db.Box(x - 2 * micron, edge, x + 2 * micron, edge + (tick if north else -tick))
        picture.top.shapes(pin_layers[group]).insert(mark)
        span = spans.setdefault((group, north), [db.Box(), 0])
        span[0] += mark
        span[1] += 1

    # pin group labels
    for (group, north), (span, count) in spans.items():
        sign = 1 if north else -1
        edge = span.top if north else span.bottom
        bar = db.Box(span.left, edge + sign * gap, span.right, edge + sign * (gap + 2 * micron))
        picture.top.shapes(pin_layers[group]).insert(bar)
        title = PIN_GROUPS.get(group, (group,))[0]
        valign = db.VAlign.VAlignBottom if north else db.VAlign.VAlignTop
        picture.text(f"{title} ({count})", span.center().x, edge + sign * (2 * gap + 2 * micron), 24, db.HAlign.HAlignCenter, valign)

    # overflowed gcells, drawn larger than they are so that each one shows
    overflow = read_congestion(arguments.congestion) if arguments.congestion else None
    if overflow is not None:
        overflow_layer = picture.layer(0xff0000, width=2)
        marks = db.Region()
        for x0, y0, x1, y1 in overflow:
            marks.insert(db.Box(round(x0 * micron), round(y0 * micron), round(x1 * micron), round(y1 * micron)).enlarged(8 * micron))
        picture.top.shapes(overflow_layer).insert(marks.merged())

    # legend
    left = die.right + 80 * micron
    y = die.top - 30 * micron
    title = f"{design}  {os.path.basename(arguments.def_file)}"
    picture.text(title, left, y, 24)
    entries = [(unit_layers[unit], f"{unit} {counts[unit]}") for unit in UNITS]
    entries.append((macro_layer, f"SRAM macro {len(macros)}"))
    if overflow is not None:
        entries.append((overflow_layer, f"overflowed gcell {len(overflow)}"))
    for layer, text in entries:
        y -= 50 * micron
        picture.top.shapes(layer).insert(db.Box(left, y, left + 40 * micron, y + 26 * micron))
        picture.text(text, left + 55 * micron, y, 24)
    legend_right = left + max(len(title), 2 + max(len(text) for _, text in entries)) * CHAR_WIDTH * 24 * micron

    area = db.Box(die.left - 30 * micron, die.bottom - 90 * micron, legend_right + 30 * micron, die.top + 90 * micron)
    height = picture.render(area, arguments.output)

    print(f"{'unit':<20} {'cells':>7}")
    for unit, count in counts.items():
        print(f"{unit:<20} {count:>7}")
    print(f"{'macros':<20} {len(macros):>7}")
    print(f"{'pins':<20} {len(pins):>7}")
    print(f"picture {arguments.output} {WIDTH}x{height}")


if __name__ == "__main__":
    main()
