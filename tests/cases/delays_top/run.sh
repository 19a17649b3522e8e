#!/bin/sh
# The chip's delay check must excuse a synchronizer's first stage and a reset synchronizer's second stage at its
# release, and refuse the second stage of a data synchronizer, a data check at a reset synchronizer and a pulse width.
cd "$(dirname "$0")/../../.."
log=$(python3 scripts/timing_checks.py tests/cases/delays_top/synchronizers.tchk tests/cases/delays_top/synchronizers.log 10.0 2>&1)
status=$?
echo "$log"
if [ $status -ne 0 ] && echo "$log" | grep -q '^timing checks: 6 violations, 1 at power-up or a reset assertion (0 assertions), 2 at synchronizer inputs, 3 elsewhere$' \
        && echo "$log" | grep -q 'u_read_pointer_sync\.stage2_q' && echo "$log" | grep -q '\$setup at fba_tb\.dut\.u_core_reset_sync\.stage2_q' \
        && echo "$log" | grep -q '\$width at fba_tb\.dut\.u_mode_ctrl\.u_request_sync\.stage1_q'; then
    echo "delays synchronizer case: 1 passed, 0 failed"
    exit 0
fi
echo "delays synchronizer case: 0 passed, 1 failed"
exit 1
