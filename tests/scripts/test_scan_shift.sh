#!/bin/sh
set -eu
netlist=$1
plan=$2
work=$3
shift 3
here=$(dirname "$0")
mkdir -p "$work"

python3 "$here/stitch_chains.py" "$netlist" "$plan" "$work/good.v"
python3 "$here/stitch_chains.py" "$netlist" "$plan" "$work/swapped.v" --swap "scan_in[1]" 10 20
python3 "$here/stitch_chains.py" "$netlist" "$plan" "$work/broken.v" --break-link "scan_in[2]" 500

if ! "$@" --netlist "$work/good.v" --chains "$plan" --work "$work/good" > "$work/good.log" 2>&1; then
    tail -10 "$work/good.log"
    echo "test_scan_shift: the chains stitched in plan order were refused"
    exit 1
fi
tail -1 "$work/good.log"

# each damaged netlist must be refused on its own chain alone
for case in "swapped 1" "broken 2"; do
    name=${case% *}
    chain=${case#* }
    if "$@" --netlist "$work/$name.v" --chains "$plan" --work "$work/$name" > "$work/$name.log" 2>&1; then
        echo "test_scan_shift: $name: the check passed"
        exit 1
    fi
    if ! grep -q "^CHECK FAIL scan_shift: 1 of 4 chains do not shift: scan_in\[$chain\]" "$work/$name.log"; then
        tail -5 "$work/$name.log"
        echo "test_scan_shift: $name: the check failed without naming chain $chain alone"
        exit 1
    fi
    grep "^CHECK FAIL" "$work/$name.log"
    echo "test_scan_shift: $name is refused"
done
echo "test_scan_shift: pass"
