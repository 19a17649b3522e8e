"""Writes small layouts for the fill script, and holds its fill to the kit's filler rules.

usage: python3 case.py make OUT_DIR | python3 case.py check FILLED.gds TOP | python3 case.py kept FILLED.gds TOP
"""
import os
import sys

import klayout.db as db

# fill layer: (drawn layers and the space the fill keeps from them, fill to fill space, width range)
RULES = {
    1: ([((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0)], 0.42, (1.0, 5.0)),
    8: ([((8, 0), 0.42), ((8, 2), 0.42)], 0.42, (1.0, 5.0)),
    10: ([((10, 0), 0.42)], 0.42, (1.0, 5.0)),
    30: ([((30, 0), 0.42)], 0.42, (1.0, 5.0)),
    50: ([((50, 0), 0.42)], 0.42, (1.0, 5.0)),
    67: ([((67, 0), 0.42)], 0.42, (1.0, 5.0)),
    126: ([((126, 0), 3.0)], 3.0, (5.0, 10.0)),
    134: ([((134, 0), 3.0)], 3.0, (5.0, 10.0)),
}


ROUTED = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280000 180000 ) ;
NETS 2 ;
- kept_wire
  + ROUTED Metal3 ( 60000 165000 ) ( 270000 * ) ;
- other_wire
  + ROUTED Metal2 ( 130200 0 ) ( * 180000 ) ;
END NETS
END DESIGN
"""

# kept wire: its layer and the fill's distance from it on that layer and on the layers beside
KEPT = (30, {30: 1.5, 10: 1.0, 50: 1.0})


def make(folder):
    os.makedirs(folder, exist_ok=True)

    def new():
        layout = db.Layout()
        layout.dbu = 0.001
        return layout

    def box(cell, layer, *corners):
        cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(*corners))

    # the block: a die of 100 x 120 um with a TopMetal2 fill box of its own near its middle
    layout = new()
    block = layout.create_cell("case_block")
    box(block, (189, 4), 0, 0, 100, 120)
    box(block, (10, 0), 10, 10, 10.5, 110)
    box(block, (134, 22), 40, 55, 50, 60)
    layout.write(os.path.join(folder, "block.gds"))

    for name, strap_y in (("top", 80.0), ("clash", 56.0)):
        layout = new()
        top = layout.create_cell("case_top")
        block = layout.create_cell("case_block")
        box(block, (189, 4), 0, 0, 100, 120)
        box(block, (10, 0), 10, 10, 10.5, 110)
        box(block, (134, 22), 40, 55, 50, 60)
        for x in (20.0, 140.0):
            top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(x, 20.0)))
        # a cell of the kit's naming: Activ, GatPoly and Metal1 inside its outline
        cell = layout.create_cell("sg13g2_case_cell")
        box(cell, (1, 0), 0.5, 0.5, 2.0, 3.0)
        box(cell, (5, 0), 1.0, 0.2, 1.2, 3.3)
        box(cell, (8, 0), 0.0, 3.56, 4.0, 4.0)
        box(cell, (31, 0), -0.2, 2.0, 4.2, 4.2)
        for x in range(10):
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(10.0 + 4.0 * x, 150.0)))
        # the top's own: a TopMetal2 strap over both blocks, a Metal2 wire and a Metal3 pin
        box(top, (134, 0), 0, 20.0 + strap_y, 280, 24.0 + strap_y)
        box(top, (10, 0), 130.0, 0, 130.4, 180)
        box(top, (30, 2), 125.0, 5.0, 128.0, 5.5)
        box(top, (189, 4), 0, 0, 280, 180)
        # a kept Metal3 wire, as the routed DEF gives it
        box(top, (30, 0), 59.9, 164.9, 270.1, 165.1)
        layout.write(os.path.join(folder, f"{name}.gds"))

    with open(os.path.join(folder, "top.def"), "w") as routed:
        routed.write(ROUTED)
    with open(os.path.join(folder, "kept.nets"), "w") as kept:
        kept.write("kept_wire\n")


def check(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top, um = layout.cell(top_name), round(1 / layout.dbu)
    faults = []
    if len(layout.top_cells()) != 1:
        faults.append(f"top cells {[cell.name for cell in layout.top_cells()]}")
    blocks = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name == "case_block"])
    cells = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_")])
    boxes = 0
    for number, (keep, space, (narrow, wide)) in RULES.items():
        # the top's own fill: its shapes outside the blocks
        shapes = db.RecursiveShapeIterator(layout, top, layout.layer(number, 22))
        shapes.unselect_cells([layout.cell("case_block").cell_index()])
        fill = db.Region(shapes)
        boxes += fill.count()
        for layer, distance in keep:
            drawn = db.Region(top.begin_shapes_rec(layout.layer(*layer)))
            if not fill.separation_check(drawn, round(distance * um)).is_empty() or not (fill & drawn).is_empty():
                faults.append(f"{number}/22 within {distance} um of {layer[0]}/{layer[1]}")
        if not fill.space_check(round(space * um)).is_empty():
            faults.append(f"{number}/22 boxes closer than {space} um")
        if any(p.bbox().width() < narrow * um or p.bbox().height() < narrow * um or
               max(p.bbox().width(), p.bbox().height()) > wide * um for p in fill.each()):
            faults.append(f"{number}/22 box outside {narrow} to {wide} um")
        if any(point.x % 5 or point.y % 5 for p in fill.each() for point in p.each_point_hull()):
            faults.append(f"{number}/22 off the 5 nm grid")
        if not (fill & blocks).is_empty():
            faults.append(f"{number}/22 of the top inside a block")
        if number == 1 and not (fill & cells).is_empty():
            faults.append("Activ fill over a cell")
        if number != 1 and fill.is_empty():
            faults.append(f"no {number}/22 fill at all")
    print(f"{path}: {boxes} fill boxes of the top checked")
    for fault in faults:
        print(f"FAULT: {fault}")
    return not faults


def kept(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top, um = layout.cell(top_name), round(1 / layout.dbu)
    number, distances = KEPT
    wire = db.Region(db.Box(round(59.9 * um), round(164.9 * um), round(270.1 * um), round(165.1 * um)))
    faults = []
    for layer, distance in distances.items():
        fill = db.Region(top.begin_shapes_rec(layout.layer(layer, 22)))
        near = fill.interacting(wire.sized(round(distance * um) - 1, round(distance * um) - 1, 5))
        if not near.is_empty():
            faults.append(f"{near.count()} {layer}/22 boxes within {distance} um of the kept wire on {number}/0")
    print(f"{path}: fill near the kept wire checked")
    for fault in faults:
        print(f"FAULT: {fault}")
    return not faults


if __name__ == "__main__":
    if sys.argv[1] == "make":
        make(sys.argv[2])
    elif sys.argv[1] == "kept":
        sys.exit(0 if kept(sys.argv[2], sys.argv[3]) else 1)
    else:
        sys.exit(0 if check(sys.argv[2], sys.argv[3]) else 1)
