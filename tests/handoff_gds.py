import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("CHECK FAIL usage: tests/handoff_gds.py LAYOUT.gds FIGURES")
gds_path, figures_path = sys.argv[1], sys.argv[2]

figures = {}
with open(figures_path) as source:
    for line in source:
        words = line.split()
        if words:
            figures[words[0]] = words[1:]
for name in ("top", "die_um", "macro_masters"):
    if name not in figures:
        sys.exit(f"CHECK FAIL {figures_path} has no {name}")
top = figures["top"][0]
die_width, die_height = (float(value) for value in figures["die_um"])
macros = set(figures["macro_masters"])

misses = 0


def figure(name, value):
    print(f"FIGURE {name:<32} {value}")


def expect(condition, text):
    global misses
    print(f"{'ok   ' if condition else 'MISS '} {text}")
    misses += not condition


layout = db.Layout()
layout.read(gds_path)

# TOP CELL AND OUTLINE
tops = [cell.name for cell in layout.top_cells()]
figure("top_cells", " ".join(tops))
expect(tops == [top], f"one top cell, named {top}")
if top in tops:
    box = layout.cell(top).dbbox()
    figure("top_bbox_um", f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    figure("database_die_um", f"{die_width:.3f} x {die_height:.3f}")
    tolerance = layout.dbu
    expect(abs(box.left) <= tolerance and abs(box.bottom) <= tolerance
           and abs(box.right - die_width) <= tolerance and abs(box.top - die_height) <= tolerance,
           "layout extent equals the database's die")

# CELLS WITHOUT LAYOUT
# The kit has no layout for the memories, so only they may stand as empty cells.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
present = {cell.name for cell in layout.each_cell()}
figure("cells", layout.cells())
figure("empty_cells", " ".join(empty) or "none")
expect(set(empty) <= macros, "no empty cell other than the memory macros")
expect(macros <= present, "every memory macro of the database placed as a cell")

print(f"CHECK {f'FAIL, {misses} misses' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
