import sys

import pya as db

FILL = 22
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}


def fail(text):
    print(f"fill boxes: ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


def main():
    source, target, name = argument("input"), argument("output"), argument("top")
    layout = db.Layout()
    layout.read(source)
    if not layout.has_cell(name):
        fail(f"{source} has no cell {name}")
    cell = layout.cell(name)

    # every fill box of the metal layers, in the cell and in the blocks placed in it, in DEF units
    scale = round(1000 * layout.dbu, 6)
    counts = {}
    with open(target, "w") as output:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != FILL or info.layer not in METALS:
                continue
            layer = METALS[info.layer]
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                if not shapes.shape().is_box():
                    fail(f"{layer} fill at {shapes.shape().bbox().transformed(shapes.trans())} is not a box")
                box = shapes.shape().bbox().transformed(shapes.trans())
                output.write(f"{layer} {round(box.left * scale)} {round(box.bottom * scale)} "
                             f"{round(box.right * scale)} {round(box.top * scale)}\n")
                counts[layer] = counts.get(layer, 0) + 1
                shapes.next()

    missing = [layer for layer in METALS.values() if layer not in counts]
    if missing:
        fail(f"{source} has no fill on {', '.join(missing)}")
    for layer in METALS.values():
        print(f"fill boxes: {layer} {counts[layer]}")
    print(f"fill boxes: wrote {sum(counts.values())} boxes to {target}")


main()
