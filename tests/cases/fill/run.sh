#!/bin/sh
# scripts/fill.py on small layouts: its fill must keep the kit's filler rules and the distance from a kept
# net, and it must stop when a block's own fill lies under a shape of the top, which the sign-off's black
# box does not look at, or when a filled layout comes near a kept net.
cd "$(dirname "$0")/../../.."
out=build/tests/fill
mkdir -p $out
python=${PYTHON_EXE:-python3}
$python tests/cases/fill/case.py make $out || { echo "fill case: cannot write the cases"; exit 1; }
passed=0
failed=0
if klayout -zz -r scripts/fill.py -rd input=$out/top.gds -rd output=$out/top_filled.gds -rd top=case_top -rd threads=1 \
        > $out/top.log 2>&1 && $python tests/cases/fill/case.py check $out/top_filled.gds case_top; then
    passed=$((passed + 1))
else
    tail -5 $out/top.log
    echo "fill case: the fill of the top breaks a rule"
    failed=$((failed + 1))
fi
if ! klayout -zz -r scripts/fill.py -rd input=$out/clash.gds -rd output=$out/clash_filled.gds -rd top=case_top -rd threads=1 \
        > $out/clash.log 2>&1 && grep -q "^fill: ERROR: 2 fill boxes of the blocks clash" $out/clash.log; then
    passed=$((passed + 1))
else
    tail -5 $out/clash.log
    echo "fill case: a block's fill under the top's strap went unnoticed"
    failed=$((failed + 1))
fi
platform=$FLOW_HOME/platforms/ihp-sg13g2
kept="-rd kept_nets=$out/kept.nets -rd routed_def=$out/top.def -rd routed_lefs=$platform/lef/sg13g2_tech.lef \
    -rd layer_map=$platform/sg13g2.map -rd kept_distance=1.5 -rd kept_cover=1.0"
if klayout -zz -r scripts/fill.py -rd input=$out/top.gds -rd output=$out/kept_filled.gds -rd top=case_top -rd threads=1 $kept \
        > $out/kept.log 2>&1 && $python tests/cases/fill/case.py check $out/kept_filled.gds case_top \
        && $python tests/cases/fill/case.py kept $out/kept_filled.gds case_top; then
    passed=$((passed + 1))
else
    tail -5 $out/kept.log
    echo "fill case: the fill comes near the kept wire"
    failed=$((failed + 1))
fi
# the fill made without the kept nets must fail both the fill script's own check and the case's
if ! klayout -zz -r scripts/fill.py -rd input=$out/top_filled.gds -rd output=$out/unused.gds -rd top=case_top -rd threads=1 \
        -rd check_only=1 $kept > $out/kept_check.log 2>&1 \
        && grep -q "^fill: ERROR: [0-9]* fill boxes lie nearer to the kept nets" $out/kept_check.log \
        && ! $python tests/cases/fill/case.py kept $out/top_filled.gds case_top; then
    passed=$((passed + 1))
else
    tail -5 $out/kept_check.log
    echo "fill case: fill near the kept wire went unnoticed"
    failed=$((failed + 1))
fi
echo "fill case: $passed passed, $failed failed"
test $failed -eq 0
