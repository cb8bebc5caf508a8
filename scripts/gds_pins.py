# Pin shapes drawn on metal
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)


def main(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds pins: {path} has no single top cell")

    # Copy the pins of each metal onto its drawing layer.
    # The merge draws the DEF's pins on the pin datatype alone, so a wire that ends at a pin stops short of metal.
    copied = 0
    for metal in METAL_LAYERS:
        pins = layout.find_layer(metal, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(metal, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
        print(f"gds pins: layer {metal}, {top.shapes(pins).size()} pin shapes")
    if copied == 0:
        sys.exit(f"gds pins: {path} has no pin shapes on datatype {PIN_DATATYPE}")

    # Write the layout back in place
    layout.write(path)
    print(f"gds pins: {copied} pin shapes copied onto metal in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_pins.py LAYOUT.gds")
    main(sys.argv[1])
