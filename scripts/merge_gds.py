# GDS merge
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cells", action="append", default=[])
parser.add_argument("--allow-empty", default="")
arguments = parser.parse_args()

# Read the DEF with the platform's layer map over absolute LEF paths
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"merge_gds: reading {arguments.definition}")
layout.read(arguments.definition, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"merge_gds: FAIL, no cell {arguments.top} in {arguments.definition}")

# Empty the LEF abstracts, keeping the vias that the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's cell GDS
for path in arguments.cells:
    print(f"merge_gds: reading {path}")
    layout.read(path)

# Copy the top cell alone, leaving the unused library cells behind
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments.top)
merged_top.copy_tree(top)

# Report cells without layout. The fakeram macros have none, which the kit expects.
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} is empty, allowed")
        else:
            print(f"merge_gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"merge_gds: ERROR {cell.name} is not placed in {arguments.top}")
        errors += 1
if errors:
    sys.exit(f"merge_gds: FAIL, {errors} cells")

merged.write(arguments.gds)
print(f"merge_gds: wrote {arguments.gds}, {merged.cells()} cells")
