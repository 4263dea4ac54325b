# GDS merge

import glob
import os
import re
import sys

import pya

# Names given with -rd arrive as globals; "def" is a Python keyword
settings = globals()
def_path = settings["def"]
gds_path = settings["gds"]
platform = settings["platform"]

# The kit ships no layout for its SRAM stand-ins, so they stay empty cells
allowed_empty = re.compile(r"^fake")

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeram7_128x64", "fakeregfile_128x64", "fakeram_256x64")]
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in lefs + cell_layouts + [def_path]:
    if not os.path.exists(path):
        sys.exit(f"gds_merge: missing {path}")

# Read the DEF with the platform's layer map, taking each cell's layout
# from the kit's GDS and not from its LEF abstract. The LEF paths are given
# whole, because the technology file finds them from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_layout_files = cell_layouts
lefdef.macro_resolution_mode = 0
layout = pya.Layout()
print(f"gds_merge: reading {def_path}")
layout.read(def_path, options)

# Find the top cell
tops = [cell for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"gds_merge: {len(tops)} top cells in {def_path}")
top = tops[0]

# Empty the SRAM stand-ins, which hold only their LEF pins, and check that
# every other cell has a layout
empty = []
emptied = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if allowed_empty.match(cell.name):
        cell.clear_shapes()
        emptied += 1
    elif cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"gds_merge: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
print(f"gds_merge: {emptied} SRAM cells left empty")

# Count what was merged
instances = sum(1 for _ in top.each_inst())
print(f"gds_merge: top {top.name}, {instances} instances, {layout.cells()} cells")

layout.write(gds_path)
print(f"gds_merge: wrote {gds_path}")
