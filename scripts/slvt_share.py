import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

NAME = "slvt_share"


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.error = fail
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("levels", nargs="+", help="LEVEL=NETLIST")
    options = parser.parse_args()

    try:
        physical = netlist.physical_cells(options.lef)
        if not physical:
            fail("no tap or filler cell found in the LEF files")
        levels = []
        for entry in options.levels:
            level, separator, path = entry.partition("=")
            if not separator:
                fail(f"'{entry}' is not LEVEL=NETLIST")
            levels.append((level, path, netlist.read(path)))
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))

    # standard cells of the level's own netlist by count, without taps, fillers, decaps,
    # macros and the partitions inside the top
    print(f"{'level':<12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8} {'others':>8}")
    over = []
    for level, path, modules in levels:
        counts = collections.Counter()
        for module in modules.values():
            for instance in module.instances:
                if instance.cell in modules or instance.cell in physical:
                    continue
                kind = netlist.flavour(instance.cell)
                counts[kind if kind in ("R", "L", "SL") else "other"] += 1
        total = counts["R"] + counts["L"] + counts["SL"]
        if total == 0:
            fail(f"{path} holds no standard cell")
        share = 100.0 * counts["SL"] / total
        print(f"{level:<12} {total:>8} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {share:>8.2f} {counts['other']:>8}")
        if share > options.limit_pct:
            over.append(f"{level} {share:.2f}%")

    if over:
        fail(f"SLVT share over {options.limit_pct:g}%: {', '.join(over)}")
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the script stopped: {type(error).__name__}: {error}")
