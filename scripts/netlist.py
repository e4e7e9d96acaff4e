import gzip
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{},;.:#=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_expression(stream, stop):
    # the tokens of one connection or assignment side, as text, up to a closing symbol
    depth = 0
    parts = []
    for kind, value in stream:
        if kind == "symbol" and value in stop and depth == 0:
            return " ".join(parts), value
        if kind == "symbol" and value in "([{":
            depth += 1
        if kind == "symbol" and value in ")]}":
            depth -= 1
        parts.append(value)
    raise NetlistError("the netlist ends inside an expression")


DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"}


def parse(text):
    modules = {}
    stream = tokens(text)
    module = None
    for kind, value in stream:
        if module is None:
            if kind == "name" and value == "module":
                _, name = next(stream)
                module = Module(name)
                for kind, value in stream:
                    if value == ";":
                        break
                    if kind in ("name", "escaped"):
                        module.ports.append(value)
            elif kind == "name" and value == "endmodule":
                raise NetlistError("endmodule without module")
            continue
        if kind == "name" and value == "endmodule":
            modules[module.name] = module
            module = None
        elif kind == "name" and value in ("input", "output", "inout"):
            declaration, _ = read_expression(stream, ";")
            width = 1
            found = re.match(r"\[ (\d+) : (\d+) \] (.*)", declaration)
            if found:
                width = abs(int(found.group(1)) - int(found.group(2))) + 1
                declaration = found.group(3)
            for name in declaration.replace(",", " ").split():
                if name not in ("wire", "logic", "reg"):
                    module.directions[name] = value
                    module.widths[name] = width
        elif kind == "name" and value in DECLARATIONS:
            read_expression(stream, ";")
        elif kind == "name" and value == "assign":
            left, _ = read_expression(stream, "=")
            right, _ = read_expression(stream, ";")
            module.assigns.append((left, right))
        elif kind in ("name", "escaped"):
            cell = value
            kind, value = next(stream)
            if value == "#":
                read_expression(stream, ")")
                kind, value = next(stream)
            if kind not in ("name", "escaped"):
                raise NetlistError(f"module {module.name}: instance of {cell} has no name")
            instance = Instance(cell, value)
            kind, value = next(stream)
            if value != "(":
                raise NetlistError(f"module {module.name}: instance {instance.name} has no pin list")
            read_pins(stream, instance)
            kind, value = next(stream)
            if value != ";":
                raise NetlistError(f"module {module.name}: instance {instance.name} is not closed")
            module.instances.append(instance)
        else:
            raise NetlistError(f"module {module.name}: unexpected '{value}'")
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    return modules


def read_pins(stream, instance):
    position = 0
    while True:
        kind, value = next(stream)
        if value == ")":
            return
        if value == ",":
            continue
        if value == ".":
            _, pin = next(stream)
            kind, value = next(stream)
            if value != "(":
                raise NetlistError(f"instance {instance.name}: pin {pin} has no connection")
            net, _ = read_expression(stream, ")")
            instance.pins[pin] = net
        else:
            raise NetlistError(f"instance {instance.name}: connections by order are not read")
        position += 1


def read(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return parse(handle.read())


def liberty_cells(paths):
    cells = set()
    pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.MULTILINE)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            found = pattern.findall(handle.read())
        if not found:
            raise NetlistError(f"{path}: no cell found in the Liberty file")
        cells.update(found)
    return cells


def physical_cells(lef_paths):
    # taps, fillers and decaps have no Liberty view, only a LEF class
    cells = set()
    pattern = re.compile(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+CORE\s+(WELLTAP|SPACER)\s*;", re.MULTILINE)
    for path in lef_paths:
        with open(path) as handle:
            cells.update(name for name, _ in pattern.findall(handle.read()))
    return cells


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return match.group(1) if match else None
