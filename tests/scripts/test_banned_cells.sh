#!/bin/sh
set -eu
netlist=$1
work=$2
shift 2
mkdir -p "$work"

if ! "$@" "$netlist" > "$work/good.log" 2>&1; then
    tail -5 "$work/good.log"
    echo "test_banned_cells: the netlist as it is was refused"
    exit 1
fi
tail -1 "$work/good.log"

# the first buffer of the netlist becomes the named cell
for case in "excluded INVxp33_ASAP7_75t_R" "no_twin DFFHQx4_ASAP7_75t_R" "foreign BUFx2_OTHER_KIT"; do
    name=${case% *}
    cell=${case#* }
    sed -E "0,/^ BUFx2_ASAP7_75t_R /s// $cell /" "$netlist" > "$work/$name.v"
    if cmp -s "$netlist" "$work/$name.v"; then
        echo "test_banned_cells: $name: no BUFx2_ASAP7_75t_R to replace"
        exit 1
    fi
    if "$@" "$work/$name.v" > "$work/$name.log" 2>&1; then
        echo "test_banned_cells: $name: the check passed"
        exit 1
    fi
    if ! grep -q " $cell x 1$" "$work/$name.log" || ! grep -q "^CHECK FAIL banned_cells: 1 cell types" "$work/$name.log"; then
        tail -5 "$work/$name.log"
        echo "test_banned_cells: $name: the check failed without naming $cell"
        exit 1
    fi
    grep " $cell x 1$" "$work/$name.log"
    echo "test_banned_cells: $name is refused"
done
echo "test_banned_cells: pass"
