#!/usr/bin/env python3
"""Counts the markers of an antenna report database and fails on any."""
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    path, top = sys.argv[1], sys.argv[2]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA FAIL: cannot read {path}: {error}")
        return 1

    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"ANTENNA FAIL: {path} has no categories or items section")
        return 1
    names = [category.findtext("name", "").strip("'") for category in categories.iter("category")]
    if not any(name.startswith("Ant.b") for name in names):
        print(f"ANTENNA FAIL: {path} has no Ant.b rule, so the deck did not run its ratio steps")
        return 1

    counts = {}
    places = []
    for item in items.iter("item"):
        rule = item.findtext("category", "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        value = item.findtext("values/value", "")
        numbers = re.findall(r"-?\d+\.?\d*", value)
        if len(numbers) >= 2 and len(places) < 10:
            places.append(f"{rule} at ({numbers[0]}, {numbers[1]})")

    for rule in sorted(counts):
        print(f"  {rule}: {counts[rule]}")
    for place in places:
        print(f"  {place}")
    total = sum(counts.values())
    if total:
        print(f"ANTENNA FAIL {top}: {total} markers over {len(counts)} rules")
        return 1
    print(f"ANTENNA PASS {top}: no marker over {len(names)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
