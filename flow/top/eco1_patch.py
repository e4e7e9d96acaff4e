#!/usr/bin/env python3
"""Functional patch of the top's routed database from the resynthesized netlist.

No tool computes a functional patch, so this script does it for a named set of registers.
The fan-in cone of each register's D input is taken from the resynthesized netlist, and
the database gets a copy of every gate of it, except where the database already holds
the same structure: a net whose gates and inputs, down to registers and ports, equal those
of a net of the database, buffers passed through, is taken from the database. Registers new in
the resynthesized netlist are added as scan flops. The result is a list of edits that the
ECO stage applies, and a list of the start's cells that the new cones leave unread.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
DRIVE = re.compile(r"(x\d+f?|xp\d+)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def name_of(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace("\\", "")


def read_directions(lefs):
    directions = defaultdict(dict)
    for path in lefs:
        macro = None
        pin = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        with open(path) as channel:
            text = channel.read()
        start = text.index("module ")
        body = text[text.index(";", start) + 1:]
        self.directions = directions
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = set(name_of(word) for word in re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M)
                         for word in word.split(","))
        for master, instance, connections in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            instance = name_of(instance)
            self.master[instance] = master
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if not net:
                    continue
                direction = directions.get(master, {}).get(pin) or directions.get(master, {}).get(pin + "[0]")
                if direction is None:
                    sys.exit(f"eco patch: no direction for {master}/{pin}")
                if net.startswith("{"):
                    bits = [name_of(bit) for bit in net.strip("{}").split(",")]
                    bits = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    bits = [(pin, name_of(net))]
                for bit_pin, bit_net in bits:
                    pins[bit_pin] = bit_net
                    if direction == "OUTPUT":
                        self.driver[bit_net] = (instance, bit_pin)
                    else:
                        self.loads[bit_net].append((instance, bit_pin))
            self.pins[instance] = pins

    def directions_of(self, master):
        return self.directions.get(master, {})

    def is_boundary(self, instance):
        master = self.master[instance]
        return bool(SEQUENTIAL.match(master)) or "ASAP7" not in master


def register_base(instance):
    return instance.split("$")[0]


def function_of(master):
    return DRIVE.sub("", master)


class Structure:
    """structural hash of every net of a netlist, buffers passed through"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def transparent(self, instance):
        return BUFFER.match(self.netlist.master[instance]) is not None

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if re.fullmatch(r"\d+'[bh][01]", net):
            key = ("constant", net[-1])
        elif net not in netlist.driver:
            key = ("port", net)
        else:
            instance, pin = netlist.driver[net]
            if netlist.is_boundary(instance):
                key = ("register", register_base(instance), pin)
            else:
                self.memo[net] = None
                if self.transparent(instance):
                    (source,) = [n for p, n in netlist.pins[instance].items() if n != net]
                    digest = self.of(source)
                    self.memo[net] = digest
                    return digest
                function = function_of(netlist.master[instance])
                if SYMMETRIC.match(function):
                    inputs = tuple(sorted(self.of(n) or "" for p, n in netlist.pins[instance].items() if n != net))
                else:
                    inputs = tuple(sorted((p, self.of(n)) for p, n in netlist.pins[instance].items() if n != net))
                key = (function, pin, inputs)
        digest = hashlib.sha1(repr(key).encode()).hexdigest()
        self.memo[net] = digest
        return digest


def escaped(name):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) or re.fullmatch(r"\d+'[bh][01]", name):
        return name
    return "\\" + name + " "


def connection_text(connections):
    """pins of a bus, split into bits when read, joined again"""
    buses = defaultdict(dict)
    plain = []
    for pin, net in connections.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses[match.group(1)][int(match.group(2))] = net
        else:
            plain.append((pin, escaped(net)))
    for pin, bits in buses.items():
        nets = ", ".join(escaped(bits[index]) for index in sorted(bits, reverse=True))
        plain.append((pin, "{ " + nets + " }"))
    return ",\n".join(f"    .{pin}({net})" for pin, net in plain)


def write_patched(path, netlist, edits, sweep, output):
    """the start's netlist with the edits applied, and the cells that they leave unread removed"""
    pins = {instance: dict(connections) for instance, connections in netlist.pins.items()}
    master = dict(netlist.master)
    added = []

    created_output = {}
    for edit in edits:
        if edit[0] == "flop":
            _, register, cell, pin, output_net = edit
            created_output[register] = output_net
            master[register] = cell
            pins[register] = {"QN": output_net, "CLK": "clk"}
            added.append(register)
    for edit in edits:
        if edit[0] == "cell":
            _, cell, cell_master, pin, output_net, connections = edit
            master[cell] = cell_master
            pins[cell] = {pin: output_net}
            for other_pin, value in connections.items():
                pins[cell][other_pin] = created_output[value[1]] if isinstance(value, tuple) else value
            added.append(cell)
        elif edit[0] == "data":
            _, register, value = edit
            pins[register]["D"] = created_output[value[1]] if isinstance(value, tuple) else value

    # cells of the old cones that nothing reads any more
    with open(path) as channel:
        text = channel.read()
    outputs = set(name_of(word) for line in re.findall(r"^\s*output\s+(?:\[([^\]]*)\]\s*)?([^;]+);", text, re.M)
                  for word in line[1].split(","))
    removed = set()
    changed = True
    while changed:
        changed = False
        read = defaultdict(int)
        for instance, connections in pins.items():
            if instance in removed:
                continue
            for pin, net in connections.items():
                if pin not in (netlist.directions_of(master[instance]) or {}) or \
                        netlist.directions_of(master[instance])[pin] != "OUTPUT":
                    read[net] += 1
        for instance in sweep:
            if instance in removed:
                continue
            directions = netlist.directions_of(master[instance])
            outputs_read = [net for pin, net in pins[instance].items() if directions.get(pin) == "OUTPUT"
                            and (read[net] or net.split("[")[0] in outputs or net in outputs)]
            if not outputs_read:
                removed.add(instance)
                changed = True

    # the module rewritten: instances of the start in their order, then the new ones
    start = text.index("module ")
    header_end = text.index(";", start) + 1
    body = text[header_end:]
    declarations = [line for line in body.split("\n") if re.match(r"^\s*(input|output|wire)\b", line)]
    wires = set()
    for line in declarations:
        for word in re.sub(r"^\s*(input|output|wire)\s*(\[[^\]]*\])?", "", line).rstrip(";").split(","):
            wires.add(name_of(word))
    lines = [text[:header_end]] + declarations
    new_wires = sorted(set(net for instance in added for net in pins[instance].values()
                           if net not in wires and not re.fullmatch(r"\d+'[bh][01]", net) and "[" not in net))
    lines += [f"  wire {escaped(net)};" for net in new_wires]
    for instance in list(netlist.master) + added:
        if instance in removed:
            continue
        connections = connection_text(pins[instance])
        lines.append(f"  {master[instance]} {escaped(instance)} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--database", required=True, help="netlist written from the start database")
    parser.add_argument("--registers", required=True, help="file of register name patterns whose next state changes")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--netlist-out", help="write the database netlist with the edits applied, for a synthesized start")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    new = Netlist(arguments.new, directions)
    database = Netlist(arguments.database, directions)

    patterns = []
    with open(arguments.registers) as channel:
        for line in channel:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(re.compile(re.escape(line).replace(r"\*", ".*") + r"$"))

    registers = sorted(i for i in new.master if new.is_boundary(i) and SEQUENTIAL.match(new.master[i])
                       and any(p.match(i) for p in patterns))
    database_registers = {register_base(i): i for i in database.master if SEQUENTIAL.match(database.master[i])}
    added_registers = [r for r in registers if register_base(r) not in database_registers]
    changed_registers = [r for r in registers if register_base(r) in database_registers]
    unmatched = [p.pattern for p in patterns if not any(p.match(r) for r in registers)]
    if unmatched:
        sys.exit(f"eco patch: patterns that match no register: {unmatched}")
    new_only = sorted(i for i in new.master if SEQUENTIAL.match(new.master[i]) and register_base(i) not in database_registers)
    missing = sorted(set(new_only) - set(added_registers))
    if missing:
        sys.exit(f"eco patch: registers new in the resynthesized netlist but not listed: {missing}")

    database_structure = Structure(database)
    new_structure = Structure(new)
    database_by_hash = {}
    for net, (instance, pin) in database.driver.items():
        if database_structure.transparent(instance):
            continue
        digest = database_structure.of(net)
        if digest:
            database_by_hash.setdefault(digest, net)

    database_output = {}
    for net, (instance, pin) in database.driver.items():
        database_output[(instance, pin)] = net

    edits = []
    created = {}
    new_cells = []
    reused = set()

    def database_net(net):
        """the database net that carries the resynthesized net's function"""
        if net in created:
            return created[net]
        if re.fullmatch(r"\d+'[bh][01]", net):
            sys.exit(f"eco patch: constant {net} in a cone")
        if net not in new.driver:
            # an input port reaches the logic through its port buffer
            # a synthesized start has no port buffers
            buffers = [i for i, p in database.loads.get(net, []) if database.master[i].startswith("BUF")]
            if net not in new.ports or net not in database.ports or len(buffers) > 1:
                sys.exit(f"eco patch: port {net} has no single port buffer in the database")
            created[net] = database.pins[buffers[0]]["Y"] if buffers else net
            return created[net]
        instance, pin = new.driver[net]
        if new.is_boundary(instance):
            if instance in added_registers:
                result = f"{arguments.prefix}{instance}/{pin}"
                created[net] = ("flop", instance, pin)
                return created[net]
            if SEQUENTIAL.match(new.master[instance]):
                instance = database_registers.get(register_base(instance), instance)
            if (instance, pin) not in database_output:
                sys.exit(f"eco patch: {instance}/{pin} drives nothing in the database")
            created[net] = database_output[(instance, pin)]
            return created[net]
        digest = new_structure.of(net)
        if digest in database_by_hash:
            created[net] = database_by_hash[digest]
            reused.add(database.driver[created[net]][0])
            return created[net]
        cell = f"{arguments.prefix}{instance}"
        output = f"{arguments.prefix}net_{net}"
        created[net] = output
        connections = {}
        for other_pin, other_net in new.pins[instance].items():
            if other_pin == pin:
                continue
            connections[other_pin] = database_net(other_net)
        new_cells.append(cell)
        edits.append(("cell", cell, new.master[instance], pin, output, connections))
        return output

    # new registers first, so that cones can read them
    for register in added_registers:
        master = new.master[register]
        base = master.split("_ASAP7")[0]
        if base not in SCAN_TWIN:
            sys.exit(f"eco patch: {register} maps to {master}, which has no scan twin")
        twin = master if arguments.netlist_out else master.replace(base, SCAN_TWIN[base])
        edits.append(("flop", f"{register}", twin, "QN", f"{arguments.prefix}net_{name_of(new.pins[register]['QN'])}"))

    for register in registers:
        data = database_net(new.pins[register]["D"])
        edits.append(("data", database_registers.get(register_base(register), register), data))
        clock = new.pins[register]["CLK"]
        if clock != "clk":
            sys.exit(f"eco patch: {register} is clocked by {clock}, not by clk")

    # cones of the changed registers in the database, which the sweep may remove
    old_cone = set()
    stack = [database.pins[database_registers[register_base(r)]]["D"] for r in changed_registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in database.driver:
            continue
        seen.add(net)
        instance, pin = database.driver[net]
        if database.is_boundary(instance):
            continue
        old_cone.add(instance)
        for other_pin, other_net in database.pins[instance].items():
            if other_pin != pin:
                stack.append(other_net)

    def text(value):
        if isinstance(value, tuple):
            return f"flop:{value[1]}:{value[2]}"
        return f"net:{value}"

    with open(arguments.edits, "w") as channel:
        for edit in edits:
            if edit[0] == "flop":
                _, register, master, pin, output = edit
                channel.write(f"flop\t{register}\t{master}\t{output}\n")
            elif edit[0] == "cell":
                _, cell, master, pin, output, connections = edit
                inputs = " ".join(f"{p}={text(v)}" for p, v in sorted(connections.items()))
                channel.write(f"cell\t{cell}\t{master}\t{pin}={output}\t{inputs}\n")
            else:
                _, register, data = edit
                channel.write(f"data\t{register}\t{text(data)}\n")
        for instance in sorted(old_cone):
            channel.write(f"sweep\t{instance}\n")

    if arguments.netlist_out:
        write_patched(arguments.database, database, edits, old_cone, arguments.netlist_out)

    with open(arguments.summary, "w") as channel:
        channel.write(f"registers changed {len(changed_registers)}, added {len(added_registers)}\n")
        channel.write(f"cells copied from the resynthesized netlist {len(new_cells)}\n")
        channel.write(f"start cells reused in the new cones {len(reused)}\n")
        channel.write(f"start cells in the old cones, removed where left unread {len(old_cone)}\n")
        for register in changed_registers:
            channel.write(f"changed\t{database_registers[register_base(register)]}\n")
        for register in added_registers:
            channel.write(f"added\t{register}\n")
        masters = defaultdict(int)
        for edit in edits:
            if edit[0] == "cell":
                masters[edit[2]] += 1
        for master, count in sorted(masters.items()):
            channel.write(f"copied\t{master}\t{count}\n")


if __name__ == "__main__":
    main()
