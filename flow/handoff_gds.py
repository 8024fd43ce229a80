# Read-back of the hand-off GDS

import os
import re
import sys

import pya

gds_file = os.environ["GDS"]
pins_file = os.environ["PINS"]
lef_file = os.environ["LEF"]
design = "chest"
top_level_layers = {(133, 0): "TopVia2", (134, 0): "TopMetal2", (134, 2): "TopMetal2 pin", (134, 25): "TopMetal2 label"}


def fail(message):
    print(f"FAIL gds: {message}", flush=True)
    sys.exit(1)


# Read the stream and the pin list
print(f"gds: reading {gds_file}", flush=True)
layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")
signal_pins = set()
die = None
with open(pins_file) as pins:
    for line in pins:
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or fields[0] == "pin":
            continue
        if fields[2] == "SIGNAL":
            signal_pins.add(fields[0])
if not signal_pins:
    fail(f"no signal pins in {pins_file}")

# Check the top cell and its extent
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected only {design}")
top = layout.cell(design)
box = top.dbbox()
print(f"gds: top cell {design}, {layout.cells()} cells, extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um",
      flush=True)
with open(lef_file) as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M)
if not size:
    fail(f"no SIZE in {lef_file}")
if (round(box.left * 1000), round(box.bottom * 1000), round(box.right * 1000), round(box.top * 1000)) != \
        (0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)):
    fail(f"extent differs from the abstract's size {size.group(1)} x {size.group(2)} um")

# Check that the top level's layers are empty
used = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    key = (info.layer, info.datatype)
    if key in top_level_layers and not top.begin_shapes_rec(layer_index).at_end():
        used.append(top_level_layers[key])
if used:
    fail(f"shapes on {', '.join(used)}")
print("gds: nothing on TopVia2 or TopMetal2", flush=True)

# Check the pin labels against the pin list
labels = set()
for layer_index in layout.layer_indexes():
    for shape in top.shapes(layer_index).each(pya.Shapes.STexts):
        labels.add(shape.text_string)
missing = sorted(signal_pins - labels)
print(f"gds: {len(signal_pins & labels)} of {len(signal_pins)} signal pins labelled, supply labels {sorted(labels & {'VDD', 'VSS'})}",
      flush=True)
if missing:
    fail(f"{len(missing)} signal pins without a label, such as {missing[:5]}")
print(f"PASS gds: one top cell {design}, {box.width():.2f} x {box.height():.2f} um as in the abstract, every signal pin labelled, nothing on TopMetal2",
      flush=True)
