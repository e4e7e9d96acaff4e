import argparse
import csv
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.MULTILINE | re.DOTALL)


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def read_plan(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(row["chain"], []).append((int(row["position"]), row["instance"].replace("\\", "")))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plan")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=3, metavar=("CHAIN", "FIRST", "SECOND"))
    parser.add_argument("--break-link", nargs=2, metavar=("CHAIN", "POSITION"))
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    chains = read_plan(options.plan)

    blocks = {}
    for match in INSTANCE.finditer(text):
        blocks[match.group(2).strip().lstrip("\\")] = match
    outputs = {}
    for name, match in blocks.items():
        found = re.search(r"\.QN\(([^()]+)\)", match.group(3))
        if found:
            outputs[name] = found.group(1).strip()

    # scan-in source of every chained flop
    sources = {}
    for chain, flops in chains.items():
        previous = chain
        for flop in flops:
            if flop not in blocks:
                sys.exit(f"stitch: {flop} of {chain} is not in {options.netlist}")
            if flop not in outputs:
                sys.exit(f"stitch: {flop} has no QN net")
            sources[flop] = previous
            previous = outputs[flop]
    if options.swap:
        chain, first, second = options.swap
        a = chains[chain][int(first)]
        b = chains[chain][int(second)]
        sources[a], sources[b] = sources[b], sources[a]
        print(f"stitch: scan inputs of {a} and {b} swapped")
    if options.break_link:
        chain, position = options.break_link
        flop = chains[chain][int(position)]
        sources[flop] = "1'b0"
        print(f"stitch: scan input of {flop} tied low")

    # scan_out drivers: the buffers that the partition ties low until stitching
    drivers = {}
    for name, match in blocks.items():
        found = re.search(r"\.Y\((scan_out\[\d+\])\)", match.group(3))
        if found:
            drivers[found.group(1)] = name
    ends = {}
    for chain, flops in chains.items():
        port = chain.replace("scan_in", "scan_out")
        if port in drivers:
            ends[drivers[port]] = outputs[flops[-1]]
        else:
            print(f"stitch: no buffer drives {port}, so its connection is kept")

    pieces = []
    last = 0
    for name, match in blocks.items():
        body = match.group(3)
        if name in sources:
            body, count = re.subn(r"\.SI\([^()]*\)", f".SI({sources[name]})", body)
            if count != 1:
                sys.exit(f"stitch: {name} has {count} SI pins")
        elif name in ends:
            body, count = re.subn(r"\.A\([^()]*\)", f".A({ends[name]})", body)
            if count != 1:
                sys.exit(f"stitch: {name} has {count} A pins")
        else:
            continue
        pieces.append(text[last:match.start(3)])
        pieces.append(body)
        last = match.end(3)
    pieces.append(text[last:])
    with open(options.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"stitch: {len(chains)} chains, {len(sources)} flops into {options.output}")


if __name__ == "__main__":
    main()
