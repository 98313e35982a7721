#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# the kit's GDS layers (sg13g2.lyp); the opening and the seal ring's edge are those that the kit's rule
# deck measures for Pad.dR (Passiv within dfpad, to Activ within EdgeSeal outside Recog)
ACTIV = (1, 0)
PASSIV = (9, 0)
EDGE_SEAL = (39, 0)
DFPAD = (41, 0)
RECOG = (99, 0)
CELL_BOUNDARY = (189, 4)
BOUNDARY_LAYER = 189

# layers on which a bond pad can be joined to its I/O cell's pad pin; the pins are drawn on datatype 2
JOIN_LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2

IO_PREFIX = "sg13g2_IOPad"
FILLER_PREFIX = "sg13g2_Filler"
BOND_PREFIX = "bondpad"

SIDES = ("north", "east", "south", "west")

# the farthest that an opening's neighbours are looked for, and the least length of a wire counted as
# running along the room, in um
SEARCH_UM = 150.0
ACTIV_SEARCH_UM = SEARCH_UM / 4
WIRE_UM = 20.0


class Failure(Exception):
    pass


def depth(box, die, side):
    """Distances of a box's outer and inner edges from the die edge of one side."""
    if side == "west":
        return box.left - die.left, box.right - die.left
    if side == "east":
        return die.right - box.right, die.right - box.left
    if side == "south":
        return box.bottom - die.bottom, box.top - die.bottom
    return die.top - box.top, die.top - box.bottom


def along(box, side):
    return (box.bottom, box.top) if side in ("west", "east") else (box.left, box.right)


def nearest_side(box, die):
    return min(SIDES, key=lambda side: depth(box, die, side)[0])


def band(die, side, outer, inner, low, high):
    """The box between two distances from the die edge of one side and two positions along it."""
    if side == "west":
        return db.Box(die.left + outer, low, die.left + inner, high)
    if side == "east":
        return db.Box(die.right - inner, low, die.right - outer, high)
    if side == "south":
        return db.Box(low, die.bottom + outer, high, die.bottom + inner)
    return db.Box(low, die.top - inner, high, die.top - outer)


class Design:
    """What the final DEF gives: die, core box from the rows, core ring, pad ring names, signal wires."""

    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
        if not units or not die:
            raise Failure(f"{path}: no UNITS or DIEAREA")
        self.scale = int(units.group(1))
        points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        self.die = db.Box(min(p[0] for p in points), min(p[1] for p in points),
                          max(p[0] for p in points), max(p[1] for p in points))

        # rows: the site width is the step, the row height the least distance between row origins
        rows = [tuple(map(int, m)) for m in
                re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
        if not rows:
            raise Failure(f"{path}: no rows")
        heights = sorted({y for _, y, _, _ in rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
        self.core = db.Box(min(r[0] for r in rows), min(r[1] for r in rows),
                           max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)

        self.components = {}
        for name, master, x, y in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
            self.components[(master, int(x), int(y))] = name

        self.ring = self.core_ring(section(text, "SPECIALNETS", path), path)
        self.wires = self.signal_wires(section(text, "NETS", path))

    @staticmethod
    def core_ring(text, path):
        """Rectangles of the wires marked SHAPE RING, by layer; a wire spans its end points, as the router drew it."""
        ring = []
        pattern = r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+RING\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
        for layer, width, x1, y1, x2, y2 in re.findall(pattern, text):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) // 2
            if x1 == x2:
                ring.append((layer, db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
            else:
                ring.append((layer, db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
        if not ring:
            raise Failure(f"{path}: no core ring (no special wire with SHAPE RING)")
        return ring

    @staticmethod
    def signal_wires(text):
        """Straight pieces of every net's routing: (net, layer, x1, y1, x2, y2) in database units."""
        wires = []
        for statement in text.split(";"):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            net, layer, last, chained = tokens[1], None, None, False
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    layer, chained = tokens[index + 1], False
                    index += 2
                    continue
                if token == "(" and layer:
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if tokens[index - 1] == "RECT":
                        index = close + 1
                        continue
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if chained and (x, y) != last:
                        wires.append((net, layer, *last, x, y))
                    last, chained = (x, y), True
                    index = close + 1
                    continue
                if token == "+":
                    layer = None
                elif layer and token not in ("MASK", "RECT", "VIRTUAL", "TAPER", "STYLE") and not token.isdigit():
                    # a via ends the piece; the next point starts a new one
                    chained = False
                index += 1
        return wires


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return match.group(1)


def layer_region(layout, cell, spec, recursive=True):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec(index)) if recursive else db.Region(cell.shapes(index))
    region.merge()
    return region


def own_shapes(cell, index, box):
    """The cell's own shapes on one layer that overlap a box, without those of its instances."""
    region = db.Region()
    for shape in cell.shapes(index).each_overlapping(box):
        if shape.polygon is not None:
            region.insert(shape.polygon)
    return region


def minimum_distance(first, second, limit):
    pairs = first.separation_check(second, limit)
    return min((pair.distance() for pair in pairs.each()), default=None)


def nearest_pair(first, second, limit):
    pairs = first.separation_check(second, limit)
    return min(pairs.each(), key=lambda pair: pair.distance(), default=None)


def pad_pins(layout, cell, trans, box, die, side):
    """The I/O cell's pin shapes on each join layer that touch its outer edge, in the top's coordinates."""
    pins = {}
    outer = depth(box, die, side)[0]
    for name, number in JOIN_LAYERS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is None:
            continue
        region = db.Region(cell.begin_shapes_rec(index)).transformed(trans)
        region = db.Region([polygon for polygon in region.each() if depth(polygon.bbox(), die, side)[0] == outer])
        if not region.is_empty():
            pins[name] = region
    return pins


def join(layout, top, bond_metal, pins, bond_box, cell_box, die, side):
    """Layers on which one piece of metal touches both the bond pad and the pad pin, each with the width of
    that metal across the gap (None where there is no gap)."""
    bond_outer, bond_inner = depth(bond_box, die, side)
    cell_outer = depth(cell_box, die, side)[0]
    gap = cell_outer - bond_inner
    low, high = along(bond_box, side)
    joined = {}
    for name, pin in pins.items():
        metal_of_bond = bond_metal.get(name)
        if metal_of_bond is None or metal_of_bond.is_empty():
            continue
        reach = max([bond_inner] + [depth(polygon.bbox(), die, side)[1] for polygon in pin.each()])
        window = band(die, side, bond_outer, reach, low, high)
        index = layout.find_layer(JOIN_LAYERS[name], 0)
        metal = (db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)).merged()
        bridge = metal.interacting(metal_of_bond & db.Region(window)).interacting(pin & db.Region(window))
        if bridge.is_empty():
            continue
        width = None
        if gap > 0:
            across = bridge & db.Region(band(die, side, bond_inner, cell_outer, low, high))
            width = across.area() / gap
        joined[name] = width
    return joined


def measure(gds, design, top_name):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{gds}: no cell {top_name}")
    if layout.dbu * design.scale != 1.0:
        raise Failure(f"{gds}: database unit {layout.dbu} um, the DEF's is {1 / design.scale} um")
    die = design.die
    limit = int(SEARCH_UM * design.scale)
    activ_limit = int(ACTIV_SEARCH_UM * design.scale)

    # seal ring: EdgeSeal must form a ring, whose hole is the die's inside; the ring's shapes are taken
    # from the strips between the die edge and the hole, on every drawn layer
    def near_edge(spec_or_index, box):
        index = layout.find_layer(*spec_or_index) if isinstance(spec_or_index, tuple) else spec_or_index
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)

    edge_seal = near_edge(EDGE_SEAL, die).merged()
    if edge_seal.is_empty() or edge_seal.holes().is_empty():
        raise Failure(f"{gds}: no seal ring (no ring on EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]} in {top_name})")
    inside = edge_seal.holes().bbox()
    strips = {
        "west": db.Box(die.left, die.bottom, inside.left, die.top),
        "east": db.Box(inside.right, die.bottom, die.right, die.top),
        "south": db.Box(die.left, die.bottom, die.right, inside.bottom),
        "north": db.Box(die.left, inside.top, die.right, die.top),
    }
    seal_activ = db.Region()
    seal = {}
    for side, strip in strips.items():
        seal_activ += near_edge(ACTIV, strip)
        region = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 0 and info.layer != BOUNDARY_LAYER:
                region += near_edge(index, strip)
        region.merge()
        if region.is_empty():
            raise Failure(f"{gds}: no seal ring shapes on the {side} side")
        outer = min(depth(polygon.bbox(), die, side)[0] for polygon in region.each())
        seal[side] = (outer, depth(inside, die, side)[0], depth(edge_seal.bbox(), die, side)[0])
    seal_activ = (seal_activ.merged() & edge_seal) - layer_region(layout, top, RECOG)
    if seal_activ.is_empty():
        raise Failure(f"{gds}: the seal ring has no Activ {ACTIV[0]}/{ACTIV[1]} within EdgeSeal")

    # pad ring cells and bond pads, by the side whose die edge is nearest
    cells = {side: [] for side in SIDES}
    bonds = {side: [] for side in SIDES}
    matched = 0
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        name = cell.name
        if name.startswith((IO_PREFIX, FILLER_PREFIX)):
            boundary = layer_region(layout, cell, CELL_BOUNDARY, recursive=False)
            if boundary.is_empty():
                raise Failure(f"{gds}: cell {name} has no boundary on {CELL_BOUNDARY[0]}/{CELL_BOUNDARY[1]}")
            box = boundary.bbox().transformed(instance.cplx_trans)
            label = design.components.get((name, box.left, box.bottom))
            matched += label is not None
            cells[nearest_side(box, die)].append((label or name, name, box, instance))
        elif name.startswith(BOND_PREFIX):
            opening = layer_region(layout, cell, PASSIV) & layer_region(layout, cell, DFPAD)
            if opening.is_empty():
                raise Failure(f"{gds}: bond pad {name} has no opening (Passiv within dfpad)")
            box = instance.bbox()
            label = design.components.get((name, box.left, box.bottom), name)
            metal = {}
            for layer_name, number in JOIN_LAYERS.items():
                index = layout.find_layer(number, 0)
                if index is not None:
                    metal[layer_name] = db.Region(cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
            if not any(not region.is_empty() for region in metal.values()):
                raise Failure(f"{gds}: bond pad {name} has no metal on {', '.join(JOIN_LAYERS)}")
            bonds[nearest_side(box, die)].append((label, box, opening.transformed(instance.cplx_trans), metal))
    if not any(cells.values()):
        raise Failure(f"{gds}: no I/O cells ({IO_PREFIX}*) in {top_name}")
    placed = sum(len(found) for found in cells.values())
    if matched < placed:
        raise Failure(f"{gds}: {placed - matched} of its {placed} pad ring cells stand where the DEF places none")
    if not any(bonds.values()):
        raise Failure(f"{gds}: no bond pads ({BOND_PREFIX}*) in {top_name}")

    # core ring, each wire seen in the GDS
    ring_box = db.Box()
    for layer_name, box in design.ring:
        ring_box += box
        found = False
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype != 0:
                continue
            shapes = own_shapes(top, index, box)
            if not (db.Region(box) - shapes).is_empty():
                continue
            found = True
            break
        if not found:
            raise Failure(f"{gds}: core ring wire {layer_name} {box} of the DEF is not drawn")

    activ_index = layout.find_layer(*ACTIV)
    rows = {}
    for side in SIDES:
        pads = [cell for cell in cells[side] if cell[1].startswith(IO_PREFIX)]
        if not pads or not bonds[side]:
            raise Failure(f"{gds}: no I/O cell or bond pad on the {side} side")
        ring_outer = depth(ring_box, die, side)[0]
        ring_inner = max((depth(box, die, side)[1] for _, box in design.ring
                          if depth(box, die, side)[0] < depth(design.core, die, side)[0]
                          and (box.width() < box.height()) == (side in ("west", "east"))), default=None)
        if ring_inner is None:
            raise Failure(f"{design.path}: no core ring wire along the {side} side")

        # room between the pad ring's inner edge and the core ring
        rooms = sorted((ring_outer - depth(box, die, side)[1], label) for label, _, box, _ in cells[side])
        io_outer = sorted(depth(box, die, side)[0] for _, _, box, _ in pads)
        io_inner = max(depth(box, die, side)[1] for _, _, box, _ in cells[side])

        # each bond pad against the I/O cell that it faces, and its opening's distances
        figures = []
        for label, box, opening, metal in bonds[side]:
            stretch = along(box, side)
            facing = lambda cell: min(stretch[1], along(cell[2], side)[1]) - max(stretch[0], along(cell[2], side)[0])
            pad = max(pads, key=facing)
            pad_outer = depth(pad[2], die, side)[0]
            joined = {}
            if facing(pad) > 0:
                pins = pad_pins(layout, layout.cell(pad[3].cell_index), pad[3].cplx_trans, pad[2], die, side)
                if not pins:
                    raise Failure(f"{gds}: I/O cell {pad[0]} has no pad pin at its outer edge on "
                                  f"{', '.join(JOIN_LAYERS)} (datatype {PIN_DATATYPE})")
                joined = join(layout, top, metal, pins, box, pad[2], die, side)
            bond_outer, bond_inner = depth(box, die, side)
            opening_outer, opening_inner = depth(opening.bbox(), die, side)
            to_seal = minimum_distance(opening, seal_activ, limit)
            if to_seal is None:
                raise Failure(f"{gds}: no seal ring within {SEARCH_UM} um of {label}'s opening")
            window = opening.bbox().enlarged(activ_limit, activ_limit)
            activ = (db.Region(top.begin_shapes_rec_touching(activ_index, window)) & db.Region(window)) - edge_seal
            to_activ = nearest_pair(opening, activ, activ_limit)
            figures.append({
                "label": label, "side": side, "cell": pad[0] if facing(pad) > 0 else None, "to_seal": to_seal,
                "to_activ": to_activ.distance() if to_activ else None,
                "activ_at": to_activ.second.bbox().center() if to_activ else None,
                "gap": pad_outer - bond_inner, "shift": along(box, side)[0] - along(pad[2], side)[0],
                "bond": (bond_outer, bond_inner), "opening": (opening_outer, opening_inner), "joined": joined,
            })
        least = min(figures, key=lambda item: (item["to_seal"], item["label"]))
        nearest_activ = min(figures, key=lambda item: (activ_limit if item["to_activ"] is None else item["to_activ"],
                                                       item["label"]))

        # signal wires that run along the side inside the room, and the most of them side by side
        low, high = sorted((io_inner, ring_outer))
        inside_room = []
        for net, layer_name, x1, y1, x2, y2 in design.wires:
            piece = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            outer, inner = depth(piece, die, side)
            lengthwise = (piece.width() > piece.height()) == (side in ("north", "south"))
            if low <= outer and inner <= high and lengthwise and max(piece.width(), piece.height()) >= WIRE_UM * design.scale:
                inside_room.append((net, layer_name, outer - io_inner, along(piece, side)))
        events = sorted([(start, 1) for *_, (start, _) in inside_room] + [(end, -1) for *_, (_, end) in inside_room])
        count, side_by_side = 0, (0, None)
        for position, step in events:
            count += step
            if count > side_by_side[0]:
                side_by_side = (count, position)

        rows[side] = {
            "seal": seal[side], "io_outer": io_outer, "io_inner": io_inner,
            "ring": (ring_outer, ring_inner), "core": depth(design.core, die, side)[0],
            "rooms": rooms, "figures": figures, "least": least, "nearest_activ": nearest_activ,
            "wires": inside_room, "side_by_side": side_by_side,
            "pads": len(pads), "bonds": len(bonds[side]),
        }
    return rows


def span(values, unit):
    if not values:
        return "-"
    low, high = min(values) / unit, max(values) / unit
    return f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}"


def activ_figure(figure, unit):
    if figure["to_activ"] is None:
        return f"> {ACTIV_SEARCH_UM:.3f}"
    return f"{figure['to_activ'] / unit:.3f}"


def join_width(figures, unit):
    """The least, over the bond pads across a gap, of the widest joining metal; - where no pad has a gap."""
    widths = [max((width or 0) for width in f["joined"].values()) if f["joined"] else 0
              for f in figures if f["gap"] > 0]
    return f"{min(widths) / unit:.3f}" if widths else "-"


def report(rows, design):
    unit = design.scale
    um = lambda value: f"{value / unit:.3f}"
    positions = [
        ("I/O cells, bond pads", lambda r: f"{r['pads']}, {r['bonds']}"),
        ("seal ring, outer edge", lambda r: um(r["seal"][0])),
        ("EdgeSeal, outer edge", lambda r: um(r["seal"][2])),
        ("seal ring, inner edge", lambda r: um(r["seal"][1])),
        ("bond pad, outer edge", lambda r: span([f["bond"][0] for f in r["figures"]], unit)),
        ("opening, outer edge", lambda r: span([f["opening"][0] for f in r["figures"]], unit)),
        ("opening, inner edge", lambda r: span([f["opening"][1] for f in r["figures"]], unit)),
        ("bond pad, inner edge", lambda r: span([f["bond"][1] for f in r["figures"]], unit)),
        ("I/O cell, outer edge", lambda r: span(r["io_outer"], unit)),
        ("pad ring, inner edge", lambda r: um(r["io_inner"])),
        ("core ring, outer edge", lambda r: um(r["ring"][0])),
        ("core ring, inner edge", lambda r: um(r["ring"][1])),
        ("core box edge", lambda r: um(r["core"])),
    ]
    figures = [
        ("seal ring width", lambda r: um(r["seal"][1] - r["seal"][0])),
        ("seal ring to I/O cell", lambda r: span([v - r["seal"][1] for v in r["io_outer"]], unit)),
        ("bond pad to I/O cell, gap", lambda r: span([f["gap"] for f in r["figures"]], unit)),
        ("bond pad along I/O cell", lambda r: span([f["shift"] for f in r["figures"]], unit)),
        ("opening to seal ring, least", lambda r: um(r["least"]["to_seal"])),
        ("opening to Activ inside, least", lambda r: activ_figure(r["nearest_activ"], unit)),
        ("bond pads joined to pad pin", lambda r: f"{sum(bool(f['joined']) for f in r['figures'])} of {len(r['figures'])}"),
        ("join layers, least", lambda r: str(min(len(f["joined"]) for f in r["figures"]))),
        ("join width across gap, least", lambda r: join_width(r["figures"], unit)),
        ("room to core ring, least", lambda r: um(r["rooms"][0][0])),
        ("core ring to core box", lambda r: um(r["core"] - r["ring"][0])),
        ("nets along the room", lambda r: str(len({w[0] for w in r["wires"]}))),
        ("wires side by side, most", lambda r: str(r["side_by_side"][0])),
        ("wire nearest the pad ring", lambda r: um(min(w[2] for w in r["wires"])) if r["wires"] else "-"),
    ]
    width = max(len(name) for name, _ in positions + figures) + 2
    lines = [f"die {um(design.die.width())} x {um(design.die.height())} um; core box ({um(design.core.left)}, "
             f"{um(design.core.bottom)}) to ({um(design.core.right)}, {um(design.core.top)}), "
             f"{um(design.core.width())} x {um(design.core.height())} um", ""]
    for title, entries in (("um from the die edge", positions), ("um", figures)):
        lines.append(f"{title:<{width}}" + "".join(f"{side:>14}" for side in SIDES))
        for name, getter in entries:
            lines.append(f"{name:<{width}}" + "".join(f"{getter(rows[side]):>14}" for side in SIDES))
        lines.append("")

    lines.append("where:")
    for side in SIDES:
        row = rows[side]
        seals = [f["to_seal"] for f in row["figures"]]
        at_seal = "every opening" if max(seals) == min(seals) else row["least"]["label"]
        at_room = "every cell" if row["rooms"][-1][0] == row["rooms"][0][0] else row["rooms"][0][1]
        layers = " ".join(sorted({w[1] for w in row["wires"]})) or "none"
        crowd = f" at {um(row['side_by_side'][1])}" if row["side_by_side"][1] is not None else ""
        activs = [f["to_activ"] for f in row["figures"]]
        at_activ = "every opening" if len(set(activs)) == 1 else row["nearest_activ"]["label"]
        unjoined = [f["label"] for f in row["figures"] if not f["joined"]]
        lines.append(f"  {side}: opening to seal ring least at {at_seal}; to Activ least at {at_activ}; "
                     f"not joined: {', '.join(unjoined) or 'none'}; room least at {at_room}; "
                     f"wires along the room on {layers}, most side by side{crowd}")
    lines.append("gap: + between the bond pad and its I/O cell, - where they overlap; along: from the I/O cell's "
                 "start to the bond pad's; distances between the nearest edges, as the kit's rule deck takes them")
    lines.append(f"Activ inside: Activ outside EdgeSeal, looked for within {ACTIV_SEARCH_UM:.1f} um of each opening; "
                 f"joined: one piece of metal touches both the bond pad and its I/O cell's pad pin on one of "
                 f"{', '.join(JOIN_LAYERS)}; join width: that metal's width across the gap on the pad's widest layer")
    return "\n".join(lines)


def misses(rows, design, min_seal, min_activ):
    """One line for each limit that an opening or bond pad misses, naming the worst."""
    unit = design.scale
    figures = [figure for side in SIDES for figure in rows[side]["figures"]]
    lines = []
    if min_seal is not None:
        short = [f for f in figures if f["to_seal"] < min_seal * unit]
        if short:
            worst = min(short, key=lambda f: (f["to_seal"], f["label"]))
            lines.append(f"opening to seal ring below the limit of {min_seal:.3f} um (Pad.dR) at {len(short)} of "
                         f"{len(figures)} openings, the least {worst['to_seal'] / unit:.3f} um at {worst['label']} "
                         f"({worst['side']})")
    if min_activ is not None:
        short = [f for f in figures if f["to_activ"] is not None and f["to_activ"] < min_activ * unit]
        if short:
            worst = min(short, key=lambda f: (f["to_activ"], f["label"]))
            point = worst["activ_at"]
            lines.append(f"opening to Activ inside the chip below the limit of {min_activ:.3f} um (Pad.d1R) at "
                         f"{len(short)} of {len(figures)} openings, the least {worst['to_activ'] / unit:.3f} um at "
                         f"{worst['label']} ({worst['side']}), to Activ at ({point.x / unit:.3f}, {point.y / unit:.3f})")
    unjoined = sorted((f for f in figures if not f["joined"]), key=lambda f: (-f["gap"], f["label"]))
    if unjoined:
        named = [f"{f['label']} ({f['side']}, a gap of {f['gap'] / unit:.3f} um to {f['cell']})" if f["cell"]
                 else f"{f['label']} ({f['side']}, facing no I/O cell)" for f in unjoined[:4]]
        more = f" and {len(unjoined) - 4} more" if len(unjoined) > 4 else ""
        lines.append(f"bond pad not joined to its I/O cell's pad pin at {len(unjoined)} of {len(figures)} bond pads: "
                     f"{', '.join(named)}{more}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the chip's final GDS, with the seal ring")
    parser.add_argument("--def", dest="def_file", required=True, help="the chip's final DEF")
    parser.add_argument("--top", default="goslarite_chip")
    parser.add_argument("--min-seal-um", type=float, help="least distance from an opening to the seal ring")
    parser.add_argument("--min-activ-um", type=float, help="least distance from an opening to Activ inside the chip")
    args = parser.parse_args()
    limits = []
    if args.min_seal_um is not None:
        if not 0 < args.min_seal_um < SEARCH_UM:
            parser.error(f"--min-seal-um must lie between 0 and {SEARCH_UM} um, the distance searched")
        limits.append(f"opening to seal ring at least {args.min_seal_um:.3f} um")
    if args.min_activ_um is not None:
        if not 0 < args.min_activ_um < ACTIV_SEARCH_UM:
            parser.error(f"--min-activ-um must lie between 0 and {ACTIV_SEARCH_UM} um, the distance searched")
        limits.append(f"opening to Activ inside at least {args.min_activ_um:.3f} um")
    try:
        for path in (args.gds, args.def_file):
            if not Path(path).is_file():
                raise Failure(f"{path}: no such file")
        design = Design(args.def_file)
        rows = measure(args.gds, design, args.top)
    except Failure as failure:
        sys.exit(f"pad ring room: {failure}")
    print(report(rows, design))
    if not limits:
        return
    print(f"\nlimits: {', '.join(limits)}, every bond pad joined to its I/O cell's pad pin")
    lines = misses(rows, design, args.min_seal_um, args.min_activ_um)
    if lines:
        sys.exit("\n".join(f"pad ring room: {line}" for line in lines) + "\npad ring room: limits not met")
    print("limits met")


if __name__ == "__main__":
    main()
