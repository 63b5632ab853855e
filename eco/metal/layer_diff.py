import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before", help="GDS of the base")
parser.add_argument("after", help="GDS of the fix")
parser.add_argument("--names", required=True, help="KLayout layer properties (.lyp) that name the layers")
parser.add_argument("--allowed", default=r"^[MV]\d\b",
                    help="names of the layers that may differ, as a regular expression")
args = parser.parse_args()

names = {}
for entry in ElementTree.parse(args.names).iter("properties"):
    found = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
    if found:
        names[(int(found[1]), int(found[2]))] = " ".join(entry.findtext("name", "").split()[3:])

before = db.Layout()
before.read(args.before)
after = db.Layout()
after.read(args.after)
top = before.top_cell().name
if after.top_cell().name != top:
    sys.exit(f"FAIL {args.after} has top cell {after.top_cell().name}, where {args.before} has {top}")

shapes = collections.defaultdict(lambda: [0, 0])
vias = collections.defaultdict(lambda: [0, 0])
cells = collections.defaultdict(lambda: [0, 0])
elsewhere = set()
where = {"cell": None, "layer": None}


def begin_cell(cell_a, cell_b):
    where["cell"] = cell_a.name if cell_a is not None else cell_b.name


def begin_layer(info, index_a, index_b):
    where["layer"] = (info.layer, info.datatype)


def shape(side):
    def count(*_):
        if where["cell"] != top:
            elsewhere.add(where["cell"])
        shapes[where["layer"]][side] += 1
    return count


def instance(layout, side):
    def count(array, *_):
        name = layout.cell(array.cell_index).name
        if where["cell"] != top:
            elsewhere.add(where["cell"])
        (vias if name.upper().startswith("VIA") else cells)[name][side] += 1
    return count


diff = db.LayoutDiff()
diff.on_begin_cell += begin_cell
diff.on_begin_layer += begin_layer
for kind in ("polygon", "box", "path", "text", "edge"):
    getattr(diff, f"on_{kind}_in_a_only").add(shape(0))
    getattr(diff, f"on_{kind}_in_b_only").add(shape(1))
diff.on_layer_in_a_only += lambda info: shapes.setdefault((info.layer, info.datatype), [0, 0])
diff.on_layer_in_b_only += lambda info: shapes.setdefault((info.layer, info.datatype), [0, 0])
unmatched = set()
diff.on_cell_in_a_only += lambda cell: unmatched.add(cell.name)
diff.on_cell_in_b_only += lambda cell: unmatched.add(cell.name)
diff.on_instance_in_a_only += instance(before, 0)
diff.on_instance_in_b_only += instance(after, 1)
# The shape and instance events fire only in verbose mode.
same = diff.compare(before, after, db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)

# a via instance counts on each layer of its cell
for name, (removed, added) in vias.items():
    for layout in (before, after):
        cell = layout.cell(name)
        if cell is None:
            continue
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                shapes[key][0] += removed
                shapes[key][1] += added
        break

failed = False
print(f"{'layer':>8}  {'name':<14}{'removed':>10}{'added':>10}")
for key in sorted(shapes):
    removed, added = shapes[key]
    name = names.get(key, "")
    allowed = re.search(args.allowed, name) is not None
    failed |= not allowed
    print(f"{key[0]:>4}/{key[1]:<3}  {name:<14}{removed:>10}{added:>10}{'' if allowed else '  not allowed'}")
for name, (removed, added) in sorted(vias.items()):
    print(f"via cell {name}: {removed} removed, {added} added")
for name, (removed, added) in sorted(cells.items()):
    failed = True
    print(f"cell {name}: {removed} instances removed, {added} added")
if unmatched:
    failed = True
    print(f"cells in one layout only: {' '.join(sorted(unmatched)[:10])}")
if elsewhere:
    failed = True
    print(f"cells other than {top} differ: {' '.join(sorted(elsewhere))}")
if same:
    print(f"{args.before} and {args.after} hold the same layout")
if failed:
    sys.exit(f"FAIL {args.after} differs from {args.before} beyond the metal and via layers")
print(f"PASS {args.after} differs from {args.before} on metal and via layers alone")
