#!/bin/sh
# The floorplan check must refuse a site whose SRAM is turned a quarter turn (DEF orientation E), and the routed site
# with its widest filler cells placed as buffers of the same width, which fill its core beyond the utilization figure.
cd "$(dirname "$0")/../../.."
passed=0
failed=0

expect_failure() {
    name=$1
    pattern=$2
    def=$3
    settings=$4
    log=$(FLOORPLAN_BLOCK=fba_site FLOORPLAN_DEF=$def FLOORPLAN_SETTINGS=$settings \
        openroad -no_init -exit scripts/check_floorplan.tcl 2>&1)
    status=$?
    echo "$log" | grep -E "^FAIL"
    if [ $status -ne 0 ] && echo "$log" | grep -q "$pattern"; then
        echo "$name: the bad input is caught"
        passed=$((passed + 1))
    else
        echo "$name: the bad input is not caught (exit status $status)"
        failed=$((failed + 1))
    fi
}

expect_failure rotated_macro '^FAIL macro orientation .*u_bank0 R270' \
    tests/cases/floorplan/rotated_macro.def tests/cases/floorplan/setup.tcl

full=build/tests/floorplan/full_site.def
mkdir -p "$(dirname "$full")"
if sed 's/ sg13g2_fill_8 / sg13g2_buf_4 /' build/fba_site/12_finish.def > "$full"; then
    expect_failure full_site '^FAIL core utilization' "$full" flow/fba_site/setup.tcl
else
    echo "full_site: cannot read build/fba_site/12_finish.def"
    failed=$((failed + 1))
fi

echo "floorplan case: $passed passed, $failed failed"
[ $failed -eq 0 ]
