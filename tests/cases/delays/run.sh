#!/bin/sh
# The delay check must refuse a setup violation in mid-traffic, and excuse those at power-up and at a reset assertion.
cd "$(dirname "$0")/../../.."
log=$(python3 scripts/timing_checks.py tests/cases/delays/mid_traffic.tchk tests/cases/delays/mid_traffic.log 6.451 2>&1)
status=$?
echo "$log"
if [ $status -ne 0 ] && echo "$log" | grep -q '^timing checks: 3 violations, 2 at power-up or a reset assertion (1 assertions), 0 at synchronizer inputs, 1 elsewhere$' \
        && echo "$log" | grep -q 'd_read_word\[2\]\[22\]'; then
    echo "delays case: 1 passed, 0 failed"
    exit 0
fi
echo "delays case: 0 passed, 1 failed"
exit 1
