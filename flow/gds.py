import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell and SRAM layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", dest="map_file", required=True, help="LEF/DEF to GDS layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", required=True, help="GDS files holding the cell and macro layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_design(arguments):
    config = db.LEFDEFReaderConfiguration()
    config.map_file = arguments.map_file
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_layout_files = arguments.cells
    # The cells come from their GDS, never from LEF abstracts.
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def check_cells(layout, top_name):
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: no top cell {top_name}")
    empty = set()
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and child.child_cells() == 0:
            empty.add(child.name)
    if empty:
        sys.exit("gds: cells without layout: " + " ".join(sorted(empty)))
    return top


# PIN SHAPES
# The map file puts pins on the pin datatype (2) beside the drawing (0) and their names on the text
# datatype (25), as the kit's decks expect. A block whose ports lack either would fail LVS.
def count_pins(layout, top):
    shapes = 0
    labels = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        iterator = top.begin_shapes_rec(layer_index)
        iterator.max_depth = 0
        for shape in iterator.each():
            if info.datatype == 2 and not shape.shape().is_text():
                shapes += 1
            if info.datatype == 25 and shape.shape().is_text():
                labels += 1
    return shapes, labels


def main():
    arguments = parse_arguments()
    layout = read_design(arguments)
    top = check_cells(layout, arguments.top)
    shapes, labels = count_pins(layout, top)
    if shapes == 0 or labels == 0:
        sys.exit(f"gds: top cell has {shapes} pin shapes and {labels} pin labels")
    layout.write(arguments.out)
    print(f"gds: {arguments.out} with {layout.cells()} cells, {shapes} top pin shapes, {labels} labels")


if __name__ == "__main__":
    main()
