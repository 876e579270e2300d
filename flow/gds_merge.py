# GDS of the routed block: the DEF streamed with the platform's layer map, and the layouts
# of the standard cells merged in by name

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", dest="gds_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--lef", dest="lef_files", nargs="+", required=True)
parser.add_argument("--cells", dest="cell_gds", nargs="+", required=True)
parser.add_argument("--empty", dest="empty_cells", default="",
                    help="cells that may stay without a layout, as a regular expression")
arguments = parser.parse_args()

# Layers and reader settings of the platform
technology = db.Technology()
technology.load(f"{arguments.platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef_files
lefdef.read_lef_with_def = False

# Cells come from their GDS, not from their LEF outlines
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}

# Cell layouts replace the empty cells that the DEF reader made
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in arguments.cell_gds:
    layout.read(path, merge_options)

# Cells of the merged libraries that the design does not use go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every placed cell needs a layout; only the memory macros, which have none, stay empty
allowed_empty = re.compile(arguments.empty_cells)
empty = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        if not allowed_empty.fullmatch(name):
            empty.append(name)
        else:
            print(f"Empty by design: {name}")
if empty:
    print(f"Cells without a layout: {', '.join(empty)}")
    sys.exit(1)

# No time stamps, so that the same DEF gives the same GDS byte for byte
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(arguments.gds_file, save_options)
print(f"Wrote {arguments.gds_file}: {len(placed)} cell masters under {top.name}")
