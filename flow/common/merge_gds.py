import os
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# the kit's technology file gives the layer map and the reader's settings
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for memory in ("fakeram_256x64", "fakeram7_256x32", "fakeram_256x128", "fakeram7_64x256"):
    lef_files.append(os.path.join(platform, "lef", f"{memory}.lef"))
config.lef_files = lef_files
config.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("R", "L", "SL")
]

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# every placed master needs its own layout from the kit's cell libraries. the kit has
# none for the fakeram macros, whose cells stay empty and are reported.
drawn = set()
for path in config.macro_layout_files:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
used = sorted({instance.cell.name for instance in top.each_inst()})
# vias are drawn by the DEF reader itself
masters = [name for name in used if not name.startswith("VIA_")]
missing = [name for name in masters if name not in drawn and not name.startswith("fakeram")]
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(missing)}")
for name in used:
    if name.startswith("fakeram"):
        print(f"merge_gds: {name} is left empty, since the kit has no layout for it")

layout.write(output)
print(f"merge_gds: {top.name} with {len(masters)} masters written to {output}")
