#!/bin/sh
set -eu
layout=$1
work=$2
shift 2
arrivals=$(dirname "$0")/levels_arrivals.tsv
mkdir -p "$work"

if ! "$@" --work "$work/good" --def rpe_engine="$layout" --flat SS="$arrivals" > "$work/good.log" 2>&1; then
    tail -10 "$work/good.log"
    echo "test_levels: the hand-made arrivals were refused"
    exit 1
fi
tail -1 "$work/good.log"

awk -F '\t' -v OFS='\t' '$1 == "meeting" && $2 == "lite_clk" { $3 += 15 } { print }' "$arrivals" > "$work/late_lite.tsv"
awk -F '\t' -v OFS='\t' '$1 == "arrival" && $3 == "u_engine_2" { $4 += 40 } { print }' "$arrivals" > "$work/late_engine.tsv"
awk '$1 == "ROW" { $8 = int($8 / 3) } { print }' "$layout" > "$work/short_rows.def"

for case in "late_lite lite_clk insertion" "late_engine u_engine_2 clk insertion" "short_rows rpe_engine utilization"; do
    name=${case%% *}
    expected=${case#* }
    def=$layout
    flat=$arrivals
    [ "$name" = short_rows ] && def=$work/short_rows.def || flat=$work/$name.tsv
    if "$@" --work "$work/$name" --def rpe_engine="$def" --flat SS="$flat" > "$work/$name.log" 2>&1; then
        echo "test_levels: $name: the check passed"
        exit 1
    fi
    if ! grep -q "^CHECK FAIL levels: .*$expected" "$work/$name.log"; then
        tail -5 "$work/$name.log"
        echo "test_levels: $name: the check failed without '$expected'"
        exit 1
    fi
    grep "^CHECK FAIL" "$work/$name.log"
    echo "test_levels: $name is refused"
done
echo "test_levels: pass"
