import glob
import os
import re

# the kit ships Verilog for its RVT cells only, so the LVT and SLVT cells get
# run-time copies of it under their own names
FLAVOURS = ("R", "L", "SL")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def write(kit_dir, out_dir, replaced, physical=()):
    os.makedirs(out_dir, exist_ok=True)
    files = []

    # taps, fillers and decaps have no function
    path = os.path.join(out_dir, "physical.v")
    with open(path, "w") as handle:
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n")
    files.append(path)

    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_{group}_RVT_*.v")))
        if len(found) != 1:
            raise FileNotFoundError(f"{kit_dir}: expected one {group} RVT model file, found {len(found)}")
        with open(found[0]) as handle:
            text = handle.read()
        for name in replaced:
            text, count = re.subn(rf"\bmodule\s+{re.escape(name)}\b.*?\bendmodule\b", "", text, flags=re.DOTALL)
        for flavour in FLAVOURS:
            path = os.path.join(out_dir, f"{group}_{flavour}.v")
            with open(path, "w") as handle:
                if flavour == "R":
                    handle.write(text)
                else:
                    handle.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                                 .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
            files.append(path)
    return files


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read(), re.MULTILINE))
    return names
