#!/bin/sh
# The floorplan check must refuse a partition whose first transition bank is turned
# with its pin edge away from the channel.
set -eu
good=$1
work=$2
check=$3
mkdir -p "$work"
bad=$work/rpe_engine_flipped.def
sed -E 's/^( *- u_scan\.g_group\\\[0\\\]\.u_group\.u_bank\.u_macro fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/' "$good" > "$bad"
if cmp -s "$good" "$bad"; then
    echo "check_floorplan_test: the bank to flip was not found in $good"
    exit 1
fi
if CHECK_DEF=$bad $check > "$work/check.log" 2>&1; then
    echo "check_floorplan_test: the check passed a flipped bank"
    exit 1
fi
if ! grep -q "MISS" "$work/check.log"; then
    echo "check_floorplan_test: the check failed without naming a miss"
    tail -5 "$work/check.log"
    exit 1
fi
grep "MISS" "$work/check.log"
echo "check_floorplan_test: pass, the flipped bank is refused"
