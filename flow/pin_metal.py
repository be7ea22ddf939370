import sys

import klayout.db as kdb

PIN_DATATYPE = 251
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)


def main(source, target):
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    if top.name != "arlb":
        sys.exit(f"pin_metal: top cell is {top.name}, not arlb")
    copied = 0
    for layer in METAL_LAYERS:
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        metal = layout.layer(layer, 0)
        for shape in top.shapes(pins).each(kdb.Shapes.SBoxes | kdb.Shapes.SPolygons | kdb.Shapes.SPaths):
            top.shapes(metal).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit("pin_metal: no pin shapes found in the top cell")
    layout.write(target)
    print(f"pin_metal: {copied} pin shapes copied to drawn metal")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
