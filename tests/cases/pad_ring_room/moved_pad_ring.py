#!/usr/bin/env python3

import argparse
import re
from pathlib import Path

import klayout.db as db

# a copy of a chip's final GDS and DEF with the pad ring moved inward: the bond pads by one distance, the
# I/O cells, I/O fillers and corner cells by another, and the gap between a bond pad and its I/O cell
# bridged by rectangles on Metal2 to TopMetal2

RING_PREFIXES = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
BOND_PREFIX = "bondpad"
CELL_BOUNDARY = (189, 4)
JOIN_LAYERS = (10, 30, 50, 67, 126, 134)

INWARD = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}


def depths(box, die):
    return {"west": box.left - die.left, "east": die.right - box.right,
            "south": box.bottom - die.bottom, "north": die.top - box.top}


def placed_box(layout, instance):
    """The box that the DEF places: the cell boundary where the cell has one, else the instance's extent."""
    cell = layout.cell(instance.cell_index)
    index = layout.find_layer(*CELL_BOUNDARY)
    if index is not None and not cell.shapes(index).is_empty():
        return db.Region(cell.shapes(index)).bbox().transformed(instance.cplx_trans)
    return instance.bbox()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="goslarite_chip")
    parser.add_argument("--bond-in", type=float, required=True, help="um that each bond pad moves inward")
    parser.add_argument("--cell-in", type=float, required=True, help="um that each pad ring cell moves inward")
    parser.add_argument("--unjoined", action="append", default=[], help="bond pad left without join metal")
    parser.add_argument("--short-join", action="append", default=[],
                        help="bond pad whose join metal stops 0.5 um before its I/O cell")
    parser.add_argument("--out", required=True, help="path of the copy without .gds or .def")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no cell {args.top} in {args.gds}")
    die = top.bbox()
    scale = round(1 / layout.dbu)
    bond_in = round(args.bond_in * scale)
    cell_in = round(args.cell_in * scale)

    text = Path(args.def_file).read_text()
    placement = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\))", re.M)
    names = {(master, int(x), int(y)): name for _, name, master, x, y, _ in placement.findall(text)}

    # moves, by the nearest side; a corner cell is nearest to two
    moves = {}
    bonds, cells = [], []
    for instance in list(top.each_inst()):
        master = layout.cell(instance.cell_index).name
        if not master.startswith(RING_PREFIXES + (BOND_PREFIX,)):
            continue
        box = placed_box(layout, instance)
        distance = depths(box, die)
        least = min(distance.values())
        sides = [side for side, value in distance.items() if value == least]
        step = bond_in if master.startswith(BOND_PREFIX) else cell_in
        dx = sum(INWARD[side][0] for side in sides) * step
        dy = sum(INWARD[side][1] for side in sides) * step
        name = names.get((master, box.left, box.bottom))
        if name is None:
            raise SystemExit(f"{master} at {box} stands where the DEF places none")
        moves[(master, box.left, box.bottom)] = (dx, dy)
        instance.transform(db.Trans(dx, dy))
        moved = box.moved(dx, dy)
        if master.startswith(BOND_PREFIX):
            bonds.append((name, sides[0], moved))
        elif master.startswith("sg13g2_IOPad"):
            cells.append((sides[0], moved))

    # join metal over each bond pad's width, from its inner edge to the I/O cell it faces
    for label in args.unjoined + args.short_join:
        if label not in (name for name, _, _ in bonds):
            raise SystemExit(f"no bond pad {label}")
    joins = 0
    for name, side, box in bonds:
        if name in args.unjoined:
            continue
        vertical = side in ("west", "east")
        low, high = (box.bottom, box.top) if vertical else (box.left, box.right)
        facing = [cell for cell_side, cell in cells if cell_side == side and
                  min(high, cell.top if vertical else cell.right) > max(low, cell.bottom if vertical else cell.left)]
        if len(facing) != 1:
            raise SystemExit(f"bond pad {name} faces {len(facing)} I/O cells")
        cell = facing[0]
        stop = round(0.5 * scale) if name in args.short_join else 0
        width = {"west": cell.left - box.right, "east": box.left - cell.right,
                 "south": cell.bottom - box.top, "north": box.bottom - cell.top}[side]
        if width - stop <= 0:
            continue
        gap = {"west": db.Box(box.right, low, cell.left - stop, high),
               "east": db.Box(cell.right + stop, low, box.left, high),
               "south": db.Box(low, box.top, high, cell.bottom - stop),
               "north": db.Box(low, cell.top + stop, high, box.bottom)}[side]
        for number in JOIN_LAYERS:
            top.shapes(layout.layer(number, 0)).insert(gap)
        joins += 1

    def place(match):
        key = (match.group(3), int(match.group(4)), int(match.group(5)))
        if key not in moves:
            return match.group(0)
        dx, dy = moves.pop(key)
        return f"{match.group(1)}{key[1] + dx} {key[2] + dy}{match.group(6)}"

    text = placement.sub(place, text)
    if moves:
        raise SystemExit(f"{len(moves)} moved cells not found in the DEF")
    layout.write(f"{args.out}.gds")
    Path(f"{args.out}.def").write_text(text)
    print(f"{len(bonds)} bond pads moved {args.bond_in} um and {len(cells)} I/O cells {args.cell_in} um inward, "
          f"{joins} gaps joined")


if __name__ == "__main__":
    main()
