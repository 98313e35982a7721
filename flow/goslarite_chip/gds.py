#!/usr/bin/env python3
"""The routed top as GDS: the DEF with the layouts of its cells, pads, SRAMs and partition, the seal ring
and density fill, all in the top cell."""

import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

# fill shapes go on each layer's fill datatype, inside the seal ring. Metal: large squares first, then
# smaller ones in what is left, each clear of the layer's own shapes; sizes and spaces in um, within the
# kit's rules (1 to 5 um wide, 0.6 um apart, 0.42 um from drawn metal), and the large squares at 69 %
# under the 75 % that any window may hold
FILL_DATATYPE = 22
METAL_FILL = {
    # name: layer, square sizes from the largest, space between squares, space to drawn metal
    "Metal1": (8, (4.0, 2.0, 1.0), 0.8, 0.5),
    "Metal2": (10, (4.0, 2.0, 1.0), 0.8, 0.5),
    "Metal3": (30, (4.0, 2.0, 1.0), 0.8, 0.5),
    "Metal4": (50, (4.0, 2.0, 1.0), 0.8, 0.5),
    "Metal5": (67, (4.0, 2.0, 1.0), 0.8, 0.5),
    "TopMetal1": (126, (10.0, 5.0), 3.0, 3.0),
    "TopMetal2": (134, (10.0, 5.0), 3.0, 3.0),
}
ACTIV = 1
GATPOLY = 5
NO_METAL_FILL = (160, 0)
PR_BOUNDARY = (189, 0)
SEAL_CLEARANCE = 3.0

# front end: Activ squares and GatPoly bars in one repeated tile, 1.1 um apart, so that no bar crosses
# a square, and only where no cell stands
FRONT_TILE = (8.2, 5.0)
ACTIV_BOX = (0.0, 0.0, 3.4, 4.0)
GATPOLY_BOX = (4.5, 0.0, 7.1, 4.2)
FRONT_CLEARANCE = 1.2

# kit cells whose drawn inside is their own: no fill goes over them
KEPT_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad", "RM_IHPSG13")


def read_design(args):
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
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # the LEF views give way to the layouts; a cell that more files hold, such as a kit cell inside the
    # partition's layout, is taken once
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)
    missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                      if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    return result, result.cell(args.top)


def add_seal_ring(layout, top, path):
    """Copies the seal ring's shapes into the top cell and returns the area that its drawn layers take."""
    seal = db.Layout()
    seal.read(path)
    source = seal.top_cell()
    source.flatten(True)
    taken = db.Region()
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        top.shapes(layout.layer(info.layer, info.datatype)).insert(source.shapes(index))
        # the drawn ring, without the die-sized boundary that comes with it
        if info.datatype == 0:
            taken.insert(source.shapes(index))
    return taken.merged()


def tiles(box, size):
    x = box.left
    while x < box.right:
        y = box.bottom
        while y < box.top:
            yield db.Box(x, y, min(x + size, box.right), min(y + size, box.top))
            y += size
        x += size


def layer_indexes(layout, number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


def nearby(layout, top, indexes, window):
    region = db.Region()
    for index in indexes:
        region.insert(top.begin_shapes_rec_overlapping(index, window))
    return region


def grid(window, box, pitch):
    """Copies of box on a grid of pitch from the origin, each within window."""
    found = db.Region()
    first_x = (window.left // pitch[0]) * pitch[0]
    first_y = (window.bottom // pitch[1]) * pitch[1]
    for x in range(first_x, window.right, pitch[0]):
        for y in range(first_y, window.top, pitch[1]):
            found.insert(box.moved(x, y))
    return found.inside(db.Region(window))


# the design as the workers see it, set before they are forked
STATE = {}


def fill_window(job):
    """Fill boxes of one tile: (layer, flat list of corners) for each layer that gets some."""
    kind, window = job
    layout, top, units = STATE["layout"], STATE["top"], STATE["units"]
    shapes = []
    if kind.startswith("density "):
        region = nearby(layout, top, STATE["indexes"][kind[8:]], window) & db.Region(window)
        region.merge()
        return region.area()
    if kind == "front":
        free = STATE["front_free"] & db.Region(window)
        pitch = (units(FRONT_TILE[0]), units(FRONT_TILE[1]))
        for number, corners in ((ACTIV, ACTIV_BOX), (GATPOLY, GATPOLY_BOX)):
            box = db.Box(*[units(value) for value in corners])
            shapes.append((number, grid(window, box, pitch).inside(free)))
    else:
        number, sizes, space, clearance = METAL_FILL[kind]
        margin = units(clearance)
        existing = nearby(layout, top, STATE["indexes"][kind], window.enlarged(margin, margin))
        free = (STATE["metal_free"] & db.Region(window)) - existing.sized(margin)
        # the smaller squares keep a space from the tile's edge too, since the larger ones of the next
        # tile lie on another grid
        placed = db.Region()
        gap = units(space)
        for side, room in zip(sizes, [window] + [window.enlarged(-gap, -gap)] * (len(sizes) - 1)):
            size, step = units(side), units(side + space)
            boxes = grid(room, db.Box(0, 0, size, size), (step, step)).inside(free - placed.sized(gap))
            placed += boxes
        shapes.append((number, placed))
    return [(number, [value for polygon in region.each() for value in
                      (polygon.bbox().left, polygon.bbox().bottom, polygon.bbox().right, polygon.bbox().top)])
            for number, region in shapes]


def add_fill(layout, top, inner, tile_um, workers):
    import multiprocessing

    dbu = layout.dbu
    units = lambda value: int(round(value / dbu))
    outlines = db.Region()
    kept = db.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA"):
            continue
        outlines.insert(instance.bbox())
        if name.startswith(KEPT_CELLS):
            kept.insert(instance.bbox())
    outlines.merge()
    kept.merge()
    blocked = nearby(layout, top, [index for index in layer_indexes(layout, NO_METAL_FILL[0])
                                   if layout.get_info(index).datatype == NO_METAL_FILL[1]], top.bbox())
    STATE.update(layout=layout, top=top, units=units,
                 front_free=inner - outlines.sized(units(FRONT_CLEARANCE)),
                 metal_free=inner - kept - blocked,
                 indexes={name: layer_indexes(layout, value[0]) for name, value in METAL_FILL.items()})

    jobs = [(kind, window) for kind in ["front", *METAL_FILL] for window in tiles(inner.bbox(), units(tile_um))]
    counts = {}
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        for result in pool.imap_unordered(fill_window, jobs, chunksize=4):
            for number, corners in result:
                shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
                for at in range(0, len(corners), 4):
                    shapes.insert(db.Box(*corners[at:at + 4]))
                counts[number] = counts.get(number, 0) + len(corners) // 4
    names = {ACTIV: "Activ", GATPOLY: "GatPoly"} | {value[0]: name for name, value in METAL_FILL.items()}
    return {names[number]: count for number, count in sorted(counts.items())}


def densities(layout, top, workers, tile):
    """Each layer's drawn and fill shapes over the die, merged tile by tile."""
    import multiprocessing

    layers = {"Activ": ACTIV, "GatPoly": GATPOLY} | {name: value[0] for name, value in METAL_FILL.items()}
    STATE["indexes"] = {name: [index for index in layer_indexes(layout, number)
                               if layout.get_info(index).datatype in (0, FILL_DATATYPE)] for name, number in layers.items()}
    windows = list(tiles(top.bbox(), tile))
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        areas = pool.map(fill_window, [(f"density {name}", window) for name in layers for window in windows], chunksize=8)
    total = top.bbox().area()
    return {name: round(sum(areas[at * len(windows):(at + 1) * len(windows)]) / total, 4) for at, name in enumerate(layers)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--map", required=True, help="layer map of LEF and DEF layers to GDS layers")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--seal", required=True, help="the seal ring, drawn at the die's origin")
    parser.add_argument("--tile", type=float, default=200.0, help="side of the squares that fill is worked out in")
    parser.add_argument("--workers", type=int, default=6)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout, top = read_design(args)
    seal = add_seal_ring(layout, top, args.seal)

    # fill stays inside the seal ring, clear of the inner edge of all its layers
    if seal.is_empty():
        sys.exit(f"gds: no seal ring in {args.seal}")
    # the ring is drawn as concentric rings, whose holes nest, so the ring's own shapes are taken out
    inner = seal.holes().merged() - seal.sized(int(round(SEAL_CLEARANCE / layout.dbu)))
    counts = add_fill(layout, top, inner, args.tile, args.workers)

    # the die's outline, so that the density rules count over the whole die
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(top.bbox())

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(str(partial), save)
    os.replace(partial, out)
    figures = {"fill_shapes": counts, "density": densities(layout, top, args.workers, int(round(args.tile / layout.dbu)))}
    Path(args.figures).write_text(json.dumps(figures, indent=2) + "\n")
    print(f"gds: {out}; {json.dumps(figures)}")


if __name__ == "__main__":
    main()
