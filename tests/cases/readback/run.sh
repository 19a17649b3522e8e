#!/bin/sh
# The hand-off read-back must refuse the other grade's constraints and a missing SPEF.
cd "$(dirname "$0")/../../.."
make="${MAKE:-make} --no-print-directory handoff-readback READBACK=build/tests/readback"
passed=0
failed=0

expect_failure() {
    name=$1
    pattern=$2
    shift 2
    log=$($make "$@" 2>&1)
    status=$?
    echo "$log" | grep -E '^(FAIL |readback )' | head -3
    if [ $status -ne 0 ] && echo "$log" | grep -q "$pattern"; then
        echo "$name: the bad input is caught"
        passed=$((passed + 1))
    else
        echo "$name: the bad input is not caught (exit status $status)"
        failed=$((failed + 1))
    fi
}

expect_failure other_grade_sdc '^FAIL readback fba_site func 155 slow: setup .* ns against the sign-off.s .* ns, more than' \
    READBACK_CASES=fba_site:func:155 READBACK_SDC_fba_site_func_155=build/handoff/fba_site_func_170.sdc
expect_failure missing_spef '^FAIL read: cannot read tests/cases/readback/missing.spef' \
    READBACK_CASES=fba_top:buf:170 READBACK_FILL_SPEF_fba_top=tests/cases/readback/missing.spef

# the top's SDC with RST_N's bound taken out, which leaves the first stages of the synchronizers that take RST_N as
# data without a check
mkdir -p build/tests/readback
python3 - build/handoff/fba_top_buf.sdc build/tests/readback/no_reset_bound.sdc <<'SCRIPT'
import re, sys
text = open(sys.argv[1]).read()
bound = re.compile(r'set_max_delay -ignore_clock_latency\\\n    -from \[list \[get_ports \{PRESETn\}\]\\\n +\[get_ports \{RST_N\}\]\] [0-9.]+\n')
if not bound.search(text):
    sys.exit('no bound from RST_N in ' + sys.argv[1])
open(sys.argv[2], 'w').write(bound.sub('', text))
SCRIPT
expect_failure no_reset_bound '^FAIL readback fba_top buf 155 slow: 3 unconstrained endpoints' \
    READBACK_CASES=fba_top:buf:155 READBACK_SDC_fba_top_buf_155=build/tests/readback/no_reset_bound.sdc

echo "readback cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
