#!/usr/bin/env python3
import re
import sys

# feed points at both ends of each TopMetal2 strap of the routed top, where the chip's core ring meets it
layer = "TopMetal2"
inset = 2.0


def straps(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("END SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        pattern = layer + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            found.setdefault(net, []).append([int(v) / units for v in (x1, y1, x2, y2)])
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py ROUTED.def")
    found = straps(open(sys.argv[1]).read())
    if sorted(found) != ["VDD", "VSS"]:
        sys.exit(f"power_sources: {layer} straps on {sorted(found)}, VDD and VSS expected")
    print("# written by scripts/power_sources.py from the routed top")
    print("# feed points at both ends of every TopMetal2 strap, where the chip's core ring joins the grid")
    print("[power]")
    for net in ("VDD", "VSS"):
        points = []
        for x1, y1, x2, y2 in sorted(found[net], key=lambda s: (s[1], s[0])):
            if y1 != y2:
                sys.exit(f"power_sources: a {layer} strap of {net} is not horizontal")
            points.append(f'["{layer}", {x1 + inset:.2f}, {y1:.2f}]')
            points.append(f'["{layer}", {x2 - inset:.2f}, {y2:.2f}]')
        print(f"sources.{net} = [")
        for point in points:
            print(f"    {point},")
        print("]")


main()
