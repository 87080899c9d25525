import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) for the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The technology's LEF paths are relative to the DEF's folder, so the list is replaced by the paths given here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # CELL LAYOUTS
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds_merge: cell layouts have dbu {library.dbu}, the DEF {layout.dbu}")

    # Cells made from LEF macros get the kit's layout. Those that have none are left empty, as black boxes, when the
    # pattern allows it.
    macros = lef_macros(args.lef)
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif allow_empty and allow_empty.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("gds_merge: no layout for " + " ".join(sorted(missing)))

    # WRITE
    # Only the top and what it instantiates is written.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    merged.write(args.out)
    print(f"gds_merge: {replaced} cells from the kit's layouts, {len(empty)} left empty: {' '.join(sorted(empty))}")
    print(f"gds_merge: wrote {args.out}")


if __name__ == "__main__":
    main()
