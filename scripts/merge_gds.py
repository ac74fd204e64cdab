"""GDS of the block: the routed DEF with the platform's layer map, merged with the cells' layouts."""

import glob
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]
allow_empty = re.compile(os.environ.get("MERGE_ALLOW_EMPTY", "^$"))

# The technology file names its LEF files relative to the DEF's folder, so
# the list is given here in full, or vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_folder = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_folder, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_folder, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_folder, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_folder, "fakeregfile_128x64.lef"),
    os.path.join(lef_folder, "fakeram_32x46.lef"),
]
# Cells are read as empty shells and take their layout from the GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# Each cell of the DEF is replaced by its layout from the kit's GDS.
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    for library_cell in library.each_cell():
        name = library_cell.name
        if not layout.has_cell(name):
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(library_cell)

# Every cell below the top must now hold a layout, except those allowed
# to stay empty.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not allow_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    print("merge: cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

layout.write(gds_file)
print("merge: wrote %s with %d cells from %d libraries" % (gds_file, layout.cells(), len(cell_layouts)))
