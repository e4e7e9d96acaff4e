#!/bin/sh
set -eu
netlist=$1
work=$2
shift 2
mkdir -p "$work"

if ! "$@" rpe_engine="$netlist" > "$work/good.log" 2>&1; then
    tail -5 "$work/good.log"
    echo "test_slvt_share: the netlist as it is was refused"
    exit 1
fi
cat "$work/good.log"

awk '/^ [A-Za-z0-9]+_ASAP7_75t_R / && ++count % 3 == 0 { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' \
    "$netlist" > "$work/slvt.v"
if "$@" rpe_engine="$work/slvt.v" > "$work/slvt.log" 2>&1; then
    cat "$work/slvt.log"
    echo "test_slvt_share: the check passed a third of the cells in SLVT"
    exit 1
fi
if ! grep -q "^CHECK FAIL slvt_share: SLVT share over .*: rpe_engine" "$work/slvt.log"; then
    tail -5 "$work/slvt.log"
    echo "test_slvt_share: the check failed for another reason"
    exit 1
fi
cat "$work/slvt.log"
echo "test_slvt_share: pass"
