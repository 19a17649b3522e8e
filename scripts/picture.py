import sys
import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()

# Metal5 and the top metals carry the supply straps, which would cover the blocks, so they are left out,
# and so is the fill (datatype 22 of scripts/fill.py), which would cover everything
hidden = {"67/", "126/", "134/"}
FILL_DATATYPE = 22
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    source = props.source
    if any(source.startswith(h) for h in hidden) or props.source_datatype == FILL_DATATYPE:
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
