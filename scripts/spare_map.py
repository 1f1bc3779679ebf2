#!/usr/bin/env python3
import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

DBU = 0.001


def read_islands(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return [(row["island"], float(row["centre_x_um"]), float(row["centre_y_um"]))
            for row in csv.DictReader(rows, delimiter="\t")]


def read_outlines(path, masters):
    """Die area and the lower left corners of the placed macros of a DEF, in um."""
    die = None
    blocks = []
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                die = numbers[:4]
            elif len(words) > 2 and words[0] == "-" and words[2] in masters and "(" in words:
                at = words.index("(")
                blocks.append((words[2], float(words[at + 1]) / units, float(words[at + 2]) / units))
            elif words[:2] == ["END", "COMPONENTS"]:
                break
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("islands")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MASTER", "WIDTH", "HEIGHT"),
                        help="draw the placed instances of a macro at this size")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    try:
        islands = read_islands(args.islands)
        sizes = {master: (float(width), float(height)) for master, width, height in args.block}
        die, blocks = read_outlines(args.def_file, sizes)
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR: {error}")
        return 2
    if not islands:
        print(f"ERROR: {args.islands}: no island")
        return 2

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("spares")
    die_layer = layout.layer(1, 0)
    block_layer = layout.layer(2, 0)
    reach_layer = layout.layer(3, 0)
    island_layer = layout.layer(4, 0)
    top.shapes(die_layer).insert(db.DBox(*die))
    for master, x, y in blocks:
        width, height = sizes[master]
        top.shapes(block_layer).insert(db.DBox(x, y, x + width, y + height))
    for name, x, y in islands:
        reach = args.reach
        diamond = db.DPolygon([db.DPoint(x - reach, y), db.DPoint(x, y + reach),
                               db.DPoint(x + reach, y), db.DPoint(x, y - reach)])
        top.shapes(reach_layer).insert(diamond)
        top.shapes(island_layer).insert(db.DBox(x - 3.0, y - 1.0, x + 3.0, y + 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("no-stipple", "true")
    view.show_layout(layout, False)
    styles = {die_layer: ("#000000", 1), block_layer: ("#a0a0d0", 0), reach_layer: ("#40a040", 1),
              island_layer: ("#d02020", 0)}
    for index, (layer, (colour, dither)) in enumerate(styles.items()):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {len(islands)} islands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
