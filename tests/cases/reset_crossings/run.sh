#!/bin/sh
# The reset crossing check must fail on a soft reset timer that starts on the bridge's PREADY.
cd "$(dirname "$0")/../../.."
case=build/tests/reset_crossings
rm -rf $case && mkdir -p $case && cp -r rtl $case/ || exit 1
patch -s -d $case -p1 < tests/cases/reset_crossings/timer_start_on_pready.patch || { echo "reset crossings case: the patch does not apply"; exit 1; }
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' designs/fba_top.json $case)
log=$(${MAKE:-make} --no-print-directory reset-crossings RESET_CROSSINGS_SOURCES="$sources" RESET_CROSSINGS_JSON=$case/fba_top.json 2>&1)
status=$?
echo "$log" | grep -E '^(crossing|RESET CROSSINGS)'
if [ $status -ne 0 ] && echo "$log" | grep -q '^crossing u_apb_bridge.soft_active_q (reset by nothing) samples u_apb_bridge.ready_q, which PRESETn also resets'; then
    echo "timer_start_on_pready: the bad input is caught"
else
    echo "timer_start_on_pready: the bad input is not caught (exit status $status)"
    exit 1
fi
