#!/usr/bin/env python3
"""Bonding plan of release 2.0 against release 1.0's, from the two routed DEFs: for each lead, its pad, the
middle of its bond pad on the die (where the bond wire lands), and how far that moved along the side and
inward. Writes the table as reStructuredText for the integration notes, or checks that a file holds it."""

import argparse
import re
import sys
from pathlib import Path

SIDES = ("west", "south", "east", "north")
BOND = 70.0


def bond_pads(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        sys.exit(f"bonding_table: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    size = (int(die.group(3)) / scale, int(die.group(4)) / scale)
    pads = {}
    for match in re.finditer(r"^\s+- IO_BOND_(u_pad_\w+?)\.\S+ bondpad_70x(\d+) \+ \w+ \( (-?\d+) (-?\d+) \) (\S+)",
                             text, re.M):
        name, depth = match.group(1), float(match.group(2))
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        # the bond pad proper is the cell's 70 um square on the die edge's side; a deeper cell adds exit
        # metal toward its I/O cell, which stands inward
        width, height = (depth, BOND) if match.group(5) in ("W", "FW", "E", "FE") else (BOND, depth)
        middle = [x + width / 2, y + height / 2]
        extra = (depth - BOND) / 2
        if width > BOND:
            middle[0] += -extra if x + width / 2 < size[0] / 2 else extra
        if height > BOND:
            middle[1] += -extra if y + height / 2 < size[1] / 2 else extra
        pads[name] = tuple(middle)
    if len(pads) != 56:
        sys.exit(f"bonding_table: {len(pads)} bond pads in {path}, expected 56")
    return size, pads


def leads(path):
    rows = Path(path).read_text().splitlines()
    if not rows or rows[0] != "lead,side,pad,cell,location_um":
        sys.exit(f"bonding_table: {path} is no bonding plan")
    return [row.split(",") for row in rows[1:]]


def table(plan, new, old):
    (width, height), now = new
    _, before = old
    lines = [
        "====  =====  ======================  =========  ====================  ===========  =========",
        "Lead  Side   Pad instance            Kind       Bond pad middle (um)  Along (um)   In (um)",
        "====  =====  ======================  =========  ====================  ===========  =========",
    ]
    for lead, side, pad, kind, _ in plan:
        if pad not in now or pad not in before:
            sys.exit(f"bonding_table: no bond pad for {pad}")
        (x, y), (x0, y0) = now[pad], before[pad]
        if side in ("west", "east"):
            along, inward = y - y0, (x - x0) if side == "west" else (x0 - x)
        else:
            along, inward = x - x0, (y - y0) if side == "south" else (y0 - y)
        lines.append(f"{lead:<4}  {side:<5}  {'``' + pad + '``':<22}  {kind:<9}  "
                     f"{f'({x:.1f}, {y:.1f})':<20}  {along:+11.1f}  {inward:9.1f}")
    lines.append(lines[0])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="release 2.0's routed DEF")
    parser.add_argument("--before", required=True, help="release 1.0's routed DEF")
    parser.add_argument("--plan", required=True, help="release 2.0's bonding.csv")
    parser.add_argument("--check", help="a document that must hold the table")
    args = parser.parse_args()
    text = table(leads(args.plan), bond_pads(args.def_path), bond_pads(args.before))
    if args.check:
        if text not in Path(args.check).read_text():
            sys.exit(f"bonding_table: {args.check} does not hold the layout's bonding table")
        print(f"bonding_table: {args.check} holds the layout's bonding table")
        return
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
