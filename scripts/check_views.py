import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--kit-lyt", required=True)
parser.add_argument("--lyp", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

removed = ["M8", "M9", "V7", "V8", "V9"]
routing = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
lines = []
failures = 0


def note(message):
    print(f"check_views: {message}")
    lines.append(message)


def fail(message):
    global failures
    note(f"FAIL {message}")
    failures += 1


def finish():
    note(f"FAIL {failures} misses" if failures else "PASS")
    with open(args.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


# layer names, from the kit's map for metals and vias and from the layer properties for the rest
names = {}
with open(args.lyp) as channel:
    for layer, datatype, label in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", channel.read()):
        names[(int(layer), int(datatype))] = label.strip()
with open(args.kit_lyt) as channel:
    text = channel.read()
numbers = {}
for name, layer, datatype in re.findall(r"'([A-Za-z0-9]+(?:\.[A-Z]+)?) : (\d+)/(\d+)'", text):
    names[(int(layer), int(datatype))] = name
    numbers.setdefault(name.split(".")[0], set()).add((int(layer), int(datatype)))
for name, layer in re.findall(r"<symbols>([A-Za-z0-9]+)='(\d+)/0'</symbols>", text):
    names.setdefault((int(layer), 0), name)
    numbers.setdefault(name, set()).add((int(layer), 0))
missing = [name for name in removed + routing if name not in numbers]
if missing:
    fail(f"the kit's layer map has no {', '.join(missing)}")
    finish()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
    finish()
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {args.gds}")
    finish()
top = tops[0]
box = top.dbbox()
note(f"gds: {args.gds}, top cell {top.name}, {layout.cells()} cells, extent {box.width():.3f} x {box.height():.3f} um")
if top.name != "chondrite_ofe":
    fail(f"the top cell is {top.name}, not chondrite_ofe")

# shapes per layer, counted in each cell once
held = {}
for info, index in zip(layout.layer_infos(), layout.layer_indexes()):
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if shapes:
        held[(info.layer, info.datatype)] = shapes
for key in sorted(held):
    note(f"gds: {key[0]}/{key[1]} {names.get(key, 'unnamed')} {held[key]} shapes in cell definitions")

for name in removed:
    for key in sorted(numbers[name]):
        if key in held:
            fail(f"gds: {held[key]} shapes on {name} ({key[0]}/{key[1]})")
for name in routing:
    if not any(key in held for key in numbers[name]):
        fail(f"gds: nothing on {name}")
finish()
