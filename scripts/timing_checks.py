#!/usr/bin/env python3
"""Judges the timing-check violations of a simulation with delays.

usage: scripts/timing_checks.py REPORT LOG PERIOD_NS
A violation may stand only before the first reset release, or within two clock periods after an
asynchronous reset assertion, where flops and SRAM inputs change between edges by design and the
zero sweep rewrites every SRAM word. The log must carry the testbench's reset lines and BENCH PASS.
"""
import re
import sys


def main():
    report, log, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        log_lines = open(log).read().splitlines()
        report_lines = open(report).read().splitlines()
    except OSError as error:
        print(f"DELAYS FAIL: cannot read {error.filename}")
        return 1

    asserted = [float(m.group(1)) for line in log_lines if (m := re.match(r"RESET asserted at ([\d.]+) ns", line))]
    released = [float(m.group(1)) for line in log_lines if (m := re.match(r"RESET released at ([\d.]+) ns", line))]
    if not released:
        print(f"DELAYS FAIL: {log} has no reset release line")
        return 1
    if "BENCH PASS" not in log_lines:
        print(f"DELAYS FAIL: {log} has no BENCH PASS line")
        return 1
    if not report_lines or not report_lines[0].startswith("t\tinstance"):
        print(f"DELAYS FAIL: {report} has no header")
        return 1

    windows = [(0.0, released[0])] + [(start, start + 2 * period) for start in asserted]
    excused = 0
    standing = []
    for line in report_lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            print(f"DELAYS FAIL: cannot read report line '{line}'")
            return 1
        time_ns = int(fields[0]) / 1000.0
        if any(start <= time_ns <= end for start, end in windows):
            excused += 1
        else:
            standing.append(f"{fields[3]} at {fields[1]} ({fields[2]}), {time_ns:.3f} ns, short by {fields[7]} ps")

    print(f"timing checks: {len(report_lines) - 1} violations, {excused} at power-up or a reset assertion "
          f"({len(asserted)} assertions), {len(standing)} elsewhere")
    for text in standing[:10]:
        print(f"  {text}")
    if standing:
        print("DELAYS FAIL")
        return 1
    print("DELAYS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
