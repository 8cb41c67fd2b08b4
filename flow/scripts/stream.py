# Layout stream of sched

import os
import re
import sys

import klayout.db as db

platform, def_file, gds_file = sys.argv[1:]

# Read the DEF with the platform's layer map and absolute LEF paths
# The technology's own LEF paths count from the DEF's folder, and a DEF read
# from elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")] + \
    [f"{platform}/lef/fakeregfile_64x64.lef", f"{platform}/lef/fakeregfile_128x64.lef"]
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell("sched")
print(f"Stream: read {def_file}")

# Replace the LEF views of the cells by their layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds")

# Keep only the design's tree
final = db.Layout()
final.dbu = layout.dbu
final.create_cell("sched").copy_tree(top)

# Stop on an empty cell that may not be empty
# The register files have no layout in the kit and stay as empty cells.
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"Stream: {cell.name} left empty")
        else:
            print(f"Stream: error, {cell.name} has no layout")
            errors += 1
    elif cell.name != "sched" and cell.parent_cells() == 0:
        print(f"Stream: error, orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(gds_file)
print(f"Stream: wrote {gds_file}")
