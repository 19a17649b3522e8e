import sys
import time

import pya as db

FILL = 22
DRAWN, PIN, NOFILL, SLIT = 0, 2, 23, 24
TRANS, NO_METAL_FILLER = (26, 0), (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
VERTICAL = {"Metal2", "Metal4", "TopMetal1"}
DENSITY = {"Activ": [(1, 0), (1, 20), (1, 22)], "GatPoly": [(5, 0), (5, 22)],
           **{name: [(number, 0), (number, 22)] for name, number in METALS.items()}}


class Spec:
    def __init__(self, name, layer, boxes, space, keep, block, edge, cells=False):
        self.name, self.layer, self.boxes, self.space, self.keep = name, layer, boxes, space, keep
        self.block, self.edge, self.cells = block, edge, cells


def along(name, boxes):
    return [box if name in VERTICAL else box[::-1] for box in boxes]


# boxes at the kit's 0.42 um fill space, and as near the drawn metal, so that the site's Metal2 stays above 35%
# around the kept nets
def metal(name, distance=0.42, space=0.42):
    number = METALS[name]
    # 2.3 um bars fit between the rails of a row of fill cells
    boxes = along(name, [(4.0, 4.0), (2.3, 4.5), (2.3, 2.3), (1.0, 4.0), (1.0, 1.0)])
    keep = [([(number, DRAWN), (number, PIN)], distance), ([TRANS], 1.0), ([(number, NOFILL), (number, SLIT), NO_METAL_FILLER], 0)]
    return Spec(name, number, boxes, space, keep, distance, max(distance, 1.0))


def top_metal(name):
    number = METALS[name]
    # 3.0 um on the dot gives stray markers, as in the kit's own fill
    boxes = along(name, [(10.0, 10.0), (8.5, 10.0), (7.0, 10.0), (5.0, 10.0)])
    keep = [([(number, DRAWN), (number, PIN)], 3.1), ([TRANS], 4.9), ([(number, NOFILL), (number, SLIT), NO_METAL_FILLER], 0)]
    return Spec(name, number, boxes, 3.1, keep, 3.1, 3.1)


SPECS = [
    Spec("Activ", 1, [(4.0, 4.0), (2.0, 2.0)], 1.0,
         [([(1, DRAWN), (1, 20)], 0.6), ([(5, DRAWN), (6, DRAWN), (5, FILL)], 1.1),
          ([(31, DRAWN), (32, DRAWN), TRANS, (7, 21), (28, DRAWN)], 1.1), ([(46, 21)], 1.5), ([(1, NOFILL)], 0)],
         1.1, 1.5, cells=True),
    *(metal(name) for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")),
    top_metal("TopMetal1"),
    top_metal("TopMetal2"),
]


def log(text):
    print(f"fill: {text}", flush=True)


def fail(text):
    # klayout exits with 0 on a message to sys.exit
    print(f"fill: ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


class Design:
    def __init__(self, path, name):
        self.layout = db.Layout()
        self.layout.read(path)
        if not self.layout.has_cell(name):
            fail(f"{path} has no cell {name}")
        self.name, self.top = name, self.layout.cell(name)
        self.die, self.um = self.top.bbox(), round(1 / self.layout.dbu)
        self.grid = round(0.005 * self.um)

        # cell and macro outlines
        self.outlines, self.macros = db.Region(), {}
        for instance in self.top.each_inst():
            if instance.cell.name.startswith("VIA_"):
                continue
            self.outlines.insert(instance.bbox())
            if not instance.cell.name.startswith("sg13g2_"):
                self.macros.setdefault(instance.cell_index, []).append(instance)
        self.outlines.merge()
        self.blocks = {index for index in self.macros if self.holds_fill(index)}

    def dbu(self, value):
        return round(value * self.um)

    def index(self, layer):
        return self.layout.find_layer(*layer)

    def holds_fill(self, index):
        layers = [self.index((number, FILL)) for number in [1, 5, *METALS.values()]]
        return any(layer is not None and not self.layout.cell(index).bbox(layer).empty() for layer in layers)

    def draws(self, index, number):
        layers = [self.index((number, purpose)) for purpose in (DRAWN, PIN)]
        return any(layer is not None and not self.layout.cell(index).bbox(layer).empty() for layer in layers)

    def shapes(self, layers):
        # macros are kept out by their outlines, so their insides are skipped
        indexes = [index for index in map(self.index, layers) if index is not None]
        if not indexes:
            return None
        shapes = db.RecursiveShapeIterator(self.layout, self.top, indexes)
        shapes.unselect_cells(list(self.macros))
        return shapes

    def macro_outlines(self, spec):
        region = db.Region()
        for index, instances in self.macros.items():
            if index in self.blocks or spec.cells or self.draws(index, spec.layer):
                region.insert([instance.bbox() for instance in instances])
        return region.merged()

    def density(self, name, threads):
        store = db.DeepShapeStore()
        store.threads = threads
        region = db.Region()
        for layer in DENSITY[name]:
            if (index := self.index(layer)) is not None:
                region += db.Region(self.top.begin_shapes_rec(index), store)
        return region.merged().area() / self.die.area()


def def_options(lefs, layer_map):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    options.lefdef_config.map_file = layer_map
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    return options


def parent_shapes(design, path, lefs, layer_map, names=None):
    options = def_options(lefs, layer_map)
    if names is not None:
        options.lefdef_config.net_property_name = "net"
    parent = db.Layout()
    parent.read(path, options)
    tops = [cell for cell in parent.top_cells() if any(instance.cell.name == design.name for instance in cell.each_inst())]
    if len(tops) != 1:
        fail(f"{path} places no {design.name}")
    places = [instance.dcplx_trans for instance in tops[0].each_inst() if instance.cell.name == design.name]

    # the parent's own shapes over each instance, in the block's coordinates
    found, margin = {}, db.Region(design.die.enlarged(design.dbu(5), design.dbu(5)))
    for index, info in zip(parent.layer_indexes(), parent.layer_infos()):
        if info.layer not in [1, 5, *METALS.values()] or info.datatype not in (DRAWN, PIN):
            continue
        if names is not None and (info.layer not in METALS.values() or info.datatype != DRAWN):
            continue
        for place in places:
            window = design.die.to_dtype(design.layout.dbu).transformed(place).enlarged(5, 5)
            shapes = db.RecursiveShapeIterator(parent, tops[0], index, window.to_itype(parent.dbu), False)
            shapes.unselect_cells([parent.cell(design.name).cell_index()])
            back = db.CplxTrans(design.layout.dbu).inverted() * place.inverted() * db.CplxTrans(parent.dbu)
            if names is None:
                region = db.Region(shapes)
            else:
                region = db.Region()
                while not shapes.at_end():
                    if (net := shapes.shape().property("net")) is not None and net.replace("\\", "") in names:
                        region.insert(shapes.shape().polygon.transformed(shapes.trans()))
                    shapes.next()
            region = region.transformed(back) & margin
            if not region.is_empty():
                found.setdefault(info.layer, db.Region()).insert(region)
    layers = ", ".join(f"{number}/x" for number in sorted(found)) or "no layer"
    what = "shapes" if names is None else "kept nets"
    log(f"{path}: {len(places)} instances of {design.name}, the parent's {what} over them on {layers}")
    return {number: region.merged() for number, region in found.items()}


def read_names(path):
    with open(path) as lines:
        return {line.strip().replace("\\", "") for line in lines if line.strip() and not line.startswith("#")}


def net_shapes(design, path, lefs, layer_map, names):
    # the DEF reader tags each wire with its net, so the kept nets' wires are picked by that tag
    options = def_options(lefs, layer_map)
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.produce_special_routing = False
    routed = db.Layout()
    routed.read(path, options)
    if not routed.has_cell(design.name):
        fail(f"{path} is not the routed {design.name}")
    scale = db.CplxTrans(design.layout.dbu).inverted() * db.CplxTrans(routed.dbu)
    found, seen = {}, set()
    for index, info in zip(routed.layer_indexes(), routed.layer_infos()):
        if info.layer not in METALS.values() or info.datatype != DRAWN:
            continue
        region = db.Region()
        shapes = routed.cell(design.name).begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if (net := shape.property("net")) is not None and net.replace("\\", "") in names:
                seen.add(net.replace("\\", ""))
                region.insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()
        if not region.is_empty():
            found.setdefault(info.layer, db.Region()).insert(region.transformed(scale))
    if names and not seen:
        fail(f"none of the {len(names)} kept nets has a wire in {path}")
    log(f"{path}: {len(seen)} of {len(names)} kept nets have wires, on "
        + ", ".join(f"{number}/0" for number in sorted(found)))
    return {number: region.merged() for number, region in found.items()}


def kept_zone(spec, kept):
    # the kept nets' wires on the layer, and on the metal layers above and below it
    order = list(METALS.values())
    if spec.layer not in order:
        return db.Region(), db.Region()
    at = order.index(spec.layer)
    beside = db.Region()
    for index in (at - 1, at + 1):
        if 0 <= index < len(order):
            beside += kept.get(order[index], db.Region())
    return kept.get(spec.layer, db.Region()), beside.merged()


def kept_distances(spec, distances):
    own, beside = distances
    return max(own, spec.keep[0][1]), beside


def footprints(design, spec, parent, kept, distances, threads):
    # each box is grown by half the fill space, and each keep-out by its distance less that half
    half = spec.space / 2
    grow = lambda distance: design.dbu(max(distance, half) - half)
    processor = db.TilingProcessor()
    processor.dbu, processor.threads = design.layout.dbu, threads
    processor.frame = design.die.to_dtype(design.layout.dbu)
    processor.tile_size(150, 150)
    reach = max([keep for _, keep in spec.keep] + [spec.block, *distances, 1]) + 1
    processor.tile_border(reach, reach)

    # the processor holds references, so every input is kept alive here until it has run
    terms, inputs = [], []
    for at, (layers, keep) in enumerate(spec.keep):
        if (shapes := design.shapes(layers)) is not None:
            inputs.append(shapes)
            processor.input(f"k{at}", shapes)
            processor.var(f"d{at}", grow(keep))
            terms.append(f"k{at}.sized(d{at})")
    blocked = design.macro_outlines(spec)
    if spec.cells:
        blocked += design.outlines
    blocked.merge()
    if not blocked.is_empty():
        processor.input("blocked", blocked)
        processor.var("db", grow(spec.block))
        terms.append("blocked.sized(db)")
    if parent is not None and not parent.is_empty():
        processor.input("parent", parent)
        processor.var("dp", grow(spec.keep[0][1]))
        terms.append("parent.sized(dp)")
    # square corners, so that the distance holds on the diagonals too
    for at, (region, distance) in enumerate(zip(kept, kept_distances(spec, distances))):
        if not region.is_empty():
            processor.input(f"n{at}", region)
            processor.var(f"dn{at}", grow(distance))
            terms.append(f"n{at}.sized(dn{at}, dn{at}, 5)")
    inner = db.Region(design.die.enlarged(-grow(spec.edge), -grow(spec.edge)))
    processor.input("inner", inner)
    result = db.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, (inner & _tile) - ({' + '.join(terms) or 'inner - inner'}), true)")
    processor.execute(f"{spec.name} keep-outs")
    return result.merged()


def fill(design, spec, region):
    layer = design.layout.layer(spec.layer, FILL)
    half = design.dbu(spec.space / 2)
    count, area = 0, 0.0
    for width, height in spec.boxes:
        if region.is_empty():
            break
        cell = design.layout.create_cell(f"{design.name}_FILL_{spec.name}_{width:g}x{height:g}")
        box = db.Box(0, 0, design.dbu(width), design.dbu(height))
        cell.shapes(layer).insert(box)

        # origin per polygon, so that what is left goes to the next pass
        remaining, footprint = db.Region(), box.enlarged(half, half)
        design.top.fill_region(region, cell.cell_index(), footprint, db.Vector(footprint.width(), 0),
                               db.Vector(0, footprint.height()), None, remaining, db.Vector(0, 0), None)
        placed = off_grid = 0
        for instance in [parent.child_inst() for parent in cell.each_parent_inst()]:
            if any(place.disp.x % design.grid or place.disp.y % design.grid for place in instance.cell_inst.each_trans()):
                off_grid += instance.size()
                instance.delete()
            else:
                placed += instance.size()
        log(f"  {spec.name} {width:g} x {height:g}: {placed} boxes" + (f", {off_grid} off the grid left out" if off_grid else ""))
        if not placed:
            design.layout.delete_cell(cell.cell_index())
        count += placed
        area += placed * width * height
        region = remaining.merged()
    return count, area


def clashes(design):
    # a block's own fill against the top's shapes over it, which a black box at sign-off hides
    faults = 0
    for spec in SPECS:
        layer, distance = design.index((spec.layer, FILL)), design.dbu(spec.keep[0][1])
        own = design.shapes([(spec.layer, DRAWN), (spec.layer, PIN)])
        if layer is None or own is None:
            continue
        own = db.Region(own)
        for index in design.blocks:
            cell = design.layout.cell(index)
            for instance in design.macros[index]:
                near = own & db.Region(instance.bbox().enlarged(distance, distance))
                if near.is_empty():
                    continue
                zone = near.sized(distance).transformed(instance.cplx_trans.inverted())
                inner = db.Region(db.RecursiveShapeIterator(design.layout, cell, layer, zone, False))
                clash = inner.transformed(instance.cplx_trans).interacting(near.sized(distance - 1))
                if not clash.is_empty():
                    faults += clash.count()
                    log(f"CLASH: {clash.count()} {spec.name} fill boxes of {cell.name} lie within {spec.keep[0][1]} um "
                        f"of {design.name}'s own {spec.name}, in {clash.bbox().to_dtype(design.layout.dbu)}")
    return faults


def kept_clear(design, kept, distances):
    # every fill box against the kept wires, as the keep-outs were drawn
    faults = 0
    for spec in SPECS:
        layer = design.index((spec.layer, FILL))
        if layer is None:
            continue
        boxes = db.Region(design.top.begin_shapes_rec(layer))
        for zone, distance, where in zip(kept_zone(spec, kept), kept_distances(spec, distances), ("the layer", "the layers beside")):
            if zone.is_empty():
                continue
            size = design.dbu(distance) - 1
            near = boxes.interacting(zone.sized(size, size, 5))
            if not near.is_empty():
                faults += near.count()
                log(f"KEPT: {near.count()} {spec.name} fill boxes lie within {distance} um of a kept net on {where}, "
                    f"in {near.bbox().to_dtype(design.layout.dbu)}")
    return faults


def main():
    started = time.time()
    source, target, name = argument("input"), argument("output"), argument("top")
    threads = int(argument("threads", "4"))
    design = Design(source, name)
    log(f"{name}: die {design.die.to_dtype(design.layout.dbu)}, {len(design.macros)} macros, {len(design.blocks)} of them filled blocks")
    names = ["Activ", "GatPoly", *METALS]
    before = {layer: design.density(layer, threads) for layer in names}

    parent = {}
    if argument("parent_def", ""):
        parent = parent_shapes(design, argument("parent_def"), argument("parent_lefs").split(), argument("layer_map"))
    if faults := clashes(design):
        fail(f"{faults} fill boxes of the blocks clash with the top cell's own shapes")

    # kept nets, of the block's own routing and of the parent's over it
    kept = {}
    distances = float(argument("kept_distance", "2.0")), float(argument("kept_cover", "2.0"))
    if argument("kept_nets", ""):
        kept = net_shapes(design, argument("routed_def"), argument("routed_lefs").split(), argument("layer_map"),
                          read_names(argument("kept_nets")))
    if argument("parent_kept_nets", ""):
        over = parent_shapes(design, argument("parent_def"), argument("parent_lefs").split(), argument("layer_map"),
                             read_names(argument("parent_kept_nets")))
        for number, region in over.items():
            kept[number] = (kept.get(number, db.Region()) + region).merged()

    # a layout filled already is only checked against the kept nets
    if argument("check_only", ""):
        if faults := kept_clear(design, kept, distances):
            fail(f"{faults} fill boxes lie nearer to the kept nets than allowed")
        log(f"{source}: no fill near the kept nets")
        return

    added = {}
    for spec in SPECS:
        present = design.shapes([(spec.layer, FILL)])
        if present is not None and not present.at_end():
            fail(f"{source} holds {spec.name} fill outside its blocks already; give it the unfilled merge")
        begun = time.time()
        region = footprints(design, spec, parent.get(spec.layer), kept_zone(spec, kept), distances, threads)
        count, area = fill(design, spec, region)
        added[spec.name] = area / (design.die.area() / design.um ** 2)
        log(f"{spec.name}: {count} boxes, {area:.0f} um2, {time.time() - begun:.1f} s")

    if faults := kept_clear(design, kept, distances):
        fail(f"{faults} fill boxes lie nearer to the kept nets than allowed")

    # every box keeps off the other shapes of its layer, so its area adds on
    log("global density, before and after fill:")
    for layer in names:
        log(f"  {layer:10s} {100 * before[layer]:6.2f}% {100 * (before[layer] + added.get(layer, 0)):6.2f}%")
    if len(tops := design.layout.top_cells()) != 1:
        fail(f"the filled layout has the top cells {', '.join(cell.name for cell in tops)}")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    design.layout.write(target, options)
    log(f"wrote {target} in {time.time() - started:.0f} s")


main()
