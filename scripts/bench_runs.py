#!/usr/bin/env python3
"""Runs of a design's testbench: its own plusarg lines, then those of each extra bench of its sign-off configuration.

usage: bench_runs.py count DESIGN_JSON CONFIG_TOML
       bench_runs.py arguments DESIGN_JSON CONFIG_TOML RUN PERIOD_NS
The configuration is read where it exists. A run is counted from 1, and its arguments are the design's RTL, the
bench's files, top and plusargs, and +period_ns last, as the sign-off gives them.
"""
import json
import os
import shlex
import sys
import tomllib


def runs(design_file, config_file):
    design = json.load(open(design_file))
    benches = [design["bench"]]
    if os.path.isfile(config_file):
        benches += tomllib.load(open(config_file, "rb")).get("extra_bench", [])
    for bench in benches:
        for line in bench.get("plusargs") or [""]:
            yield design, bench, line


def arguments(design, bench, line, period):
    files = list(dict.fromkeys(design["files"] + bench["files"]))
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit("cannot find " + " ".join(missing))
    words = shlex.split(line)
    if not all(word.startswith("+") for word in words):
        sys.exit("not a plusarg line: " + line)
    defines = []
    for table in (design, bench):
        given = table.get("defines") or []
        defines += [f"{name}={value}" for name, value in given.items()] if isinstance(given, dict) else list(given)
    timescale = bench.get("timescale") or design["bench"].get("timescale") or "1ns/1ps"
    return (files + ["--top", bench["top"], "--timescale", timescale]
            + ["+incdir+" + folder for folder in bench.get("inc") or []] + ["+define+" + name for name in defines]
            + words + ["+period_ns=" + period])


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "count":
        print(*range(1, len(list(runs(sys.argv[2], sys.argv[3]))) + 1))
    elif len(sys.argv) == 6 and sys.argv[1] == "arguments":
        design, bench, line = list(runs(sys.argv[2], sys.argv[3]))[int(sys.argv[4]) - 1]
        print("\n".join(arguments(design, bench, line, sys.argv[5])))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
