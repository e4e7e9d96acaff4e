#!/bin/sh
# The floorplan check must refuse a partition whose first transition bank is turned
# with its pin edge away from the channel, and one whose rule table is turned a quarter,
# and a top whose spine is taller than derived.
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

# the top must be refused with its northern partitions a row too high, which makes
# the spine taller than its derivation
if [ "${CHECK_LEVEL:-}" = rpe_top ]; then
    bad=$work/rpe_top_tall_spine.def
    sed -E 's/^( *- u_engine_0 rpe_engine \+ FIXED \( 0 )([0-9]+)( \) N ;)/\1X\2\3/' "$good" > "$bad"
    y=$(sed -nE 's/^ *- u_engine_0 rpe_engine \+ FIXED \( 0 X([0-9]+) \) N ;/\1/p' "$bad")
    if [ -z "$y" ]; then
        echo "check_floorplan_test: tall_spine: u_engine_0 was not found in $good"
        exit 1
    fi
    sed -i -E "s/ X$y / $((y + 270)) /" "$bad"
    if CHECK_DEF=$bad $check > "$work/tall_spine.log" 2>&1; then
        echo "check_floorplan_test: tall_spine: the check passed"
        exit 1
    fi
    if ! grep -Eq 'spine height.*MISS' "$work/tall_spine.log"; then
        echo "check_floorplan_test: tall_spine: the check failed without the expected miss"
        tail -5 "$work/tall_spine.log"
        exit 1
    fi
    grep "MISS" "$work/tall_spine.log"
    echo "check_floorplan_test: tall_spine is refused"
    echo "check_floorplan_test: pass"
    exit 0
fi

refuse_case flipped_bank \
    's/^( *- u_scan\.g_group\\\[0\\\]\.u_group\.u_bank\.u_macro fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/' \
    'channel u_scan\.g_group\\\[0\\\].*one pin edge.*MISS'
refuse_case turned_rule_table \
    's/^( *- u_combine\.u_rule_table\.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/\1 E ;/' \
    'orientation u_combine\.u_rule_table\.u_macro +R270.*MISS'
echo "check_floorplan_test: pass"
