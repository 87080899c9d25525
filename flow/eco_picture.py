#!/usr/bin/env python3
# Usage: $PYTHON_EXE flow/eco_picture.py A0_DEF B0_DEF PNG LEF..
# Draws where the B0 ECO changed cells against A0: added cells red, resized or Vt-swapped cells yellow, moved cells
# blue, over the die outline and the memories. Each cell is drawn 3 um wide, so that single cells show at the size of
# the picture.
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from eco_layout import is_macro, is_physical, read_components, read_masters  # noqa: E402

TAG = "ECO PICTURE"
a0_def, b0_def, image_file = sys.argv[1:4]
masters = read_masters(TAG, sys.argv[4:])
before = read_components(TAG, a0_def)
after = read_components(TAG, b0_def)
old = {name: item for name, item in before.items() if not is_physical(TAG, masters, item[0])}
new = {name: item for name, item in after.items() if not is_physical(TAG, masters, item[0])}
added = new.keys() - old.keys()
kept = old.keys() & new.keys()
resized = {name for name in kept if old[name][0] != new[name][0]}
moved = {name for name in kept - resized if old[name][1] != new[name][1]}

with open(b0_def) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            break

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("eco")
outline = layout.layer(1, 0)
memory = layout.layer(2, 0)
kinds = {"added": (layout.layer(10, 0), added, 0xff3030), "resized": (layout.layer(11, 0), resized, 0xffd700),
         "moved": (layout.layer(12, 0), moved, 0x40a0ff)}
top.shapes(outline).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                                    db.Point(die.right, die.top), db.Point(die.left, die.top),
                                    db.Point(die.left, die.bottom)], dbu))
half = int(1.5 * dbu)
for name, (master, place) in new.items():
    if place == "unplaced":
        continue
    x, y = (int(value) for value in place.split()[:2])
    if is_macro(masters, master):
        width, height = masters[master][1] * dbu, masters[master][2] * dbu
        orient = place.split()[2]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        top.shapes(memory).insert(db.Box(x, y, x + int(width), y + int(height)))
        continue
    for layer, names, color in kinds.values():
        if name in names:
            top.shapes(layer).insert(db.Box(x - half, y - half, x + half, y + half))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for source, color, dither in [("1/0", 0xffffff, 1), ("2/0", 0x505050, 0)] + \
        [(f"{10 + index}/0", kind[2], 0) for index, kind in enumerate(kinds.values())]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1000, 400)
print(f"{TAG} added {len(added)} red, resized {len(resized)} yellow, moved {len(moved)} blue, into {image_file}")
