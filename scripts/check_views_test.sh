#!/bin/sh
# The views check must refuse a fast view that carries the slow delays, and views
# whose clock pin states no insertion delay.
set -eu
views=$1
work=$2
mkdir -p "$work"

cp "$views/rpe_engine_slow.lib" "$work/slow_as_fast.lib"
if tclsh scripts/check_views.tcl "$views/rpe_engine_slow.lib" "$views/rpe_engine_typical.lib" "$work/slow_as_fast.lib" > "$work/slow_as_fast.log" 2>&1; then
    echo "check_views_test: a fast view with slow delays passed"
    exit 1
fi
grep "MISS" "$work/slow_as_fast.log"

for corner in slow typical fast; do
    awk '/timing_type : (min|max)_clock_tree_path;/ { left = 8 }
         left > 0 && /values\(/ { gsub(/[0-9]+\.?[0-9]*/, "0") }
         { if (left > 0) left--; print }' "$views/rpe_engine_$corner.lib" > "$work/ideal_$corner.lib"
done
if cmp -s "$views/rpe_engine_slow.lib" "$work/ideal_slow.lib"; then
    echo "check_views_test: no insertion delay was found to clear"
    exit 1
fi
if tclsh scripts/check_views.tcl "$work/ideal_slow.lib" "$work/ideal_typical.lib" "$work/ideal_fast.lib" > "$work/ideal.log" 2>&1; then
    echo "check_views_test: views without insertion delay passed"
    exit 1
fi
grep "MISS" "$work/ideal.log"
echo "check_views_test: pass"
