#!/usr/bin/env python3
# Bad copy of the assembled GDS

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="tcc_top")
    parser.add_argument("--layer", default="19/0", help="layer of the added rectangle (M1)")
    parser.add_argument("--box", default="20,20,21,21", help="added rectangle, x1,y1,x2,y2 in um")
    parser.add_argument("--label", default="cap_dn_valid", help="port whose label and pin go north")
    parser.add_argument("--die-layer", default="235/0")
    options = parser.parse_args()

    print(f"-- reading {options.gds}", flush=True)
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"Error: no cell {options.top} in {options.gds}")
    die = next(top.shapes(layout.layer(*map(int, options.die_layer.split("/")))).each()).bbox()

    # Add a rectangle inside the keep-out
    layer = layout.layer(*map(int, options.layer.split("/")))
    x1, y1, x2, y2 = (float(value) for value in options.box.split(","))
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
    print(f"-- added {options.layer} ({x1}, {y1}) to ({x2}, {y2}) um", flush=True)

    # Move the port's labels and the pin shapes under them to the north
    # edge, mirrored about the die's middle
    flip = db.Trans(db.Trans.M0, db.Vector(0, die.bottom + die.top))
    moved = 0
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for text in list(shapes.each(db.Shapes.STexts)):
            if text.text_string != options.label:
                continue
            position = db.Point(text.text_pos.x, text.text_pos.y)
            info = layout.get_info(index)
            pin_index = layout.find_layer(info.layer, 251)
            if pin_index is not None:
                probe = db.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1)
                pins = top.shapes(pin_index)
                for pin in list(pins.each_overlapping(probe)):
                    pins.insert(pin.bbox().transformed(flip))
                    pins.erase(pin)
            text.text_pos = flip * position
            moved += 1
    if not moved:
        sys.exit(f"Error: no label {options.label} in {options.top}")
    print(f"-- moved {moved} labels of {options.label} and their pins to the north edge", flush=True)

    layout.write(options.out)
    print(f"-- wrote {options.out}")


if __name__ == "__main__":
    main()
