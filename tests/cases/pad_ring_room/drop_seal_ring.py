#!/usr/bin/env python3

import argparse

import klayout.db as db

# a copy of a chip's GDS without its seal ring: every shape of the top cell that lies wholly within the
# given distance of the die edge, where nothing else is drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="goslarite_chip")
    parser.add_argument("--band", type=float, default=40.0, help="um from the die edge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no cell {args.top} in {args.gds}")
    band = int(round(args.band / layout.dbu))
    inside = top.bbox().enlarged(-band, -band)
    removed = 0
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        doomed = [shape for shape in shapes.each() if not shape.bbox().overlaps(inside)]
        for shape in doomed:
            shapes.erase(shape)
        removed += len(doomed)
    if not removed:
        raise SystemExit(f"no shape within {args.band} um of the die edge in {args.gds}")
    layout.write(args.out)
    print(f"{removed} shapes removed")


if __name__ == "__main__":
    main()
