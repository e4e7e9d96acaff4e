import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

NAME = "banned_cells"


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.error = fail
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--banned", action="append", default=[])
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        with open(options.dont_use) as handle:
            dont_use = {line.strip() for line in handle if line.strip()}
        if not dont_use:
            fail(f"{options.dont_use} is empty")
        kit = netlist.liberty_cells(options.liberty)
        physical = netlist.physical_cells(options.lef)
        if not physical:
            fail("no tap or filler cell found in the LEF files")
        modules = {}
        for path in options.netlists:
            modules[path] = netlist.read(path)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))

    # DFFHQx4 has no scan twin, so every flavour of it is barred as well
    banned = set(dont_use)
    for base in options.banned:
        banned.update(cell for cell in kit if cell.startswith(base + "_ASAP7_75t_"))
    defined = {name for parsed in modules.values() for name in parsed}

    misses = 0
    print(f"{len(dont_use)} cells on the restricted list's exclusions, {len(banned) - len(dont_use)} more barred, "
          f"{len(kit)} cells in the kit's Liberty, {len(physical)} physical-only cells")
    for path, parsed in modules.items():
        counts = collections.Counter()
        for module in parsed.values():
            for instance in module.instances:
                counts[instance.cell] += 1
        total = sum(counts[cell] for cell in counts if cell not in defined)
        found_banned = sorted(cell for cell in counts if cell in banned)
        unknown = sorted(cell for cell in counts if cell not in kit and cell not in physical and cell not in defined)
        print(f"{path}: {total} leaf instances of {len(counts)} cells, "
              f"{sum(counts[c] for c in found_banned)} banned, {sum(counts[c] for c in unknown)} outside the kit")
        for cell in found_banned:
            print(f"  banned {cell} x {counts[cell]}")
        for cell in unknown:
            print(f"  outside the kit {cell} x {counts[cell]}")
        misses += len(found_banned) + len(unknown)
        if total == 0:
            fail(f"{path} holds no cell")

    if misses:
        fail(f"{misses} cell types banned or outside the kit")
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the script stopped: {type(error).__name__}: {error}")
