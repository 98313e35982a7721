#!/usr/bin/env python3

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import tempfile
import time
import tomllib
from collections import defaultdict, deque
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SECONDS_PER_YEAR = 365.25 * 86400.0


class Failure(Exception):
    pass


class TimedOut(Failure):
    pass


# liberty groups

def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise Failure("unbalanced braces in the Liberty file")


def groups(text, kind, name=None):
    pattern = rf"\b{kind}\s*\(\s*\"?{re.escape(name) if name else '[^)]*?'}\"?\s*\)\s*\{{"
    for match in re.finditer(pattern, text):
        yield match, group_body(text, match.end() - 1)


def one_group(text, kind, name, where):
    found = [body for _, body in groups(text, kind, name)]
    if not found:
        raise Failure(f"{where}: no {kind} ({name}) in the Liberty file")
    if len(found) > 1:
        raise Failure(f"{where}: {len(found)} groups {kind} ({name}), expected 1")
    return found[0]


def numbers(text, where):
    try:
        return [float(word) for word in re.split(r"[\s,\\\"]+", text) if word]
    except ValueError:
        raise Failure(f"{where}: unparsed number list")


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def table(body, kind, where):
    found = list(groups(body, kind))
    if len(found) != 1:
        raise Failure(f"{where}: {len(found)} {kind} tables, expected 1")
    match, inner = found[0]
    template = re.search(r"\(\s*(\w*)\s*\)", body[match.start():match.end()]).group(1)
    index_1 = re.search(r"index_1\s*\(([^)]*)\)", inner)
    index_2 = re.search(r"index_2\s*\(([^)]*)\)", inner)
    values = re.search(r"values\s*\((.*?)\)\s*;", inner, re.S)
    if not index_1 or not index_2 or not values:
        raise Failure(f"{where}: {kind} table without index_1, index_2 or values")
    rows = numbers(index_1.group(1), where)
    columns = numbers(index_2.group(1), where)
    flat = numbers(values.group(1), where)
    if len(flat) != len(rows) * len(columns):
        raise Failure(f"{where}: {kind} table has {len(flat)} values for {len(rows)}x{len(columns)}")
    return template, rows, columns, [flat[i * len(columns):(i + 1) * len(columns)] for i in range(len(rows))]


def interpolate(rows, columns, values, x, y, where):
    if not (rows[0] <= x <= rows[-1] and columns[0] <= y <= columns[-1]):
        raise Failure(f"{where}: {x}, {y} outside the table ({rows[0]}..{rows[-1]}, {columns[0]}..{columns[-1]})")

    def span(axis, value):
        for i in range(len(axis) - 1):
            if axis[i] <= value <= axis[i + 1]:
                return i, (value - axis[i]) / (axis[i + 1] - axis[i])
        raise Failure(f"{where}: {value} not in the index")

    i, u = span(rows, x)
    j, v = span(columns, y)
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


class Liberty:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.variables = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", self.text):
            body = group_body(self.text, match.end() - 1)
            self.variables[match.group(1)] = (attribute(body, "variable_1"), attribute(body, "variable_2"))

    def cell(self, name):
        # the scan model (test_cell) repeats the pins without timing, so it is cut out
        body = one_group(self.text, "cell", name, f"{self.path}: cell {name}")
        for match, inner in list(groups(body, "test_cell"))[::-1]:
            body = body[:match.start()] + body[match.end() + len(inner) + 1:]
        return body

    def constraint(self, cell, pin, check, data_slew, clock_slew):
        # both edges of the constrained pin, the wider window returned
        where = f"{self.path}: {cell}/{pin} {check}"
        body = one_group(self.cell(cell), "pin", pin, where)
        found = {}
        for _, timing in groups(body, "timing"):
            if attribute(timing, "related_pin") != "CLK":
                continue
            kind = attribute(timing, "timing_type")
            for edge in ("rise_constraint", "fall_constraint"):
                if re.search(rf"\b{edge}\s*\(", timing):
                    template, rows, columns, values = table(timing, edge, f"{where} {kind}")
                    if self.variables.get(template) != ("constrained_pin_transition", "related_pin_transition"):
                        raise Failure(f"{where}: template {template} has variables {self.variables.get(template)}")
                    found[(kind, edge)] = interpolate(rows, columns, values, data_slew, clock_slew, where)
        if check == "setup":
            before, after = "setup_rising", "hold_rising"
        else:
            before, after = "recovery_rising", "removal_rising"
        windows = []
        for edge in ("rise_constraint", "fall_constraint"):
            if (before, edge) in found and (after, edge) in found:
                windows.append(found[(before, edge)] + found[(after, edge)])
        if not windows:
            raise Failure(f"{where}: no {before} and {after} tables of one edge")
        return max(windows)

    def fanout_one_delay(self, cell):
        # an inverter driving its own input, at the slew it makes itself
        where = f"{self.path}: {cell}"
        body = self.cell(cell)
        load = attribute(one_group(body, "pin", "A", where), "capacitance")
        output = one_group(body, "pin", "Y", where)
        if load is None:
            raise Failure(f"{where}: no input capacitance")
        load = float(load)
        tables = {kind: table(output, kind, where) for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        for template, *_ in tables.values():
            if self.variables.get(template) != ("input_net_transition", "total_output_net_capacitance"):
                raise Failure(f"{where}: template {template} has variables {self.variables.get(template)}")
        slew = tables["rise_transition"][1][0]
        for _ in range(20):
            rise = interpolate(*tables["rise_transition"][1:], slew, load, where)
            fall = interpolate(*tables["fall_transition"][1:], slew, load, where)
            slew = max(rise, fall)
        rise = interpolate(*tables["cell_rise"][1:], slew, load, where)
        fall = interpolate(*tables["cell_fall"][1:], slew, load, where)
        return (rise + fall) / 2


# mtbf

def resolution_exponent(resolution, high, clock_to_q, tau_master, tau_slave):
    # the master latch regenerates until the falling edge, then the slave; all time past the falling edge
    # is given the slave's longer constant
    master = max(0.0, min(resolution, high - clock_to_q))
    return master / tau_master + (resolution - master) / tau_slave


def mtbf_years(exponent, window_ns, clock_hz, data_rate):
    if exponent > 700 or window_ns <= 0 or data_rate <= 0:
        raise Failure(f"exponent {exponent:.0f}, window {window_ns} ns, rate {data_rate}: outside the model")
    return math.exp(exponent) / (window_ns * 1e-9 * clock_hz * data_rate) / SECONDS_PER_YEAR


def cold_resolution(resolution, periods, period, ratio):
    # the time that the paths between the stages use grows with the cells' delay, the rest is left to resolve
    spent = periods * period - resolution
    if spent <= 0:
        raise Failure(f"resolution {resolution} ns is not below {periods} periods of {period} ns")
    return periods * period - ratio * spent


def require(entry, key, kind, where):
    if key not in entry:
        raise Failure(f"{where}: no {key}")
    value = entry[key]
    if kind is float and isinstance(value, int) and not isinstance(value, bool):
        value = float(value)
    if not isinstance(value, kind):
        raise Failure(f"{where}: {key} is not {kind.__name__}")
    return value


def load_table(path):
    try:
        settings = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: {error}")
    for key in ("liberty", "aim_years", "aim_grades", "window_factor", "uncertainty_fraction", "tau", "cold", "grade",
                "crossing"):
        if key not in settings:
            raise Failure(f"{path}: no {key}")
    return settings


# the endpoint of each stage after the first, by the synchronizer's stage count
STAGE_ENDPOINTS = {
    2: (".stage2*/D",),
    3: (".stage2*/D", ".g_third.stage3*/D"),
    4: (".stage2*/D", ".g_fourth.stage3*/D", ".g_fourth.stage4*/D"),
}


def timing_resolutions(settings, crossings, grades):
    """Resolution time of each crossing and grade from the sign-off timing facts, or derived from its base grade."""
    by_name = {grade["name"]: grade for grade in grades}
    resolutions = {}
    for grade in grades:
        if "derived_from" in grade:
            continue
        path = ROOT / require(grade, "timing", str, f"grade {grade['name']}")
        if not path.is_file():
            raise Failure(f"{path}: no timing facts for grade {grade['name']}")
        slacks = {}
        for line in path.read_text().splitlines():
            words = line.split("\t")
            if len(words) >= 6 and words[:3] == ["slack", "max", "setup"]:
                try:
                    slack = float(words[4])
                except ValueError:
                    raise Failure(f"{path}: unparsed slack line: {line}")
                slacks[words[5]] = min(slack, slacks.get(words[5], slack))
        for crossing in crossings:
            # each stage after the first adds the worst slack into it to the resolution time
            stages = crossing["at"][grade["name"]]["stages"]
            resolved = 0.0
            for suffix in STAGE_ENDPOINTS[stages]:
                patterns = [instance + suffix for instance in crossing["instances"]]
                matched = [slack for end, slack in slacks.items() if any(fnmatch.fnmatchcase(end, p) for p in patterns)]
                if len(matched) != crossing["bits"]:
                    raise Failure(f"{path}: {len(matched)} endpoints match {' '.join(patterns)}, expected {crossing['bits']}")
                resolved += min(matched)
            resolutions[(crossing["name"], grade["name"])] = resolved
    for grade in grades:
        if "derived_from" not in grade:
            continue
        base = by_name[grade["derived_from"]]
        for crossing in crossings:
            stages = crossing["at"][base["name"]]["stages"]
            added = grade["clocks"][crossing["clock"]] - base["clocks"][crossing["clock"]]
            resolutions[(crossing["name"], grade["name"])] = (resolutions[(crossing["name"], base["name"])]
                                                              + (stages - 1) * added * (1 - settings["uncertainty_fraction"]))
    return resolutions


def check_timing(settings, crossings, grades):
    resolutions = timing_resolutions(settings, crossings, grades)
    for grade in grades:
        for crossing in crossings:
            typed = crossing["at"][grade["name"]]["resolution"]
            resolved = resolutions[(crossing["name"], grade["name"])]
            if abs(resolved - typed) > 0.0005:
                source = f"{grade['derived_from']}'s with the longer periods" if "derived_from" in grade else "timing"
                raise Failure(f"{crossing['name']}: resolution {typed} ns for {grade['name']}, {source} gives {resolved:.4f} ns")
        if "derived_from" in grade:
            print(f"resolution times of {grade['name']} agree with {grade['derived_from']}'s and the longer periods")
        else:
            print(f"timing facts of {grade['name']} agree: {grade['timing']}")


def write_timing(table, settings, crossings, grades):
    """Rewrites each resolution time of the table with the one that the sign-off timing gives."""
    resolutions = timing_resolutions(settings, crossings, grades)
    text = Path(table).read_text()
    blocks = text.split("[[crossing]]")
    for index, block in enumerate(blocks[1:], start=1):
        name = re.search(r'^name = "([^"]+)"', block, re.MULTILINE).group(1)
        for grade in grades:
            pattern = re.compile(r'(at\."' + re.escape(grade["name"]) + r'" = \{ stages = \d+, resolution = )[0-9.]+( \})')
            block, count = pattern.subn(lambda match: f"{match.group(1)}{resolutions[(name, grade['name'])]:.4f}{match.group(2)}",
                                        block)
            if count != 1:
                raise Failure(f"{table}: {count} resolution entries of {grade['name']} in crossing {name}, expected 1")
        blocks[index] = block
    Path(table).write_text("[[crossing]]".join(blocks))
    print(f"resolution times written from the sign-off timing: {table}")


class Corner:
    def __init__(self, label, master, slave, netlist_master, netlist_slave, ratio):
        self.label = label
        self.master = master
        self.slave = slave
        self.netlist_master = netlist_master
        self.netlist_slave = netlist_slave
        self.ratio = ratio


def corners(settings):
    tau = settings["tau"]
    cold = settings["cold"]
    ratio = require(cold, "ratio", float, "cold")
    measured = require(cold, "measured", dict, "cold")
    ratios = []
    for name, pair in measured.items():
        if not (isinstance(pair, list) and len(pair) == 2 and all(isinstance(value, (int, float)) for value in pair)):
            raise Failure(f"cold.measured.{name}: not a pair of numbers (hot, cold)")
        if pair[0] <= 0:
            raise Failure(f"cold.measured.{name}: {pair[0]} ns at the hot end, no ratio")
        ratios.append(pair[1] / pair[0])
    if not ratios:
        raise Failure("cold.measured: no figures")
    # no credit where the cold end is faster
    if abs(max(1.0, max(ratios)) - ratio) > 0.0005:
        raise Failure(f"cold ratio {ratio} is not the largest measured ratio {max(ratios):.4f} (at least 1)")
    return [
        Corner(f"{require(tau, 'temperature', float, 'tau'):g} C", require(tau, "master_ns", float, "tau"),
               require(tau, "slave_ns", float, "tau"), require(tau, "master_netlist_only_ns", float, "tau"),
               require(tau, "slave_netlist_only_ns", float, "tau"), 1.0),
        Corner(f"{require(cold, 'temperature', float, 'cold'):g} C", require(cold, "master_ns", float, "cold"),
               require(cold, "slave_ns", float, "cold"), require(cold, "master_netlist_only_ns", float, "cold"),
               require(cold, "slave_netlist_only_ns", float, "cold"), ratio),
    ]


def crossing_terms(settings, crossing, grade, corner):
    # resolution time, clock to output and window at a corner; the colder corner takes the hot figures
    # scaled by the measured ratio of cell delay
    period = grade["clocks"][crossing["clock"]]
    stages = crossing["at"][grade["name"]]["stages"]
    resolution = crossing["at"][grade["name"]]["resolution"]
    if corner.ratio != 1.0:
        resolution = cold_resolution(resolution, stages - 1, period, corner.ratio)
    if resolution <= 0:
        raise Failure(f"{crossing['name']}, {grade['name']} at {corner.label}: no resolution time left")
    window = crossing["window"] * settings["window_factor"] * corner.ratio
    return period, resolution, crossing["clock_to_q"] * corner.ratio, window


def chip_years(settings, crossings, grade, corner, master, slave):
    failures = 0.0
    for crossing in crossings:
        period, resolution, clock_to_q, window = crossing_terms(settings, crossing, grade, corner)
        exponent = resolution_exponent(resolution, period / 2, clock_to_q, master, slave)
        failures += 1.0 / mtbf_years(exponent, window, 1e9 / period, crossing["data_rate"])
    return 1.0 / failures


def report(settings, liberty, crossings, grades):
    aim = require(settings, "aim_years", float, "settings")
    factor = require(settings, "window_factor", float, "settings")
    allowance = require(settings["tau"], "allowance_fF", float, "tau")
    liberty.cell(settings["tau"]["cell"])
    points = corners(settings)

    # every figure is read before anything is printed
    for crossing in crossings:
        pin = "D" if crossing["check"] == "setup" else "RESET_B"
        crossing["window"] = max(liberty.constraint(crossing["cell"], pin, crossing["check"], data, clock)
                                 for data in crossing["data_slew"] for clock in crossing["clock_slew"])
    fanout_one = liberty.fanout_one_delay("sg13g2_inv_1")
    print(f"Liberty {liberty.path}")
    for corner in points:
        print(f"tau at {corner.label}: master {corner.master:.4f} ns, slave {corner.slave:.4f} ns "
              f"(netlist alone {corner.netlist_master:.4f} and {corner.netlist_slave:.4f} ns, allowance {allowance} fF a node)")
    cold = points[1]
    print(f"window: Liberty's setup plus hold times {factor}; at {cold.label} the window, clock to output and the time "
          f"the stage-to-stage paths use are the {points[0].label} figures times {cold.ratio:.4f}, "
          f"t_r = (stages - 1) T - {cold.ratio:.4f} ((stages - 1) T - t_r at {points[0].label})")
    print(f"for comparison, the FO1 delay of sg13g2_inv_1 in this Liberty: {fanout_one:.3f} ns")
    print()

    results = {}
    for grade in grades:
        print(f"{grade['name']}: " + ", ".join(f"{clock} {period} ns" for clock, period in grade["clocks"].items())
              + (f"; resolution times from {grade['derived_from']}'s" if "derived_from" in grade else ""))
        header = (f"  {'crossing':42} {'bits':>4} {'clock':>9} {'data/s':>8} {'stages':>6} {'T_w ns':>6}"
                  + "".join(f" {'t_r ' + c.label:>11} {'yr ' + c.label:>10}" for c in points))
        print(header)
        print("  " + "-" * (len(header) - 2))
        totals = {corner.label: 0.0 for corner in points}
        for crossing in crossings:
            line = (f"  {crossing['name']:42} {crossing['bits']:>4} {crossing['clock']:>9} {crossing['data_rate']:8.2e}"
                    f" {crossing['at'][grade['name']]['stages']:>6} {crossing['window'] * factor:6.3f}")
            for corner in points:
                period, resolution, clock_to_q, window = crossing_terms(settings, crossing, grade, corner)
                exponent = resolution_exponent(resolution, period / 2, clock_to_q, corner.master, corner.slave)
                whole = mtbf_years(exponent, window, 1e9 / period, crossing["data_rate"])
                totals[corner.label] += 1.0 / whole
                line += f" {resolution:11.3f} {whole:10.1e}"
            print(line)
        for corner in points:
            results[(grade["name"], corner.label)] = (corner, 1.0 / totals[corner.label])
        print()

    failed = []
    for grade in grades:
        for corner in points:
            _, chip = results[(grade["name"], corner.label)]
            # common factor on both constants that brings the chip to the aim
            scale = None
            if chip >= aim:
                low, high = 1.0, 10.0
                for _ in range(100):
                    middle = (low + high) / 2
                    if chip_years(settings, crossings, grade, corner, corner.master * middle, corner.slave * middle) >= aim:
                        low = middle
                    else:
                        high = middle
                scale = low
            margin = f"both tau may grow by {(scale - 1) * 100:.0f}% before the aim" if scale else "no margin on tau"
            bound = grade["name"] in settings["aim_grades"]
            verdict = ("meets the aim" if chip >= aim else "BELOW THE AIM") if bound else "reported only"
            netlist = chip_years(settings, crossings, grade, corner, corner.netlist_master, corner.netlist_slave)
            print(f"chip, {grade['name']}, {corner.label}: MTBF {chip:.1e} years, {chip / aim:.1e} times the aim of "
                  f"{aim:.0e} years; {margin}; {netlist:.1e} years with the netlist's tau alone; {verdict}")
            if bound and chip < aim:
                failed.append(f"{grade['name']}, {corner.label}: chip MTBF {chip:.1e} years below the aim of {aim:.0e} years")
    for line in failed:
        print(f"FAIL mtbf: {line}", file=sys.stderr)
    return 1 if failed else 0


def validate(settings):
    grades = settings["grade"]
    names = []
    for grade in grades:
        require(grade, "name", str, "grade")
        require(grade, "clocks", dict, f"grade {grade['name']}")
        names.append(grade["name"])
    if len(set(names)) != len(names):
        raise Failure("a grade name is repeated")
    for grade in grades:
        if "derived_from" in grade:
            if grade["derived_from"] not in names or "derived_from" in grades[names.index(grade["derived_from"])]:
                raise Failure(f"grade {grade['name']}: derived from {grade['derived_from']}, not a grade with timing")
        else:
            require(grade, "timing", str, f"grade {grade['name']}")
    aim_grades = require(settings, "aim_grades", list, "settings")
    for name in aim_grades:
        if name not in names:
            raise Failure(f"aim_grades: no grade {name}")
    for key in ("window_factor", "uncertainty_fraction"):
        settings[key] = require(settings, key, float, "settings")
    if settings["window_factor"] < 1.0:
        raise Failure(f"window_factor {settings['window_factor']} below 1")

    crossings = settings["crossing"]
    for crossing in crossings:
        where = f"crossing {crossing.get('name', '?')}"
        for key, kind in (("name", str), ("cell", str), ("check", str), ("bits", int), ("clock", str),
                          ("data_rate", float), ("bit_rate", float), ("data_slew", list), ("clock_slew", list),
                          ("clock_to_q", float), ("at", dict)):
            crossing[key] = require(crossing, key, kind, where)
        instances = crossing.get("instances")
        crossing["instances"] = [instances] if isinstance(instances, str) else instances
        if not (isinstance(crossing["instances"], list) and crossing["instances"]
                and all(isinstance(name, str) for name in crossing["instances"])):
            raise Failure(f"{where}: instances is neither a name nor a list of names")
        if crossing["cell"] != require(settings["tau"], "cell", str, "tau"):
            raise Failure(f"{where}: cell {crossing['cell']} is not the cell whose tau was measured")
        if crossing["check"] not in ("setup", "recovery"):
            raise Failure(f"{where}: check {crossing['check']} is neither setup nor recovery")
        if crossing["bit_rate"] > crossing["data_rate"]:
            raise Failure(f"{where}: bit_rate above data_rate")
        if set(crossing["at"]) != set(names):
            raise Failure(f"{where}: stages and resolution for {sorted(crossing['at'])}, grades are {names}")
        for grade in grades:
            if crossing["clock"] not in grade["clocks"]:
                raise Failure(f"{where}: clock {crossing['clock']} not in grade {grade['name']}")
            entry = crossing["at"][grade["name"]]
            entry["stages"] = require(entry, "stages", int, f"{where}, {grade['name']}")
            entry["resolution"] = require(entry, "resolution", float, f"{where}, {grade['name']}")
            if entry["stages"] not in STAGE_ENDPOINTS:
                raise Failure(f"{where}: {entry['stages']} stages for {grade['name']}, expected 2, 3 or 4")
            if "derived_from" in grade and entry["stages"] != crossing["at"][grade["derived_from"]].get("stages"):
                raise Failure(f"{where}: {grade['name']} has other stage counts than {grade['derived_from']}")
        for key in ("data_slew", "clock_slew"):
            if len(crossing[key]) != 2 or not all(isinstance(value, (int, float)) for value in crossing[key]):
                raise Failure(f"{where}: {key} is not a pair of numbers")
    return grades, crossings


# ngspice on the kit's netlists

class Kit:
    def __init__(self, folder, threads, timeout):
        kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"
        self.netlist = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
        spiceinit = kit / "libs.tech/ngspice/.spiceinit"
        for path in (self.netlist, spiceinit):
            if not path.is_file():
                raise Failure(f"{path}: missing")
        self.folder = Path(folder)
        self.folder.mkdir(parents=True, exist_ok=True)
        # ngspice would otherwise run each simulation on several threads
        (self.folder / ".spiceinit").write_text("set num_threads=1\n" + spiceinit.read_text())
        self.threads = threads
        self.timeout = timeout
        self.deadline = None

    def subcircuit(self, cell):
        match = re.search(rf"^\.subckt {re.escape(cell)} (.*?)$(.*?)^\.ends", self.netlist.read_text(), re.M | re.S | re.I)
        if not match:
            raise Failure(f"{self.netlist}: no subcircuit {cell}")
        ports = match.group(1).split()
        transistors = []
        for line in match.group(2).splitlines():
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            if words[0][0] not in "Xx" or len(words) < 6 or not re.fullmatch(r"sg13_lv_[np]mos", words[5]):
                raise Failure(f"{self.netlist}: {cell}: unparsed line: {line}")
            transistors.append(tuple(words[1:5]))
        return ports, transistors

    def start(self):
        self.deadline = time.monotonic() + self.timeout

    def run(self, deck, what):
        remaining = self.deadline - time.monotonic()
        if remaining <= 0:
            raise TimedOut(f"no time left for {what}")
        with tempfile.NamedTemporaryFile("w", suffix=".cir", dir=self.folder, delete=False) as handle:
            handle.write(deck)
        try:
            result = subprocess.run(["ngspice", "-b", handle.name], cwd=self.folder, capture_output=True, text=True,
                                    timeout=min(600.0, remaining), env=dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1"))
        except subprocess.TimeoutExpired:
            if time.monotonic() >= self.deadline:
                raise TimedOut(f"{what} still running at the time-out")
            raise Failure(f"ngspice: {what} ran longer than 600 s")
        except OSError as error:
            raise Failure(f"ngspice: {error}")
        finally:
            os.unlink(handle.name)
        values = dict((key, float(value)) for key, value in re.findall(r"^(\w+)\s*=\s*([-+0-9.eE]+)", result.stdout, re.M))
        # a crossing measurement that finds no crossing is expected; any other error is not
        troubles = [line for line in (result.stdout + result.stderr).splitlines()
                    if re.search(r"error|abort|too small", line, re.I) and not re.search(r"measure|\.meas", line, re.I)]
        if troubles or result.returncode != 0:
            raise Failure(f"ngspice {what} failed:\n{(result.stdout + result.stderr)[-2000:]}")
        return values


SPICE_HEAD = """.lib cornerMOSlv.lib mos_ss
.include sg13g2_stdcell.spice
.temp {temperature}
.option reltol=1e-6 abstol=1e-15 vntol=1e-9
"""

# cell pins to the nets of the decks: data low, resets and sets inactive, scan off
PIN_NETS = {"Q": "q", "Q_N": "qn", "CLK": "clk", "GATE": "clk", "GATE_N": "clk", "D": "d", "RESET_B": "rb",
            "SET_B": "rb", "SCD": "low", "SCE": "low", "VDD": "vdd", "VSS": "0"}


def instance(name, ports, cell, nets=None):
    nets = dict(PIN_NETS, **(nets or {}))
    for port in ports:
        if port not in nets:
            raise Failure(f"{cell}: pin {port} has no net in the measurement decks")
    return f"{name} {' '.join(nets[port] for port in ports)} {cell}"


# loop regeneration

LOOP_DECK = """* {cell} {loop} loop regeneration
{head}vdd vdd 0 {supply}
vclk clk 0 {clock}
vrb rb 0 {supply}
vd d 0 0
vlow low 0 0
{instance}
c0 q 0 5f
{extra}
.ic v(x0.{node})={start!r}
.tran 10p {stop}n
.meas tran qend FIND v({probe}) AT={end}n
.meas tran thi WHEN v({probe})={high} RISE=1
.meas tran tlo WHEN v({probe})={low} FALL=1
.end
"""


class Loop:
    def __init__(self, name, entry, partner, clock):
        self.name = name
        self.entry = entry
        self.partner = partner
        self.clock = clock


def loops_of(kit, cell):
    # nodes that a gate drives through channels and stack nodes; two nodes that drive each other form a
    # latch loop, ordered from the data input, entered at the node nearer to it
    ports, transistors = kit.subcircuit(cell)
    supplies = {"VDD", "VSS"}
    gates = {gate for _, gate, _, _ in transistors} - supplies
    stops = gates | (set(ports) - supplies)
    on_node = defaultdict(list)
    for drain, _, source, _ in transistors:
        on_node[drain].append((drain, source))
        on_node[source].append((drain, source))
    drives = defaultdict(set)
    for drain, gate, source, _ in transistors:
        if gate in supplies:
            continue
        seen = set()
        frontier = [drain, source]
        while frontier:
            node = frontier.pop()
            if node in seen or node in supplies:
                continue
            seen.add(node)
            if node in stops:
                drives[gate].add(node)
                continue
            for one, other in on_node[node]:
                frontier.append(other if one == node else one)

    # a transistor between two driven nodes passes the signal either way, which orders the loops but
    # closes none
    passes = defaultdict(set)
    for drain, _, source, _ in transistors:
        if drain in stops and source in stops:
            passes[drain].add(source)
            passes[source].add(drain)

    def distances(start):
        found = {start: 0}
        queue = deque([start])
        while queue:
            node = queue.popleft()
            for target in drives[node] | passes[node]:
                if target not in found:
                    found[target] = found[node] + 1
                    queue.append(target)
        return found

    from_data = distances("D")
    pairs = []
    for node in sorted(stops - set(ports)):
        for other in sorted(drives[node]):
            if other > node and other not in ports and node in drives[other]:
                if node not in from_data or other not in from_data or from_data[node] == from_data[other]:
                    raise Failure(f"{cell}: loop {node} and {other} is not ordered from D")
                entry, partner = (node, other) if from_data[node] < from_data[other] else (other, node)
                pairs.append((from_data[entry], entry, partner))
    pairs.sort()
    if "CLK" in ports:
        names, clocks = ("master", "slave"), (1, 0)
    elif "GATE" in ports:
        names, clocks = ("latch",), (0,)
    elif "GATE_N" in ports:
        names, clocks = ("latch",), (1,)
    else:
        raise Failure(f"{cell}: neither CLK, GATE nor GATE_N")
    if len(pairs) != len(names):
        raise Failure(f"{cell}: {len(pairs)} loops ({pairs}), expected {len(names)}")
    loops = [Loop(name, entry, partner, clock) for name, clock, (_, entry, partner) in zip(names, clocks, pairs)]

    # where more than one stage follows the last loop, each loop is timed on its own second node, since a
    # node further on can sit at a rail while the loop is metastable
    last = loops[-1]
    counts = [count for count in (distances(last.entry).get("Q"), distances(last.partner).get("Q")) if count is not None]
    if not counts:
        raise Failure(f"{cell}: Q is not driven from the last loop")
    stages = min(counts)
    return ports, loops, "q" if stages <= 1 else None, stages


class LoopRuns:
    def __init__(self, kit, cell, ports, loops, probe, supply, temperature, allowance):
        self.kit = kit
        self.cell = cell
        self.ports = ports
        self.loops = loops
        self.probe = probe
        self.supply = supply
        self.temperature = temperature
        self.allowance = allowance

    def simulate(self, loop, start):
        # a longer run where the output has not resolved by the end of the first
        nodes = [name for each in self.loops for name in (each.entry, each.partner)]
        extra = "\n".join(f"cw{i} x0.{name} 0 {self.allowance}f" for i, name in enumerate(nodes)) if self.allowance else ""
        for stop in (20, 60):
            deck = LOOP_DECK.format(cell=self.cell, loop=loop.name, head=SPICE_HEAD.format(temperature=self.temperature),
                                    supply=self.supply, clock=loop.clock * self.supply,
                                    instance=instance("x0", self.ports, self.cell), extra=extra, node=loop.entry,
                                    start=start, stop=stop, end=stop - 0.02, probe=self.probe or f"x0.{loop.partner}",
                                    high=0.9 * self.supply,
                                    low=0.1 * self.supply)
            values = self.kit.run(deck, f"{self.cell} {loop.name} run at {start} V")
            if "qend" not in values:
                raise Failure(f"{self.cell} {loop.name} run at {start} V: no output value")
            if abs(values["qend"] - self.supply / 2) > 0.4 * self.supply:
                values["resolved"] = True
                return values
        values["resolved"] = False
        return values

    def state(self, loop, start):
        values = self.simulate(loop, start)
        return values["qend"] > self.supply / 2 if values["resolved"] else None

    def measure(self, pool, loop):
        # the metastable voltage by bisection on the released node, then the time to a resolved output
        # against the offset from it, fitted to t = t0 - tau ln(offset)
        supply = self.supply
        for low_end, high_end in ((0.28 * supply, 0.56 * supply), (0.05 * supply, 0.95 * supply)):
            low_state = self.state(loop, low_end)
            high_state = self.state(loop, high_end)
            if None not in (low_state, high_state) and high_state != low_state:
                break
        else:
            raise Failure(f"{self.cell} {loop.name} loop: no metastable point between {0.05 * supply} and {0.95 * supply} V")
        metastable = None
        while high_end - low_end > 1e-15:
            probes = [low_end + (high_end - low_end) * k / 4 for k in (1, 2, 3)]
            states = list(pool.map(lambda start: self.state(loop, start), probes))
            if None in states:
                # unresolved even on the longer run: the metastable point is as close as the runs can tell
                metastable = probes[states.index(None)]
                break
            for probe, state in zip(probes, states):
                if state == low_state:
                    low_end = max(low_end, probe)
            flipped = [probe for probe, state in zip(probes, states) if state != low_state]
            if flipped:
                high_end = min(flipped)
        if metastable is None:
            metastable = (low_end + high_end) / 2

        offsets = [10 ** (-5.5 - 0.5 * k) for k in range(12)]
        constants = []
        for sign in (1, -1):
            runs = list(pool.map(lambda offset: self.simulate(loop, metastable + sign * offset), offsets))
            points = []
            for offset, values in zip(offsets, runs):
                moment = values.get("thi", values.get("tlo"))
                if moment is None or not values["resolved"]:
                    raise Failure(f"{self.cell} {loop.name} loop: no resolved output at offset {sign * offset} V")
                points.append((math.log(offset), moment))
            count = len(points)
            mean_x = sum(x for x, _ in points) / count
            mean_y = sum(y for _, y in points) / count
            slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
            worst = max(abs(y - (mean_y + slope * (x - mean_x))) for x, y in points)
            if worst > 0.1 * -slope:
                raise Failure(f"{self.cell} {loop.name} loop: residual {worst * 1e12:.1f} ps against tau {-slope * 1e12:.1f} ps, "
                              "not a clean fit")
            constants.append(-slope * 1e9)
        return metastable, max(constants)


def measure_tau(settings, arguments):
    allowance = require(settings["tau"], "allowance_fF", float, "tau")
    cells = arguments.cell or [require(settings["tau"], "cell", str, "tau")]
    allowances = (allowance,) if arguments.allowance_only else (0.0, allowance)
    kit = Kit(arguments.work, arguments.threads, arguments.timeout)
    unfinished = 0
    with ThreadPoolExecutor(arguments.threads) as pool:
        for cell in cells:
            kit.start()
            try:
                ports, loops, probe, stages = loops_of(kit, cell)
                print(f"{cell}: " + "; ".join(f"{loop.name} loop {loop.entry} and {loop.partner}, closed with the clock at "
                                               f"{loop.clock}" for loop in loops)
                      + f"; Q is {stages} stage{'s' if stages > 1 else ''} after the last loop, timed on "
                      + (probe or "each loop's second node"), flush=True)
                for added in allowances:
                    runs = LoopRuns(kit, cell, ports, loops, probe, arguments.supply, arguments.temperature, added)
                    for loop in loops:
                        metastable, tau = runs.measure(pool, loop)
                        print(f"{cell} {loop.name} loop, {arguments.supply} V, {arguments.temperature} C, {added} fF a node: "
                              f"metastable at {metastable:.4f} V, tau {tau:.4f} ns", flush=True)
            except TimedOut:
                unfinished += 1
                print(f"{cell}: did not finish within {arguments.timeout:.0f} s, no figure", flush=True)
            except Failure as failure:
                unfinished += 1
                print(f"{cell}: {failure}", flush=True)
    if unfinished:
        print(f"FAIL mtbf: {unfinished} of {len(cells)} cells without a figure", file=sys.stderr)
        return 1
    return 0


# delay of cold against hot

FLOP_DECK = """* {cell} clock to output with data at {data_time}n
{head}vdd vdd 0 {supply}
vrb rb 0 {supply}
vlow low 0 0
vclock clock_in 0 pwl(0 0 1n 0 1.05n {supply} 2.5n {supply} 2.55n 0 5n 0 5.05n {supply} 8n {supply})
xclock0 clock_b clock_in vdd 0 sg13g2_inv_1
xclock1 clk clock_b vdd 0 sg13g2_inv_1
vdata data_in 0 pwl(0 {first} {data_time}n {first} {data_end}n {second} 8n {second})
xdata0 data_b data_in vdd 0 sg13g2_inv_1
xdata1 d data_b vdd 0 sg13g2_inv_1
{flop}
{load}
.tran 1p 8n
.meas tran tclock WHEN v(clk)={half} RISE=1 TD=4n
.meas tran tdata WHEN v(d)={half} CROSS=1 TD=2.6n
.meas tran tout WHEN v(q)={half} {edge}=1 TD=4n
.end
"""

CHAIN_DECK = """* sg13g2_inv_1 chain
{head}vdd vdd 0 {supply}
vin n0 0 pwl(0 0 1n 0 1.05n {supply} 4n {supply} 4.05n 0 8n 0)
{chain}
.tran 1p 8n
.meas tran rise_start WHEN v(n2)={half} RISE=1
.meas tran rise_end WHEN v(n10)={half} RISE=1
.meas tran fall_start WHEN v(n2)={half} FALL=1
.meas tran fall_end WHEN v(n10)={half} FALL=1
.end
"""


def flop_delay(kit, cell, ports, supply, temperature, rising, data_time):
    # the data edge at data_time, the capturing clock edge at 5 ns; a second flop loads the output
    first, second = (0.0, supply) if rising else (supply, 0.0)
    deck = FLOP_DECK.format(cell=cell, head=SPICE_HEAD.format(temperature=temperature), supply=supply, first=first,
                            second=second, data_time=f"{data_time:.6f}", data_end=f"{data_time + 0.05:.6f}",
                            flop=instance("x0", ports, cell), load=instance("x1", ports, cell, {"Q": "q2", "Q_N": "qn2", "D": "q"}),
                            half=supply / 2, edge="RISE" if rising else "FALL")
    values = kit.run(deck, f"{cell} clock to output, data at {data_time:.6f} ns, {temperature} C")
    if "tclock" not in values or "tdata" not in values:
        raise Failure(f"{cell}: clock or data edge not found at {temperature} C")
    return values["tclock"] - values["tdata"], (values["tout"] - values["tclock"] if "tout" in values else None)


def flop_figures(kit, pool, cell, supply, temperature):
    # clock to output with the data 2 ns early, and setup as the data-to-clock time at which the clock to
    # output grows by 10 %
    ports, _ = kit.subcircuit(cell)
    figures = {}
    for rising, edge in ((True, "rise"), (False, "fall")):
        _, nominal = flop_delay(kit, cell, ports, supply, temperature, rising, 3.0)
        if nominal is None:
            raise Failure(f"{cell}: no output {edge} with the data 2 ns early at {temperature} C")
        figures[f"clock_to_q_{edge}_ns"] = nominal * 1e9

        def passes(data_time):
            lead, delay = flop_delay(kit, cell, ports, supply, temperature, rising, data_time)
            return lead, delay is not None and delay <= 1.1 * nominal

        early, late = 3.0, 5.2
        if not passes(early)[1] or passes(late)[1]:
            raise Failure(f"{cell}: setup for the {edge} not between {early} and {late} ns at {temperature} C")
        while late - early > 1e-4:
            probes = [early + (late - early) * k / 4 for k in (1, 2, 3)]
            results = list(pool.map(passes, probes))
            for probe, (_, good) in zip(probes, results):
                if good:
                    early = max(early, probe)
            failing = [probe for probe, (_, good) in zip(probes, results) if not good]
            if failing:
                late = min(failing)
        lead, _ = passes(early)
        figures[f"setup_{edge}_ns"] = lead * 1e9
    return figures


def chain_figures(kit, supply, temperature):
    # eight stages of the chain, each loaded by the next, after two that shape the edge
    chain = "\n".join(f"x{k} n{k + 1} n{k} vdd 0 sg13g2_inv_1" for k in range(12))
    deck = CHAIN_DECK.format(head=SPICE_HEAD.format(temperature=temperature), supply=supply, chain=chain, half=supply / 2)
    values = kit.run(deck, f"inverter chain at {temperature} C")
    for key in ("rise_start", "rise_end", "fall_start", "fall_end"):
        if key not in values:
            raise Failure(f"inverter chain at {temperature} C: no {key}")
    return {"inverter_chain_rise_ns": (values["rise_end"] - values["rise_start"]) * 1e9,
            "inverter_chain_fall_ns": (values["fall_end"] - values["fall_start"]) * 1e9}


def measure_derate(settings, arguments):
    cell = require(settings["tau"], "cell", str, "tau")
    hot = require(settings["tau"], "temperature", float, "tau")
    cold = require(settings["cold"], "temperature", float, "cold")
    kit = Kit(arguments.work, arguments.threads, arguments.timeout)
    kit.start()
    figures = {}
    with ThreadPoolExecutor(arguments.threads) as pool:
        for temperature in (hot, cold):
            measured = flop_figures(kit, pool, cell, arguments.supply, temperature)
            measured.update(chain_figures(kit, arguments.supply, temperature))
            figures[temperature] = measured
    print(f"{cell} and an sg13g2_inv_1 chain, mos_ss, {arguments.supply} V, ns at {hot:g} C and {cold:g} C:")
    ratios = []
    for name in figures[hot]:
        ratio = figures[cold][name] / figures[hot][name]
        ratios.append(ratio)
        print(f"  {name:26} {figures[hot][name]:8.4f} {figures[cold][name]:8.4f}   ratio {ratio:.4f}")
    print(f"largest ratio {max(ratios):.4f}, used {max(1.0, max(ratios)):.4f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="synchronizer MTBF from Liberty windows and measured regeneration constants")
    parser.add_argument("--crossings", default=str(ROOT / "scripts/mtbf_crossings.toml"))
    parser.add_argument("--check-timing", action="store_true",
                        help="compare each resolution time with the sign-off timing facts or the grade it is derived from")
    parser.add_argument("--write-timing", action="store_true",
                        help="rewrite the table's resolution times from the sign-off timing facts, then report")
    parser.add_argument("--measure-tau", action="store_true", help="measure the regeneration constants with ngspice")
    parser.add_argument("--cell", action="append", help="cell to measure instead of the table's, may be repeated")
    parser.add_argument("--allowance-only", action="store_true", help="measure with the table's allowance only")
    parser.add_argument("--measure-derate", action="store_true",
                        help="measure the first stage's clock to output and setup and an inverter chain, hot and cold")
    parser.add_argument("--supply", type=float, default=1.08, help="supply of the measurement, volts")
    parser.add_argument("--temperature", type=float, default=125.0, help="temperature of the measurement, C")
    parser.add_argument("--tau", type=float, nargs=2, metavar=("MASTER", "SLAVE"), help="constants in ns instead of the table's")
    parser.add_argument("--tau-cold", type=float, nargs=2, metavar=("MASTER", "SLAVE"),
                        help="constants at the cold corner in ns instead of the table's")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each cell's or the derate measurement")
    parser.add_argument("--work", default=None, help="folder for the simulation decks (a temporary one if unset)")
    arguments = parser.parse_args()

    try:
        settings = load_table(arguments.crossings)
        if arguments.measure_tau or arguments.measure_derate:
            with tempfile.TemporaryDirectory() as scratch:
                arguments.work = arguments.work or scratch
                return measure_tau(settings, arguments) if arguments.measure_tau else measure_derate(settings, arguments)
        if arguments.tau:
            settings["tau"]["master_ns"], settings["tau"]["slave_ns"] = arguments.tau
        if arguments.tau_cold:
            settings["cold"]["master_ns"], settings["cold"]["slave_ns"] = arguments.tau_cold

        grades, crossings = validate(settings)
        path = os.path.expandvars(settings["liberty"])
        if "$" in path or not Path(path).is_file():
            raise Failure(f"{path}: Liberty file missing")
        liberty = Liberty(path)
        if arguments.write_timing:
            write_timing(arguments.crossings, settings, crossings, grades)
            settings = load_table(arguments.crossings)
            grades, crossings = validate(settings)
        if arguments.check_timing or arguments.write_timing:
            check_timing(settings, crossings, grades)
        return report(settings, liberty, crossings, grades)
    except Failure as failure:
        print(f"FAIL mtbf: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
