#!/usr/bin/env python3
import argparse

import klayout.db as db
import klayout.lay as lay

WIDTH = 1600
# GDS layer, colour of the wires that the change adds on it
METALS = [("Metal2", (10, 0), 0x1f77b4), ("Metal3", (30, 0), 0x2ca02c), ("Metal4", (50, 0), 0xff7f0e),
          ("Metal5", (67, 0), 0xd62728)]
REMOVED_COLOUR = 0x000000


def parse_arguments():
    parser = argparse.ArgumentParser(description="Picture of the wires that a metal-only change adds and removes")
    parser.add_argument("--old", required=True, help="GDS before the change")
    parser.add_argument("--new", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def region(layout, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        raise SystemExit(f"eco_picture: no layer {layer[0]}/{layer[1]}")
    top = layout.top_cell()
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


def main():
    args = parse_arguments()
    old = db.Layout()
    old.read(args.old)
    new = db.Layout()
    new.read(args.new)
    for layout, name in ((old, args.old), (new, args.new)):
        if layout.top_cell() is None or layout.top_cell().name != args.top:
            raise SystemExit(f"eco_picture: {name} has no single top cell {args.top}")
    box = db.DBox(*args.area).to_itype(new.dbu)

    picture = db.Layout()
    picture.dbu = new.dbu
    top = picture.create_cell("picture")
    styles = []

    def add(shapes, colour, width):
        index = picture.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, colour, width))
        top.shapes(index).insert(shapes)

    counts = []
    removed = db.Region()
    for name, layer, colour in METALS:
        before = region(old, layer, box)
        after = region(new, layer, box)
        added = after - before
        removed += before - after
        add(added, colour, 2)
        counts.append(f"{name} {added.area() * new.dbu * new.dbu:.1f} um2 added")
    add(removed, REMOVED_COLOUR, 2)

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    for number, colour, width in styles:
        style = lay.LayerPropertiesNode()
        style.source = f"{number}/0@1"
        style.fill_color = colour
        style.frame_color = colour
        style.dither_pattern = 0
        style.width = width
        view.insert_layer(view.end_layers(), style)
    window = box.to_dtype(picture.dbu)
    height = round(WIDTH * window.height() / window.width())
    view.save_image_with_options(args.out, WIDTH, height, 0, 2, 0, window, False)
    print("eco_picture: " + ", ".join(counts) + f", {removed.area() * new.dbu * new.dbu:.1f} um2 removed; {args.out}")


if __name__ == "__main__":
    main()
