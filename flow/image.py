# Arbon-EKD layout picture

import os
import re
import pya

build = os.environ.get("BUILD_DIR", "build/arbon_ekd")
database = os.environ.get("IMAGE_DB", os.path.join(build, "4_place.odb"))
stem = os.path.splitext(database)[0]
dump = os.environ.get("IMAGE_DUMP", stem + "_image.txt")
picture = os.environ.get("IMAGE_PNG", stem + ".png")
wiring = os.environ.get("IMAGE_WIRING", "1") == "1"
width = 900

# Legend entries, matched in order against each cell's top-level instance
units = [
    ("g_lane[0].u_expander", r"g_lane\[0\]\.u_expander", "#3b6fb6"),
    ("g_lane[1].u_expander", r"g_lane\[1\]\.u_expander", "#5fb3d9"),
    ("g_lane[*].u_sampler", r"g_lane\[\d+\]\.u_sampler", "#4f9e3a"),
    ("u_table", r"u_table", "#f2d21b"),
    ("u_cmd", r"u_cmd", "#e0620d"),
    ("u_fetch", r"u_fetch", "#d62728"),
    ("u_writer", r"u_writer", "#9a5cc6"),
    ("u_reader", r"u_reader", "#e377c2"),
    ("u_out", r"u_out", "#8c564b"),
    ("other", r".*", "#a0a0a0"),
]

# Read the dump
outlines = {}
cells = {name: [] for name, _, _ in units}
macros = []
pins = []
wires = []
with open(dump) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind == "dbu":
            dbu = 1.0 / int(fields[1])
        elif kind == "database":
            title = fields[1]
        elif kind in ("die", "core"):
            outlines[kind] = pya.Box(*map(int, fields[1:5]))
        elif kind == "macro":
            macros.append((fields[1], pya.Box(*map(int, fields[2:6]))))
        elif kind == "cell":
            unit = next(name for name, pattern, _ in units if re.fullmatch(pattern, fields[1]))
            cells[unit].append(pya.Box(*map(int, fields[2:6])))
        elif kind == "pin":
            pins.append((fields[1], pya.Box(*map(int, fields[2:6]))))
        elif kind == "wire" and wiring:
            wires.append(pya.Box(*map(int, fields[2:6])))
print("image: %d cells, %d macros, %d pins, %d wire segments from %s"
      % (sum(map(len, cells.values())), len(macros), len(pins), len(wires), dump))

die = outlines["die"]
layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("picture")
micron = int(round(1.0 / dbu))
styles = []


def layer(fill, frame, line=1):
    number = len(styles) + 1
    styles.append((number, fill, frame, line))
    return top.shapes(layout.layer(number, 0))


def outline(shapes, box, line):
    corners = [box.p1, pya.Point(box.left, box.top), box.p2, pya.Point(box.right, box.bottom), box.p1]
    shapes.insert(pya.Path(corners, line))


def label(shapes, text, x, y, halign=pya.Text.HAlignLeft):
    item = pya.Text(text, x, y)
    item.halign = halign
    item.valign = pya.Text.VAlignCenter
    shapes.insert(item)


# Draw the wiring first, faint and under everything
wire_shapes = layer("#e2e2e2", "#e2e2e2")
for box in wires:
    wire_shapes.insert(box)

# Draw cells on one layer per unit
unit_shapes = {}
for name, _, colour in units:
    unit_shapes[name] = layer(colour, colour)
    for box in cells[name]:
        unit_shapes[name].insert(box)

# Outline the die and the core
outline(layer("#000000", "#000000"), die, int(0.4 * micron))
outline(layer("#808080", "#808080"), outlines["core"], int(0.2 * micron))

# Outline the SRAMs and label them by index and group
sram_shapes = layer("#f2f2f2", "#000000")
# A zero frame width hides the origin dot that is drawn next to every text
texts = layer("#000000", "#000000", line=0)
for name, box in macros:
    index = int(re.search(r"\[(\d+)\]", name).group(1))
    sram_shapes.insert(box)
    centre = box.center()
    label(texts, str(index), centre.x, centre.y + 3 * micron, pya.Text.HAlignCenter)
    label(texts, "b" if index < 4 else "mask", centre.x, centre.y - 3 * micron, pya.Text.HAlignCenter)

# Mark the pins just outside the die edges
pin_shapes = layer("#000000", "#000000")
mark = 2 * micron
half = int(0.25 * micron)
for name, box in pins:
    centre = box.center()
    if box.left <= die.left:
        pin_shapes.insert(pya.Box(die.left - mark, centre.y - half, die.left, centre.y + half))
    elif box.right >= die.right:
        pin_shapes.insert(pya.Box(die.right, centre.y - half, die.right + mark, centre.y + half))
    elif box.bottom <= die.bottom:
        pin_shapes.insert(pya.Box(centre.x - half, die.bottom - mark, centre.x + half, die.bottom))
    else:
        pin_shapes.insert(pya.Box(centre.x - half, die.top, centre.x + half, die.top + mark))

# Put the title above the die and the legend below it
label(texts, "arbon_ekd %s, die %.1f x %.1f um, cells coloured by unit" % (title, die.width() * dbu, die.height() * dbu),
      die.left, die.top + 6 * micron)
columns = 3
rows = (len(units) + columns - 1) // columns
swatch = 3 * micron
for position, (name, _, _) in enumerate(units):
    x = die.left + (position % columns) * (die.width() // columns)
    y = die.bottom - (7 + 6 * (position // columns)) * micron
    unit_shapes[name].insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    label(texts, name, x + swatch + micron, y)

# Render the whole picture with a margin, white background and solid fills
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "1")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = pya.DBox(die.left * dbu - 4, die.bottom * dbu - 6 * rows - 6, die.right * dbu + 4, die.top * dbu + 10)
height = int(round(width * area.height() / area.width()))
view.save_image_with_options(picture, width, height, 0, 1, 0, area, False)
print("image: wrote %s, %d x %d, %d bytes" % (picture, width, height, os.path.getsize(picture)))
