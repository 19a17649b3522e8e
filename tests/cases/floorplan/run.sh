#!/bin/sh
# The floorplan check must refuse a site whose SRAM is turned a quarter turn (DEF orientation E).
cd "$(dirname "$0")/../../.."
log=$(FLOORPLAN_BLOCK=fba_site FLOORPLAN_DEF=tests/cases/floorplan/rotated_macro.def \
    FLOORPLAN_SETTINGS=tests/cases/floorplan/setup.tcl openroad -no_init -exit scripts/check_floorplan.tcl 2>&1)
status=$?
echo "$log" | grep -E '^(PASS|FAIL|FLOORPLAN)'
if [ $status -ne 0 ] && echo "$log" | grep -q '^FAIL macro orientation .*u_bank0 R270'; then
    echo "floorplan case: 1 passed, 0 failed"
    exit 0
fi
echo "floorplan case: 0 passed, 1 failed"
exit 1
