#!/usr/bin/env python3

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


def read_lef(paths):
    sizes, blocks, pins, classes = {}, set(), {}, {}
    for path in paths:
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


CHECKS = {
    "utilization": check_utilization,
    "macros": check_macros,
    "keepout": check_keepout,
    "pins": check_pins,
    "supply_pins": check_supply_pins,
    "setting": check_setting,
    "chains": check_chains,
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
