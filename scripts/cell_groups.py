#!/usr/bin/env python3
"""Standard-cell area and power of a level by cell function, from the sign-off's power table."""
import argparse
import collections
import re
import sys

GROUPS = ["registers", "clock gates", "logic", "repair logic", "repair buffers", "clock tree",
          "SRAM clock branches", "hold cells", "tie cells", "antenna cells"]


def lef_areas(paths):
    areas = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                    macro = None
    return areas


def group_of(instance, cell):
    leaf = instance.split(".")[-1].split("/")[-1]
    if re.match(r"sg13g2_(fill|decap)_", cell):
        return None
    if not cell.startswith("sg13g2_"):
        return "macros"
    if re.match(r"sg13g2_(s?dfr|sdf|dll)", cell):
        return "registers"
    if re.match(r"sg13g2_s?lgcp_", cell):
        return "clock gates"
    if leaf.startswith("clock_") and leaf.endswith("_buffer"):
        return "SRAM clock branches"
    if leaf.startswith("clkbuf_") or leaf.startswith("clkload"):
        return "clock tree"
    if leaf.startswith("hold") or cell.startswith("sg13g2_dlygate"):
        return "hold cells"
    if re.match(r"(rebuffer|load_slew|fanout|input|output|wire|split|max_length|max_cap)\d", leaf):
        return "repair buffers"
    if re.match(r"(remap|clone|gate_clone)\d", leaf):
        return "repair logic"
    if cell in ("sg13g2_tielo", "sg13g2_tiehi"):
        return "tie cells"
    if cell.startswith("sg13g2_antenna"):
        return "antenna cells"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instances.tsv of the sign-off's power check")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    areas = lef_areas(args.lef)
    count = collections.Counter()
    area = collections.Counter()
    power = collections.Counter()
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{args.table}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.table}:{number}: cannot read '{line.strip()}'")
            instance, cell, total = fields[0], fields[1], float(fields[-1])
            group = group_of(instance, cell)
            if group is None:
                continue
            if group != "macros" and cell not in areas:
                sys.exit(f"{args.table}:{number}: no LEF size for {cell}")
            count[group] += 1
            area[group] += areas.get(cell, 0.0) if group != "macros" else 0.0
            power[group] += total * 1e3

    cells = sum(count[g] for g in GROUPS)
    cell_area = sum(area[g] for g in GROUPS)
    print(f"{args.label}: {cells} standard cells, {cell_area:.0f} um2, {sum(power.values()):.3f} mW")
    print(f"{'group':22} {'cells':>6} {'area um2':>9} {'power mW':>9}")
    for group in GROUPS + ["macros"]:
        if count[group]:
            print(f"{group:22} {count[group]:6d} {area[group]:9.0f} {power[group]:9.3f}")


if __name__ == "__main__":
    main()
