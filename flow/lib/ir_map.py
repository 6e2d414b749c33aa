import csv
import os
import re

import klayout.db as db
import klayout.lay as lay

net = os.environ["IR_NET"]
supply = float(os.environ.get("IR_SUPPLY", "0.70"))
# A resistive grid drops in proportion to its current, so a map at another
# power scales the drop that was solved.
scale = float(os.environ.get("IR_SCALE", "1.0"))
share = float(os.environ.get("IR_SHARE", "0"))
pixel = float(os.environ.get("IR_PIXEL", "1.0"))
blocks = re.compile(r"(^u_tile\d+$)|(\.u_macro$)")

# drop in percent of the supply at each node
points = []
markers = []
with open(os.environ["IR_VOLTAGES"]) as table:
    for row in csv.DictReader(table):
        volts = float(row["Voltage"])
        drop = (supply - volts if net != "VSS" else volts) * scale / supply * 100
        x, y = float(row["X location"]), float(row["Y location"])
        if blocks.search(row["Instance"].replace("\\", "")):
            markers.append((x, y, drop))
        else:
            points.append((x, y, drop))
# klayout's interpreter leaves exit codes alone, but ends with 1 on an error
if not points:
    raise RuntimeError(f"ir_map: no node voltages in {os.environ['IR_VOLTAGES']}")
worst = max(drop for _, _, drop in points + markers)
top = max(worst, share)
width = max(x for x, _, _ in points + markers) + pixel
height = max(y for _, y, _ in points + markers) + pixel

# blue through green and yellow to red, in 24 steps
steps = 24


def colour(step):
    fraction = step / (steps - 1)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(first, second))
            return (red << 16) | (green << 8) | blue
    return 0xd21e1e


def step_of(drop):
    return min(steps - 1, int(drop / top * (steps - 1) + 0.5)) if top > 0 else 0


layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ir_map")
layers = [layout.layer(index + 1, 0) for index in range(steps)]
text_layer = layout.layer(100, 0)
frame_layer = layout.layer(101, 0)

# each pixel takes the largest drop of its nodes
worst_in = {}
for x, y, drop in points:
    key = (int(x / pixel), int(y / pixel))
    worst_in[key] = max(worst_in.get(key, 0.0), drop)
# a pixel between rails takes the largest drop of the nodes around it
filled = dict(worst_in)
for (column, row), drop in worst_in.items():
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            near = (column + i, row + j)
            if near not in worst_in:
                filled[near] = max(filled.get(near, 0.0), drop)
for (column, row), drop in filled.items():
    box = db.DBox(column * pixel, row * pixel, (column + 1) * pixel, (row + 1) * pixel)
    cell.shapes(layers[step_of(drop)]).insert(box)
marker = max(width, height) / 80
for x, y, drop in markers:
    box = db.DBox(x - marker, y - marker, x + marker, y + marker)
    cell.shapes(layers[step_of(drop)]).insert(box)
    cell.shapes(frame_layer).insert(box)

# scale bar under the map, with the share and the worst drop
bar_y = -0.16 * height
bar_height = 0.05 * height
for step in range(steps):
    left = width * step / steps
    cell.shapes(layers[step]).insert(db.DBox(left, bar_y, left + width / steps, bar_y + bar_height))
text_size = 0.045 * height
labels = [(0.0, "0%", -1.3), (worst, f"worst {worst:.2f}%", 1.3)]
if share > 0:
    labels.append((share, f"share {share:g}%", -1.3))
for value, label, above in labels:
    place = db.DVector(min(value / top, 0.85) * width, bar_y + (bar_height if above > 0 else 0) + above * text_size)
    text = db.DText(label, db.DTrans(place))
    text.size = text_size
    cell.shapes(text_layer).insert(text)
title = db.DText(os.environ["IR_TITLE"], db.DTrans(db.DVector(0, height + 0.4 * text_size)))
title.size = text_size
cell.shapes(text_layer).insert(title)
print(f"ir_map: {net} worst drop {worst:.2f}% of {supply:.2f} V with the solved drop scaled by {scale:g}, "
      f"{len(points)} nodes and {len(markers)} blocks, {os.environ['IR_PNG']}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
index = view.show_layout(layout, False)
view.select_cell(cell.cell_index(), index)
view.clear_layers()
for step in range(steps):
    node = lay.LayerPropertiesNode()
    node.source = f"{step + 1}/0@1"
    node.fill_color = colour(step)
    node.frame_color = colour(step)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for source, frame in (("101/0@1", 0x000000), ("100/0@1", 0x000000)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = frame
    node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
picture_width = int(os.environ.get("IR_WIDTH", "900"))
view.save_image(os.environ["IR_PNG"], picture_width, int(picture_width * (1.4 * height) / width))
