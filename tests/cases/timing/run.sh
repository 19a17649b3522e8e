#!/bin/sh
# Each timing check must refuse a bad input: a missing SPEF, parasitics of the wrong level, limits tightened below the layout's figures, an SRAM clock window that the layout's leads miss, a layout without fill, an unreadable fill box, and extractions of two levels compared.
cd "$(dirname "$0")/../../.."
make="${MAKE:-make} --no-print-directory -f tools/timing.mk TIMING_MODES=buf TIMING_CLOCK_MODES=buf TIMING_CORNERS=slow"
site_spef=$($make -s -p -n timing-flat 2>/dev/null | sed -n 's/^TIMING_SPEF_fba_site_slow = //p')
passed=0
failed=0

expect_failure() {
    name=$1
    pattern=$2
    shift 2
    log=$($make "$@" 2>&1)
    status=$?
    echo "$log" | grep -E '^(PASS|FAIL) ' | head -3
    if [ $status -ne 0 ] && echo "$log" | grep -q "$pattern"; then
        echo "$name: the bad input is caught"
        passed=$((passed + 1))
    else
        echo "$name: the bad input is not caught (exit status $status)"
        failed=$((failed + 1))
    fi
}

expect_failure missing_spef '^FAIL read: cannot read .*missing.spef' \
    timing-flat TIMING_SPEF_fba_top_slow=tests/cases/timing/missing.spef
expect_failure wrong_level_spef '^FAIL read: .* have no parasitics' \
    timing-flat TIMING_SPEF_fba_top_slow="$site_spef"
expect_failure tight_skew '^FAIL skew buf slow' \
    timing-clock-tree TIMING_SKEW_LIMIT=0.2
expect_failure narrow_sram_lead '^FAIL sram lead buf slow: .* against 0.30 to 0.36 ns' \
    timing-clock-tree TIMING_SRAM_LEAD_WINDOW="0.30 0.36"
expect_failure tight_pulse '^FAIL pulse width u_site0 buf slow' \
    timing-duty-cycle TIMING_PULSE_MARGIN=3.0
expect_failure unfilled_layout '^fill boxes: ERROR: .* has no fill on Metal1' \
    timing-fill TIMING_FILL_GDS_fba_site=build/fba_site/fba_site_unfilled.gds TIMING_FILL_BUILD=build/tests/timing-fill
expect_failure reversed_fill_box "cannot read fill box 'Metal2 2000 1000 1000 2000'" \
    timing-fill TIMING_FILL_BOXES_fba_site=tests/cases/timing/reversed.boxes TIMING_FILL_BUILD=build/tests/timing-fill

# the fill's capacitance report on extractions of two different levels
log=$(python3 scripts/timing/fill_capacitance.py "$site_spef" build/timing/fill/parasitics/fba_top/slow_1p08V_125C.spef \
    build/kept/fba_top.nets --label mixed 2>&1)
status=$?
echo "$log" | tail -1
if [ $status -ne 0 ] && echo "$log" | grep -q 'nets are in only one of the two extractions'; then
    echo "mixed_levels: the bad input is caught"
    passed=$((passed + 1))
else
    echo "mixed_levels: the bad input is not caught (exit status $status)"
    failed=$((failed + 1))
fi

echo "timing cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
