#!/usr/bin/env python3
"""Small layouts for the TopMetal2 space check (TM2.bR), written by this script at test time.

Each holds two TopMetal2 rails, one above the other, as the core ring's TopMetal2 sides stand:
- close:  10 um wide, 200 um long, 4.0 um apart; breaks TM2.bR (5.0 um beside a line wider than 5.0 um
          over a run of more than 50.0 um), and the check must fail with one marker;
- apart:  as close, 5.0 um apart; meets it;
- narrow: 5.0 um wide (not wider than 5.0), 200 um long, 3.0 um apart; only the plain space of 2.0 um
          applies, which it meets;
- short:  10 um wide, 4.0 um apart, over a run of 50.0 um (not more than 50.0); meets it.
"""

import argparse
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
# name: rail width, rail length, space between the rails, all in um
CASES = {
    "close": (10.0, 200.0, 4.0),
    "apart": (10.0, 200.0, 5.0),
    "narrow": (5.0, 200.0, 3.0),
    "short": (10.0, 50.0, 4.0),
}


def write(path, width, length, gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_space")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(db.DBox(0.0, 0.0, length, width))
    top.shapes(layer).insert(db.DBox(0.0, width + gap, length, 2 * width + gap))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name, (width, length, gap) in CASES.items():
        write(args.out / f"{name}.gds", width, length, gap)


if __name__ == "__main__":
    main()
