import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import netlist  # noqa: E402

NAME = "reset_check"
OUTPUTS = ["s_axis_tready"] + [f"s_axis_engine_ready[{e}]" for e in range(4)] + [
    "m_axis_tvalid", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"]


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.error = fail
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-models", help="the kit's cell models, for a netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("sources", nargs="+", help="RTL or netlists, with the memory and cell models")
    options = parser.parse_args()

    for path in options.sources + [options.bench]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(options.work, exist_ok=True)
    files = list(options.sources)
    if options.kit_models:
        try:
            physical = netlist.physical_cells(options.lef)
            files = cell_models.write(options.kit_models, os.path.join(options.work, "cells"),
                                      cell_models.module_names(options.sources), physical) + files
        except OSError as error:
            fail(str(error))
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as handle:
        for path in files + [options.bench]:
            handle.write(os.path.abspath(path) + "\n")

    command = shlex.split(options.sim) + [file_list, "reset_check_tb"]
    log_path = os.path.join(options.work, "sim.log")
    print(f"simulating: {' '.join(command)}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {options.timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    with open(log_path) as handle:
        log = handle.read()
    if "RESET CHECK DONE" not in log:
        print("\n".join(log.splitlines()[-20:]))
        fail(f"the simulation did not finish (exit {result.returncode}), see {log_path}")

    for line in log.splitlines():
        if re.match(r"^(cycle \d+|read |write |\d+ cycles checked)", line):
            print(line)
    unknown = []
    print(f"{'output':<24} {'unknown cycles':>15} {'first':>7}")
    for name in OUTPUTS:
        found = re.search(rf"^{re.escape(name)} unknown in (\d+) cycles, first at cycle (-?\d+)$", log, re.MULTILINE)
        if not found:
            fail(f"the log has no line for {name}")
        cycles, first = int(found.group(1)), int(found.group(2))
        print(f"{name:<24} {cycles:>15} {first if first >= 0 else '-':>7}")
        if cycles:
            unknown.append(name)
    if unknown:
        fail(f"unknown after both resets acted: {', '.join(unknown)}")
    if result.returncode != 0:
        fail(f"the simulator exited with {result.returncode}, see {log_path}")
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the script stopped: {type(error).__name__}: {error}")
