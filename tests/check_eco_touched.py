#!/usr/bin/env python3
import sys

from eco_layout import fail, is_macro, is_physical, read_components, read_masters

TAG = "ECO TOUCHED"
LIMIT_PCT = 3.0

if len(sys.argv) < 4:
    fail(TAG, "usage: tests/check_eco_touched.py A0_DEF B0_DEF LEF..")
masters = read_masters(TAG, sys.argv[3:])
before = read_components(TAG, sys.argv[1])
after = read_components(TAG, sys.argv[2])

# Taps, fillers and decaps have no function, and fill is laid anew, so only cells with a function count.
old = {name: item for name, item in before.items() if not is_physical(TAG, masters, item[0])}
new = {name: item for name, item in after.items() if not is_physical(TAG, masters, item[0])}
if not old:
    fail(TAG, f"{sys.argv[1]} holds no cell with a function")

added = new.keys() - old.keys()
removed = old.keys() - new.keys()
kept = old.keys() & new.keys()
resized = {name for name in kept if old[name][0] != new[name][0]}
moved = {name for name in kept - resized if old[name][1] != new[name][1]}
touched = len(added) + len(removed) + len(resized) + len(moved)
share = 100.0 * touched / len(old)

# A macro is frozen, so any change to one fails whatever the share.
macros = sorted(name for name in kept | removed if is_macro(masters, old[name][0])
                and (name in removed or old[name] != new[name]))

print(f"A0 cells with a function: {len(old)}")
print(f"added {len(added)}, removed {len(removed)}, resized or Vt-swapped {len(resized)}, moved {len(moved)}")
print(f"touched: {touched}, {share:.2f}% of A0's cells (limit {LIMIT_PCT:g}%)")
print(f"macros changed: {len(macros)}")
for name in macros[:10]:
    print(f"  {name}: was {old[name][0]} at {old[name][1]}, is {' at '.join(new.get(name, ('removed', '')))}")

if share > LIMIT_PCT or macros:
    fail(TAG, f"{share:.2f}% touched, {len(macros)} macros changed")
print(f"{TAG} PASS")
