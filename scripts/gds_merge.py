#!/usr/bin/env python3
"""GDS of a routed DEF, with every cell's layout taken from the kit's GDS libraries (KLayout)."""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", default="^$", help="cells that have no layout and stay empty (a pattern)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, so every LEF is given here in full.
    config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    macros = set()
    for lef in args.lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", pathlib.Path(lef).read_text(), re.M))
    used = {layout.cell(index).name for index in top.each_child_cell()}
    needed = used & macros

    replaced = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        for cell in library.each_cell():
            if cell.name in needed and cell.name not in replaced:
                target = layout.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                replaced.add(cell.name)

    empty = re.compile(args.empty)
    left = sorted(name for name in needed - replaced if not empty.search(name))
    if left:
        print(f"gds merge: no layout for {len(left)} cells: {', '.join(left[:10])}")
        return 1
    for name in sorted(needed - replaced):
        layout.cell(name).clear()

    layout.write(args.out)
    print(f"gds merge: {len(replaced)} cells from the libraries, {len(needed - replaced)} left empty "
          f"({', '.join(sorted(needed - replaced))}), top {top.name}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
