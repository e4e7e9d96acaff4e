import os
import sys

import klayout.db as db

# merge_gds.py DEF GDS OUTPUT LEF... : the top's DEF with every cell's layout
# the reader takes relative paths from the DEF's folder, so every path is made absolute
definition, output = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[3])
layouts = [os.path.abspath(path) for path in sys.argv[2].split()]
lefs = [os.path.abspath(path) for path in sys.argv[4:]]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

missing = [path for path in layouts + lefs + [definition] if not os.path.isfile(path)]
if missing:
    sys.exit("merge: missing input " + ", ".join(missing))

# cells that have a layout of their own
drawn = set()
for path in layouts:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_layout_files = layouts
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# only the SRAM abstracts may stand in for a layout, since the kit draws none
macros = set()
for path in lefs:
    with open(path) as text:
        macros.update(line.split()[1] for line in text if line.startswith("MACRO "))
masters = {layout.cell(index).name for index in top.each_child_cell()} & macros
abstract = sorted(name for name in masters if name not in drawn)
unexpected = [name for name in abstract if not name.startswith("fakeram")]
if unexpected:
    sys.exit("merge: no layout for " + ", ".join(unexpected))
for name in abstract:
    print(f"merge: {name} from its LEF abstract, the kit has no layout of it")

layout.write(output)
print(f"merge: {output}, top cell {top.name}, {len(masters)} masters, {len(drawn & masters)} from layouts")
