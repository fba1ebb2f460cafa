#!/usr/bin/env python3
# ============================================================
# def_to_gds.py  Merge the routed DEF with the cells' GDS
# ============================================================
"""Usage: def_to_gds.py TECH.lyt DEF OUT.gds --lef L1 [L2 ..] --gds G1 [G2 ..]
                        [--allow-empty REGEX]

The DEF is read with the layer map of the kit's KLayout technology, and
every cell it places is then filled from the cells' GDS files. A placed
cell that no GDS holds is an error, unless its name matches REGEX.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    # Routed DEF
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"def_to_gds: expected one top cell, found {len(top)}")
    top = top[0]

    # The LEF views of the placed cells make way for their layouts. The
    # other children of the top cell are the DEF's vias, which stay.
    macros = set()
    for lef in args.lef:
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in macros:
            placed.add(cell.name)
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(name)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit("def_to_gds: no layout for " + ", ".join(missing))

    unused = [cell.cell_index() for cell in layout.top_cells() if cell.name != top.name]
    for index in unused:
        layout.prune_cell(index, -1)

    layout.write(args.out)
    print(f"def_to_gds: wrote {args.out} with {len(placed)} cell masters, "
          f"{len(empty)} without layout ({', '.join(empty) or 'none'})")


if __name__ == "__main__":
    main()
