"""Scales the capacitance of every net of a SPEF file but the listed ones."""
import argparse
import sys


def canonical(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--kept-factor", type=float, default=1.0)
    parser.add_argument("--nets", help="nets to scale by the kept factor instead, one a line")
    arguments = parser.parse_args()

    kept = set()
    if arguments.nets:
        with open(arguments.nets) as lines:
            kept = {canonical(line.strip()) for line in lines if line.strip() and not line.startswith("#")}

    names, found, counts = {}, set(), [0, 0]
    factor = arguments.factor
    in_map = in_cap = False
    with open(arguments.spef) as source, open(arguments.output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                index, _, name = line.partition(" ")
                if name and line[1:2].isdigit():
                    names[index] = canonical(name.strip())
                else:
                    in_map = False

            if line.startswith("*D_NET"):
                tag, net, total = line.split()
                name = names.get(net, canonical(net))
                protected = name in kept
                if protected:
                    found.add(name)
                factor = arguments.kept_factor if protected else arguments.factor
                counts[protected] += 1
                line = f"{tag} {net} {float(total) * factor:.6g}\n"
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_cap = False
            elif in_cap and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            target.write(line)

    missing = kept - found
    print(f"scale_spef: {arguments.spef}: {counts[0]} nets times {arguments.factor:g}, "
          f"{counts[1]} kept nets times {arguments.kept_factor:g}")
    if missing:
        print(f"scale_spef: ERROR: {len(missing)} listed nets are not in {arguments.spef}, "
              f"first {sorted(missing)[:3]}", file=sys.stderr)
        sys.exit(1)


main()
