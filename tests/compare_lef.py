#!/usr/bin/env python3
"""Compare a block's LEF abstract with a reference abstract: size, class, origin, every pin with its direction, use
and port shapes, and every obstruction shape by layer. Prints a line for each difference and exits 1 on any.

Usage: tests/compare_lef.py REFERENCE.lef ABSTRACT.lef
"""
import re
import sys


def fail(text):
    print(f"MISS  {text}")
    print("CHECK FAIL")
    sys.exit(1)


def parse(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = {}
    macro = pin = None
    section = None          # "pin", "port" or "obs"
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "pins": {}, "obs": {}, "size": None, "class": None, "origin": None}
                macros[words[1]] = macro
            continue
        if key == "END" and len(words) > 1 and words[1] == macro["name"] and section is None:
            macro = None
            continue
        if section is None:
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS":
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
                layer = None
            elif key not in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                fail(f"{path}:{number}: unread line '{raw.strip()}'")
        elif section == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                section = "port"
                layer = None
            elif key == "END":
                section = None
            elif key not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "PROPERTY"):
                fail(f"{path}:{number}: unread pin line '{raw.strip()}'")
        elif section in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None:
                    fail(f"{path}:{number}: a shape with no layer")
                box = tuple(round(float(value), 4) for value in words[1:5])
                if section == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif key == "END":
                section = "pin" if section == "port" else None
            elif key != "CLASS":
                fail(f"{path}:{number}: unread shape line '{raw.strip()}'")
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    return next(iter(macros.values()))


if len(sys.argv) != 3:
    fail("usage: tests/compare_lef.py REFERENCE.lef ABSTRACT.lef")
reference, abstract = parse(sys.argv[1]), parse(sys.argv[2])
misses = 0


def expect(condition, text):
    global misses
    print(f"{'ok   ' if condition else 'MISS '} {text}")
    misses += not condition


print(f"FIGURE size_um {abstract['size'][0]} x {abstract['size'][1]}")
print(f"FIGURE pins {len(abstract['pins'])}")
print(f"FIGURE obstruction_shapes {sum(len(boxes) for boxes in abstract['obs'].values())}")
expect(abstract["name"] == reference["name"], f"macro name {abstract['name']} is {reference['name']}")
expect(abstract["size"] == reference["size"], f"size {abstract['size']} is the reference's {reference['size']}")
expect(abstract["class"] == reference["class"], f"class {abstract['class']} is the reference's {reference['class']}")
expect(abstract["origin"] == reference["origin"], "origin is the reference's")

missing = sorted(set(reference["pins"]) - set(abstract["pins"]))
extra = sorted(set(abstract["pins"]) - set(reference["pins"]))
expect(not missing, f"every reference pin is present ({len(missing)} missing{', first ' + missing[0] if missing else ''})")
expect(not extra, f"no pin beyond the reference's ({len(extra)} extra{', first ' + extra[0] if extra else ''})")
differ = []
for name in sorted(set(reference["pins"]) & set(abstract["pins"])):
    a, b = reference["pins"][name], abstract["pins"][name]
    if (a["direction"], a["use"], sorted(a["shapes"])) != (b["direction"], b["use"], sorted(b["shapes"])):
        differ.append(name)
expect(not differ, f"each pin has the reference's direction, use and shapes ({len(differ)} differ"
       f"{', first ' + differ[0] if differ else ''})")

layers = sorted(set(reference["obs"]) | set(abstract["obs"]))
changed = [layer for layer in layers if sorted(reference["obs"].get(layer, [])) != sorted(abstract["obs"].get(layer, []))]
expect(not changed, f"obstructions on every layer are the reference's, the fuse keep-out included ({len(changed)} layers"
       f" differ{': ' + ' '.join(changed) if changed else ''})")

print(f"CHECK {'FAIL, %d misses' % misses if misses else 'PASS'}")
sys.exit(1 if misses else 0)
