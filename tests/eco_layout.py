import re
import sys

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def fail(tag, text):
    sys.exit(f"{tag} FAIL {text}")


def read_masters(tag, lef_paths):
    """{master: (class, width, height)} in microns, from the LEF files."""
    masters = {}
    for path in lef_paths:
        try:
            with open(path) as lef:
                name = None
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        name = words[1]
                        masters[name] = ["", 0.0, 0.0]
                    elif name and words[0] == "CLASS":
                        masters[name][0] = " ".join(words[1:]).rstrip(" ;")
                    elif name and words[0] == "SIZE" and len(words) >= 4:
                        masters[name][1] = float(words[1])
                        masters[name][2] = float(words[3])
                    elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                        name = None
        except OSError as error:
            fail(tag, f"cannot read {path}: {error}")
    if not masters:
        fail(tag, "no cell found in the LEF files")
    return masters


def read_components(tag, path):
    """{instance: (master, place)} of a DEF's COMPONENTS section; place is 'x y orientation' or 'unplaced'."""
    components = {}
    expected = None
    statement = ""
    try:
        with open(path) as source:
            for line in source:
                if expected is None:
                    match = re.match(r"COMPONENTS (\d+) ;", line)
                    if match:
                        expected = int(match.group(1))
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", statement, re.S)
                if not match:
                    fail(tag, f"{path}: cannot read the component {statement.strip()[:80]}")
                name, master, rest = match.groups()
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                components[name] = (master, " ".join(place.groups()) if place else "unplaced")
                statement = ""
    except OSError as error:
        fail(tag, f"cannot read {path}: {error}")
    if expected is None:
        fail(tag, f"{path} has no COMPONENTS section")
    if len(components) != expected:
        fail(tag, f"{path} declares {expected} components and holds {len(components)}")
    return components


def is_physical(tag, masters, master):
    if master not in masters:
        fail(tag, f"cell {master} is in no LEF file given")
    return masters[master][0] in PHYSICAL_CLASSES


def is_macro(masters, master):
    return masters[master][0].startswith("BLOCK")
