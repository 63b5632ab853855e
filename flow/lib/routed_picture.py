import math
import os
import re

import numpy
import pya

# klayout -zz -r flow/lib/routed_picture.py -rd gds=GDS -rd png=PNG


# Errors are raised rather than passed to sys.exit, which klayout's batch mode ends with status 0.
def fail(message):
    raise RuntimeError(f"routed_picture: {message}")


if "gds" not in globals() or "png" not in globals():
    fail("usage: klayout -zz -r routed_picture.py -rd gds=GDS -rd png=PNG")
if not os.path.isfile(gds):
    fail(f"no GDS at {gds}")

# layer numbers of the kit's stream, which the GDS merge also used
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
# the options are held in a variable, because the layer map dies with a temporary one
options = technology.load_layout_options
layer_map = options.lefdef_config.layer_map

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def layer(name):
    if not layer_map.is_mapped(pya.LayerInfo(name)):
        fail(f"{name} is not in the layer map of {technology.name}")
    info = layer_map.mapping(layer_map.logical(pya.LayerInfo(name)))
    index = layout.find_layer(info.layer, info.datatype)
    if index is None:
        fail(f"{gds} has no {name} layer ({info.layer}/{info.datatype})")
    return index


outline_layer = layer("DIEAREA")
die = top.bbox_per_layer(outline_layer)
if die.empty():
    fail(f"{top.name} has no die area in {gds}")

# partitions carry a die area, macros a LEF of the kit
partitions = []
macros = []
for instance in top.each_inst():
    cell = instance.cell
    if not cell.shapes(outline_layer).is_empty():
        name = instance.property(1) or cell.name
        partitions.append((name, cell.bbox_per_layer(outline_layer).transformed(instance.cplx_trans), cell.name))
        for inner in cell.each_inst():
            if os.path.isfile(f"{platform}/lef/{inner.cell.name}.lef"):
                macros.append((instance.cplx_trans * inner.cplx_trans, inner.cell))
    elif os.path.isfile(f"{platform}/lef/{cell.name}.lef"):
        macros.append((instance.cplx_trans, cell))


# The kit's memories have an empty GDS, so their outline comes from the LEF.
def macro_box(trans, cell):
    if not cell.bbox().empty():
        return cell.bbox().transformed(trans)
    text = open(f"{platform}/lef/{cell.name}.lef").read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if size is None:
        fail(f"no SIZE for {cell.name} in its LEF")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)", text, re.M)
    x, y = (float(origin[1]), float(origin[2])) if origin else (0, 0)
    box = pya.DBox(-x, -y, float(size[1]) - x, float(size[2]) - y).to_itype(dbu)
    return box.transformed(trans)


# Wires as (gain, limit, smoothing radius in pixels). A lone wire covers about a tenth of a
# pixel, so coverage is scaled up and capped. A partition's M2 and M3 are smoothed into a
# background, and its picture is smaller, because its dense wires defeat PNG's compression.
colors = {"M2": 0xc77dff, "M3": 0xff9f40, "M4": 0x4f7dff, "M5": 0x34c48c, "M6": 0xff3a3a, "M7": 0xffd400}
if partitions:
    styles = {"M4": (4, 0.45, 0), "M5": (4, 0.45, 0), "M6": (4, 0.85, 0), "M7": (4, 0.85, 0)}
    size = 1400
else:
    styles = {"M2": (1.5, 0.4, 2), "M3": (1.5, 0.4, 2), "M4": (3, 0.8, 0), "M5": (3, 0.8, 0)}
    size = 1100

# the level's own shapes, with straps wider than 0.1 um and the M2 rails over M1 set apart
strap_width = round(0.1 / dbu)
wires = {}
straps = pya.Region()
for metal in styles:
    shapes = pya.Region(top.shapes(layer(metal)))
    shapes.merged_semantics = False
    if shapes.is_empty():
        fail(f"{top.name} has no {metal} shapes of its own in {gds}")
    straps += shapes.with_bbox_min(strap_width, None, False)
    wires[metal] = shapes.with_bbox_min(strap_width, None, True)
    if metal == "M2":
        wires[metal] -= wires[metal].interacting(pya.Region(top.shapes(layer("M1"))))

# canvas, with a legend band under the die
pitch = math.ceil(max(die.width(), die.height()) / size)
band = 24
columns = math.ceil(die.width() / pitch)
rows = math.ceil(die.height() / pitch) + band
origin = pya.Point(die.left, die.bottom - band * pitch)
image = numpy.zeros((rows, columns, 3))


def coverage(region):
    step = pya.Vector(pitch, pitch)
    area = numpy.array(region.merged().rasterize(origin, step, step, columns, rows))
    return numpy.flipud(area.reshape(rows, columns)) / pitch**2


def smooth(values, radius):
    span = 2 * radius + 1
    padded = numpy.pad(values, radius, mode="edge")
    return sum(padded[y:y + rows, x:x + columns] for y in range(span) for x in range(span)) / span**2


def paint(alpha, color):
    rgb = numpy.array([(color >> 16) & 255, (color >> 8) & 255, color & 255]) / 255
    alpha = numpy.clip(alpha, 0, 1)[..., None]
    image[:] = image * (1 - alpha) + rgb * alpha


def frame(box, width):
    return pya.Region(box) - pya.Region(box.enlarged(-width, -width))


paint(0.25 * numpy.clip(3 * coverage(straps), 0, 1), 0x9a9a9a)
for metal, (gain, limit, radius) in styles.items():
    paint(numpy.clip(gain * smooth(coverage(wires[metal]), radius), 0, limit), colors[metal])

# The top's logic cells are a haze over its wires. The partitions are cut from the search by
# name, because a region built from the iterator can ignore its depth limit.
if partitions:
    cells = top.begin_shapes_rec(layer("BOUNDARY"))
    for skipped in ["FILLER*", "DECAP*", "TAPCELL*"] + [cell_name for _, _, cell_name in partitions]:
        cells.unselect_cells(skipped)
    haze = smooth(coverage(pya.Region(cells)), 2)
    haze[-band:] = 0
    paint(0.6 * numpy.clip(2 * haze, 0, 1), 0xffffff)

outlines = pya.Region()
for trans, cell in macros:
    outlines += frame(macro_box(trans, cell), pitch)
paint(0.7 * coverage(outlines), 0xd8d8d8)

# partition outlines and names, each name on a dark patch
font = pya.TextGenerator.default_generator()
outlines = pya.Region()
labels = pya.Region()
for name, box, _ in partitions:
    outlines += frame(box, 2 * pitch)
    labels += font.text(name, dbu, 13 * pitch * dbu).moved(box.left + 7 * pitch, box.top - 20 * pitch)
paint(coverage(outlines), 0xf0f0f0)
paint(0.7 * coverage(pya.Region([polygon.bbox().enlarged(3 * pitch, 3 * pitch) for polygon in labels.each()])), 0x000000)

# legend
legend = [(metal, colors[metal], "fill") for metal in styles] + [("STRAPS", 0x6a6a6a, "fill")]
if partitions:
    legend += [("LOGIC CELLS", 0xb0b0b0, "fill"), ("PARTITIONS", 0xf0f0f0, "frame")]
if macros:
    legend.append(("MACROS", 0xd8d8d8, "frame"))
x = die.left + 8 * pitch
y = die.bottom - 18 * pitch
title = font.text(top.name, dbu, 12 * pitch * dbu).moved(x, y)
labels += title
x += title.bbox().width() + 30 * pitch
for text, color, kind in legend:
    swatch = pya.Box(x, y, x + 12 * pitch, y + 12 * pitch)
    paint(coverage(pya.Region(swatch) if kind == "fill" else frame(swatch, pitch)), color)
    glyphs = font.text(text, dbu, 12 * pitch * dbu).moved(x + 17 * pitch, y)
    labels += glyphs
    x = glyphs.bbox().right + 30 * pitch
paint(coverage(labels), 0xffffff)

# Eight levels a channel keep the file to a few hundred kB, since the wires defeat PNG's
# compression at full depth.
buffer = pya.PixelBuffer(columns, rows)
pixels = (numpy.round(image * 7) * 255 / 7).round().astype(numpy.uint32)
argb = (0xff000000 | pixels[..., 0] << 16 | pixels[..., 1] << 8 | pixels[..., 2]).tolist()
for row, values in enumerate(argb):
    for column, value in enumerate(values):
        buffer.set_pixel(column, row, value)
buffer.write_png(png)
print(f"routed picture {png}: {columns} x {rows}, {os.path.getsize(png) // 1000} kB")
