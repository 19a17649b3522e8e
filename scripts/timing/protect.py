"""Chooses the nets that the fill keeps clear of, so that timing holds with every other net's capacitance raised."""
import argparse
import os
import shlex
import subprocess
import sys
import time

LEVELS = ("fba_site", "fba_top")


def parse():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True, help="the timing tool")
    parser.add_argument("--work", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--kept-factor", type=float, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--top-modes", nargs="+", required=True)
    parser.add_argument("--site-modes", nargs="+", required=True)
    parser.add_argument("--site-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--spef", nargs=3, action="append", metavar=("LEVEL", "CORNER", "FILE"), required=True)
    parser.add_argument("--path-count", type=int, default=50)
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--output", nargs=2, action="append", metavar=("LEVEL", "FILE"), required=True)
    return parser.parse_args()


def main():
    arguments = parse()
    spefs = {(level, corner): path for level, corner, path in arguments.spef}
    outputs = dict(arguments.output)
    os.makedirs(arguments.work, exist_ok=True)
    sessions = [("fba_top", mode, corner) for mode in arguments.top_modes for corner in arguments.corners]
    sessions += [("fba_site", mode, corner) for mode in arguments.site_modes for corner in arguments.corners]
    kept = {level: set() for level in LEVELS}

    for round_number in range(1, arguments.rounds + 1):
        begun = time.time()

        # scaled parasitics
        listed = {}
        for level in LEVELS:
            listed[level] = os.path.join(arguments.work, f"{level}.kept")
            with open(listed[level], "w") as lines:
                lines.writelines(f"{name}\n" for name in sorted(kept[level]))
        scaled = {}
        for (level, corner), path in spefs.items():
            scaled[level, corner] = os.path.join(arguments.work, f"{level}_{corner}.spef")
            code = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "scale_spef.py"), path,
                                   scaled[level, corner], "--factor", str(arguments.factor),
                                   "--kept-factor", str(arguments.kept_factor), "--nets", listed[level]],
                                  stdout=subprocess.DEVNULL).returncode
            if code:
                sys.exit(f"protect: ERROR: scaling {path} failed")

        # every mode at every corner
        found = {"clock": {level: set() for level in LEVELS}, "path": {level: set() for level in LEVELS}}
        failing = 0
        for level, mode, corner in sessions:
            nets = os.path.join(arguments.work, f"{level}_{mode}_{corner}.nets")
            log = os.path.join(arguments.work, f"{level}_{mode}_{corner}.log")
            environment = dict(os.environ, TIMING_LEVEL=level, TIMING_MODE=mode, TIMING_CORNER=corner,
                               TIMING_OUT=os.path.join(arguments.work, "reports"), TIMING_THREADS="4",
                               TIMING_SITE_NETLIST=arguments.site_netlist, TIMING_TOP_NETLIST=arguments.top_netlist,
                               TIMING_SITE_SPEF=scaled["fba_site", corner],
                               TIMING_TOP_SPEF=scaled.get(("fba_top", corner), ""),
                               PROTECT_NETS=nets, PROTECT_PATH_COUNT=str(arguments.path_count))
            command = shlex.split(arguments.command) + ["-exit", os.path.join(os.path.dirname(__file__), "protect.tcl")]
            with open(log, "w") as output:
                code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
            text = open(log).read()
            if code or "FAIL " in text:
                sys.exit(f"protect: ERROR: the {level} {mode} {corner} session failed, log {log}")
            for line in text.splitlines():
                if line.startswith("failing ") and (count := int(line.split(": ")[1].split()[0])):
                    failing += count
                    print(f"protect: round {round_number}: {level} {line}", flush=True)
            with open(nets) as lines:
                for line in lines:
                    kind, net_level, name = line.rstrip("\n").split(" ", 2)
                    found[kind][net_level].add(name)

        new_clocks = {level: found["clock"][level] - kept[level] for level in LEVELS}
        new_paths = {level: found["path"][level] - kept[level] for level in LEVELS}
        counts = ", ".join(f"{level} {len(kept[level])}" for level in LEVELS)
        print(f"protect: round {round_number}: {counts} nets kept, {failing} failing paths, "
              f"{time.time() - begun:.0f} s", flush=True)
        if any(new_clocks.values()):
            for level in LEVELS:
                kept[level] |= new_clocks[level]
            continue
        if not failing:
            break
        if not any(new_paths.values()):
            sys.exit(f"protect: ERROR: {failing} paths fail with every net on them kept")
        for level in LEVELS:
            kept[level] |= new_paths[level]
    else:
        sys.exit(f"protect: ERROR: paths still fail after {arguments.rounds} rounds")

    for level, path in outputs.items():
        with open(path, "w") as lines:
            lines.write(f"# nets kept free of fill, written by scripts/timing/protect.py: wire capacitance "
                        f"times {arguments.factor:g}, kept nets times {arguments.kept_factor:g}\n")
            lines.writelines(f"{name}\n" for name in sorted(kept[level]))
        print(f"protect: {level}: {len(kept[level])} nets written to {path}")


main()
