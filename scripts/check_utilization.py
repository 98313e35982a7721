#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

# the target holds for the routed layouts of both levels; the band is the specification's, and covers the
# growth from global route to sign-off and the spread between placements of one outline
TARGET_PCT = 52.0
TOLERANCE_PCT = 1.0
HALO_UM = 10.0

TURNED = ("W", "E", "FW", "FE")


class Failure(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(os.path.expandvars(path)).read_text()
        for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]*);", body, re.M)
            if not size or not kind:
                raise Failure(f"{path}: cell {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return match.group(1)


class Layout:
    def __init__(self, path, masters):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise Failure(f"{path}: no UNITS")
        scale = float(units.group(1))
        self.design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)

        rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            site_width, site_height = masters.get("site " + site, (None, None, None))[:2]
            if site_width is None:
                raise Failure(f"{path}: site {site} is in no LEF")
            x, y = int(x) / scale, int(y) / scale
            width = int(count_x) * site_width if int(count_x) > 1 or int(step_x) == 0 else int(step_x) / scale
            height = int(count_y) * site_height
            rows.append((x, y, x + width, y + height))
        if not rows:
            raise Failure(f"{path}: no rows")
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

        self.components = []
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS", path)):
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            if master not in masters:
                raise Failure(f"{path}: {name} is a {master}, which no LEF holds")
            if not place:
                raise Failure(f"{path}: {name} is not placed")
            _, x, y, orient = place.groups()
            width, height, kind = masters[master]
            if orient in TURNED:
                width, height = height, width
            x, y = int(x) / scale, int(y) / scale
            self.components.append((name, master, kind, (x, y, x + width, y + height)))

        self.blockages = []
        blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if blockages:
            for match in re.finditer(r"-\s+PLACEMENT\s*([^;]*);", blockages.group(1)):
                if "+ SOFT" in match.group(1) or "+ PARTIAL" in match.group(1):
                    continue
                for box in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1)):
                    self.blockages.append(tuple(int(value) / scale for value in box.groups()))

    def cells(self):
        counted, left_out = 0.0, {}
        for _, master, kind, (x0, y0, x1, y1) in self.components:
            if kind[0] == "CORE" and kind[1:2] != ["SPACER"]:
                counted += (x1 - x0) * (y1 - y0)
            else:
                key = " ".join(kind)
                left_out[key] = left_out.get(key, 0) + 1
        return counted, left_out

    def srams(self, pattern):
        return [box for _, master, kind, box in self.components if kind[0] == "BLOCK" and fnmatch.fnmatchcase(master, pattern)]


def clip(box, frame):
    x0, y0, x1, y1 = max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def union_area(boxes):
    boxes = [box for box in boxes if box]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def grow(box, halo):
    return (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top level's DEF")
    parser.add_argument("--partition", required=True, help="the partition's DEF")
    parser.add_argument("--partition-instance", default="u_frame_engine")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--site", action="append", default=[], help="SITE:LEF, for sites not in the technology LEF")
    parser.add_argument("--sram", default="RM_IHPSG13_*")
    parser.add_argument("--srams", type=int, default=11, help="SRAMs expected over both levels")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        for path in args.lef:
            text = Path(os.path.expandvars(path)).read_text()
            for match in re.finditer(r"^SITE[ \t]+(\S+)[ \t]*$(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S):
                size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
                masters["site " + match.group(1)] = (float(size.group(1)), float(size.group(2)), ["SITE"])
        top = Layout(args.top, masters)
        partition = Layout(args.partition, masters)

        instance = [c for c in top.components if c[0] == args.partition_instance]
        if len(instance) != 1 or instance[0][1] != partition.design:
            raise Failure(f"{args.top}: no instance {args.partition_instance} of {partition.design}")

        notch = [clip(box, top.core) for box in top.blockages]
        notch = [box for box in notch if box]
        if not notch:
            raise Failure(f"{args.top}: no placement blockage marks the notch")
        notch_area = union_area(notch)

        top_srams = top.srams(args.sram)
        partition_srams = partition.srams(args.sram)
        if len(top_srams) + len(partition_srams) != args.srams:
            raise Failure(f"{len(top_srams)} + {len(partition_srams)} SRAMs found, {args.srams} expected")
        top_keepout = union_area([clip(grow(box, HALO_UM), top.core) for box in top_srams] + notch) - notch_area
        partition_keepout = union_area([clip(grow(box, HALO_UM), partition.core) for box in partition_srams])

        top_cells, top_left_out = top.cells()
        partition_cells, partition_left_out = partition.cells()
    except (Failure, OSError, AttributeError, ValueError) as error:
        print(f"FAIL utilization: can't be judged: {error}")
        sys.exit(1)

    l_core = area(top.core) - notch_area
    free = l_core - top_keepout - partition_keepout
    cells = top_cells + partition_cells
    figure = 100 * cells / free
    off = figure - TARGET_PCT

    print(f"L-shaped core          {l_core / 1e6:8.3f} mm2 (bounding box {area(top.core) / 1e6:.3f}, notch {notch_area / 1e6:.3f})")
    print(f"SRAMs and {HALO_UM:g} um halos  {(top_keepout + partition_keepout) / 1e6:8.3f} mm2 ({len(top_srams)} top, {len(partition_srams)} partition)")
    print(f"free for cells         {free / 1e6:8.3f} mm2")
    print(f"standard cells         {cells / 1e6:8.3f} mm2 (top {top_cells / 1e6:.3f}, partition {partition_cells / 1e6:.3f})")
    for level, left_out in (("top", top_left_out), ("partition", partition_left_out)):
        print(f"left out at {level}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    ok = abs(off) <= TOLERANCE_PCT
    print(f"{'PASS' if ok else 'FAIL'} utilization: {figure:.2f} % of the free L-shaped core, "
          f"{off:+.2f} points from {TARGET_PCT:g} % (tolerance {TOLERANCE_PCT:g})")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
