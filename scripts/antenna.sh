#!/bin/sh
# usage: scripts/antenna.sh GDS TOPCELL OUTDIR
# The kit's antenna deck counts a net as protected when any diffusion joins it, even one that only a
# higher metal reaches, so a gate behind a site pin passes while its lower metals charge unprotected.
# This run judges each metal and via step with the diffusion joined up to that step alone.
set -eu
gds=$1
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$out/antenna_strict.drc
report=$out/antenna.lyrdb
threads=${ANTENNA_THREADS:-4}

test -f "$gds" || { echo "ANTENNA FAIL: cannot find $gds"; exit 1; }
test -f "$deck_dir/antenna.drc" || { echo "ANTENNA FAIL: cannot find the kit's antenna deck"; exit 1; }
mkdir -p "$out"
rm -f "$report"

# the deck writes its report relative to the layout's folder
gds=$(realpath "$gds")
report=$(realpath "$report")
deck=$(realpath "$deck")

# per-step protection in place of the one flag for the whole net
sed -e "s/put('has_diode', area(d) > 0.16 ? 1 : 0)/put('has_diode', 0)/" \
    -e "s/{ var => eval(layer.to_s) }/{ 'd' => diode, var => eval(layer.to_s) }/" \
    -e "s|area(#{var}) / area|(area(d) > 0.16 ? 0 : area(#{var})) / area|" \
    -e "s|^\( *\)script_dir = File.expand_path(File.dirname(__FILE__))|\1script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$deck"
for pattern in "put('has_diode', 0)" "'d' => diode, var =>" "(area(d) > 0.16 ? 0 : area(#{var}))" "script_dir = '$deck_dir'"; do
    grep -qF "$pattern" "$deck" || { echo "ANTENNA FAIL: the kit's deck has changed, no match for: $pattern"; exit 1; }
done

status=0
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
    > "$out/antenna.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -s "$report" ]; then
    tail -5 "$out/antenna.log"
    echo "ANTENNA FAIL: the deck ended with status $status and report $report"
    exit 1
fi
python3 "$(dirname "$0")/antenna_report.py" "$report" "$top"
