#!/usr/bin/env python3

import csv
import fnmatch
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def expand(path):
    return Path(os.path.expandvars(path))


def first_existing(path):
    # a list of paths stands for the first that exists, as where a flow reads a stand-in before the real view
    if isinstance(path, str):
        return path
    for choice in path:
        if expand(choice).exists():
            return choice
    raise OSError(f"none of {path} exists")


def read_lef(paths):
    sizes, blocks, pins, classes = {}, set(), {}, {}
    for path in paths:
        path = first_existing(path)
        macro = None
        site = None
        for line in expand(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if line.startswith("SITE "):
                site = words[1]
            elif site and words[0] == "SIZE":
                sizes["site " + site] = (float(words[1]), float(words[3]))
                site = None
            elif line.startswith("MACRO "):
                macro = words[1]
                pins[macro] = {}
                pin = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1].rstrip(";")
                if words[1] == "BLOCK":
                    blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks, pins, classes


class Def:
    def __init__(self, path):
        text = expand(path).read_text()
        self.text = text
        self.shapes = None
        self.terminals = None
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, count_x * max(step_x, 1) / self.units))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)([^;]*);", section):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                self.components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
        self.pins = {}
        for match in re.finditer(r"- (\S+) \+ NET (\S+)([^;]*);", self.section(text, "PINS")):
            name, net, rest = match.groups()
            layers = re.findall(r"LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            use = re.search(r"\+ USE (\S+)", rest)
            where = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
            self.pins[name] = (net, layers, where, use.group(1) if use else "SIGNAL")
        # the pad ring's signal nets are special nets
        self.nets = {}
        for section in ("\nSPECIALNETS", "\nNETS"):
            for match in re.finditer(r"- (\S+)((?:\s+\( [^)]*\))*)", self.section(text, section)):
                name, body = match.groups()
                self.nets[name] = re.findall(r"\( (\S+) (\S+)", body)

    # every port of every pin as (pin, net, layer, box)
    def pin_shapes(self):
        if self.shapes is not None:
            return self.shapes
        self.shapes = []
        for match in re.finditer(r"- (\S+) \+ NET (\S+)([^;]*);", self.section(self.text, "PINS")):
            name, net, rest = match.groups()
            if "POLYGON" in rest:
                raise ValueError(f"pin {name} has a polygon, which the check does not read")
            for port in rest.split("+ PORT"):
                rects = re.findall(r"\+ LAYER (\S+)[^(+]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                if not rects:
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place:
                    raise ValueError(f"pin {name} has a port without a place")
                if place.group(3) != "N":
                    raise ValueError(f"pin {name} is placed turned ({place.group(3)}), which the check does not read")
                x, y = int(place.group(1)), int(place.group(2))
                for layer, *corners in rects:
                    ax, ay, bx, by = (int(value) for value in corners)
                    box = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
                    self.shapes.append((name, net, layer, tuple(value / self.units for value in box)))
        return self.shapes

    # net of each instance pin, from the special and the regular nets
    def terminal_nets(self):
        if self.terminals is None:
            self.terminals = {}
            for section in ("\nSPECIALNETS", "\nNETS"):
                for match in re.finditer(r"- (\S+)((?:\s+\( [^)]*\))*)", self.section(self.text, section)):
                    name, body = match.groups()
                    for inst, pin in re.findall(r"\( (\S+) (\S+)", body):
                        if inst not in ("PIN", "*"):
                            self.terminals[(inst, pin)] = name
        return self.terminals

    def via_arrays(self):
        arrays = {}
        for match in re.finditer(r"^\s*- (\S+)([^;]*);", self.section(self.text, "\nVIAS"), re.M):
            name, body = match.groups()
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            arrays[name] = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else None
        return arrays

    @staticmethod
    def section(text, name):
        start = text.find(name + " ")
        if start < 0:
            return ""
        end = text.find("END " + name.strip(), start)
        return text[start:end]


class Level:
    def __init__(self, table):
        self.table = table
        self.sizes, self.blocks, self.directions, self.classes = read_lef(table["lefs"])
        self.layout = Def(table["def"])
        self.settings = {}
        for path in table.get("settings", []):
            self.settings.update(json.loads(expand(path).read_text()))

    def box(self, name):
        master, _, x, y, orient = self.layout.components[name]
        width, height = self.sizes[master]
        if ORIENTATIONS.get(orient, orient) in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return x, y, x + width, y + height

    def macros(self, pattern):
        return [name for name, (master, *_) in self.layout.components.items()
                if master in self.blocks and fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]

    def cells(self):
        return [name for name, (master, *_) in self.layout.components.items() if master not in self.blocks]


def check_utilization(level, row):
    # pads, I/O fillers, corners and bond pads stand outside the rows
    masters = [level.layout.components[name][0] for name in level.cells()]
    masters = [master for master in masters if level.classes.get(master) not in ("PAD", "COVER")]
    cells = sum(level.sizes[master][0] * level.sizes[master][1] for master in masters)
    row_height = level.sizes["site " + row["site"]][1]
    rows = sum(width * row_height for _, _, width in level.layout.rows)
    figure = cells / rows
    return row["min"] <= figure <= row["max"], f"{100 * figure:.1f} % of the rows"


def check_macros(level, row):
    names = level.macros(row["pattern"])
    wrong = [name for name in names if ORIENTATIONS.get(level.layout.components[name][4]) not in row["orientations"]]
    loose = [name for name in names if level.layout.components[name][1] not in ("FIXED", "COVER")]
    ok = len(names) == row["count"] and not wrong and not loose
    return ok, f"{len(names)} macros, {len(wrong)} turned, {len(loose)} not fixed"


def check_keepout(level, row):
    halo = row["halo"]
    macros = [level.box(name) for name in level.macros(row["pattern"])]
    inside = 0
    for name in level.cells():
        x0, y0, x1, y1 = level.box(name)
        for mx0, my0, mx1, my1 in macros:
            if x0 < mx1 + halo - 1e-3 and x1 > mx0 - halo + 1e-3 and y0 < my1 + halo - 1e-3 and y1 > my0 - halo + 1e-3:
                inside += 1
                break
    return inside == 0, f"{inside} cells within {halo} um of a macro"


def check_pins(level, row):
    x0, y0, x1, y1 = level.layout.die
    names = [name for name, (_, _, _, use) in level.layout.pins.items()
             if use not in ("POWER", "GROUND") and any(fnmatch.fnmatchcase(name, pattern) for pattern in row["pins"])]
    names = [name for name in names if not any(fnmatch.fnmatchcase(name, pattern) for pattern in row.get("except", []))]
    low, high = row.get("span", [float("-inf"), float("inf")])
    off = []
    for name in names:
        _, layers, where, _ = level.layout.pins[name]
        if where is None:
            off.append(name)
            continue
        x, y = where
        edge = {"west": abs(x - x0) < 1, "east": abs(x - x1) < 1, "south": abs(y - y0) < 1, "north": abs(y - y1) < 1}
        along = y if row["side"] in ("west", "east") else x
        if not edge[row["side"]] or not low <= along <= high or not set(layers) <= set(row["layers"]):
            off.append(name)
    ok = bool(names) and not off
    return ok, f"{len(names)} pins, {len(off)} off the {row['side']} edge, span or layers" + (f" ({off[0]})" if off else "")


def check_supply_pins(level, row):
    layers = {layer for _, (_, pin_layers, _, use) in level.layout.pins.items() if use in ("POWER", "GROUND")
              for layer in pin_layers}
    nets = {net for _, (net, _, _, use) in level.layout.pins.items() if use in ("POWER", "GROUND")}
    ok = layers == set(row["layers"]) and nets == set(row["nets"])
    return ok, f"nets {sorted(nets)} on {sorted(layers)}"


def check_setting(level, row):
    value = level.settings.get(row["setting"])
    if "limits" in row:
        limits = tomllib.loads(expand(level.table["limits"]).read_text())
        expected = limits
        for key in row["limits"].split("."):
            expected = expected[key]
    else:
        expected = row["value"]
    return value == expected, f"{row['setting']} = {value}, wanted {expected}"


def check_chains(level, row):
    layout = level.layout
    loads, output_net = {}, {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            direction = level.directions.get(layout.components.get(inst, ("",))[0], {}).get(pin)
            if inst != "PIN" and direction == "OUTPUT":
                output_net[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))

    # at a top a chain ends on a partition's scan input, and its input pads pass it on
    passing_pins = ("A", "D", "pad")

    def next_steps(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN" or pin == "SCD" or (inst, pin) == end_pin:
                found.append((inst, pin))
            elif depth < 8 and any(fnmatch.fnmatchcase(layout.components[inst][0], cell) for cell in row["passing"]) \
                    and pin in passing_pins and inst in output_net:
                found += next_steps(output_net[inst], depth + 1)
        return found

    lengths, faults = [], []
    for chain in range(row["count"]):
        start, end = f"{row['scan_in']}[{chain}]", f"{row['scan_out']}[{chain}]"
        end_pin = tuple(row["end_pin"].format(chain=chain).rsplit("/", 1)) if "end_pin" in row else None
        net, seen, flops, last = layout.pins.get(start, (None,))[0], set(), 0, None
        while True:
            steps = [step for step in next_steps(net) if step[0] != "PIN" or step[1] == end] if net else []
            if steps in ([("PIN", end)], [end_pin]):
                lengths.append(flops)
                break
            if len(steps) != 1 or steps[0][0] in seen:
                faults.append(f"chain {chain} breaks after {last or start}")
                break
            last = steps[0][0]
            seen.add(last)
            flops += 1
            net = output_net.get(last)
        if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in row["not_last"]):
            faults.append(f"chain {chain} ends on {last}")
    flops = sum(1 for master, *_ in layout.components.values() if fnmatch.fnmatchcase(master, row["flops"]))
    if lengths and max(lengths) - min(lengths) > row["balance"]:
        faults.append(f"lengths {lengths}")
    if sum(lengths) != flops:
        faults.append(f"{sum(lengths)} of {flops} scan flops in chains")
    return not faults and len(lengths) == row["count"], f"lengths {lengths}" + (f"; {faults[0]}" if faults else "")


def read_bonding(path):
    with open(expand(path), newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows or any(key not in rows[0] for key in ("lead", "side", "pad", "cell", "location_um")):
        raise ValueError(f"{path} has no bonding plan")
    for row in rows:
        row["lead"], row["location_um"] = int(row["lead"]), float(row["location_um"])
    return rows


def read_geometry(path):
    places = {}
    for match in re.finditer(r"^set (\S+) \{([^{}]*)\}", expand(path).read_text(), re.M):
        places[match.group(1)] = match.group(2).split()
    return places


# a box's outer and inner edge, counted inward from the side's die edge, and its span along the side
def outward(side, box):
    x0, y0, x1, y1 = box
    return {"west": (x0, x1, y0, y1), "east": (-x1, -x0, y0, y1),
            "south": (y0, y1, x0, x1), "north": (-y1, -y0, x0, x1)}[side]


def nearest_side(die, box):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def inside(box, outer, tolerance):
    return box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance and \
        box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance


def check_pads(level, row):
    layout = level.layout
    plan = read_bonding(row["bonding"])
    tolerance = row["tolerance"]
    terminals = layout.terminal_nets()
    shapes = layout.pin_shapes()
    faults = {"plan": [], "side": [], "order": [], "port": [], "bond": []}

    # the plan: leads counted round the ring, a side at a time
    sides, per_side = row["sides"], row["per_side"]
    if [entry["lead"] for entry in plan] != list(range(1, len(sides) * per_side + 1)):
        faults["plan"].append(f"leads {plan[0]['lead']} to {plan[-1]['lead']}, not 1 to {len(sides) * per_side}")
    for entry in plan:
        if entry["side"] != sides[(entry["lead"] - 1) // per_side % len(sides)]:
            faults["plan"].append(f"lead {entry['lead']} on the {entry['side']} side")
        if entry["cell"] == "signal" and not any(fnmatch.fnmatchcase(entry["pad"], pattern)
                                                 for pattern in row["signals"][entry["side"]]):
            faults["plan"].append(f"{entry['pad']} on the {entry['side']} side")
    for side in sides:
        supplies = sum(1 for entry in plan if entry["side"] == side and entry["cell"] == "supply")
        if supplies != row["supplies_per_side"]:
            faults["plan"].append(f"{supplies} supply pads on the {side} side")

    # pad cells: the wrapper instance's cell of class PAD
    pad_cells = {}
    for name, (master, *_) in layout.components.items():
        if name.startswith("u_pad_") and level.classes.get(master) == "PAD":
            pad_cells.setdefault(name.split(".")[0], []).append(name)
    for extra in sorted(set(pad_cells) - {entry["pad"] for entry in plan}):
        faults["plan"].append(f"{extra} is not in the bonding plan")

    # counter-clockwise, the leads run south on the west side, east on the south side, and so on
    rising = {"west": False, "south": True, "east": True, "north": False}
    if row["leads"] == "clockwise":
        rising = {side: not value for side, value in rising.items()}
    previous = {}
    for entry in plan:
        pad, side = entry["pad"], entry["side"]
        cells = pad_cells.get(pad, [])
        if len(cells) != 1:
            faults["side"].append(f"{pad}: {len(cells)} pad cells")
            continue
        cell = cells[0]
        master, status, *_, orient = layout.components[cell]
        box = level.box(cell)
        found = nearest_side(layout.die, box)
        if found != side or ORIENTATIONS.get(orient, orient) != row["orientations"][side]:
            faults["side"].append(f"{cell} on the {found} side turned {ORIENTATIONS.get(orient, orient)}, "
                                  f"the plan gives the {side} side")
            continue
        if status not in ("FIXED", "COVER"):
            faults["side"].append(f"{cell} not fixed")
        supply = any(fnmatch.fnmatchcase(master, pattern) for pattern in row["supply_cells"])
        if supply != (entry["cell"] == "supply"):
            faults["plan"].append(f"{cell} is a {master}, the plan gives a {entry['cell']} pad")
        along = box[1] if side in ("west", "east") else box[0]
        if abs(along - entry["location_um"]) > tolerance:
            faults["order"].append(f"{cell} at {along:.3f} um along the {side} side, "
                                   f"the plan gives {entry['location_um']:g}")
        if side in previous and (along > previous[side]) != rising[side]:
            faults["order"].append(f"{cell} (lead {entry['lead']}) out of lead order on the {side} side")
        previous[side] = along

        # bond pad: outside its cell, the given gap off its outer edge and the given distance in from the die edge
        bond = f"IO_BOND_{cell}"
        if bond not in layout.components or layout.components[bond][0] != row["bond_pad"]:
            faults["bond"].append(f"{cell} has no bond pad {row['bond_pad']}")
            continue
        bond_box = level.box(bond)
        die_outer = outward(side, layout.die)[0]
        cell_outer, _, cell_low, cell_high = outward(side, box)
        bond_outer, bond_inner, bond_low, bond_high = outward(side, bond_box)
        gap, edge = cell_outer - bond_inner, bond_outer - die_outer
        if abs(gap - row["gap"]) > tolerance or abs(edge - row["die_edge"]) > tolerance or \
                bond_low < cell_low - tolerance or bond_high > cell_high + tolerance:
            faults["bond"].append(f"{bond} {gap:.3f} um off its cell and {edge:.3f} um from the die edge")

        # port over the bond pad, on the bond pad's net
        net = terminals.get((bond, "pad"))
        if net is None:
            faults["port"].append(f"{bond} is on no net")
            continue
        if terminals.get((cell, "pad"), net) != net:
            faults["port"].append(f"{bond} and {cell} are on different nets")
        layers = row["pin_layers"][entry["cell"]]
        if not any(pin_net == net and layer in layers and inside(pin_box, bond_box, tolerance)
                   for _, pin_net, layer, pin_box in shapes):
            faults["port"].append(f"no port of {net} on {'/'.join(layers)} over {bond}")

    first = next((found for found in faults.values() if found), [])
    ok = not first and len(plan) == len(sides) * per_side
    figure = (f"{len(plan)} pads, {len(faults['side'])} off their side, {len(faults['order'])} out of place or lead order, "
              f"{len(faults['port'])} ports off their bond pads, {len(faults['bond'])} bond pads not {row['gap']} um off "
              f"their cells and {row['die_edge']} um from the die edge")
    if faults["plan"]:
        figure += f", {len(faults['plan'])} faults in the plan"
    return ok, figure + (f" ({first[0]})" if first else "")


def check_macro_place(level, row):
    wanted = read_geometry(row["geometry"])[row["key"]]
    x, y, orientation = float(wanted[0]), float(wanted[1]), wanted[2]
    faults = []
    if "place" in row:
        px, py, porientation = row["place"]
        if abs(px - x) > row["tolerance"] or abs(py - y) > row["tolerance"] or porientation != orientation:
            faults.append(f"the outline gives ({x:.3f}, {y:.3f}) {orientation}, "
                          f"the plan ({px:.3f}, {py:.3f}) {porientation}")
    names = level.macros(row["pattern"])
    there = [name for name in names
             if abs(level.layout.components[name][2] - x) <= row["tolerance"]
             and abs(level.layout.components[name][3] - y) <= row["tolerance"]
             and ORIENTATIONS.get(level.layout.components[name][4]) == orientation
             and level.layout.components[name][1] in ("FIXED", "COVER")]
    if len(there) != 1:
        faults.append(f"{len(there)} of {len(names)} macros fixed there")
    return not faults, f"({x:.3f}, {y:.3f}) {orientation}: " + (faults[0] if faults else f"{there[0]}")


def check_channel(level, row):
    below = level.macros(row["below"])
    if len(below) != 1:
        raise ValueError(f"{len(below)} macros match {row['below']}")
    bx0, _, bx1, top = level.box(below[0])
    above = [level.box(name) for name in level.macros(row["above"])]
    above = [box for box in above if box[1] >= top and box[0] < bx1 and box[2] > bx0]
    if not above:
        raise ValueError(f"no macro matching {row['above']} above {below[0]}")
    lowest = min(above, key=lambda box: box[1])
    height = lowest[1] - top
    low, high = row["edge_above_grid"]
    edge = lowest[3] % row["grid"]
    ok = height >= row["min"] and low <= edge <= high
    return ok, f"{height:.3f} um tall (at least {row['min']}), pin edge {edge:.3f} um above a line of the " \
        f"{row['grid']} um grid (wanted {low} to {high})"


def check_spares(level, row):
    layout = level.layout
    wanted = {}
    for group, count in row["groups"].items():
        prefix = "" if group == row["unprefixed"] else f"{group}_"
        for cell in row["cells"]:
            for copy in range(count):
                wanted[f"spare_{prefix}{cell}_{copy}"] = cell
    found = {name for name in layout.components if name.startswith("spare_") and not name.startswith("spare_tie_")}
    ties = {name for name in layout.components if name.startswith("spare_tie_")}
    faults = [f"{name} missing" for name in sorted(set(wanted) - found)]
    faults += [f"{name} not in the plan" for name in sorted(found - set(wanted))]
    faults += [f"{name} is a {layout.components[name][0]}" for name in sorted(found & set(wanted))
               if layout.components[name][0] != wanted[name]]
    faults += [f"{name} not placed" for name in sorted(found) if layout.components[name][1] == "UNPLACED"]

    # every input of a spare on a net that a tie cell drives
    faults += [f"{name} is a {layout.components[name][0]}" for name in sorted(ties)
               if layout.components[name][0] != row["tie"]]
    tied_pins = set()
    for net, terms in layout.nets.items():
        if any(inst in ties and layout.components[inst][0] == row["tie"] for inst, _ in terms):
            tied_pins.update(terms)
    tied = 0
    for name in sorted(found & set(wanted)):
        inputs = [pin for pin, direction in level.directions.get(wanted[name], {}).items() if direction == "INPUT"]
        loose = [pin for pin in inputs if (name, pin) not in tied_pins]
        faults += [f"{name}/{pin} not tied" for pin in loose]
        tied += bool(inputs) and not loose
    ok = not faults and len(ties) == len(wanted)
    return ok, f"{len(found)} spares of {len(wanted)} planned, {tied} tied by {len(ties)} tie cells" + \
        (f" ({faults[0]})" if faults else "")


def check_via_columns(level, row):
    arrays = level.layout.via_arrays()
    names = [name for name in arrays if fnmatch.fnmatchcase(name, row["pattern"])]
    wrong = [name for name in names if arrays[name] is None or arrays[name][0] != 1 or arrays[name][1] != row["columns"]]
    ok = bool(names) and not wrong
    return ok, f"{len(names)} rail vias, {len(wrong)} not one row of {row['columns']} cuts" + \
        (f" ({wrong[0]})" if wrong else "")


CHECKS = {
    "utilization": check_utilization,
    "macros": check_macros,
    "keepout": check_keepout,
    "pins": check_pins,
    "supply_pins": check_supply_pins,
    "setting": check_setting,
    "chains": check_chains,
    "pads": check_pads,
    "macro_place": check_macro_place,
    "channel": check_channel,
    "spares": check_spares,
    "via_columns": check_via_columns,
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py flow/LEVEL/floorplan_checks.toml")
    table = tomllib.loads(Path(sys.argv[1]).read_text())
    level = Level(table)
    failed = 0
    for row in table["row"]:
        try:
            ok, figure = CHECKS[row["check"]](level, row)
        except (KeyError, ValueError, OSError) as error:
            ok, figure = False, f"can't be judged: {error!r}"
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {row['name']}: {figure}")
    print(f"{table['level']}: {len(table['row']) - failed} of {len(table['row'])} floorplan targets met")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
