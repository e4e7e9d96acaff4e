#!/bin/sh
set -eu
sdc=$1
work=$2
shift 2
mkdir -p "$work"

sed -E 's/^create_clock -name clk -period 1250 /create_clock -name clk -period 1000 /' "$sdc" > "$work/tight.sdc"
if cmp -s "$sdc" "$work/tight.sdc"; then
    echo "test_flat_timing: no clk period of 1250 in $sdc"
    exit 1
fi

# both runs at once, one timer session each
"$@" --sdc func="$sdc" --work "$work/as_is" > "$work/as_is.log" 2>&1 &
as_is=$!
"$@" --sdc func="$work/tight.sdc" --work "$work/tight" > "$work/tight.log" 2>&1 &
tight=$!
wait $as_is || true
if wait $tight; then
    echo "test_flat_timing: the check passed a clk period of 1000 ps"
    exit 1
fi
if ! grep -q "^CHECK FAIL flat_timing: .*func SS clk setup" "$work/tight.log"; then
    tail -5 "$work/tight.log"
    echo "test_flat_timing: the check failed without a clk setup miss"
    exit 1
fi

slack() {
    awk '$1 == "func" && $2 == "SS" && $3 == "clk" { print $4 }' "$1"
}
before=$(slack "$work/as_is.log")
after=$(slack "$work/tight.log")
echo "worst clk setup slack: $before ps as constrained, $after ps at 1000 ps"
if [ -z "$before" ] || [ -z "$after" ] || ! awk -v b="$before" -v a="$after" 'BEGIN { exit !(b - a >= 200) }'; then
    echo "test_flat_timing: the slack did not follow the period"
    exit 1
fi
grep "^CHECK FAIL" "$work/tight.log" | cut -c1-200
echo "test_flat_timing: pass"
