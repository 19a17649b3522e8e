"""Estimates the capacitance that the fill adds to the kept nets and to the others, with the fill taken as grounded."""
import argparse
import math
import re

import klayout.db as db

METALS = [8, 10, 30, 50, 67, 126]
# oxide of the kit's stack: permittivity in fF/um, Metal2 to Metal5 thickness, and the gap between those layers
EPSILON, THICKNESS, GAP = 4.1 * 8.854e-3, 0.49, 0.54
LATERAL = [0.0, 0.5, 0.6, 0.75, 1.0, 1.25, 1.5, 2.0, 2.5, 3.0, 4.0]
DIAGONAL = [0.0, 0.5, 1.0, 1.5, 2.0, 3.0]


def parse():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layer-map", required=True)
    return parser.parse_args()


def wires(arguments, kept):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.map_file, config.lef_files, config.read_lef_with_def = arguments.layer_map, arguments.lef, False
    config.net_property_name, config.produce_special_routing = "net", False
    routed = db.Layout()
    routed.read(arguments.def_file, options)
    found = {group: {number: db.Region() for number in METALS} for group in ("kept", "other")}
    length = {"kept": 0.0, "other": 0.0}
    for index, info in zip(routed.layer_indexes(), routed.layer_infos()):
        if info.layer not in METALS or info.datatype != 0:
            continue
        shapes = routed.cell(arguments.top).begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if (net := shape.property("net")) is not None:
                group = "kept" if net.replace("\\", "") in kept else "other"
                found[group][info.layer].insert(shape.polygon.transformed(shapes.trans()))
                if shape.is_path():
                    length[group] += shape.path.length() * routed.dbu
            shapes.next()
    scale = db.ICplxTrans(routed.dbu / 0.001)
    return {group: {number: region.transformed(scale).merged() for number, region in layers.items()}
            for group, layers in found.items()}, length


def capacitance(spef, kept):
    names, total, unit = {}, {"kept": 0.0, "other": 0.0}, 1.0
    with open(spef) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[name.upper()]
            elif re.match(r"\*\d+ ", line):
                index, name = line.split(" ", 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, index, value = line.split()
                total["kept" if names.get(index, index.replace("\\", "")) in kept else "other"] += float(value) * unit
    return total


def main():
    arguments = parse()
    with open(arguments.nets) as lines:
        kept = {line.strip() for line in lines if line.strip() and not line.startswith("#")}
    found, length = wires(arguments, kept)
    total = capacitance(arguments.spef, kept)
    layout = db.Layout()
    layout.read(arguments.gds)
    if layout.dbu != 0.001:
        raise SystemExit(f"{arguments.gds}: database unit {layout.dbu}, 0.001 expected")
    top = layout.cell(arguments.top)
    fill = {number: db.Region(top.begin_shapes_rec(layout.layer(number, 22))) for number in METALS}

    for group in ("kept", "other"):
        lateral = vertical = 0.0
        print(f"{group}: {length[group]:.0f} um of wire, {total[group]:.0f} fF, {total[group] / length[group]:.4f} fF/um")
        for at, number in enumerate(METALS[1:5], start=1):
            region = found[group][number]
            if region.is_empty():
                continue
            edges = region.edges()
            edge_length = edges.length() * 0.001

            # each edge as a plate of the wire's thickness across the gap, at the gap's lower bound
            near = [edges.inside_part(fill[number].sized(round(d * 1000), round(d * 1000), 5)).length() * 0.001 if d else 0.0
                    for d in LATERAL]
            lateral += sum((near[i + 1] - near[i]) * EPSILON * THICKNESS / max(LATERAL[i], 0.42) for i in range(len(LATERAL) - 1))

            # fill right over or under as a plate across the oxide, and the edges to fill beside on those layers
            covered = []
            for other in (METALS[at - 1], METALS[at + 1]):
                over = (region & fill[other]).area() * 1e-6
                beside = [edges.inside_part(fill[other].sized(round(d * 1000), round(d * 1000), 5)).length() * 0.001
                          for d in DIAGONAL]
                vertical += EPSILON * over / GAP + sum((beside[i + 1] - beside[i]) * EPSILON * THICKNESS / math.hypot(DIAGONAL[i], GAP)
                                                       for i in range(len(DIAGONAL) - 1))
                covered.append(over / (region.area() * 1e-6))
            share = " / ".join(f"{near[LATERAL.index(d)] / edge_length:.2f}" for d in (0.6, 1.0, 1.5, 2.0, 3.0))
            print(f"  {number}/0: edges with fill within 0.6 / 1.0 / 1.5 / 2.0 / 3.0 um {share}, "
                  f"area under / over fill {covered[0]:.2f} / {covered[1]:.2f}")
        print(f"  added: lateral {lateral:.0f} fF ({100 * lateral / total[group]:.1f}%), "
              f"layers beside {vertical:.0f} fF ({100 * vertical / total[group]:.1f}%), "
              f"total {100 * (lateral + vertical) / total[group]:.1f}%")


main()
