#!/usr/bin/env python3
"""The GDS of a metal-only change: the routed DEF with its cells' layouts and the seal ring as the top's
own script builds them, the front-end fill copied from the chip that the change starts from, and metal fill
worked out again. The layers below Metal1's wiring are then compared with that chip's GDS, which must
give no difference."""

import argparse
import json
import multiprocessing
import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "goslarite_chip"))

import gds  # noqa: E402

# layers that a metal-only change may alter: Metal1 to TopMetal1 and the vias between them, with any
# datatype (drawn, pin, label, fill, no-fill); every other layer must equal the start's
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
}


def copy_front_fill(layout, top, path):
    """Activ and GatPoly fill of the start's top cell."""
    start = db.Layout()
    start.read(path)
    source = start.top_cell()
    counts = {}
    for number, name in ((gds.ACTIV, "Activ"), (gds.GATPOLY, "GatPoly")):
        index = start.find_layer(number, gds.FILL_DATATYPE)
        if index is None:
            sys.exit(f"gds_metal: no {name} fill in {path}")
        shapes = source.shapes(index)
        top.shapes(layout.layer(number, gds.FILL_DATATYPE)).insert(shapes)
        counts[name] = shapes.size()
    return counts


def add_metal_fill(layout, top, inner, tile_um, workers):
    """Metal fill only, by the top script's own tile worker and rules."""
    units = lambda value: int(round(value / layout.dbu))
    kept = db.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(gds.KEPT_CELLS):
            kept.insert(instance.bbox())
    kept.merge()
    blocked = gds.nearby(layout, top, [index for index in gds.layer_indexes(layout, gds.NO_METAL_FILL[0])
                                       if layout.get_info(index).datatype == gds.NO_METAL_FILL[1]], top.bbox())
    gds.STATE.update(layout=layout, top=top, units=units, metal_free=inner - kept - blocked,
                     indexes={name: gds.layer_indexes(layout, value[0]) for name, value in gds.METAL_FILL.items()})
    jobs = [(kind, window) for kind in gds.METAL_FILL for window in gds.tiles(inner.bbox(), units(tile_um))]
    counts = {}
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        for result in pool.imap_unordered(gds.fill_window, jobs, chunksize=4):
            for number, corners in result:
                shapes = top.shapes(layout.layer(number, gds.FILL_DATATYPE))
                for at in range(0, len(corners), 4):
                    shapes.insert(db.Box(*corners[at:at + 4]))
                counts[number] = counts.get(number, 0) + len(corners) // 4
    names = {value[0]: name for name, value in gds.METAL_FILL.items()}
    return {names[number]: count for number, count in sorted(counts.items())}


def metal_only(layout, cell):
    """Whether a cell and all below it draw on METAL_LAYERS alone, as the router's via cells do."""
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in METAL_LAYERS and not cell.bbox_per_layer(index).empty():
            return False
    return True


def cell_digest(layout, cell):
    """Every shape and instance of one cell, as sorted text."""
    items = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items.extend(f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each())
    items.extend(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na} {inst.nb}"
                 for inst in cell.each_inst())
    return hash(tuple(sorted(items)))


def base_layer_differences(path, start_path):
    """What differs outside METAL_LAYERS between two GDS files, compared by their hierarchy: the top cell's
    own shapes layer by layer, its instances other than metal-only via cells, and the content of every
    other cell by name."""
    sides = []
    for file in (path, start_path):
        layout = db.Layout()
        layout.read(file)
        top = layout.top_cell()
        shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in METAL_LAYERS:
                shapes[(info.layer, info.datatype)] = sorted(str(shape) for shape in top.shapes(index).each())
        instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na} {inst.nb}"
                           for inst in top.each_inst() if not metal_only(layout, layout.cell(inst.cell_index)))
        cells = {}
        for index in top.called_cells():
            cell = layout.cell(index)
            if not metal_only(layout, cell):
                cells[cell.name] = cell_digest(layout, cell)
        sides.append((shapes, instances, cells))
    differences = {}
    (shapes, instances, cells), (start_shapes, start_instances, start_cells) = sides
    for key in sorted(set(shapes) | set(start_shapes)):
        if shapes.get(key, []) != start_shapes.get(key, []):
            differences[f"top layer {key[0]}/{key[1]}"] = len(set(shapes.get(key, [])) ^ set(start_shapes.get(key, [])))
    if instances != start_instances:
        differences["top instances"] = len(set(instances) ^ set(start_instances))
    changed = sorted(name for name in set(cells) | set(start_cells) if cells.get(name) != start_cells.get(name))
    if changed:
        differences["cells"] = changed[:20]
    return differences, {"layers": len(set(shapes) | set(start_shapes)), "instances": len(instances),
                         "cells": len(cells)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--seal", required=True)
    parser.add_argument("--start-gds", required=True, help="GDS of the chip that the change starts from")
    parser.add_argument("--tile", type=float, default=200.0)
    parser.add_argument("--workers", type=int, default=6)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout, top = gds.read_design(args)
    seal = gds.add_seal_ring(layout, top, args.seal)
    if seal.is_empty():
        sys.exit(f"gds_metal: no seal ring in {args.seal}")
    inner = seal.holes().merged() - seal.sized(int(round(gds.SEAL_CLEARANCE / layout.dbu)))
    front = copy_front_fill(layout, top, args.start_gds)
    metal = add_metal_fill(layout, top, inner, args.tile, args.workers)
    top.shapes(layout.layer(*gds.PR_BOUNDARY)).insert(top.bbox())

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(str(partial), save)

    differences, compared = base_layer_differences(str(partial), args.start_gds)
    figures = {"front_fill_copied": front, "metal_fill_shapes": metal, "base_layers_compared": compared,
               "base_layer_differences": differences,
               "density": gds.densities(layout, top, args.workers, int(round(args.tile / layout.dbu)))}
    Path(args.figures).write_text(json.dumps(figures, indent=2) + "\n")
    if differences:
        sys.exit(f"gds_metal: the base layers differ from {args.start_gds}: {differences}")
    os.replace(partial, out)
    print(f"gds_metal: {out}; {json.dumps(figures)}")


if __name__ == "__main__":
    main()
