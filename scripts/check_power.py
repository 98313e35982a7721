#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from pathlib import Path

# the specification's static drop of 3 % a rail, shared as 2.0 % at the top and 1.0 % in the partition
RAIL_DROP_PCT = 3.0
SHARES_PCT = {"top": 2.0, "partition": 1.0}

BIN_UM = 50.0
SLACK_UM = 0.005
VIA_REACH_UM = 5.0

ORIENT = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}


class Failure(Exception):
    pass


def read_text(path):
    return Path(os.path.expandvars(path)).read_text()


def limit_of(body):
    # either one value, or a table over widths (metal) or cut areas (cuts)
    table = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+(WIDTH|CUTAREA)\s+([^;]*);\s*TABLEENTRIES\s+([^;]*);", body)
    if table:
        keys = [float(value) for value in table.group(2).split()]
        values = [float(value) for value in table.group(3).split()]
        return (table.group(1), list(zip(keys, values)))
    single = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([-\d.eE+]+)\s*;", body)
    return ("VALUE", float(single.group(1))) if single else None


def lookup(limit, key):
    kind, value = limit
    if kind == "VALUE":
        return value
    # a table entry holds from its own width or area up to the next
    usable = [entry for bound, entry in value if bound <= key + 1e-9]
    return usable[-1] if usable else value[0][1]


class Technology:
    def __init__(self, paths):
        self.layers, self.order, self.cuts, self.vias, self.masters = {}, [], {}, {}, {}
        for path in paths:
            text = read_text(path)
            for match in re.finditer(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
                name, body = match.groups()
                kind = re.search(r"TYPE\s+(\S+)\s*;", body)
                if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                    continue
                self.layers[name] = (kind.group(1), limit_of(body))
                self.order.append(name)
            for match in re.finditer(r"^[ \t]*VIA[ \t]+(\S+)[^\n]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
                self.add_lef_via(*match.groups())
            for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
                self.add_master(*match.groups())
        if not self.order:
            raise Failure("no routing or cut layer in the technology LEF")
        # each cut layer joins the routing layers on either side of it
        for index, name in enumerate(self.order):
            if self.layers[name][0] == "CUT" and 0 < index < len(self.order) - 1:
                self.cuts[(self.order[index - 1], self.order[index + 1])] = name

    def add_lef_via(self, name, body):
        counts, layer = {}, None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                counts[layer] = counts.get(layer, 0) + 1
        self.vias[name] = counts

    def add_master(self, name, body):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
        pins = []
        for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S):
            supply = bool(re.search(r"USE\s+(POWER|GROUND)\s*;", pin.group(2)))
            layer = None
            for line in pin.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pins.append((pin.group(1), supply, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        if size:
            self.masters[name] = (float(size.group(1)), float(size.group(2)), pins)

    def limit(self, layer, key):
        entry = self.layers.get(layer)
        if not entry or not entry[1]:
            raise Failure(f"layer {layer} has no DC current limit in the technology LEF")
        return lookup(entry[1], key)


class Grid:
    def __init__(self):
        self.bins = {}

    def add(self, layer, box, payload):
        for bx in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for by in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins.setdefault((layer, bx, by), []).append((box, payload))

    def at(self, layer, x, y):
        for box, payload in self.bins.get((layer, int(x // BIN_UM), int(y // BIN_UM)), []):
            if box[0] - SLACK_UM <= x <= box[2] + SLACK_UM and box[1] - SLACK_UM <= y <= box[3] + SLACK_UM:
                yield box, payload


class Layout:
    """One supply net's wires, vias and block pins, from the DEF."""

    def __init__(self, path, net, technology):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise Failure(f"{path}: no UNITS")
        self.scale = float(units.group(1))
        self.technology = technology
        self.wires, self.vias = Grid(), Grid()
        self.via_cuts, self.via_sizes, self.via_metals = {}, {}, {}
        vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
        for match in re.finditer(r"-\s+(\S+)([^;]*);", vias.group(1) if vias else ""):
            self.add_def_via(*match.groups())

        specials = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        if not specials:
            raise Failure(f"{path}: no SPECIALNETS section")
        body = None
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", specials.group(1), re.M | re.S):
            if match.group(1) == net:
                body = match.group(2)
        if body is None:
            raise Failure(f"{path}: no special net {net}")
        self.wire_count, self.via_count = 0, 0
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", body)[1:]:
            self.add_route(part)

        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        self.block_pins = 0
        connections = body.split("+")[0]
        self.every = set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", connections))
        self.joined = {}
        for instance, pin in re.findall(r"\(\s*([^*\s]\S*)\s+(\S+)\s*\)", connections):
            self.joined.setdefault(instance, set()).add(pin)
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", components.group(1) if components else ""):
            self.add_block(match.group(1), match.group(2), match.group(3))

    def add_def_via(self, name, body):
        cut = None
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if layers:
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            cut = layers.group(2)
            self.via_cuts[name] = {cut: rows * columns}
            size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", body)
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", body)
            if size and spacing:
                width = columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))
                height = rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))
                self.via_sizes[name] = (width / self.scale / 2, height / self.scale / 2)
                # the metal on either side of the cuts, which the solver also runs current through
                enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body)
                if enclosure:
                    bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups())
                    self.via_metals[name] = [
                        (layers.group(1), (width / 2 + bottom_x) / self.scale, (height / 2 + bottom_y) / self.scale),
                        (layers.group(3), (width / 2 + top_x) / self.scale, (height / 2 + top_y) / self.scale)]
        else:
            counts = {}
            for rect in re.finditer(r"\+\s*RECT\s+(\S+)", body):
                counts[rect.group(1)] = counts.get(rect.group(1), 0) + 1
            self.via_cuts[name] = counts

    def cuts_of(self, via):
        counts = self.via_cuts.get(via, self.technology.vias.get(via))
        if counts is None:
            raise Failure(f"via {via} is neither in the DEF nor in a LEF")
        return {layer: count for layer, count in counts.items() if self.technology.layers.get(layer, ("",))[0] == "CUT"}

    def add_route(self, part):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2:
            return
        layer = tokens[0]
        index, width = 1, 0.0
        if re.fullmatch(r"\d+", tokens[1]):
            width, index = int(tokens[1]) / self.scale, 2
        points, last = [], (0.0, 0.0)
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                if tokens[index + 1] == "RECT":
                    x0, y0, x1, y1 = (int(tokens[index + i]) / self.scale for i in (3, 4, 7, 8))
                    self.wires.add(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "rect")
                    self.wire_count += 1
                    index += 10
                else:
                    index += 3
            elif token == "(":
                close = tokens.index(")", index)
                x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1]) / self.scale
                y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2]) / self.scale
                last = (x, y)
                points.append(last)
                index = close + 1
            elif token == "DO":
                index += 7
            else:
                for metal, reach_x, reach_y in self.via_metals.get(token, []):
                    self.wires.add(metal, (last[0] - reach_x, last[1] - reach_y, last[0] + reach_x, last[1] + reach_y), "via")
                half_x, half_y = self.via_sizes.get(token, (0.0, 0.0))
                for cut, count in self.cuts_of(token).items():
                    self.vias.add(cut, (last[0] - half_x, last[1] - half_y, last[0] + half_x, last[1] + half_y), count)
                    self.via_count += 1
                index += 1
        if width > 0:
            half = width / 2
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                box = (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
                self.wires.add(layer, box, "wire")
                self.wire_count += 1

    def add_block(self, name, master, rest):
        # supply pins of the cells, macros and blocks that the net reaches, by name or as ( * VDD )
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        entry = self.technology.masters.get(master)
        if not place or not entry or not entry[2]:
            return
        width, height, pins = entry
        named = self.joined.get(name, set())
        x, y = int(place.group(1)) / self.scale, int(place.group(2)) / self.scale
        turn = ORIENT.get(place.group(3))
        if not turn:
            raise Failure(f"{name}: orientation {place.group(3)}")
        for pin, supply, layer, (x0, y0, x1, y1) in pins:
            # a supply pin joins by its name alone, any other pin (a bond pad's) only where the net names it
            if pin not in named and not (supply and pin in self.every):
                continue
            (ax, ay), (bx, by) = turn(x0, y0, width, height), turn(x1, y1, width, height)
            self.wires.add(layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)), "pin")
            self.block_pins += 1

    def segment_width(self, layer, a, b):
        widths = []
        for box, _ in self.wires.at(layer, *a):
            if box[0] - SLACK_UM <= b[0] <= box[2] + SLACK_UM and box[1] - SLACK_UM <= b[1] <= box[3] + SLACK_UM:
                # the cross-section of a segment is the extent of its wire across it
                across = box[3] - box[1] if abs(b[0] - a[0]) >= abs(b[1] - a[1]) else box[2] - box[0]
                widths.append(across)
        if widths:
            return min(widths)
        # a segment between two touching shapes, such as the parts of a cell's supply pin, is held to the
        # narrower side of the narrower shape
        ends = [[min(box[2] - box[0], box[3] - box[1]) for box, _ in self.wires.at(layer, *point)] for point in (a, b)]
        return min(min(ends[0]), min(ends[1])) if ends[0] and ends[1] else None

    def cuts_at(self, cut, x, y):
        found = sum(count for _, count in self.vias.at(cut, x, y))
        if found:
            return found
        # the solver's nodes lie on the straps' own grid, up to a cut array's size outside it: take the
        # nearest via of the cut layer within that reach
        near = []
        for bx in (int(x // BIN_UM) - 1, int(x // BIN_UM), int(x // BIN_UM) + 1):
            for by in (int(y // BIN_UM) - 1, int(y // BIN_UM), int(y // BIN_UM) + 1):
                for box, count in self.vias.bins.get((cut, bx, by), []):
                    distance = max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0.0)
                    if distance <= VIA_REACH_UM:
                        near.append((distance, count))
        return min(near)[1] if near else 0


def density(args):
    technology = Technology(args.lef)
    failed, checked, worst = 0, 0, None
    for path in args.current:
        net = Path(path).name.split(".")[0]
        layout = Layout(args.def_file, net, technology)
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            wanted = {"Node0 Layer", "Node0 X location", "Node0 Y location",
                      "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"}
            if not reader.fieldnames or not wanted <= set(reader.fieldnames):
                raise Failure(f"{path}: columns {reader.fieldnames} lack some of {sorted(wanted)}")
            unmatched, rows, over = [], 0, []
            for row in reader:
                rows += 1
                layer_a, layer_b = row["Node0 Layer"], row["Node1 Layer"]
                a = (float(row["Node0 X location"]), float(row["Node0 Y location"]))
                b = (float(row["Node1 X location"]), float(row["Node1 Y location"]))
                milliamperes = abs(float(row["Current"])) * 1e3
                if layer_a == layer_b:
                    width = layout.segment_width(layer_a, a, b)
                    if width is None:
                        unmatched.append(f"{layer_a} ({a[0]:g}, {a[1]:g}) to ({b[0]:g}, {b[1]:g})")
                        continue
                    items = [(layer_a, milliamperes / width, technology.limit(layer_a, width), f"{width:g} um wide", "mA/um")]
                else:
                    low, high = sorted((layer_a, layer_b), key=technology.order.index)
                    stack = technology.order[technology.order.index(low):technology.order.index(high) + 1]
                    items = []
                    for below, above in zip(stack[::2], stack[2::2]):
                        cut = technology.cuts.get((below, above))
                        # the solver may put a via's lower node on its rail and the upper one at the via
                        cuts = max(layout.cuts_at(cut, *a), layout.cuts_at(cut, *b)) if cut else 0
                        if not cuts:
                            unmatched.append(f"{below} to {above} at ({a[0]:g}, {a[1]:g})")
                            continue
                        # cut limits are per cut
                        items.append((cut, milliamperes / cuts, technology.limit(cut, 0.0), f"{cuts} cuts", "mA a cut"))
                for layer, value, limit, shape, unit in items:
                    checked += 1
                    ratio = value / limit
                    place = f"{layer} at ({a[0]:g}, {a[1]:g}), {milliamperes:.4g} mA over {shape}"
                    if worst is None or ratio > worst[0]:
                        worst = (ratio, place, value, limit)
                    if ratio > 1:
                        over.append(f"{place}: {value:.4g} {unit} against {limit:g}")
            if rows == 0:
                raise Failure(f"{path}: no segments")
            print(f"{net}: {rows} segments and vias, {len(over)} over their limit, {len(unmatched)} not found in the layout"
                  f" ({layout.wire_count} wires, {layout.via_count} vias, {layout.block_pins} block pins)")
            for line in over[:args.show]:
                print(f"  over: {line}")
            for line in unmatched[:args.show]:
                print(f"  not found: {line}")
            failed += len(over) + len(unmatched)
    ok = failed == 0 and checked > 0
    figure = f"worst {100 * worst[0]:.1f} % of its limit ({worst[1]})" if worst else "nothing judged"
    print(f"{'PASS' if ok else 'FAIL'} current density: {failed} faults in {checked} items, {figure}")
    return ok


def drops(path):
    report = json.loads(Path(path).read_text())
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        if item.get("name", "").startswith("drop/"):
            value = re.match(r"\s*([-\d.eE+]+)\s*%", item.get("text", ""))
            if not value:
                raise Failure(f"{path}: {item['name']} has no figure ({item.get('text')!r})")
            found[item["name"][5:]] = float(value.group(1))
    if not found:
        raise Failure(f"{path}: the check ir has no drop items")
    return found


def split(args):
    ok = True
    shares = {}
    for level, path in (("top", args.top_limits), ("partition", args.partition_limits)):
        shares[level] = tomllib.loads(Path(path).read_text()).get("limits", {}).get("ir_drop_pct")
        if shares[level] is None:
            raise Failure(f"{path}: no ir_drop_pct under [limits]")
        if shares[level] > SHARES_PCT[level]:
            ok = False
        print(f"{level} limit: {shares[level]:g} % (share {SHARES_PCT[level]:g} %)")
    if shares["top"] + shares["partition"] > RAIL_DROP_PCT:
        ok = False
    top, partition = drops(args.top_report), drops(args.partition_report)
    rails = sorted(top.keys() | partition.keys())
    worst = None
    for rail in rails:
        if rail not in top or rail not in partition:
            print(f"{rail}: measured at one level only")
            ok = False
            continue
        total = top[rail] + partition[rail]
        print(f"{rail}: {top[rail]:.3g} % at the top and {partition[rail]:.3g} % in the partition, {total:.3g} % together")
        ok = ok and total <= RAIL_DROP_PCT
        worst = max(worst or (0, ""), (total, rail))
    figure = f"worst rail {worst[1]} at {worst[0]:.3g} % against {RAIL_DROP_PCT:g} %" if worst else "no rail"
    print(f"{'PASS' if ok else 'FAIL'} IR-drop split: limits {shares['top']:g} + {shares['partition']:g} %, {figure}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("density", help="every strap and via of a level against its DC current limit")
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--lef", action="append", required=True, help="technology LEF first, then macros and blocks")
    one.add_argument("--show", type=int, default=10)
    one.add_argument("current", nargs="+", help="NET.current.csv of the sign-off run")
    two = commands.add_parser("split", help="the two levels' drops against the rail's limit")
    two.add_argument("--top-report", required=True)
    two.add_argument("--partition-report", required=True)
    two.add_argument("--top-limits", required=True)
    two.add_argument("--partition-limits", required=True)
    args = parser.parse_args()
    name = "current density" if args.command == "density" else "IR-drop split"
    try:
        ok = density(args) if args.command == "density" else split(args)
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"FAIL {name}: can't be judged: {error}")
        ok = False
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
