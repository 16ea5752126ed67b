import argparse
import fnmatch
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cell name patterns that may have no layout")
    args = parser.parse_args()

    # LAYOUT OPTIONS
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Absolute LEF paths, because the technology file gives them relative to the DEF's folder
    # and vias go missing with only a warning when they do not resolve.
    config.lef_files = args.lef
    config.read_lef_with_def = False

    libraries = []
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        drawn.update(cell.name for cell in library.each_cell())
    config.macro_layouts = libraries

    # DEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    # CELL CHECK
    macros = lef_macros(args.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used & macros if name not in drawn)
    allowed = [name for name in missing if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow_empty)]
    refused = [name for name in missing if name not in allowed]
    for name in allowed:
        print(f"no layout for {name}: left as an empty cell")
    if refused:
        sys.exit(f"no layout for {len(refused)} cells: {', '.join(refused[:20])}")

    # OUTPUT
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top cell {top.name}, {len(used)} cells, {len(allowed)} without layout")


if __name__ == "__main__":
    main()
