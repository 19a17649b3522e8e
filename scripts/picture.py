import sys
import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

source = db.Layout()
source.read(gds)
top = source.top_cell()
die = top.dbbox()
# pin shapes are far below a pixel, so each is drawn this many pixels wide
pin_pixels = 4
microns_per_pixel = die.width() / width

# the picture is drawn from outlines on a layout of its own, one layer for each kind of object
drawing = db.Layout()
drawing.dbu = source.dbu
canvas = drawing.create_cell(top.name)
# in drawing order, the last on top
kinds = ["sites", "routing", "cells", "srams", "die", "pins"]
layer = {kind: drawing.layer(number + 1, 0) for number, kind in enumerate(kinds)}


def outline(kind, box):
    canvas.shapes(layer[kind]).insert(box)


# fill, filler and decap cells and vias are left out, and the sites are walked into
def walk(cell, transformation):
    for instance in cell.each_inst():
        child = source.cell(instance.cell_index)
        name = child.name
        placed = transformation * instance.dcplx_trans
        if name.startswith("RM_IHPSG13"):
            outline("srams", child.dbbox().transformed(placed))
        elif name == "fba_site":
            outline("sites", child.dbbox().transformed(placed))
            walk(child, placed)
        elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
            outline("cells", child.dbbox().transformed(placed))


walk(top, db.DCplxTrans())
outline("die", die)
if top.name == "fba_site":
    outline("sites", die)

# the level's own signal routing on Metal2 to Metal4, without fill (datatype 22) and supply straps (Metal5 and above)
for number in (10, 30, 50):
    index = source.find_layer(number, 0)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        canvas.shapes(layer["routing"]).insert(shape.dbbox())

# pins on Metal1 to Metal5; the TopMetal2 pins are the supply straps
pin_count = 0
for number in (8, 10, 30, 50, 67):
    index = source.find_layer(number, 2)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        centre = shape.dbbox().center()
        half = pin_pixels * microns_per_pixel / 2
        outline("pins", db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        pin_count += 1
if not pin_count or not canvas.shapes(layer["cells"]).size():
    sys.exit(f"picture: no pins or no cells found in {gds}")

# colours: fill, frame, dither pattern (0 solid, 1 hollow), frame width
styles = {
    "routing": (0xd8d8e8, 0xd8d8e8, 0, 1),
    "cells": (0x7aa6c2, 0x7aa6c2, 0, 1),
    "sites": (0xf2eee2, 0x404040, 0, 2),
    "srams": (0xe0a040, 0x8a5a10, 0, 1),
    "pins": (0xd01010, 0xd01010, 0, 1),
    "die": (0xffffff, 0x000000, 1, 2),
}
for kind in kinds:
    print(f"picture: {canvas.shapes(layer[kind]).size()} {kind}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(drawing)
view.cellview(index).cell_name = top.name
view.clear_layers()
for kind in kinds:
    fill, frame, dither, frame_width = styles[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# a margin of one pin, so that the pins on the die edge are drawn whole
margin = pin_pixels * microns_per_pixel
shown = die.enlarged(margin, margin)
view.zoom_box(shown)
height = round(width * shown.height() / shown.width())
view.save_image(png, width, height)
