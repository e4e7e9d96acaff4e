#!/bin/sh
set -eu
work=$1
sources=$2
shift 2
mkdir -p "$work/rtl"

copies=""
for source in $sources; do
    cp "$source" "$work/rtl/"
    copies="$copies $work/rtl/$(basename "$source")"
done
merge=$work/rtl/rpe_alert_merge.sv
sed -i -E '/^ *m_axis_tvalid <= 1.b0;$/d' "$merge"
if cmp -s "$merge" rtl/top/rpe_alert_merge.sv; then
    echo "test_reset_check: the reset of m_axis_tvalid was not found in the alert merge"
    exit 1
fi

"$@" --work "$work/as_is" $sources > "$work/as_is.log" 2>&1 || true
tail -1 "$work/as_is.log"
if grep -q "^CHECK FAIL reset_check: .*m_axis_tvalid" "$work/as_is.log"; then
    echo "test_reset_check: the RTL as it is already leaves m_axis_tvalid unknown"
    exit 1
fi
if ! grep -q "^m_axis_tvalid  *0 " "$work/as_is.log"; then
    tail -5 "$work/as_is.log"
    echo "test_reset_check: the run on the RTL as it is gave no figure for m_axis_tvalid"
    exit 1
fi

if "$@" --work "$work/no_reset" $copies > "$work/no_reset.log" 2>&1; then
    echo "test_reset_check: the check passed with m_axis_tvalid left out of reset"
    exit 1
fi
if ! grep -q "^CHECK FAIL reset_check: .*m_axis_tvalid" "$work/no_reset.log"; then
    tail -5 "$work/no_reset.log"
    echo "test_reset_check: the check failed without naming m_axis_tvalid"
    exit 1
fi
grep "^m_axis_tvalid\|^CHECK FAIL" "$work/no_reset.log"
echo "test_reset_check: pass"
