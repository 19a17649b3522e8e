"""Compares each net's extracted capacitance with and without the fill, for the kept nets and the others."""
import argparse
import statistics
import sys


def capacitances(path):
    names, totals = {}, {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                totals[names.get(fields[1], fields[1].replace("\\", ""))] = float(fields[2])
    if not totals:
        sys.exit(f"fill capacitance: no nets in {path}")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unfilled")
    parser.add_argument("filled")
    parser.add_argument("kept")
    parser.add_argument("--label", required=True)
    # nets below this total in pF are left out of the ratios
    parser.add_argument("--smallest", type=float, default=0.002)
    arguments = parser.parse_args()

    before, after = capacitances(arguments.unfilled), capacitances(arguments.filled)
    if set(before) != set(after):
        sys.exit(f"fill capacitance: {len(set(before) ^ set(after))} nets are in only one of the two extractions")
    with open(arguments.kept) as listing:
        kept = {line.strip() for line in listing if line.strip() and not line.startswith("#")}
    if not kept & set(before):
        sys.exit(f"fill capacitance: no kept net of {arguments.kept} is in {arguments.unfilled}")

    for group in ("kept", "other"):
        nets = [net for net in before if before[net] >= arguments.smallest and (net in kept) == (group == "kept")]
        ratios = sorted(after[net] / before[net] for net in nets)
        total = sum(after[net] for net in nets) / sum(before[net] for net in nets)
        worst = max(nets, key=lambda net: after[net] / before[net])
        print(f"fill capacitance {arguments.label} {group}: {len(nets)} nets, total {100 * (total - 1):+.1f}%, "
              f"median {100 * (statistics.median(ratios) - 1):+.1f}%, "
              f"95th percentile {100 * (ratios[int(0.95 * (len(ratios) - 1))] - 1):+.1f}%, "
              f"largest {100 * (ratios[-1] - 1):+.1f}% ({worst})")


main()
