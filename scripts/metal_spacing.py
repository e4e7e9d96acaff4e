import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

NAME = "metal_spacing"
LAYERS = {"M1": 19, "M2": 20, "M3": 30}
RULES = [f"{layer}.{rule}" for layer in LAYERS for rule in ("S.1", "S.6")]


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def layer_shapes(gds, top):
    # a layer that the layout doesn't hold would pass unseen
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    counts = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        counts[name] = 0
        if index is not None:
            for child in cell.called_cells() + [cell.cell_index()]:
                counts[name] += layout.cell(child).shapes(index).size()
    return counts


def markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{report} can't be read: {error}")
    categories = {item.findtext("name") for item in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"{report} has no result for {', '.join(missing)}")
    found = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        value = item.findtext("values/value", "")
        if rule not in RULES or not value:
            fail(f"{report} holds an item that isn't understood: {rule} {value}")
        found.append((rule, value))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.error = fail
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("levels", nargs="+", help="NAME=GDS:TOP")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    total = 0
    for entry in options.levels:
        name, _, rest = entry.partition("=")
        gds, _, top = rest.rpartition(":")
        if not name or not gds or not top:
            fail(f"'{entry}' is not NAME=GDS:TOP")
        if not os.path.isfile(gds):
            fail(f"{gds} is missing")

        counts = layer_shapes(gds, top)
        empty = [layer for layer, count in counts.items() if count == 0]
        if empty:
            fail(f"{name}: {gds} holds no shape on {', '.join(empty)}")

        report = os.path.join(options.work, f"{name}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        # with a relative report path the deck wrote no report, so every path goes absolute
        command = ["klayout", "-b", "-r", os.path.abspath(options.deck), "-rd", f"input={os.path.abspath(gds)}",
                   "-rd", f"top_cell={top}", "-rd", f"report={os.path.abspath(report)}",
                   "-rd", f"threads={options.threads}"]
        with open(os.path.join(options.work, f"{name}.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            fail(f"{name}: the deck stopped with status {status} (see {log.name})")

        found = markers(report)
        shapes = ", ".join(f"{layer} {count}" for layer, count in counts.items())
        print(f"{name}: {len(found)} markers on {gds} ({shapes} shapes in its cells)")
        for rule, value in found:
            print(f"  {rule} {value}")
        total += len(found)

    if total:
        fail(f"{total} markers")
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    main()
