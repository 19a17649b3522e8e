#!/usr/bin/env python3
"""Judges the timing-check violations of a simulation with delays.

usage: scripts/timing_checks.py REPORT LOG PERIOD_NS
A violation may stand only before the first reset release, or within two clock periods after an
asynchronous reset assertion, where flops and SRAM inputs change between edges by design and the
zero sweep rewrites every SRAM word, or at a synchronizer's input (below). The log must carry the
testbench's reset lines and BENCH PASS.
"""
import re
import sys

# the first stage of a sync_cell or reset_sync takes another domain's level or an asynchronous release by design, and
# the second stage of a reset_sync holds the first stage's low level while its reset lifts, so a recovery or removal
# miss there leaves it low either way
SYNC_FIRST_STAGE = re.compile(r"\.u_\w*sync\.stage1_q\$")
RESET_SYNC_SECOND_STAGE = re.compile(r"\.u_\w*reset_sync\.stage2_q\$")
DATA_CHECKS = {"$setup", "$hold", "$setuphold", "$recovery", "$removal", "$recrem"}
RELEASE_CHECKS = {"$recovery", "$removal", "$recrem"}


def at_synchronizer(instance, check):
    if SYNC_FIRST_STAGE.search(instance) and check in DATA_CHECKS:
        return True
    return bool(RESET_SYNC_SECOND_STAGE.search(instance)) and check in RELEASE_CHECKS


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
    if not report_lines or not report_lines[0].startswith("t\tinstance"):
        print(f"DELAYS FAIL: {report} has no header")
        return 1

    windows = [(0.0, released[0])] + [(start, start + 2 * period) for start in asserted]
    excused = 0
    synchronizers = 0
    standing = []
    for line in report_lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            print(f"DELAYS FAIL: cannot read report line '{line}'")
            return 1
        time_ns = int(fields[0]) / 1000.0
        if any(start <= time_ns <= end for start, end in windows):
            excused += 1
        elif at_synchronizer(fields[1], fields[3]):
            synchronizers += 1
        else:
            standing.append(f"{fields[3]} at {fields[1]} ({fields[2]}), {time_ns:.3f} ns, short by {fields[7]} ps")

    print(f"timing checks: {len(report_lines) - 1} violations, {excused} at power-up or a reset assertion "
          f"({len(asserted)} assertions), {synchronizers} at synchronizer inputs, {len(standing)} elsewhere")
    for text in standing[:10]:
        print(f"  {text}")
    # the violations are counted first, so that a run that also failed its own checks still shows them
    if "BENCH PASS" not in log_lines:
        print(f"DELAYS FAIL: {log} has no BENCH PASS line")
        return 1
    if standing:
        print("DELAYS FAIL")
        return 1
    print("DELAYS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
