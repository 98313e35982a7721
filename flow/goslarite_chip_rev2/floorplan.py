#!/usr/bin/env python3
"""Outline of release 2.0, the base-layer revision: release 1.0's die, core, notch and pads in the same order,
with the pad ring moved inward so that each bond pad opening keeps the kit's distances to the seal ring
(Pad.dR) and to Activ (Pad.d1R), the bond pads' openings 4 um off their I/O cells across exit metal, and the
channel under the lower tag SRAM designed again. Writes the same geometry.tcl and bonding.csv as the frozen
top's outline, with the revision's settings added. The derivation is in the specification, section Release
2.0 base-layer revision.

REV2_OUTLINE chooses among the three outlines that were judged at global route (run rev2-01): 1 moves only
the pad ring, 2 (the release's) also redesigns the channel and the grid under the straps, 3 is 2 with the
partition on the router's grid."""

import importlib.util
import math
import os
import sys
from pathlib import Path

SHARED = Path(__file__).resolve().parent.parent / "goslarite_chip" / "floorplan.py"
spec = importlib.util.spec_from_file_location("chip_floorplan", SHARED)
chip = importlib.util.module_from_spec(spec)
spec.loader.exec_module(chip)

OUTLINE = int(os.environ.get("REV2_OUTLINE", "2"))

# die edge to bond pad: the seal ring's 45 um and the 15 um that bring each opening 25.735 um from the
# seal ring's inner edge (Pad.dR: 25 um); the bond pad then stands 4 um off its I/O cell, which puts the
# opening 12.14 um from the cell's Activ (Pad.d1R: 11.2 um), bridged by the bond pad cell's exit metal. The
# gap to the core ring gives up the 19 um, so the core keeps its place on the die
BOND_EDGE = 60.0
BOND_GAP = 4.0
CORE_GAP = chip.MARGIN - BOND_EDGE - chip.BOND_PAD - BOND_GAP - chip.PAD_HEIGHT
# the bond pad is a cell of the revision's own (bond_pad_cell.py): the kit's 70 um bond pad with 4 um of
# exit metal on Metal2 to TopMetal2 toward its I/O cell, whose pad pin it abuts
BOND_MASTER = "bondpad_70x74"

# the channel between the partition and the lower tag SRAM: at least CHANNEL_MIN tall (170 um in release
# 1.0, where the partition's north pins and the result bus overflowed it by a track), and the SRAM's pin
# edge, which faces up, 0.3 to 1.5 um above a line of the router's 7.2 um grid, so that the grid cell that
# holds the pins lies almost wholly outside the SRAM (in release 1.0 it lay 5.2 um inside)
CHANNEL_MIN = 200.0
GCELL = 7.2
PIN_EDGE_ABOVE_GRID = (0.3, 1.5)

# the rails' via stacks to the TopMetal1 straps two cuts wide instead of the strap's full 4 um, which frees
# Metal2 to Metal5 under the straps, and the west band's top kept free of the west leg's cells
RAIL_VIA_COLUMNS = 2

# spare gates for metal-only changes, by placement group, as copies of each of the five spare cells: the
# match lanes keep release 1.0's 16, and the search control, the frame link and the message link get their own
SPARES = {"match": 16, "west_leg": 8, "frame_link": 4, "message_link": 4}


def pad_places(die):
    """As the frozen top's, from the moved ring: the corner cells start BOND_EDGE + BOND_PAD + BOND_GAP in."""
    places = {}
    io_start = BOND_EDGE + chip.BOND_PAD + BOND_GAP + chip.PAD_HEIGHT
    for side, names in chip.PADS.items():
        length = (die[2] if side in ("south", "north") else die[3]) - 2 * io_start
        pitch = length / len(names)
        along = list(names)
        if side in ("west", "north"):
            along.reverse()
        for index, name in enumerate(along):
            places[name] = (side, round(io_start + pitch * index + (pitch - chip.PAD_WIDTH) / 2))
    return places


def place_partition(shapes, size):
    """Outline 3: the partition's west edge on a line of the router's grid, and its north edge, which holds its
    234 north pins, 0.3 to 1.5 um above one, a row from the frozen top's place; the bands beside it follow."""
    core = shapes["core"]
    x, y, orientation = shapes["partition"]
    width, height = size
    site = round(x / chip.SITE_WIDTH)
    while abs(site * chip.SITE_WIDTH / GCELL - round(site * chip.SITE_WIDTH / GCELL)) > 1e-6:
        site += 1
    x = chip.snap(site * chip.SITE_WIDTH)
    row = round(y / chip.ROW_HEIGHT)
    for candidate in (row - 1, row, row + 1):
        top = candidate * chip.ROW_HEIGHT + height
        if PIN_EDGE_ABOVE_GRID[0] <= top % GCELL <= PIN_EDGE_ABOVE_GRID[1] and \
                candidate * chip.ROW_HEIGHT - chip.HALO - core[1] >= chip.ROW_HEIGHT:
            row = candidate
            break
    else:
        sys.exit("floorplan: no row puts the partition's north edge just above a line of the router's grid")
    y = chip.snap(row * chip.ROW_HEIGHT)
    if core[2] - (x + width) < chip.HALO:
        sys.exit("floorplan: the partition's halo leaves the core")
    top = chip.snap(y + height)
    shapes["partition"] = (x, y, orientation)
    shapes["north_band"] = (x, top, shapes["north_band"][2], shapes["north_band"][3])
    shapes["west_band"] = (shapes["west_band"][0], shapes["west_band"][1], x, top)


def place_lower_tag(shapes):
    core = shapes["core"]
    partition_top = shapes["north_band"][1]
    row = math.ceil((partition_top + CHANNEL_MIN - core[1]) / chip.ROW_HEIGHT)
    while True:
        y = chip.snap(core[1] + row * chip.ROW_HEIGHT)
        above = (y + chip.TAG_HEIGHT) % GCELL
        if PIN_EDGE_ABOVE_GRID[0] <= above <= PIN_EDGE_ABOVE_GRID[1]:
            break
        row += 1
    x, _, orientation = shapes["tag_lower"]
    shapes["tag_lower"] = (x, y, orientation)
    match = shapes["match_space"]
    shapes["match_space"] = (match[0], chip.snap(y + chip.TAG_HEIGHT + chip.HALO), match[2], match[3])
    if shapes["match_space"][3] - shapes["match_space"][1] < 180.0:
        sys.exit("floorplan: less than 180 um left between the tag SRAMs for the match logic")


def main():
    out, partition_lef = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    if OUTLINE not in (1, 2, 3):
        sys.exit(f"floorplan: no outline {OUTLINE}")
    if CORE_GAP < 30.0:
        sys.exit(f"floorplan: {CORE_GAP:.2f} um left between the pad ring and the core box")
    size = chip.macro_size(partition_lef)
    shapes = chip.geometry(size)
    shapes["io_offset"] = BOND_EDGE + chip.BOND_PAD + BOND_GAP
    if OUTLINE == 3:
        place_partition(shapes, size)
    if OUTLINE >= 2:
        place_lower_tag(shapes)
    places = pad_places(shapes["die"])
    chip.write_tcl(shapes, places, out / "geometry.tcl")
    with open(out / "geometry.tcl", "a") as tcl:
        tcl.write(f"set fp_outline {OUTLINE}\n")
        # place_bondpad's offset is from the I/O cell's origin, outward
        tcl.write(f"set fp_bond_master {BOND_MASTER}\n")
        tcl.write(f"set fp_bond_offset {{5.0 {-(chip.BOND_PAD + BOND_GAP):.3f}}}\n")
        if OUTLINE >= 2:
            tcl.write(f"set fp_rail_via_columns {RAIL_VIA_COLUMNS}\n")
            tcl.write("set fp_band_top_free 1\n")
            tcl.write(f"set fp_spare_plan {{{' '.join(f'{group} {count}' for group, count in SPARES.items())}}}\n")
    chip.write_bonding(places, out / "bonding.csv")


if __name__ == "__main__":
    main()
