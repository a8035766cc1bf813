import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# LEF paths are given whole, because the technology file would count them from the DEF's folder and
# the vias would be lost without an error.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.map_file = arguments.map

layout = db.Layout()
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in arguments.gds:
    layout.read(name)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(arguments.top)
top.copy_tree(layout.cell(arguments.top))

# cells without a layout
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1

result.write(arguments.output)
print(f"streamed {arguments.top} to {arguments.output}, {errors} errors")
sys.exit(1 if errors else 0)
