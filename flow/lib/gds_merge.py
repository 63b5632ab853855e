import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("tech")
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--lef", nargs="+", default=[])
parser.add_argument("--cells", nargs="+", default=[])
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--allow-empty", default="^$")
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# absolute LEF paths, since the technology file counts its own from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top_name = layout.top_cell().name

# the LEF views give way to the real layouts
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.upper().startswith("VIA"):
        cell.clear()
for path in args.cells:
    layout.read(path)

# Each hardened block is copied in as a tree of its own, because its via cells can share
# names with the top's and differ in shape.
for path in args.blocks:
    block = db.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        sys.exit(f"gds_merge: {source.name} from {path} is not placed in {args.def_file}")
    target.clear()
    target.copy_tree(source)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))

allowed = re.compile(args.allow_empty)
missing = sorted(cell.name for cell in result.each_cell()
                 if cell.is_empty() and cell.name != top_name and not allowed.search(cell.name))
if missing:
    sys.exit("gds_merge: no layout for " + " ".join(missing))
# no time stamps, so that the same layout always gives the same file, which sign-off's level
# check recognizes by its content
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(args.output, options)
print(f"gds_merge: {top_name} written to {args.output} with {result.cells()} cells")
