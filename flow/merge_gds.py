import re
import sys

import pya

def_file = globals()["def_file"]
out_file = globals()["out_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))

technology = pya.Technology()
technology.load(globals()["tech_file"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: {def_file}: top cell {top.name}, {layout.cells()} cells")

# Cells read from the DEF hold their LEF abstracts. They are emptied, and the
# kit's GDS, read on top, fills them by name. Via cells stay as the DEF drew them.
via_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        via_cells.add(cell.name)
        continue
    cell.clear()
for gds_file in gds_files:
    layout.read(gds_file)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

missing = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in via_cells and not allow_empty.search(cell.name):
        missing.append(cell.name)
if missing:
    print("merge_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# no dates in the library and cell headers, so that the same DEF always gives
# the same file
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"merge_gds: wrote {out_file}, {merged.cells()} cells")
