import argparse
import os
import shlex
import subprocess
import sys
import time

NAME = "flat_timing"


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def read_report(path):
    figures = {"setup": {}, "hold": {}, "done": False, "parasitics": None, "engines": None}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("setup", "hold"):
                if fields[2] == "none":
                    figures[fields[0]][fields[1]] = None
                elif len(fields) == 5:
                    figures[fields[0]][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
                else:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
            elif fields[0] == "truncated":
                raise ValueError(f"{path}: too many failing {fields[1]} endpoints on {fields[2]} to count")
            elif fields[0] == "done":
                figures["done"] = True
            elif fields[0] in ("parasitics", "engines"):
                figures[fields[0]] = int(fields[1])
            elif fields[0] not in ("arrival", "meeting", "seconds"):
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.error = fail
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILES")
    parser.add_argument("--macro-liberty", required=True)
    parser.add_argument("--derated-macros", required=True)
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=SPEF")
    parser.add_argument("--engine-spef", action="append", default=[], help="CORNER=SPEF")
    parser.add_argument("--clocks", required=True, help="every clock that must have paths")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    modes = dict(entry.split("=", 1) for entry in options.sdc)
    corners = dict(entry.split("=", 1) for entry in options.liberty)
    top_spef = dict(entry.split("=", 1) for entry in options.top_spef if entry.split("=", 1)[1])
    engine_spef = dict(entry.split("=", 1) for entry in options.engine_spef if entry.split("=", 1)[1])
    inputs = [options.top_netlist, options.engine_netlist] + list(modes.values()) + options.macro_liberty.split()
    inputs += [path for files in corners.values() for path in files.split()]
    inputs += list(top_spef.values()) + list(engine_spef.values())
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    unannotated = [corner for corner in corners if corner not in top_spef or corner not in engine_spef]

    # one timer session for each mode and corner, so no corner's clocks mix with another's
    os.makedirs(options.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    waiting = []
    for mode, sdc in modes.items():
        for corner, liberty in corners.items():
            report = os.path.join(options.work, f"{mode}_{corner}.txt")
            if os.path.exists(report):
                os.remove(report)
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=report,
                               FLAT_LIBERTY=liberty, FLAT_MACRO_LIBERTY=options.macro_liberty,
                               FLAT_TOP_NETLIST=options.top_netlist, FLAT_ENGINE_NETLIST=options.engine_netlist,
                               FLAT_SDC=sdc, FLAT_DERATED_MACROS=options.derated_macros,
                               FLAT_TOP_SPEF=top_spef.get(corner, ""), FLAT_ENGINE_SPEF=engine_spef.get(corner, ""))
            waiting.append((mode, corner, report, environment))
    running = []
    results = {}
    started = time.time()
    while waiting or running:
        while waiting and len(running) < options.jobs:
            mode, corner, report, environment = waiting.pop(0)
            log = open(os.path.join(options.work, f"{mode}_{corner}.log"), "w")
            command = shlex.split(options.timer) + [script]
            process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
            running.append((mode, corner, report, process, log))
        for entry in list(running):
            mode, corner, report, process, log = entry
            if process.poll() is not None:
                log.close()
                running.remove(entry)
                results[(mode, corner)] = (process.returncode, report, log.name)
        if time.time() - started > options.timeout:
            for _, _, _, process, _ in running:
                process.kill()
            fail(f"the timer ran past {options.timeout} s")
        time.sleep(2)

    # setup and hold per clock, mode and corner
    print(f"{'mode':<6} {'corner':<6} {'clock':<9} {'setup WNS':>10} {'setup TNS':>12} {'fails':>6} "
          f"{'hold WNS':>10} {'hold TNS':>12} {'fails':>6}   (ps)")
    misses = []
    for (mode, corner), (code, report, log) in sorted(results.items()):
        if code != 0 or not os.path.exists(report):
            fail(f"the timer stopped on {mode} {corner} (exit {code}), see {log}")
        try:
            figures = read_report(report)
        except ValueError as error:
            fail(str(error))
        if not figures["done"]:
            fail(f"the report of {mode} {corner} is incomplete, see {log}")
        if figures["engines"] != 4:
            fail(f"{mode} {corner}: {figures['engines']} engine instances, 4 expected")
        for clock in options.clocks.split():
            row = []
            for check in ("setup", "hold"):
                if clock not in figures[check]:
                    fail(f"{mode} {corner}: no {check} figure for {clock}")
                value = figures[check][clock]
                if value is None:
                    misses.append(f"{mode} {corner} {clock} has no {check} path")
                    row += ["-", "-", "-"]
                    continue
                wns, tns, count = value
                row += [f"{wns:.1f}", f"{tns:.1f}", str(count)]
                if wns < 0:
                    misses.append(f"{mode} {corner} {clock} {check} {wns:.1f} ps")
            print(f"{mode:<6} {corner:<6} {clock:<9} {row[0]:>10} {row[1]:>12} {row[2]:>6} "
                  f"{row[3]:>10} {row[4]:>12} {row[5]:>6}")

    reasons = []
    if misses:
        shown = "; ".join(misses[:6]) + (f"; and {len(misses) - 6} more" if len(misses) > 6 else "")
        reasons.append(f"{len(misses)} negative or missing: {shown}")
    if unannotated:
        reasons.append(f"no parasitics for {', '.join(unannotated)}, so these are not sign-off figures")
    if reasons:
        fail(" / ".join(reasons))
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the script stopped: {type(error).__name__}: {error}")
