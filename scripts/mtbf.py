#!/usr/bin/env python3

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SECONDS_PER_YEAR = 365.25 * 86400.0
TEMPERATURE = 125.0


class Failure(Exception):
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
    for key in ("liberty", "aim_years", "tau", "grade", "crossing"):
        if key not in settings:
            raise Failure(f"{path}: no {key}")
    return settings


def check_timing(settings, crossings, grades):
    for grade in grades:
        path = ROOT / require(grade, "timing", str, f"grade {grade['name']}")
        if not path.is_file():
            raise Failure(f"{path}: no timing facts for grade {grade['name']}")
        slacks = {}
        for line in path.read_text().splitlines():
            words = line.split("\t")
            if len(words) >= 6 and words[:3] == ["slack", "max", "setup"]:
                slacks[words[5]] = float(words[4])
        for crossing in crossings:
            # a third stage adds the worst slack into it to the resolution time
            stages = crossing.get("stages", {}).get(grade["name"], 2)
            if stages not in (2, 3):
                raise Failure(f"{crossing['name']}: {stages} stages for {grade['name']}, expected 2 or 3")
            resolved = 0.0
            for stage in range(2, stages + 1):
                pattern = crossing["instances"] + (".stage2*/D" if stage == 2 else ".g_third.stage3*/D")
                matched = [slack for end, slack in slacks.items() if fnmatch.fnmatchcase(end, pattern)]
                if len(matched) != crossing["bits"]:
                    raise Failure(f"{path}: {len(matched)} endpoints match {pattern}, expected {crossing['bits']}")
                resolved += min(matched)
            typed = crossing["resolution"][grade["name"]]
            if abs(resolved - typed) > 0.0005:
                raise Failure(f"{crossing['name']}: resolution {typed} ns for {grade['name']}, timing gives {resolved:.4f} ns")
        print(f"timing facts of {grade['name']} agree: {path.relative_to(ROOT)}")


def report(settings, liberty, crossings, grades):
    tau = settings["tau"]
    tau_master = require(tau, "master_ns", float, "tau")
    tau_slave = require(tau, "slave_ns", float, "tau")
    netlist_master = require(tau, "master_netlist_only_ns", float, "tau")
    netlist_slave = require(tau, "slave_netlist_only_ns", float, "tau")
    allowance = require(tau, "allowance_fF", float, "tau")
    liberty.cell(tau["cell"])
    aim = require(settings, "aim_years", float, "settings")

    # every figure is read before anything is printed
    for crossing in crossings:
        pin = "D" if crossing["check"] == "setup" else "RESET_B"
        crossing["window"] = max(liberty.constraint(crossing["cell"], pin, crossing["check"], data, clock)
                                 for data in crossing["data_slew"] for clock in crossing["clock_slew"])
    fanout_one = liberty.fanout_one_delay("sg13g2_inv_1")
    print(f"Liberty {liberty.path}")
    print(f"tau used: master {tau_master:.4f} ns, slave {tau_slave:.4f} ns "
          f"(netlist alone {netlist_master:.4f} and {netlist_slave:.4f} ns, allowance {allowance} fF a node)")
    print(f"for comparison, the FO1 delay of sg13g2_inv_1 in this Liberty: {fanout_one:.3f} ns")
    print()

    header = (f"{'crossing':42} {'bits':>4} {'clock':>9} {'data/s':>8} {'T_w ns':>7} {'tcq ns':>6}"
              + "".join(f" {'t_r ' + g['name']:>13} {'bit yr':>8} {'all yr':>8}" for g in grades))
    print(header)
    print("-" * len(header))
    totals = {grade["name"]: 0.0 for grade in grades}
    rates = {grade["name"]: [] for grade in grades}
    for crossing in crossings:
        window = crossing["window"]
        line = (f"{crossing['name']:42} {crossing['bits']:>4} {crossing['clock']:>9} {crossing['data_rate']:8.2e}"
                f" {window:7.3f} {crossing['clock_to_q']:6.3f}")
        for grade in grades:
            period = grade["clocks"][crossing["clock"]]
            resolution = crossing["resolution"][grade["name"]]
            exponent = resolution_exponent(resolution, period / 2, crossing["clock_to_q"], tau_master, tau_slave)
            clock_hz = 1e3 / period * 1e6
            per_bit = mtbf_years(exponent, window, clock_hz, crossing["bit_rate"])
            whole = mtbf_years(exponent, window, clock_hz, crossing["data_rate"])
            totals[grade["name"]] += 1.0 / whole
            rates[grade["name"]].append((crossing, period, resolution, clock_hz))
            line += f" {resolution:13.3f} {per_bit:8.1e} {whole:8.1e}"
        print(line)
    print()

    failed = False
    for grade in grades:
        chip = 1.0 / totals[grade["name"]]

        def chip_years(master, slave):
            failures = 0.0
            for crossing, period, resolution, clock_hz in rates[grade["name"]]:
                exponent = resolution_exponent(resolution, period / 2, crossing["clock_to_q"], master, slave)
                failures += 1.0 / mtbf_years(exponent, crossing["window"], clock_hz, crossing["data_rate"])
            return 1.0 / failures

        # common factor on both constants that brings the chip to the aim
        low, high = 1.0, 10.0
        scale = None
        if chip >= aim:
            for _ in range(100):
                middle = (low + high) / 2
                if chip_years(tau_master * middle, tau_slave * middle) >= aim:
                    low = middle
                else:
                    high = middle
            scale = low
        margin = f"both tau may grow by {(scale - 1) * 100:.0f}% before the chip reaches the aim" if scale else "no margin on tau"
        print(f"chip, {grade['name']}: MTBF {chip:.1e} years, {chip / aim:.1e} times the aim of {aim:.0e} years; {margin}; "
              f"{chip_years(netlist_master, netlist_slave):.1e} years with the netlist's tau alone")
        if chip < aim:
            failed = True
    if failed:
        print("FAIL mtbf: chip MTBF below the aim", file=sys.stderr)
        return 1
    return 0


# tau measurement

NGSPICE_DECK = """* {cell} {loop} loop regeneration
.lib cornerMOSlv.lib mos_ss
.include sg13g2_stdcell.spice
.temp {temperature}
.option reltol=1e-6 abstol=1e-15 vntol=1e-9
vdd vdd 0 {supply}
vclk clk 0 {clock}
vrb rb 0 {supply}
vd d 0 0
vlow low 0 0
x0 q clk d rb low low vdd 0 {cell}
c0 q 0 5f
{extra}
.ic v(x0.{node})={start!r}
.tran 10p 20n
.meas tran qend FIND v(q) AT=19.98n
.meas tran thi WHEN v(q)={high} RISE=1
.meas tran tlo WHEN v(q)={low} FALL=1
.end
"""

# internal nodes of the kit's sg13g2_sdfrbpq_1: net6 and net4 form the master loop, net5 and net2 the slave
LOOPS = {"master": ("net6", 1.0), "slave": ("net5", 0.0)}
LOOP_NODES = ("net6", "net4", "net5", "net2")


def simulate(folder, cell, loop, start, allowance, supply):
    node, clock = LOOPS[loop]
    extra = "\n".join(f"cw{i} x0.{name} 0 {allowance}f" for i, name in enumerate(LOOP_NODES)) if allowance else ""
    deck = NGSPICE_DECK.format(cell=cell, loop=loop, supply=supply, temperature=TEMPERATURE, clock=clock * supply,
                               extra=extra, node=node,
                               start=start, high=0.9 * supply, low=0.1 * supply)
    with tempfile.NamedTemporaryFile("w", suffix=".cir", dir=folder, delete=False) as handle:
        handle.write(deck)
    try:
        result = subprocess.run(["ngspice", "-b", handle.name], cwd=folder, capture_output=True, text=True, timeout=600,
                                env=dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1"))
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"ngspice: {error}")
    finally:
        os.unlink(handle.name)
    values = dict((key, float(value)) for key, value in re.findall(r"^(\w+)\s*=\s*([-+0-9.eE]+)", result.stdout, re.M))
    # a crossing measurement that finds no crossing is expected; any other error is not
    troubles = [line for line in (result.stdout + result.stderr).splitlines()
                if re.search(r"error|abort|too small", line, re.I) and not re.search(r"measure|\.meas", line, re.I)]
    if "qend" not in values or troubles or result.returncode != 0:
        raise Failure(f"ngspice {loop} run at {start} V failed:\n{(result.stdout + result.stderr)[-2000:]}")
    return values


def measure_loop(pool, folder, cell, loop, allowance, supply):
    # the metastable voltage by bisection on the released node, then the time to a resolved output
    # against the offset from it, fitted to t = t0 - tau ln(offset)
    def high(start):
        return simulate(folder, cell, loop, start, allowance, supply)["qend"] > supply / 2

    low_end, high_end = 0.28 * supply, 0.56 * supply
    low_state = high(low_end)
    if high(high_end) == low_state:
        raise Failure(f"{loop} loop: no metastable point between {low_end} and {high_end} V")
    while high_end - low_end > 1e-15:
        probes = [low_end + (high_end - low_end) * k / 4 for k in (1, 2, 3)]
        states = list(pool.map(high, probes))
        for probe, state in zip(probes, states):
            if state == low_state:
                low_end = max(low_end, probe)
        flipped = [probe for probe, state in zip(probes, states) if state != low_state]
        if flipped:
            high_end = min(flipped)
    metastable = (low_end + high_end) / 2

    offsets = [10 ** (-5.5 - 0.5 * k) for k in range(12)]
    constants = []
    for sign in (1, -1):
        runs = list(pool.map(lambda offset: simulate(folder, cell, loop, metastable + sign * offset, allowance, supply), offsets))
        points = []
        for offset, values in zip(offsets, runs):
            time = values.get("thi", values.get("tlo"))
            if time is None:
                raise Failure(f"{loop} loop: no resolved output at offset {sign * offset} V")
            points.append((math.log(offset), time))
        count = len(points)
        mean_x = sum(x for x, _ in points) / count
        mean_y = sum(y for _, y in points) / count
        slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
        worst = max(abs(y - (mean_y + slope * (x - mean_x))) for x, y in points)
        if worst > 0.1 * -slope:
            raise Failure(f"{loop} loop: residual {worst * 1e12:.1f} ps against tau {-slope * 1e12:.1f} ps, not a clean fit")
        constants.append(-slope * 1e9)
    return metastable, max(constants)


def measure_tau(settings, threads, supply):
    cell = require(settings["tau"], "cell", str, "tau")
    allowance = require(settings["tau"], "allowance_fF", float, "tau")
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"
    netlist = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    spiceinit = kit / "libs.tech/ngspice/.spiceinit"
    for path in (netlist, spiceinit):
        if not path.is_file():
            raise Failure(f"{path}: missing")
    subcircuit = re.search(rf"^\.subckt {cell} .*?^\.ends", netlist.read_text(), re.M | re.S | re.I)
    if not subcircuit:
        raise Failure(f"{netlist}: no subcircuit {cell}")
    for name in LOOP_NODES:
        if not re.search(rf"\s{name}\s", subcircuit.group(0)):
            raise Failure(f"{netlist}: {cell} has no node {name}, the loop nodes this measurement assumes")

    with tempfile.TemporaryDirectory() as folder, ThreadPoolExecutor(threads) as pool:
        (Path(folder) / ".spiceinit").write_text(spiceinit.read_text())
        for added in (0.0, allowance):
            for loop in ("master", "slave"):
                metastable, tau = measure_loop(pool, folder, cell, loop, added, supply)
                print(f"{cell} {loop} loop, {supply} V, {TEMPERATURE} C, {added} fF a node: metastable at {metastable:.4f} V, "
                      f"tau {tau:.4f} ns",
                      flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="synchronizer MTBF from Liberty windows and measured regeneration constants")
    parser.add_argument("--crossings", default=str(ROOT / "scripts/mtbf_crossings.toml"))
    parser.add_argument("--check-timing", action="store_true", help="compare each resolution time with the sign-off timing facts")
    parser.add_argument("--measure-tau", action="store_true", help="measure the regeneration constants with ngspice")
    parser.add_argument("--supply", type=float, default=1.08, help="supply of the measurement, volts")
    parser.add_argument("--temperature", type=float, default=125.0, help="temperature of the measurement, C")
    parser.add_argument("--tau", type=float, nargs=2, metavar=("MASTER", "SLAVE"), help="constants in ns instead of the table's")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        settings = load_table(arguments.crossings)
        if arguments.measure_tau:
            global TEMPERATURE
            TEMPERATURE = arguments.temperature
            return measure_tau(settings, arguments.threads, arguments.supply)
        if arguments.tau:
            settings["tau"]["master_ns"], settings["tau"]["slave_ns"] = arguments.tau

        grades = settings["grade"]
        for grade in grades:
            require(grade, "name", str, "grade")
            require(grade, "clocks", dict, f"grade {grade['name']}")
        crossings = settings["crossing"]
        for crossing in crossings:
            where = f"crossing {crossing.get('name', '?')}"
            for key, kind in (("name", str), ("instances", str), ("cell", str), ("check", str), ("bits", int), ("clock", str),
                              ("data_rate", float), ("bit_rate", float), ("data_slew", list), ("clock_slew", list),
                              ("clock_to_q", float), ("resolution", dict)):
                crossing[key] = require(crossing, key, kind, where)
            if crossing["cell"] != require(settings["tau"], "cell", str, "tau"):
                raise Failure(f"{where}: cell {crossing['cell']} is not the cell whose tau was measured")
            if crossing["check"] not in ("setup", "recovery"):
                raise Failure(f"{where}: check {crossing['check']} is neither setup nor recovery")
            if crossing["bit_rate"] > crossing["data_rate"]:
                raise Failure(f"{where}: bit_rate above data_rate")
            for grade in grades:
                if crossing["clock"] not in grade["clocks"]:
                    raise Failure(f"{where}: clock {crossing['clock']} not in grade {grade['name']}")
                if grade["name"] not in crossing["resolution"]:
                    raise Failure(f"{where}: no resolution time for grade {grade['name']}")
                crossing["resolution"][grade["name"]] = float(crossing["resolution"][grade["name"]])
            for key in ("data_slew", "clock_slew"):
                if len(crossing[key]) != 2 or not all(isinstance(value, (int, float)) for value in crossing[key]):
                    raise Failure(f"{where}: {key} is not a pair of numbers")

        path = os.path.expandvars(settings["liberty"])
        if "$" in path or not Path(path).is_file():
            raise Failure(f"{path}: Liberty file missing")
        liberty = Liberty(path)
        if arguments.check_timing:
            check_timing(settings, crossings, grades)
        return report(settings, liberty, crossings, grades)
    except Failure as failure:
        print(f"FAIL mtbf: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
