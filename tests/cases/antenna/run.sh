#!/bin/sh
# The strict antenna run must flag a gate whose Metal1 plate reaches a diode only on Metal2.
cd "$(dirname "$0")/../../.."
out=build/tests/antenna
mkdir -p $out
${PYTHON_EXE:-python3} tests/cases/antenna/make_case.py $out/antenna_case.gds || { echo "antenna case: cannot write the case"; exit 1; }
log=$(ANTENNA_THREADS=1 scripts/antenna.sh $out/antenna_case.gds antenna_case $out/run 2>&1)
status=$?
echo "$log" | grep -E '^(  Ant|ANTENNA)'
if [ $status -ne 0 ] && echo "$log" | grep -q '^  Ant.b_Metal1: 1$' && echo "$log" | grep -q '^ANTENNA FAIL antenna_case'; then
    echo "antenna case: 1 passed, 0 failed"
    exit 0
fi
echo "antenna case: 0 passed, 1 failed"
exit 1
