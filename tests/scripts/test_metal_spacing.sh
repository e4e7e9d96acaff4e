#!/bin/sh
set -eu
python=$1
work=$2
shift 2
mkdir -p "$work"

# an M3 wire end 14 nm above a via pad, two M2 corners 18.4 nm apart, and each moved to a
# legal distance
"$python" - "$work" <<'PYTHON'
import sys
import klayout.db as db

cases = {
    "good": {"gap": 30, "corner": (20, 20)},
    "edge": {"gap": 14, "corner": (20, 20)},
    "corner": {"gap": 30, "corner": (12, 14)},
}
for name, case in cases.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spacing")
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    m3 = layout.layer(30, 0)
    top.shapes(m1).insert(db.Box(0, 0, 400, 18))
    top.shapes(m3).insert(db.Box(1000, 1000, 1090, 1034))
    top.shapes(m3).insert(db.Box(1087, 1034 + case["gap"], 1105, 1500))
    dx, dy = case["corner"]
    top.shapes(m2).insert(db.Box(2000, 2000, 2200, 2018))
    top.shapes(m2).insert(db.Box(2200 + dx, 2018 + dy, 2400, 2036 + dy))
    layout.write(f"{sys.argv[1]}/{name}.gds")
PYTHON

if ! "$@" --work "$work/good" good="$work/good.gds:spacing" > "$work/good.log" 2>&1; then
    cat "$work/good.log"
    echo "test_metal_spacing: legal spacing was refused"
    exit 1
fi
tail -1 "$work/good.log"

for case in "edge M3.S.1" "corner M2.S.6"; do
    name=${case% *}
    rule=${case#* }
    if "$@" --work "$work/$name" $name="$work/$name.gds:spacing" > "$work/$name.log" 2>&1; then
        cat "$work/$name.log"
        echo "test_metal_spacing: $name: the check passed"
        exit 1
    fi
    if ! grep -q "^  $rule " "$work/$name.log" || ! grep -q "^CHECK FAIL metal_spacing: [0-9]* markers" "$work/$name.log"; then
        cat "$work/$name.log"
        echo "test_metal_spacing: $name: the check failed without a $rule marker"
        exit 1
    fi
    grep "^  $rule " "$work/$name.log"
    echo "test_metal_spacing: $name is refused"
done
echo "test_metal_spacing: pass"
