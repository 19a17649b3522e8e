#!/usr/bin/env python3
"""Writes a level's sign-off figures into runs/signoff.csv, from a run in which every other check passed.

usage: scripts/record_figures.py NAME [REPORT]
The rows of NAME keep their figures' names; every other level's rows stay as they are.
"""
import csv
import json
import sys

RECORD = "runs/signoff.csv"


def main():
    name = sys.argv[1]
    path = sys.argv[2] if len(sys.argv) > 2 else f"build/signoff/{name}/report.json"
    try:
        with open(path) as file:
            report = json.load(file)
        with open(RECORD) as file:
            rows = list(csv.DictReader(file))
    except (OSError, ValueError) as error:
        print(f"record: cannot read {error}")
        return 1

    if report.get("name") != name:
        print(f"record: {path} is a run of {report.get('name')}, not {name}")
        return 1
    failed = [check for check, result in report["checks"].items() if result["status"] == "fail" and check != "record"]
    if failed or report.get("not_run"):
        print(f"record: {path} is not a whole run with only the record open (failed: {failed}, not run: {report.get('not_run')})")
        return 1

    figures = report["figures"]
    kept = [row for row in rows if row["name"] == name]
    missing = [row["figure"] for row in kept if row["figure"] not in figures]
    if not kept or missing:
        print(f"record: {name} has no rows, or the run lacks {missing}")
        return 1
    for row in kept:
        old = row["value"]
        row["value"] = f"{figures[row['figure']]:.6g}"
        if row["value"] != old:
            print(f"record: {name} {row['figure']} {old} -> {row['value']}")

    with open(RECORD, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
