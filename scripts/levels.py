import argparse
import os
import shlex
import statistics
import subprocess
import sys

NAME = "levels"


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def utilization(layout_tool, script, lefs, level, path, work):
    environment = dict(os.environ, UTIL_LEF=" ".join(lefs), UTIL_DEF=path)
    log_path = os.path.join(work, f"utilization_{level}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(layout_tool) + [script], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"utilization of {level} ran past 900 s")
    if result.returncode != 0:
        fail(f"utilization of {level} stopped (exit {result.returncode}), see {log_path}")
    figures = {}
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0].endswith(("_um2", "cells", "unplaced")):
                figures[fields[0]] = float(fields[1])
    for key in ("cell_area_um2", "free_area_um2", "core_area_um2", "macro_area_um2", "unplaced"):
        if key not in figures:
            fail(f"utilization of {level}: no {key} in {log_path}")
    if figures["free_area_um2"] <= 0:
        fail(f"utilization of {level}: no free row area")
    return figures


def arrivals(path):
    by_group = {}
    meeting = {}
    done = False
    annotated = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "arrival":
                clock, level, value = fields[1], fields[2], float(fields[3])
                by_group.setdefault((clock, level), []).append(value)
            elif fields[0] == "meeting":
                meeting.setdefault(fields[1], {})[fields[3]] = float(fields[2])
            elif fields[0] == "parasitics":
                annotated = fields[1] == "1"
            elif fields[0] == "done":
                done = True
    if not done:
        fail(f"{path} is incomplete")
    return by_group, meeting, annotated


def main():
    parser = argparse.ArgumentParser()
    parser.error = fail
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=DEF")
    parser.add_argument("--flat", action="append", required=True, help="CORNER=REPORT of the func mode")
    parser.add_argument("--utilization-max", type=float, required=True)
    parser.add_argument("--level-skew-max", type=float, required=True)
    parser.add_argument("--meeting-max", type=float, required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "utilization.tcl")
    for path in options.lef + [entry.split("=", 1)[-1] for entry in options.defs + options.flat]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    misses = []

    # utilization: standard cells, taps and fill excluded, over the rows less macros and halos
    print(f"{'level':<12} {'cells':>7} {'cell um2':>10} {'free um2':>10} {'core um2':>10} {'macro um2':>10} {'util %':>7}")
    for entry in options.defs:
        level, path = entry.split("=", 1)
        figures = utilization(options.layout_tool, script, options.lef, level, path, options.work)
        share = 100.0 * figures["cell_area_um2"] / figures["free_area_um2"]
        print(f"{level:<12} {int(figures['cells']):>7} {figures['cell_area_um2']:>10.1f} {figures['free_area_um2']:>10.1f} "
              f"{figures['core_area_um2']:>10.1f} {figures['macro_area_um2']:>10.1f} {share:>7.1f}")
        if figures["unplaced"]:
            misses.append(f"{level} has {int(figures['unplaced'])} unplaced instances")
        if share > options.utilization_max:
            misses.append(f"{level} utilization {share:.1f}% over {options.utilization_max:g}%")

    # insertion delay of each clock at the registers of each level, from the flat timing
    for entry in options.flat:
        corner, path = entry.split("=", 1)
        by_group, meeting, annotated = arrivals(path)
        if not annotated:
            misses.append(f"{corner} flat timing read no parasitics")
        print(f"\ninsertion delay at {corner} (ps)")
        print(f"{'clock':<10} {'registers':<10} {'count':>6} {'min':>8} {'mean':>8} {'max':>8}")
        for (clock, level), values in sorted(by_group.items()):
            print(f"{clock:<10} {level:<10} {len(values):>6} {min(values):>8.1f} {statistics.mean(values):>8.1f} "
                  f"{max(values):>8.1f}")
        if ("clk", "top") not in by_group:
            fail(f"{path}: no register of the top on clk")
        top_mean = statistics.mean(by_group[("clk", "top")])
        engines = sorted(level for clock, level in by_group if clock == "clk" and level != "top")
        if len(engines) != 4:
            fail(f"{path}: clk reaches registers in {len(engines)} engines, 4 expected")
        every_clk = [value for (clock, _), values in by_group.items() if clock == "clk" for value in values]
        print(f"clk skew over both levels {max(every_clk) - min(every_clk):.1f}")
        for engine in engines:
            difference = statistics.mean(by_group[("clk", engine)]) - top_mean
            print(f"clk mean at {engine} less mean at the top {difference:+.1f}")
            if abs(difference) > options.level_skew_max:
                misses.append(f"{corner} {engine} clk insertion {difference:+.1f} ps from the top's")
        if "clk" not in meeting or "lite_clk" not in meeting:
            fail(f"{path}: no path between clk and lite_clk")
        core = statistics.mean(meeting["clk"].values())
        lite = statistics.mean(meeting["lite_clk"].values())
        print(f"where clk and lite_clk meet: clk {core:.1f} at {len(meeting['clk'])} registers, "
              f"lite_clk {lite:.1f} at {len(meeting['lite_clk'])}, difference {lite - core:+.1f}")
        if abs(lite - core) > options.meeting_max:
            misses.append(f"{corner} lite_clk insertion {lite - core:+.1f} ps from clk's where they meet")

    if misses:
        fail("; ".join(misses))
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the script stopped: {type(error).__name__}: {error}")
