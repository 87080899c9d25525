#!/usr/bin/env python3
# Usage: $PYTHON_EXE flow/congestion_map.py GUIDES DEF PNG
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

guide_file, def_file, image_file = sys.argv[1:4]
text = open(def_file).read()

# GRID AND TRACKS
step = int(re.search(r"GCELLGRID X 0 DO \d+ STEP (\d+)", text).group(1))
columns = int(re.search(r"GCELLGRID X 0 DO (\d+)", text).group(1))
rows = int(re.search(r"GCELLGRID Y 0 DO (\d+)", text).group(1))
pitch = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
adjustment = {"M2": 0.2, "M3": 0.2, "M4": 0.1, "M5": 0.05, "M6": 0.05, "M7": 0.05}
macro_size = {"fakeram_256x128": (16720, 84000), "fakeram7_64x256": (33250, 46800), "fakeregfile_128x64": (8360, 33600)}

# DEMAND
# A guide that spans more than one gcell is a wire, and adds one track to every gcell it covers. Guides of a
# single gcell are pin access and vias, and are left out.
demand = {layer: np.zeros((rows + 1, columns + 1)) for layer in pitch}
for line in open(guide_file):
    fields = line.split()
    if len(fields) != 5 or fields[4] not in pitch:
        continue
    x0, y0, x1, y1 = (int(value) for value in fields[:4])
    i0, i1 = min(x0 // step, columns - 1), min(max(x0, x1 - 1) // step, columns - 1)
    j0, j1 = min(y0 // step, rows - 1), min(max(y0, y1 - 1) // step, rows - 1)
    if i0 == i1 and j0 == j1:
        continue
    counts = demand[fields[4]]
    counts[j0, i0] += 1
    counts[j0, i1 + 1] -= 1
    counts[j1 + 1, i0] -= 1
    counts[j1 + 1, i1 + 1] += 1

# MACROS
# The memories obstruct M1 to M4, so those layers have no tracks over them.
blocked = np.zeros((rows, columns), bool)
macros = []
pattern = r"-\s+\S+\s+(fake\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)"
for match in re.finditer(pattern, text):
    width, height = macro_size[match.group(1)]
    x, y = int(match.group(2)), int(match.group(3))
    macros.append((x, y, x + width, y + height))
    blocked[y // step:(y + height) // step, x // step:(x + width) // step] = True

# USE OF THE WORST LAYER
use = np.zeros((rows, columns))
for layer, counts in demand.items():
    tracks = np.full((rows, columns), step / pitch[layer] * (1 - adjustment[layer]))
    if layer in ("M2", "M3", "M4"):
        tracks[blocked] = 0
    wires = np.cumsum(np.cumsum(counts, 0), 1)[:rows, :columns]
    use = np.maximum(use, np.divide(wires, tracks, out=np.zeros_like(wires), where=tracks > 0))
tile = 4
tiles = use[:rows // tile * tile, :columns // tile * tile]
tiles = tiles.reshape(rows // tile, tile, columns // tile, tile).mean(axis=(1, 3))

# PICTURE
bands = [0.25, 0.5, 0.75, 0.9, 1.0]
colors = [0x1a1a6e, 0x2166ac, 0x4dac26, 0xd9d925, 0xf4a027, 0xd7191c]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
band_layers = [layout.layer(100 + band, 0) for band in range(len(colors))]
for j, i in np.ndindex(tiles.shape):
    band = int(np.searchsorted(bands, tiles[j, i]))
    box = db.Box(i * tile * step, j * tile * step, (i + 1) * tile * step, (j + 1) * tile * step)
    top.shapes(band_layers[band]).insert(box)
outline_layer = layout.layer(200, 0)
for x0, y0, x1, y1 in macros:
    corners = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
    top.shapes(outline_layer).insert(db.Path(corners, 300))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for band, color in enumerate(colors + [0xffffff]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{100 + band if band < len(colors) else 200}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 700, 280)
over = {band: int((tiles > band).sum()) for band in bands}
print(f"CONGESTION tiles {tiles.size}, over each band {over}, worst tile {tiles.max():.2f}, worst gcell {use.max():.2f}")
