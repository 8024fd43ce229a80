# GDS stream of the final DEF

import os
import sys

import pya

build_dir = os.environ.get("BUILD", "build/chest")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
design = "chest"
sram = "RM_IHPSG13_1P_256x64_c2_bm_bist"
def_file = os.environ.get("DEF", os.path.join(build_dir, "6_final.def"))
gds_file = os.environ.get("GDS", os.path.join(build_dir, "6_final.gds"))

# Read the DEF with the platform's layer map
# The technology file names its LEF and map files relative to the DEF's folder, so
# absolute paths are given here to keep the vias in the stream.
print(f"stream: reading {def_file}", flush=True)
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform_dir, "lef", f"{sram}.lef"),
]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")

# Empty the abstract cells, keeping the DEF's own vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the cell layouts
cell_gds = [
    os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform_dir, "gds", f"{sram}.gds"),
]
for path in cell_gds:
    print(f"stream: merging {path}", flush=True)
    layout.read(path)

# Fail on a cell that has no layout
# The SRAM's bit-cell kit cells are empty in the kit's own stream.
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != top.cell_index()
    and not cell.name.startswith(f"RM_IHPSG13_1P_BITKIT")
]
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout, such as {empty[:5]}")

# Drop the other top cells and write
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
layout.write(gds_file)
print(f"stream: wrote {gds_file}", flush=True)
