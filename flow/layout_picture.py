import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay
import odb
from openroad import Design, Tech

source, picture = sys.argv[1:3]

# PICTURE SIZES IN PIXELS
picture_width = 800
# KLayout's bitmap font of size 2 keeps the port names' case and is 11 pixels a character
font_size = 2
char_width = 11
label_height = 14
name_height = 20
tick_length = 7
tick_least = 2
gap = 4
bin_pixels = 6

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
if block is None:
    sys.exit(f"PICTURE error: no block in {source}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# SRAM MACROS
# Each macro is named after its wrapper (u_proj.u_prj.u_macro is PRJ)
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        path = inst.getName().split(".")
        wrapper = path[-2] if len(path) > 1 else path[-1]
        macros.append((wrapper.removeprefix("u_").upper(), inst.getBBox()))
if not macros:
    sys.exit(f"PICTURE error: no macros in {source}")

# PINS BY SIDE AND GROUP
port_groups = [("chain_in", "chain_in_*"), ("bcast_in", "bcast_in_*"), ("chain_out", "chain_out_*"),
               ("bcast_out", "bcast_out_*"), ("cov", "cov_*"), ("ant", "ant_*"), ("rec", "rec_*"),
               ("ring", "ring_*"), ("reset", "rst_n"), ("scan", "scan_*")]


def group_of(port):
    for group, pattern in port_groups:
        if fnmatch.fnmatchcase(port, pattern):
            return group
    return re.sub(r"\[\d+\]$", "", port)


def side_of(box):
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"W": x - die.xMin(), "E": die.xMax() - x, "S": y - die.yMin(), "N": die.yMax() - y}
    return min(distances, key=distances.get)


pins = {side: [] for side in "WESN"}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        sys.exit(f"PICTURE error: port {term.getName()} has no pin shape")
    for box in boxes:
        side = side_of(box)
        span = (box.yMin(), box.yMax()) if side in "WE" else (box.xMin(), box.xMax())
        pins[side].append((span, group_of(term.getName())))

# A run of neighbouring pins of one group shares a label
clusters = {}
for side, found in pins.items():
    runs = []
    for (low, high), group in sorted(found):
        if runs and runs[-1][0] == [group]:
            runs[-1][2] = high
        else:
            runs.append([[group], low, high])
    clusters[side] = runs


def label_of(names):
    return ", ".join(names)


# SCALE
# The side margins hold the longest west and east labels, and the die takes the width that is left
def margin(side):
    longest = max((len(label_of(names)) for names, low, high in clusters[side]), default=0)
    return tick_length + 2 * gap + longest * char_width


left = margin("W")
right = margin("E")
scale = (picture_width - left - right) / die.dx()
top = tick_length + 3 * gap + label_height
row_pitch = label_height + 2 * gap
legend_top = tick_length + gap + label_height + row_pitch
legend_rows = 2
bottom = legend_top + legend_rows * row_pitch
picture_height = round(die.dy() * scale + top + bottom)


def units(pixels):
    return round(pixels / scale)


# Labels that would overlap are merged into one that names every group in it
for side, runs in clusters.items():
    merged = True
    while merged:
        merged = False
        for index in range(len(runs) - 1):
            first, second = runs[index], runs[index + 1]
            distance = (second[1] + second[2]) / 2 - (first[1] + first[2]) / 2
            if side in "WE":
                reach = units(label_height + gap)
            else:
                reach = units((len(label_of(first[0])) + len(label_of(second[0]))) * char_width / 2 + 2 * gap)
            if distance < reach:
                runs[index:index + 2] = [[first[0] + second[0], first[1], second[2]]]
                merged = True
                break

# LAYOUT
# Layers are drawn in this order, each over the ones before it
layout = db.Layout()
layout.dbu = 1 / dbu
cell = layout.create_cell(block.getName())
layer_names = ["rows", "routing", "density1", "density2", "density3", "macro", "die", "W", "E", "S", "N", "text"]
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(layer_names)}


def shapes(name):
    return cell.shapes(layers[name])


def add_label(name, text, x, y, align):
    label = db.Text(text, db.Trans(round(x), round(y)))
    label.halign = {"left": 0, "center": 1, "right": 2}[align]
    label.valign = 1
    shapes(name).insert(label)


# STANDARD CELLS
# Cell area over row area in square bins, in three shades; fillers, decaps and taps are left out
bin_size = units(bin_pixels)
row_area = {}
for row in block.getRows():
    box = row.getBBox()
    shapes("rows").insert(db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    line = (box.yMin() + box.yMax()) // 2 // bin_size
    for column in range(box.xMin() // bin_size, (box.xMax() - 1) // bin_size + 1):
        covered = min(box.xMax(), (column + 1) * bin_size) - max(box.xMin(), column * bin_size)
        row_area[line, column] = row_area.get((line, column), 0) + covered * box.dy()

cell_area = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    box = inst.getBBox()
    key = ((box.yMin() + box.yMax()) // 2 // bin_size, (box.xMin() + box.xMax()) // 2 // bin_size)
    cell_area[key] = cell_area.get(key, 0) + box.getDX() * box.getDY()

density_steps = [0.25, 0.50, 0.75]
for (line, column), area in cell_area.items():
    share = area / max(row_area.get((line, column), 0), 1)
    level = sum(share >= step for step in density_steps)
    if level:
        shapes(f"density{level}").insert(db.Box(column * bin_size, line * bin_size,
                                               (column + 1) * bin_size, (line + 1) * bin_size))

# UPPER ROUTING
wire_path = odb.dbWirePath()
segment = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(wire_path):
        while walker.getNextShape(segment):
            if segment.shape.isVia() or segment.layer.getName() not in ("M5", "M6", "M7"):
                continue
            box = segment.shape.getBox()
            shapes("routing").insert(db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# MACROS AND DIE
# The macro names are polygons, so they can be larger than the bitmap font. They take one size that fits every macro.
font = db.TextGenerator.default_generator()
glyphs = {name: font.text(name, layout.dbu, 1.0) for name, box in macros}
magnification = min(min(units(name_height) / glyphs[name].bbox().height(),
                        0.8 * box.getDX() / glyphs[name].bbox().width()) for name, box in macros)
for name, box in macros:
    shapes("macro").insert(db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    text = glyphs[name].transformed(db.ICplxTrans(magnification))
    center = text.bbox().center()
    shapes("text").insert(text.moved((box.xMin() + box.xMax()) // 2 - center.x,
                                     (box.yMin() + box.yMax()) // 2 - center.y))
shapes("die").insert(db.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# PINS
tick = units(tick_length)
least = units(tick_least)
for side, found in pins.items():
    for (low, high), _ in found:
        if high - low < least:
            low, high = (low + high - least) // 2, (low + high + least) // 2
        if side == "W":
            box = db.Box(die.xMin() - tick, low, die.xMin(), high)
        elif side == "E":
            box = db.Box(die.xMax(), low, die.xMax() + tick, high)
        elif side == "S":
            box = db.Box(low, die.yMin() - tick, high, die.yMin())
        else:
            box = db.Box(low, die.yMax(), high, die.yMax() + tick)
        shapes(side).insert(box)

offset = units(tick_length + gap)
half = units(label_height / 2)
for side, runs in clusters.items():
    for names_in_run, low, high in runs:
        middle = (low + high) / 2
        text = label_of(names_in_run)
        if side == "W":
            add_label(side, text, die.xMin() - offset, middle, "right")
        elif side == "E":
            add_label(side, text, die.xMax() + offset, middle, "left")
        elif side == "S":
            add_label(side, text, middle, die.yMin() - offset - half, "center")
        else:
            add_label(side, text, middle, die.yMax() + offset + half, "center")

# LEGEND
swatch = units(label_height)
start = die.xMin() - units(left) + units(2 * gap)
x = start
y = die.yMin() - units(legend_top + row_pitch / 2)
steps = ", ".join(f"{step:.0%}" for step in density_steps)
for entry in (["density1", "density2", "density3"], f"cell area over {steps} of row area", ["macro"], "SRAM",
              ["routing"], "M5-M7 wires"):
    if isinstance(entry, list):
        for layer in entry:
            shapes(layer).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
            x += swatch + units(2)
        x += units(gap)
    else:
        add_label("text", entry, x, y, "left")
        x += units((len(entry) + 2) * char_width)
summary = f"{block.getName()}, die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um"
add_label("text", summary, start, y - units(row_pitch), "left")

# DRAWING
styles = {
    "rows": ("#f0f0f0", "#f0f0f0", 0),
    "density1": ("#d6e6f2", "#d6e6f2", 0),
    "density2": ("#accde6", "#accde6", 0),
    "density3": ("#82b1d6", "#82b1d6", 0),
    "routing": ("#c8c8c8", "#c8c8c8", 0),
    "macro": ("#fdf6e3", "#6d4c41", 2),
    "die": (None, "#000000", 2),
    "W": ("#1f5fbf", "#1f5fbf", 0),
    "E": ("#b03a2e", "#b03a2e", 0),
    "S": ("#1e8449", "#1e8449", 0),
    "N": ("#7d3c98", "#7d3c98", 0),
    "text": ("#202020", "#202020", 0),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", str(font_size))
view.set_config("drawing-workers", "1")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name in layer_names:
    fill, frame, width = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source_cellview = index
    properties.source_layer_index = layers[name]
    properties.frame_color = int(frame[1:], 16)
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

target = db.Box(die.xMin() - units(left), die.yMin() - units(bottom),
                die.xMax() + units(right), die.yMax() + units(top)).transformed(db.CplxTrans(layout.dbu))
view.save_image_with_options(picture, picture_width, picture_height, 0, 2, 0, target, False)
print(f"PICTURE {picture} {picture_width}x{picture_height} from {source}: {len(macros)} macros, "
      f"{sum(len(found) for found in pins.values())} pins")
