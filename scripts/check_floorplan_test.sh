#!/bin/sh
# The floorplan check must refuse a partition whose first transition bank is turned
# with its pin edge away from the channel, and one whose rule table is turned a quarter.
set -eu
good=$1
work=$2
check=$3
mkdir -p "$work"

# refuse_case NAME SED_EXPRESSION MISS_PATTERN
refuse_case() {
    bad=$work/rpe_engine_$1.def
    sed -E "$2" "$good" > "$bad"
    if cmp -s "$good" "$bad"; then
        echo "check_floorplan_test: $1: the macro to change was not found in $good"
        exit 1
    fi
    if CHECK_DEF=$bad $check > "$work/$1.log" 2>&1; then
        echo "check_floorplan_test: $1: the check passed"
        exit 1
    fi
    if ! grep -Eq "$3" "$work/$1.log"; then
        echo "check_floorplan_test: $1: the check failed without the expected miss"
        tail -5 "$work/$1.log"
        exit 1
    fi
    grep "MISS" "$work/$1.log"
    echo "check_floorplan_test: $1 is refused"
}

refuse_case flipped_bank \
    's/^( *- u_scan\.g_group\\\[0\\\]\.u_group\.u_bank\.u_macro fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/' \
    'channel u_scan\.g_group\\\[0\\\].*one pin edge.*MISS'
refuse_case turned_rule_table \
    's/^( *- u_combine\.u_rule_table\.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/\1 E ;/' \
    'orientation u_combine\.u_rule_table\.u_macro +R270.*MISS'
echo "check_floorplan_test: pass"
