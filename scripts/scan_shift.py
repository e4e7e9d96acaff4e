import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import netlist  # noqa: E402

NAME = "scan_shift"


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def read_chains(path, offset=0):
    chains = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for column in ("chain", "clock", "position", "instance"):
            if column not in (reader.fieldnames or []):
                fail(f"{path} has no column '{column}'")
        for row in reader:
            found = re.fullmatch(r"scan_in\[(\d+)\]", row["chain"] or "")
            if not found or not row["position"].isdigit():
                fail(f"{path}: cannot read the line {dict(row)}")
            index = int(found.group(1)) + offset
            output = index
            if row.get("scan_out"):
                leaves = re.fullmatch(r"scan_out\[(\d+)\]", row["scan_out"])
                if not leaves:
                    fail(f"{path}: cannot read the scan output '{row['scan_out']}'")
                output = int(leaves.group(1)) + offset
            chain = chains.setdefault(index, {"clock": row["clock"], "output": output, "positions": set()})
            if chain["output"] != output:
                fail(f"{path}: chain scan_in[{index - offset}] leaves on two scan outputs")
            if chain["clock"] != row["clock"]:
                fail(f"{path}: chain scan_in[{index - offset}] holds flops of {chain['clock']} and {row['clock']}")
            if int(row["position"]) in chain["positions"]:
                fail(f"{path}: position {row['position']} of chain scan_in[{index - offset}] is listed twice")
            chain["positions"].add(int(row["position"]))
    for index, chain in chains.items():
        length = len(chain["positions"])
        if chain["positions"] != set(range(length)):
            fail(f"{path}: the positions of chain scan_in[{index - offset}] are not 0 to {length - 1}")
        chain["length"] = length
    return chains


def testbench(top, module, chains, cycles, seed):
    clocks = sorted({chain["clock"] for chain in chains.values()})
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port in module.ports:
        width = module.widths[port]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if module.directions[port] == "input":
            value = "'1" if port in ("scan_en", "scan_mode") or port.endswith("rst_n") else "'0"
            lines.append(f"  logic {vector}{port} = {value};")
        else:
            lines.append(f"  wire {vector}{port};")
    lines += ["", f"  {top} dut (.*);", ""]
    lines.append("  // every chain's clock at 10 ns, rising together")
    lines.append("  always begin")
    lines.append("    #5;")
    for clock in clocks:
        lines.append(f"    {clock} = !{clock};")
    lines.append("  end")
    lines += ["", f"  string shifted_in [{max(chains) + 1}];", f"  string shifted_out [{max(chains) + 1}];",
              f"  longint unsigned state [{max(chains) + 1}];", ""]
    lines.append("  // each chain's own xorshift pattern, its output sampled before the next bit is driven")
    lines.append("  initial begin")
    for index in chains:
        lines.append(f"    state[{index}] = 64'd{(seed * 1000003 + index * 7919 + 1) & 0xFFFFFFFFFFFFFFFF};")
    lines.append(f"    repeat ({cycles}) begin")
    lines.append(f"      @(negedge {clocks[0]});")
    for index in chains:
        output = chains[index]["output"]
        lines.append(f"      shifted_out[{index}] = {{shifted_out[{index}], $sformatf(\"%b\", scan_out[{output}])}};")
        lines.append(f"      state[{index}] ^= state[{index}] << 13;")
        lines.append(f"      state[{index}] ^= state[{index}] >> 7;")
        lines.append(f"      state[{index}] ^= state[{index}] << 17;")
        lines.append(f"      scan_in[{index}] = state[{index}][0];")
        lines.append(f"      shifted_in[{index}] = {{shifted_in[{index}], $sformatf(\"%b\", scan_in[{index}])}};")
    lines.append("    end")
    for index in chains:
        lines.append(f"    $display(\"CHAIN {index} IN %s\", shifted_in[{index}]);")
        lines.append(f"    $display(\"CHAIN {index} OUT %s\", shifted_out[{index}]);")
    lines.append("    $display(\"SCAN SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def bits(text, wanted):
    return int("".join("1" if bit in wanted else "0" for bit in reversed(text)) or "0", 2)


def best_lag(shifted_in, shifted_out):
    # the first delay after which every known output bit repeats the input, with its polarity
    count = len(shifted_out)
    entered = bits(shifted_in, "1")
    ones = bits(shifted_out, "1")
    known = bits(shifted_out, "01")
    for lag in range(1, count - 64):
        window = (1 << (count - lag)) - 1
        mask = (known >> lag) & window
        compared = mask.bit_count()
        if compared < 64:
            continue
        different = ((entered ^ (ones >> lag)) & mask).bit_count()
        if different == 0:
            return lag, "true"
        if different == compared:
            return lag, "inverted"
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.error = fail
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-chains", help="TSV of the partition's chains, for the top")
    parser.add_argument("--block-offsets", default="", help="top scan_in index of each partition copy's chain 0")
    parser.add_argument("--expect", type=int, required=True, help="number of chains")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()

    # chains and their lengths
    for path in [options.chains, options.block_chains] + options.netlist + options.model:
        if path and not os.path.isfile(path):
            fail(f"missing input {path}")
    chains = read_chains(options.chains)
    if options.block_chains:
        offsets = [int(value) for value in options.block_offsets.split(",") if value]
        if not offsets:
            fail("--block-chains needs --block-offsets")
        for offset in offsets:
            for index, chain in read_chains(options.block_chains, offset).items():
                if index in chains:
                    fail(f"scan_in[{index}] is listed twice")
                chains[index] = chain
    if len(chains) != options.expect:
        fail(f"{len(chains)} chains listed, {options.expect} expected")
    outputs = [chain["output"] for chain in chains.values()]
    if len(set(outputs)) != len(outputs):
        fail("two chains leave on one scan output")

    # netlists and cell models
    try:
        modules = {}
        for path in options.netlist:
            modules.update(netlist.read(path))
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))
    if options.top not in modules:
        fail(f"no module {options.top} in the netlists")
    top = modules[options.top]
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in top.directions:
            fail(f"{options.top} has no port {port}")
    os.makedirs(options.work, exist_ok=True)
    replaced = cell_models.module_names(options.model)
    try:
        physical = netlist.physical_cells(options.lef)
        kit_files = cell_models.write(options.kit_models, os.path.join(options.work, "cells"), replaced, physical)
    except OSError as error:
        fail(str(error))

    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + 64
    bench = os.path.join(options.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(options.top, top, chains, cycles, options.seed))
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as handle:
        for path in kit_files + options.model + options.netlist + [bench]:
            handle.write(os.path.abspath(path) + "\n")

    # the simulation
    command = shlex.split(options.sim) + [file_list, "scan_shift_tb"]
    log_path = os.path.join(options.work, "sim.log")
    print(f"simulating {cycles} shift cycles: {' '.join(command)}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {options.timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    with open(log_path) as handle:
        log = handle.read()
    if result.returncode != 0:
        print("\n".join(log.splitlines()[-20:]))
        fail(f"the simulator exited with {result.returncode}, see {log_path}")
    if "SCAN SHIFT DONE" not in log:
        fail(f"the simulation did not finish, see {log_path}")
    shifted = {}
    for index, kind, bits in re.findall(r"^CHAIN (\d+) (IN|OUT) (\S*)$", log, re.MULTILINE):
        shifted[(kind, int(index))] = bits

    # each chain's output must repeat its input after exactly the chain's length
    print(f"{'chain':<14} {'clock':<10} {'length':>7} {'compared':>9} {'mismatches':>11} {'unknown':>8}  polarity")
    misses = []
    for index in sorted(chains):
        chain = chains[index]
        length = chain["length"]
        shifted_in = shifted.get(("IN", index), "")
        shifted_out = shifted.get(("OUT", index), "")
        if len(shifted_in) != cycles or len(shifted_out) != cycles:
            fail(f"chain scan_in[{index}]: the log holds {len(shifted_in)} and {len(shifted_out)} of {cycles} bits")
        expected = shifted_in[:cycles - length]
        seen = shifted_out[length:]
        unknown = sum(bit not in "01" for bit in seen)
        same = sum(a == b for a, b in zip(expected, seen))
        different = sum(a != b and b in "01" for a, b in zip(expected, seen))
        polarity = "true" if different == 0 else "inverted" if same == 0 else "-"
        mismatches = 0 if polarity != "-" else min(same, different)
        print(f"scan_in[{index}]".ljust(14) + f" {chain['clock']:<10} {length:>7} {len(seen):>9} "
              f"{mismatches:>11} {unknown:>8}  {polarity}")
        if unknown or polarity == "-" or len(seen) <= length:
            lag, lag_polarity = best_lag(shifted_in, shifted_out)
            found = f"output follows the input after {lag} cycles ({lag_polarity})" if lag else "no delay fits"
            misses.append(f"scan_in[{index}] ({found})")
            print(f"  scan_in[{index}]: {found}")

    if misses:
        fail(f"{len(misses)} of {len(chains)} chains do not shift: {', '.join(misses)}")
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the script stopped: {type(error).__name__}: {error}")
