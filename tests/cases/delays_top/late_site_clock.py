#!/usr/bin/env python3
"""Writes a copy of the chip's SDF in which one site's clock comes late.

usage: late_site_clock.py SDF_IN SDF_OUT INSTANCE EXTRA_NS
EXTRA_NS is added to every IOPATH of INSTANCE, the root buffer of a site's clock tree, as if the site's
tree were longer than its timing view says, so that data from the top races the site's capture edges.
The case runs the switch test at fast on this copy for its first 30 us, up to the simulator's time-out: start-up,
the reset sweep, the spare-row writes and the first mode switches under traffic, where the late clock already shows
as setup misses in the site's queue from 4.7 us on. The rest of the switch test is not run with the late clock.
"""
import re
import sys


def main():
    source, target, instance, extra = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    lines = open(source).read().split("\n")
    wanted = f"(INSTANCE {instance})"
    changed = 0
    inside = False
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            inside = stripped == wanted
        elif inside and stripped.startswith("(IOPATH"):
            lines[index] = re.sub(r"\(([\d.]+)::([\d.]+)\)",
                                  lambda m: f"({float(m.group(1)) + extra:.4f}::{float(m.group(2)) + extra:.4f})", line)
            changed += 1
    if not changed:
        print(f"late_site_clock: no IOPATH of {instance} in {source}")
        return 1
    open(target, "w").write("\n".join(lines))
    print(f"late_site_clock: {changed} IOPATH rows of {instance} {extra:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
