import glob
import os
import re

import numpy
import pya

# klayout -zz -r eco/metal/fix_picture.py -rd base=GDS -rd fixed=GDS -rd def=DEF -rd png=PNG


# Errors are raised rather than passed to sys.exit, which klayout's batch mode ends with status 0.
def fail(message):
    raise RuntimeError(f"fix_picture: {message}")


# "def" is a Python keyword, so that setting is read from the globals
settings = globals()
for name in ("base", "fixed", "def", "png"):
    if name not in settings:
        fail("usage: klayout -zz -r fix_picture.py -rd base=GDS -rd fixed=GDS -rd def=DEF -rd png=PNG")
for name in ("base", "fixed", "def"):
    if not os.path.isfile(settings[name]):
        fail(f"no {name} file at {settings[name]}")
def_path = settings["def"]

# masters of the kit's standard cells
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
masters = {}
for path in sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef")):
    master = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}})
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(words[1:-1])
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            master["pins"][pin] = {"direction": None, "use": None}
        elif words[0] == "DIRECTION" and pin is not None:
            master["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            master["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] in masters:
                master = None
if not masters:
    fail(f"no standard cell LEF in {platform}/lef")

# spares and the nets on their pins, from the fixed DEF
placement = re.compile(r"-\s+(spare_\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
spares = {}
pin_nets = {}
units = 1000
die = None
section = None
collecting = False
with open(def_path) as text:
    for line in text:
        stripped = line.lstrip()
        if section == "NETS":
            if stripped.startswith("- "):
                words = stripped.split()
                net = words[1]
                words = words[2:]
                collecting = True
            elif collecting and stripped.startswith("("):
                words = stripped.split()
            elif stripped.startswith("END NETS"):
                break
            else:
                collecting = False
                continue
            for index in range(len(words)):
                if words[index] in ("+", ";"):
                    collecting = False
                    break
                if words[index] == "(" and words[index + 1] in spares:
                    pin_nets[(words[index + 1], words[index + 2])] = net
            continue
        if section == "COMPONENTS":
            if stripped.startswith("- spare_"):
                found = placement.match(stripped)
                if found is None:
                    fail(f"cannot read the placement of {stripped.split()[1]} in {def_path}")
                spares[found[1]] = (found[2], int(found[3]), int(found[4]), found[5])
            elif stripped.startswith("END COMPONENTS"):
                section = None
            continue
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            die = pya.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif stripped.startswith("COMPONENTS "):
            section = "COMPONENTS"
        elif stripped.startswith("NETS "):
            section = "NETS"
if not spares:
    fail(f"no spare_* cells in {def_path}")
if die is None:
    fail(f"no DIEAREA in {def_path}")


def master_of(instance):
    name = spares[instance][0]
    if name not in masters or masters[name]["size"] is None:
        fail(f"no LEF with the size of {name}, the master of {instance}")
    return masters[name]


# Outputs on a net do not mark a spare as used, because spare flops sit on the scan chain and
# the tie cell drives its cluster's tie net. A used spare also has a data input off the tie net.
tie_nets = set()
for instance in spares:
    master = master_of(instance)
    if master["class"].startswith("CORE TIE"):
        tie_nets.update(pin_nets.get((instance, pin)) for pin in master["pins"] if (instance, pin) in pin_nets)
used = []
for instance in sorted(spares):
    pins = master_of(instance)["pins"]
    outputs = [pin for pin, kind in pins.items() if kind["direction"] == "OUTPUT" and (instance, pin) in pin_nets]
    data = [pin for pin, kind in pins.items()
            if kind["direction"] == "INPUT" and kind["use"] == "SIGNAL" and pin not in ("SE", "SI")]
    if outputs and any(pin_nets.get((instance, pin)) not in tie_nets | {None} for pin in data):
        used.append(instance)
if not used:
    fail(f"no spare cell of {def_path} drives a net from inputs off its tie net")
clusters = sorted({instance.rsplit("_", 1)[0] for instance in used})
unused = [instance for instance in sorted(spares) if instance not in used and instance.rsplit("_", 1)[0] in clusters]


def cell_box(instance):
    width, height = master_of(instance)["size"]
    _, x, y, orientation = spares[instance]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x / units, y / units, x / units + width, y / units + height)


# layouts and layers
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
# the options are held in a variable, because the layer map dies with a temporary one
options = technology.load_layout_options
layer_map = options.lefdef_config.layer_map
layouts = {}
for name in ("base", "fixed"):
    layouts[name] = pya.Layout()
    layouts[name].read(settings[name])
if layouts["base"].top_cell().name != layouts["fixed"].top_cell().name:
    fail(f"{settings['fixed']} has top cell {layouts['fixed'].top_cell().name}, "
         f"where {settings['base']} has {layouts['base'].top_cell().name}")
dbu = layouts["fixed"].dbu


def layer_pair(name):
    if not layer_map.is_mapped(pya.LayerInfo(name)):
        return None
    info = layer_map.mapping(layer_map.logical(pya.LayerInfo(name)))
    indexes = [layouts[side].find_layer(info.layer, info.datatype) for side in ("base", "fixed")]
    return None if indexes[1] is None else indexes


metals = [name for name in (f"M{level}" for level in range(1, 10)) if layer_pair(name)]
vias = [name for name in (f"V{level}" for level in range(1, 9)) if layer_pair(name)]
if not metals:
    fail(f"no metal layer of the kit in {settings['fixed']}")

# The search for added shapes covers 60 um around the used spares, the largest window drawn.
spare_box = pya.DBox()
for instance in used:
    spare_box += cell_box(instance)
center = spare_box.center()
search = (pya.DBox(center.x - 30, center.y - 30, center.x + 30, center.y + 30) & die).to_itype(dbu)


def shapes(side, name):
    index = layer_pair(name)[0 if side == "base" else 1]
    if index is None:
        return pya.Region()
    top = layouts[side].top_cell()
    return pya.Region(top.begin_shapes_rec_overlapping(index, search)) & pya.Region(search)


fixed_shapes = {}
added = {}
for name in metals + vias:
    fixed_shapes[name] = shapes("fixed", name)
    added[name] = fixed_shapes[name] - shapes("base", name)
    print(f"{name}: {added[name].count()} added shapes")
added_box = pya.Box()
for region in added.values():
    added_box += region.bbox()
if added_box.empty():
    fail(f"{settings['fixed']} adds no metal or via shape to {settings['base']} near {', '.join(clusters)}")
if not search.enlarged(-1, -1).contains(added_box.p1) or not search.enlarged(-1, -1).contains(added_box.p2):
    print("fix_picture: the fix's wiring reaches past the 60 um search window, so it is cut at the edge")

# window: the used spares and the added wiring with a margin, at least 30 um across
fix_box = added_box + spare_box.to_itype(dbu)
margin = round(2 / dbu)
smallest = round(30 / dbu)
window = fix_box.enlarged(margin, margin)
window = window.enlarged(max(0, smallest - window.width()) // 2, max(0, smallest - window.height()) // 2)
window &= search

# the cluster's row, enlarged in a strip under the window
row_box = pya.Box()
for instance in used + unused:
    row_box += cell_box(instance).to_itype(dbu)
row_box = row_box.enlarged(round(0.5 / dbu), round(0.6 / dbu)) & window

columns = 1100
added_metal = pya.Region()
for name in metals:
    added_metal += added[name]
added_vias = pya.Region()
for name in vias:
    added_vias += added[name]
colors = {"background": 0xc8c8d8, "metal": 0xffe000, "via": 0xffffff, "used": 0x00e5ff, "unused": 0xff4fd8}


def paint(image, alpha, color):
    rgb = numpy.array([(color >> 16) & 255, (color >> 8) & 255, color & 255]) / 255
    alpha = numpy.clip(alpha, 0, 1)[..., None]
    image[:] = image * (1 - alpha) + rgb * alpha


def frame(box, width):
    return pya.Region(box) - pya.Region(box.enlarged(-width, -width))


def panel(box, bar_length, outlined=None):
    pitch = -(-box.width() // columns)
    rows = -(-box.height() // pitch)
    origin = pya.Point(box.left, box.top - rows * pitch)
    clip = pya.Region(pya.Box(origin, origin + pya.Vector(columns * pitch, rows * pitch)))
    image = numpy.zeros((rows, columns, 3))

    def coverage(region):
        step = pya.Vector(pitch, pitch)
        area = numpy.array((region & clip).merged().rasterize(origin, step, step, columns, rows))
        return numpy.flipud(area.reshape(rows, columns)) / pitch**2

    # The fixed layout is drawn in one dim grey, because colour per layer hides the fix and
    # makes the file too large to commit.
    density = sum(coverage(fixed_shapes[name]) for name in metals)
    paint(image, numpy.clip(0.12 * density, 0, 0.22), colors["background"])

    outlines = {}
    for kind, instances in (("used", used), ("unused", unused)):
        fills = pya.Region()
        outlines[kind] = pya.Region()
        for instance in instances:
            cell = cell_box(instance).to_itype(dbu)
            fills += pya.Region(cell)
            outlines[kind] += frame(cell, 2 * pitch)
        paint(image, 0.3 * coverage(fills), colors[kind])

    # Added wires and vias are narrower than a pixel, so they are widened by half a pixel.
    paint(image, coverage(added_metal.sized(pitch // 2)), colors["metal"])
    paint(image, coverage(added_vias.sized(pitch // 2)), colors["via"])
    for kind, region in outlines.items():
        paint(image, coverage(region), colors[kind])
    if outlined is not None:
        paint(image, coverage(frame(outlined.enlarged(3 * pitch, 3 * pitch), pitch)), 0xffffff)

    # scale bar in the lower right corner, on a dark patch
    bar = round(bar_length / dbu)
    label = font.text(f"{bar_length:g} UM", dbu, 14 * pitch * dbu)
    right = origin.x + (columns - 12) * pitch
    bottom = origin.y + 10 * pitch
    label.move(right - label.bbox().width(), bottom)
    bar_box = pya.Box(right - label.bbox().width() - 10 * pitch - bar, bottom + 5 * pitch,
                      right - label.bbox().width() - 10 * pitch, bottom + 9 * pitch)
    patch = (pya.Box(bar_box) + label.bbox()).enlarged(6 * pitch, 6 * pitch)
    paint(image, 0.8 * coverage(pya.Region(patch)), 0x000000)
    paint(image, coverage(label + pya.Region(bar_box)), 0xffffff)
    return image, pitch


font = pya.TextGenerator.default_generator()
window_image, window_pitch = panel(window, 5, row_box)
row_image, row_pitch = panel(row_box, 1)

# legend band, drawn in pixels
band_rows = 100
band = numpy.zeros((band_rows, columns, 3))


def band_coverage(region):
    area = numpy.array(region.merged().rasterize(pya.Point(0, 0), pya.Vector(1, 1), pya.Vector(1, 1), columns, band_rows))
    return numpy.flipud(area.reshape(band_rows, columns))


top_name = layouts["fixed"].top_cell().name
title = (f"{top_name} metal fix on {', '.join(clusters)}, window {window.width() * dbu:.0f} x {window.height() * dbu:.0f} um, "
         f"spare row below at {window_pitch / row_pitch:.0f}x")
labels = font.text(title, 1, 14).moved(12, 72)
order = sorted(used, key=lambda instance: spares[instance][1])
names = " ".join(instance[len(instance.rsplit("_", 1)[0]) + 1:] for instance in order)
labels += font.text(f"used spares from left to right: {names}", 1, 14).moved(12, 44)
legend = [(f"FIXED LAYOUT {metals[0]}-{metals[-1]}", colors["background"], 0.5, "fill"),
          ("ADDED METAL", colors["metal"], 1, "fill"), ("ADDED VIAS", colors["via"], 1, "fill"),
          (f"USED SPARES ({len(used)})", colors["used"], 1, "frame"),
          (f"UNUSED SPARES ({len(unused)})", colors["unused"], 1, "frame")]
x = 12
for text, color, strength, kind in legend:
    swatch = pya.Box(x, 14, x + 14, 28)
    paint(band, strength * band_coverage(pya.Region(swatch) if kind == "fill" else frame(swatch, 2)), color)
    glyphs = font.text(text, 1, 14).moved(x + 20, 14)
    labels += glyphs
    x = glyphs.bbox().right + 36
paint(band, band_coverage(labels), 0xffffff)
if x > columns:
    fail("the legend is wider than the picture")

# panels stacked with grey rules between them
rule = numpy.full((4, columns, 3), 0.35)
image = numpy.concatenate([window_image, rule, row_image, rule, band])
rows = image.shape[0]

# Eight levels a channel keep the file small, as in the routed pictures.
buffer = pya.PixelBuffer(columns, rows)
pixels = (numpy.round(image * 7) * 255 / 7).round().astype(numpy.uint32)
argb = (0xff000000 | pixels[..., 0] << 16 | pixels[..., 1] << 8 | pixels[..., 2]).tolist()
for row, values in enumerate(argb):
    for column, value in enumerate(values):
        buffer.set_pixel(column, row, value)
buffer.write_png(settings["png"])
print(f"fix picture {settings['png']}: {columns} x {rows}, {os.path.getsize(settings['png']) // 1000} kB, "
      f"{len(used)} used spares: {' '.join(used)}")
