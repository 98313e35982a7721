#!/usr/bin/env python3
"""Space beside wide TopMetal2 (the kit's recommended rule TM2.bR), which the sign-off decks don't judge.

TM2.bR, as the kit's layout rules state it: the space between TopMetal2 lines, where at least one of them
is wider than 5.0 um and their parallel run is more than 50.0 um, is at least 5.0 um. The check reads the
layout's TopMetal2 drawing shapes through the whole hierarchy and merges them. The wide parts are what
remains after shrinking by half the width limit and growing back. Every pair of facing edges closer
than 5.0 um whose projection on each other is longer than 50.0 um is a marker where one of its edges
lies on a wide part's outline. The kit's own table, as installed, gives no marker for two rails 10 um
wide and 4 um apart, so this check states the rule itself.

It prints each marker with its box and centre in um and fails on any. A layout that can't be read, or
that has no TopMetal2 at all, fails too.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
SHOWN = 20


class Failure(Exception):
    pass


def markers(layout, top):
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        raise Failure(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in the layout")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        raise Failure(f"no TopMetal2 shape under {top.name}")
    dbu = layout.dbu
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide_outline = wide.edges()
    # every pair of facing edges under the space whose projection is longer than the run; the run limit
    # is exclusive, so the least projection counted is one database unit above it
    close = metal.space_check(round(SPACE_UM / dbu), False, db.Region.Projection, None,
                              round(RUN_UM / dbu) + 1, None)
    found = []
    for pair in close.each():
        sides = (db.Edges([pair.first]), db.Edges([pair.second]))
        if any(not (side & wide_outline).is_empty() for side in sides):
            found.append(pair.to_dtype(dbu))
    return metal.count(), wide.count(), found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, help="a copy of what is printed")
    args = parser.parse_args()
    lines = []
    status = 0
    try:
        if not args.gds.is_file():
            raise Failure(f"no layout {args.gds}")
        layout = db.Layout()
        layout.read(str(args.gds))
        top = layout.cell(args.top)
        if top is None:
            raise Failure(f"{args.gds}: no cell {args.top}")
        shapes, wide, found = markers(layout, top)
        lines.append(f"{args.gds} ({args.top}): {shapes} merged TopMetal2 shapes, {wide} wider than {WIDE_UM} um")
        for pair in found[:SHOWN]:
            box = pair.bbox()
            lines.append(f"FAIL TM2.bR: space {pair.distance():.2f} um under {SPACE_UM} um beside a line wider "
                         f"than {WIDE_UM} um at ({box.center().x:.2f}, {box.center().y:.2f}), "
                         f"box ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
        if len(found) > SHOWN:
            lines.append(f"FAIL TM2.bR: {len(found) - SHOWN} more")
        if found:
            status = 1
            lines.append(f"FAIL {len(found)} marker(s) of TM2.bR")
        else:
            lines.append(f"PASS no space under {SPACE_UM} um beside TopMetal2 wider than {WIDE_UM} um over a run "
                         f"of more than {RUN_UM} um")
    except (Failure, RuntimeError) as failure:
        lines.append(f"FAIL {failure}")
        status = 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
