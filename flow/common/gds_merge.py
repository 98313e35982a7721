#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(
        description="stream a routed DEF to GDS, with the layouts of its cells and macros in place of their LEF views")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--map", required=True, help="layer map of LEF and DEF layers to GDS layers")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    # paths are given whole, since a .lyt names its files from the DEF's folder
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.map_file = str(Path(args.map).resolve())
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")

    # the LEF views of cells and macros give way to their layouts; the DEF's vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    missing = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and not child.name.startswith("VIA"):
            missing.append(child.name)
    if missing:
        sys.exit(f"gds merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # only the design's own tree goes out, without other cells of the merged libraries
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(str(partial), save)
    os.replace(partial, out)
    print(f"gds merge: {out} with {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
