# Citrine-SRP layout picture

import collections
import os
import sys

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ.get("BUILD_DIR", "build/citrine_srp")
source = os.path.join(build_dir, "reports", "placed_cells.txt")
target = os.path.join(build_dir, "reports", "placed.png")
palette = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45,
           0x9a6324, 0x469990, 0x800000, 0x000075, 0xaaaa00, 0xdcbeff]
shown_units = len(palette)

# Read the die, macros and cells
die = None
macros = []
cells = collections.defaultdict(list)
with open(source) as handle:
    for line in handle:
        kind, name, *box = line.split()
        if kind == "die":
            die = [float(value) for value in [name] + box]
        elif kind == "macro":
            macros.append((name, [float(value) for value in box]))
        else:
            cells[name].append([float(value) for value in box])
print(f"picture: {len(macros)} macros, {sum(len(boxes) for boxes in cells.values())} cells")

# Color the largest units, the rest and unnamed cells in grey
named = sorted((unit for unit in cells if unit != "-"), key=lambda unit: -len(cells[unit]))
colors = {unit: palette[index] for index, unit in enumerate(named[:shown_units])}

# Build a layout with one layer per unit
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("placed")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def box(values):
    x0, y0, x1, y1 = values
    return db.DBox(x0, y0, x1, y1)


top.shapes(layer_for("die")).insert(box(die))
for unit, boxes in cells.items():
    layer = layer_for(unit if unit in colors else "other")
    shapes = top.shapes(layer)
    for values in boxes:
        shapes.insert(box(values))
text_height = (die[2] - die[0]) / 45
for name, values in macros:
    top.shapes(layer_for("macro")).insert(box(values))
    text = db.DText(name.removeprefix("u_"), (values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
    text.size = text_height
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layer_for("label")).insert(text)

# Add a legend east of the die
legend_x = die[2] + 40
legend_y = die[3] - 40
step = text_height * 1.6
for index, unit in enumerate(named[:shown_units] + ["other"]):
    y = legend_y - index * step
    layer = layer_for(unit if unit in colors else "other")
    top.shapes(layer).insert(db.DBox(legend_x, y - text_height / 2, legend_x + text_height, y + text_height / 2))
    text = db.DText(unit.removeprefix("u_"), legend_x + text_height * 1.5, y)
    text.size = text_height * 0.8
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layer_for("label")).insert(text)

# Render each layer in its color
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(text_height))
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"
styles = {"die": (0x000000, False, 2), "macro": (0x303030, True, 2), "label": (0x000000, False, 1),
          "other": (0xb0b0b0, True, 0)}
for key, layer in layers.items():
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    color, filled, width = styles.get(key, (colors.get(key, 0xb0b0b0), True, 0))
    node.fill_color = 0xd8d8d8 if key == "macro" else color
    node.frame_color = color
    node.dither_pattern = 0 if filled else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 20, die[1] - 20, legend_x + text_height * 17, die[3] + 20))

# Save the picture
view.save_image(target, 900, 900)
print(f"picture: {target}")
sys.exit(0)
