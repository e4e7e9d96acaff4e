#!/usr/bin/env python3
"""Current through the joins between the top's M7 straps and each partition's M6 pins.

Reads the current file that the sign-off's static drop analysis writes for one supply
net (ir/NET.current.csv: one resistor a line, its two nodes and its current in amperes)
and the top's DEF for the partitions' places, and prints for each partition how its
current divides among the V6 joins inside its outline: their count, the total, the
largest, the median, and the share of the total that the largest tenth carry. An even
division over N joins gives a largest tenth of 10%.

It is a reading of the analysis's own output and judges nothing.

    join_currents.py NET.current.csv TOP.def PARTITION.lef
"""
import csv
import re
import statistics
import sys


def read_def(def_path, master):
    unit = None
    places = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) +
                         r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
    with open(def_path) as handle:
        for line in handle:
            if unit is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    unit = int(found.group(1))
                continue
            found = pattern.match(line)
            if found:
                places.append((found.group(1), int(found.group(2)), int(found.group(3))))
    if unit is None:
        sys.exit(f"join_currents: {def_path} has no UNITS line")
    if not places:
        sys.exit(f"join_currents: {def_path} places no instance of {master}")
    return unit, places


def read_size(lef_path):
    with open(lef_path) as handle:
        found = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", handle.read())
    if not found:
        sys.exit(f"join_currents: {lef_path} has no SIZE")
    return float(found.group(1)), float(found.group(2))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: join_currents.py NET.current.csv TOP.def PARTITION.lef")
    current_path, def_path, lef_path = sys.argv[1:]
    width, height = read_size(lef_path)
    master = None
    with open(lef_path) as handle:
        found = re.search(r"^MACRO\s+(\S+)", handle.read(), re.M)
        if not found:
            sys.exit(f"join_currents: {lef_path} names no MACRO")
        master = found.group(1)
    unit, places = read_def(def_path, master)
    boxes = {name: (x / unit, y / unit, x / unit + width, y / unit + height)
             for name, x, y in places}
    joins = {name: [] for name in boxes}

    with open(current_path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or not header[6].startswith("Current"):
            sys.exit(f"join_currents: {current_path} has no current header")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                sys.exit(f"join_currents: {current_path} line {number} unparsed: {row}")
            layer0, x0, y0, layer1, x1, y1, amperes = row
            try:
                x0, y0, x1, y1, amperes = map(float, (x0, y0, x1, y1, amperes))
            except ValueError:
                sys.exit(f"join_currents: {current_path} line {number} unparsed: {row}")
            if {layer0, layer1} != {"M6", "M7"}:
                continue
            for name, (left, bottom, right, top) in boxes.items():
                if left <= x0 <= right and bottom <= y0 <= top:
                    joins[name].append(abs(amperes))
                    break

    print("partition  joins  total_mA  largest_mA  median_mA  largest_tenth_share")
    for name in sorted(joins):
        values = sorted(joins[name], reverse=True)
        if not values:
            sys.exit(f"join_currents: no M6-M7 join of {name} in {current_path}")
        total = sum(values)
        tenth = values[:max(1, len(values) // 10)]
        print(f"{name}  {len(values)}  {total * 1e3:.2f}  {values[0] * 1e3:.3f}  "
              f"{statistics.median(values) * 1e3:.4f}  {100.0 * sum(tenth) / total:.1f}%")


if __name__ == "__main__":
    main()
