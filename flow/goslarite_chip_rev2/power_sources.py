#!/usr/bin/env python3
"""Feed points of the sign-off's IR-drop analysis, found in a layout: one for each core supply pad (VDD and
VSS) of the west and east sides, where the TopMetal2 strap that joins the core ring to the pad ring's rail
nearest that pad meets the ring, 3 um inside the strap's end at the ring. Prints the [power] lines of a
sign-off configuration, or checks that a configuration holds them."""

import argparse
import re
import sys
from pathlib import Path

SIDES = ("w", "e")
NETS = {"vdd": "VDD", "vss": "VSS"}
INSET = 3.0
LAYER = "TopMetal2"


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        sys.exit(f"power_sources: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    die_x2 = int(die.group(3)) / scale

    pads = {}
    for match in re.finditer(r"^\s+- u_pad_(v(?:dd|ss)_([we])\d)\S* (sg13g2_IOPad\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\S+)",
                             text, re.M):
        name, side, master, x, y, orient = match.groups()
        pads[name] = (side, int(y) / scale)

    specials = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not specials:
        sys.exit(f"power_sources: no SPECIALNETS in {path}")
    straps = {net: [] for net in NETS.values()}
    rings = []
    for block in re.split(r"\n\s+- ", specials.group(1)):
        net = block.split(None, 1)[0] if block.strip() else ""
        if net not in straps:
            continue
        for match in re.finditer(rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, x2, y1, y2 = (int(v) / scale for v in (x1, x2, y1, y2))
            if y1 == y2:
                straps[net].append((min(x1, x2), max(x1, x2), y1, int(width) / scale))
        for match in re.finditer(rf"{LAYER} \d+ \+ SHAPE RING \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", block):
            rings.extend(int(v) / scale for v in match.groups())
    if not rings:
        sys.exit(f"power_sources: no core ring on {LAYER} in {path}")
    return (min(rings), max(rings)), pads, straps


def sources(def_path):
    ring, pads, straps = read_def(def_path)
    points = {net: [] for net in NETS.values()}
    for name, (side, pad_y) in sorted(pads.items()):
        net = NETS[name[:3]]
        # the straps from the ring out to the pad ring's rails reach past the core ring toward the side; the
        # one nearest the pad's middle
        if side == "e":
            candidates = [s for s in straps[net] if s[1] > ring[1] and s[0] > ring[1] - 30.0]
        else:
            candidates = [s for s in straps[net] if s[0] < ring[0] and s[1] < ring[0] + 30.0]
        if not candidates:
            sys.exit(f"power_sources: no {LAYER} strap joins {name} to the core ring")
        strap = min(candidates, key=lambda s: abs(s[2] - (pad_y + 40.0)))
        x = strap[0] + INSET if side == "e" else strap[1] - INSET
        points[net].append((x, strap[2]))
    for net, found in points.items():
        if len(found) != 4:
            sys.exit(f"power_sources: {len(found)} feed points for {net}, expected 4")
    return points


def lines(points):
    return [f"sources.{net} = [" + ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in sorted(found, key=lambda p: (-p[0], p[1])))
            + "]" for net, found in points.items()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="a layout with the power grid")
    parser.add_argument("--check", help="a sign-off configuration that must hold these lines")
    args = parser.parse_args()
    wanted = lines(sources(args.def_path))
    if args.check:
        text = Path(args.check).read_text()
        held = {}
        for net, points in re.findall(r"^sources\.(\w+) = \[(.*)\]$", text, re.M):
            held[net] = sorted(re.findall(r'\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]', points))
        found = {}
        for net, points in re.findall(r"^sources\.(\w+) = \[(.*)\]$", "\n".join(wanted), re.M):
            found[net] = sorted(re.findall(r'\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]', points))
        missing = [line for line in wanted if held != found]
        if missing:
            sys.exit(f"power_sources: {args.check} does not hold the layout's feed points:\n" + "\n".join(missing))
        print(f"power_sources: {args.check} holds the layout's feed points")
        return
    print("\n".join(wanted))


if __name__ == "__main__":
    main()
