#!/usr/bin/env python3
import sys

from eco_layout import fail, is_macro, is_physical, read_components, read_masters

TAG = "ECO HOLD AREA"
LIMIT_PCT = 7.0
# Hold repair names the buffers it adds hold*, in A0's flow and in the ECO alike.
HOLD_PREFIX = "hold"

if len(sys.argv) < 4:
    fail(TAG, "usage: tests/check_eco_hold_area.py A0_DEF B0_DEF LEF..")
masters = read_masters(TAG, sys.argv[3:])


def hold_share(path):
    """(hold-buffer area, standard-cell area, hold buffer count) of a DEF, without macros, taps and fill."""
    hold_area = cell_area = 0.0
    count = 0
    for name, (master, _) in read_components(TAG, path).items():
        if is_physical(TAG, masters, master) or is_macro(masters, master):
            continue
        _, width, height = masters[master]
        cell_area += width * height
        if name.startswith(HOLD_PREFIX):
            hold_area += width * height
            count += 1
    if cell_area == 0:
        fail(TAG, f"{path} holds no standard cell")
    return hold_area, cell_area, count


shares = {}
for label, path in (("A0", sys.argv[1]), ("B0", sys.argv[2])):
    hold_area, cell_area, count = hold_share(path)
    shares[label] = 100.0 * hold_area / cell_area
    print(f"{label}: hold buffers {count}, {hold_area:.1f} um2 of {cell_area:.1f} um2 cell area, {shares[label]:.2f}%")

print(f"B0 hold-buffer share {shares['B0']:.2f}% (limit under {LIMIT_PCT:g}%)")
if shares["B0"] >= LIMIT_PCT:
    fail(TAG, f"B0 hold buffers take {shares['B0']:.2f}% of the cell area")
print(f"{TAG} PASS")
