#!/usr/bin/env python3
"""Carries the changed logic of a new synthesized netlist into the routed netlist, as a change list for the layout."""

import argparse
import fnmatch
import json
import re
import sys
import time
from itertools import permutations
from pathlib import Path

from pysat.solvers import Solver

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import (CONSTANT_ONE, CONSTANT_ZERO, Circuit, Instance, Stimulus, database_name,  # noqa: E402
                     function_of, read_liberty, read_verilog, simulate, truth_table, write_verilog)

# nets whose function shows in fewer vectors than this get witnesses from the prover before matching
RARE_VECTORS = 24
# candidates of equal signature tried in the prover for one net before its gate is copied
CANDIDATE_TRIES = 6
CONFLICT_BUDGET = 200000
# a spare gate serves a new gate within this distance of the gate's loads, in um
SPARE_REACH = 150.0
DELAY_CELLS = ("sg13g2_dlygate",)
# routed nets tried as the place of a rectification in a round, and the rounds
RECTIFY_CANDIDATES = 40
RECTIFY_ROUNDS = 8
# added registers within this distance of one another, in um, share a new clock leaf
CLOCK_GROUP_REACH = 80.0


def read_def_places(path):
    """Instance places (um, with orientation and master) and the set of net names, as the DEF holds them."""
    places = {}
    nets = set()
    units = 1000.0
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if re.match(r"(COMPONENTS|NETS|SPECIALNETS|PINS)\b", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                pending += " " + stripped
                if stripped.endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                     pending)
                    if match:
                        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                                  match.group(5), match.group(2))
                    pending = ""
            elif section == "NETS" and stripped.startswith("- "):
                nets.add(stripped.split()[1])
    return places, nets


def read_lef_macros(paths):
    """Size of each macro and the middle of each pin's first shape, in um from its origin."""
    macros = {}
    for path in paths:
        macro = pin = None
        in_port = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = [0.0, 0.0, {}]
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macros[macro][0], macros[macro][1] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif words[0] == "RECT" and in_port and pin and pin not in macros[macro][2]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macros[macro][2][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return macros


def oriented(x, y, width, height, orientation):
    """A point inside a cell, moved by the cell's orientation (the origin stays at the lower left)."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}.get(orientation, (x, y))


class Prover:
    """One solver over the cones of both netlists, with the cut points shared by name."""

    def __init__(self, held):
        self.solver = Solver(name="g4")
        self.next_var = 1
        self.true = self.new_var()
        self.solver.add_clause([self.true])
        self.keys = {}
        self.literals = {}
        self.held = held
        self.proved = 0
        self.refuted = 0
        self.unknown = 0

    def new_var(self):
        var = self.next_var
        self.next_var += 1
        return var

    def key_literal(self, key):
        if key == CONSTANT_ZERO:
            return -self.true
        if key == CONSTANT_ONE:
            return self.true
        if key.startswith("port ") and key[5:] in self.held:
            return self.true if self.held[key[5:]] else -self.true
        if key not in self.keys:
            self.keys[key] = self.new_var()
        return self.keys[key]

    def literal(self, circuit, start):
        """Literal of a net, encoding its cone on first use."""
        table = self.literals.setdefault(circuit.side, {})
        stack = [start]
        while stack:
            net = stack[-1]
            if net in table:
                stack.pop()
                continue
            if net in (CONSTANT_ZERO, CONSTANT_ONE):
                table[net] = self.key_literal(net)
                stack.pop()
                continue
            key = circuit.cut_key(net)
            if key is not None:
                if key.startswith("state "):
                    name, pin = circuit.driver[net]
                    text = circuit.cells[circuit.netlist.instances[name].master].pins[pin].function
                    state = self.key_literal(key)
                    table[net] = state if truth_table(text, ["IQ"]) == 0b10 else -state
                else:
                    table[net] = self.key_literal(key)
                stack.pop()
                continue
            name, pin = circuit.driver[net]
            instance = circuit.netlist.instances[name]
            text = circuit.cells[instance.master].pins[pin].function
            code, names = function_of(text)
            inputs = [instance.pins.get(input_name, CONSTANT_ZERO) for input_name in names]
            pending = [net_in for net_in in inputs if net_in not in table]
            if pending:
                stack.extend(pending)
                continue
            output = self.new_var()
            table[net] = output
            table_bits = truth_table(text, names)
            literals = [table[net_in] for net_in in inputs]
            for row in range(1 << len(names)):
                clause = [-literal if (row >> index) & 1 else literal for index, literal in enumerate(literals)]
                clause.append(output if (table_bits >> row) & 1 else -output)
                self.solver.add_clause(clause)
            stack.pop()
        return table[start]

    def solve(self, assumptions):
        self.solver.conf_budget(CONFLICT_BUDGET)
        return self.solver.solve_limited(assumptions=assumptions)

    def witness(self):
        model = self.solver.get_model()
        values = {}
        for key, var in self.keys.items():
            if var - 1 < len(model):
                values[key] = model[var - 1] > 0
        return values

    def equal(self, first, second):
        """True, False with a counterexample, or None when undecided; first and second are literals."""
        if first == second:
            return True, None
        for assumptions in ([first, -second], [-first, second]):
            result = self.solve(assumptions)
            if result is None:
                self.unknown += 1
                return None, None
            if result:
                self.refuted += 1
                return False, self.witness()
        self.proved += 1
        self.solver.add_clause([-first, second])
        self.solver.add_clause([first, -second])
        return True, None


class Patch:
    def __init__(self, args):
        self.args = args
        self.cells = read_liberty(args.liberty)
        macros = read_liberty(args.macro_liberty)
        for cell in macros.values():
            cell.kind = "other"
        self.cells.update(macros)
        self.held = {}
        for text in args.hold:
            name, value = text.split("=")
            self.held[name] = int(value)
        self.new = self.wrap(Circuit(read_verilog(args.new_synth), self.cells, "new"))
        self.routed_netlist = read_verilog(args.routed)
        self.frozen = read_verilog(args.frozen_synth)
        self.places, self.def_nets = read_def_places(args.def_file)
        self.lef = read_lef_macros(args.lef)
        self.stimulus = Stimulus(args.vectors, self.held)
        self.prover = Prover(self.held)
        self.generation = 0
        self.counter = 0
        self.added = {}
        self.anchors = {}
        self.spares_used = {}
        self.created_nets = []
        self.reconnected = []
        self.inverted = {}
        self.chained = []
        self.rectified = []
        self.matched = 0
        self.copied = 0
        self.rebuild()

    # cut points

    def wrap(self, circuit):
        """Nets that an input pad drives from a port take the port's name, so that held ports hold them."""
        transparent = {}
        for net, (name, pin) in circuit.driver.items():
            if name == "port":
                continue
            instance = circuit.netlist.instances[name]
            cell = self.cells[instance.master]
            if cell.kind != "other" or pin not in cell.pins:
                continue
            function = cell.pins[pin].function
            if function and function in cell.pins and circuit.driver.get(instance.pins.get(function), ("", ""))[0] == "port":
                transparent[net] = f"port {instance.pins[function]}"
        original = circuit.cut_key
        circuit.cut_key = lambda net: transparent.get(net) or original(net)
        circuit.port_inside = {key[5:]: net for net, key in transparent.items()}
        return circuit

    def rebuild(self):
        """The routed netlist as it now stands, under a new name in the prover, since its nets' functions may have changed."""
        self.generation += 1
        self.routed = self.wrap(Circuit(self.routed_netlist, self.cells, f"routed{self.generation}"))
        self.resolved = {}
        self.new_loads = {}

    def connected(self, net):
        self.new_loads[net] = self.new_loads.get(net, 0) + 1

    def load_count(self, net):
        return len(self.routed.loads.get(net, [])) + self.new_loads.get(net, 0)

    def full(self, net):
        """Whether a net has as many loads as the library's fanout limit allows."""
        return self.load_count(net) >= self.args.max_fanout

    def simulate(self):
        self.new_values = simulate(self.new, self.stimulus)
        self.routed_values = simulate(self.routed, self.stimulus)

    # sinks: inputs of registers, macros and pads

    def sinks(self):
        if hasattr(self, "sink_list"):
            return self.sink_list
        found = []
        for name, instance in self.new.netlist.instances.items():
            cell = self.cells[instance.master]
            if cell.kind == "comb":
                continue
            for pin, net in instance.pins.items():
                if cell.direction(pin) != "input":
                    continue
                if any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pattern in self.args.inserted):
                    continue
                found.append((name, pin, net))
        self.sink_list = found
        return found

    def compare_sinks(self, registers_too=False):
        changed = []
        counterexamples = []
        for name, pin, net in self.sinks():
            if name in self.new_registers and not registers_too:
                continue
            routed_instance = self.routed_netlist.instances[name]
            routed_net = routed_instance.pins.get(pin)
            if routed_net is None:
                changed.append((name, pin, net, "pin not connected"))
                continue
            if self.new_values[net] != self.routed_values[routed_net]:
                changed.append((name, pin, net, "signature"))
                continue
            result, witness = self.prover.equal(self.prover.literal(self.new, net),
                                                self.prover.literal(self.routed, routed_net))
            if result is True:
                continue
            changed.append((name, pin, net, "proof" if result is False else "undecided"))
            if witness:
                counterexamples.append(witness)
        for witness in counterexamples[:256]:
            self.stimulus.add(witness)
        return changed

    # rare nets get vectors that show their other value

    def cone(self, circuit, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in (CONSTANT_ZERO, CONSTANT_ONE) or circuit.cut_key(net) is not None:
                continue
            name, pin = circuit.driver[net]
            instance = circuit.netlist.instances[name]
            code, names = function_of(self.cells[instance.master].pins[pin].function)
            stack.extend(instance.pins.get(input_name, CONSTANT_ZERO) for input_name in names)
        return seen

    def levels(self, start):
        """Nets of the routed cone of a net, with their gate count from it."""
        depth = {start: 0}
        queue = [start]
        for net in queue:
            if net in (CONSTANT_ZERO, CONSTANT_ONE) or self.routed.cut_key(net) is not None:
                continue
            name, pin = self.routed.driver[net]
            instance = self.routed_netlist.instances[name]
            code, names = function_of(self.cells[instance.master].pins[pin].function)
            for input_name in names:
                input_net = instance.pins.get(input_name, CONSTANT_ZERO)
                if input_net not in depth:
                    depth[input_net] = depth[net] + 1
                    queue.append(input_net)
        return depth

    def refine(self, nets):
        added = 0
        total = self.stimulus.total
        for net in sorted(nets):
            if net in (CONSTANT_ZERO, CONSTANT_ONE):
                continue
            count = bin(self.new_values[net]).count("1")
            if RARE_VECTORS <= count <= total - RARE_VECTORS:
                continue
            literal = self.prover.literal(self.new, net)
            for _ in range(4):
                if self.prover.solve([-literal if count > total // 2 else literal]) is not True:
                    break
                self.stimulus.add(self.prover.witness())
                added += 1
        return added

    # registers that only the new netlist has: created first, so that their outputs can serve the
    # rectification; their inputs are connected last

    def add_registers(self):
        self.new_registers = []
        scan = dict(text.split("=") for text in self.args.scan_flop)
        for name, instance in self.new.netlist.instances.items():
            if name in self.routed_netlist.instances or not instance.pins:
                continue
            kind = self.cells[instance.master].kind
            if kind == "other":
                raise SystemExit(f"patch: the new netlist adds {name} ({instance.master}), a macro, which a netlist patch does not carry")
            if kind != "seq":
                continue
            master = scan.get(instance.master, instance.master)
            pins = {}
            for output in self.cells[instance.master].outputs():
                if output.name in instance.pins:
                    pins[output.name] = self.new_net()
            self.new_registers.append(name)
            self.added[name] = Instance(name, master, pins)
            self.routed_netlist.instances[name] = self.added[name]

    # rectification: a routed net whose loads take a new function, found from the words that make
    # every sink behind it agree with the new netlist

    def fanout(self, net):
        """Nets and sinks that a net reaches through gates."""
        sink_pins = {(name, pin): new_net for name, pin, new_net in self.sinks()}
        nets = {net}
        reached = []
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.routed.loads.get(current, []):
                if name == "port":
                    continue
                if (name, pin) in sink_pins:
                    reached.append((name, pin, sink_pins[(name, pin)]))
                    continue
                instance = self.routed_netlist.instances[name]
                if self.cells[instance.master].kind != "comb":
                    continue
                for output in self.cells[instance.master].outputs():
                    out_net = instance.pins.get(output.name)
                    if out_net and out_net not in nets:
                        nets.add(out_net)
                        stack.append(out_net)
        return nets, reached

    def usable(self, net):
        if net in (CONSTANT_ZERO, CONSTANT_ONE) or net.startswith("clknet") or net not in self.routed.driver:
            return False
        source = self.routed.driver[net]
        if source[0] == "port":
            return True
        master = self.routed_netlist.instances[source[0]].master
        return "clkbuf" not in master and not re.match(self.args.spares, source[0])

    def gate_for(self, table):
        """A two-input cell and its pins (for Y, for Z, output) whose function over (Y, Z) has the truth table."""
        best = None
        for cell in self.cells.values():
            outputs = cell.outputs()
            inputs = cell.inputs()
            if cell.kind != "comb" or len(outputs) != 1 or len(inputs) != 2:
                continue
            for first, second in permutations(inputs):
                if truth_table(outputs[0].function, [first, second]) == table:
                    rank = (not cell.name.endswith("_1"), cell.area)
                    if best is None or rank < best[0]:
                        best = (rank, cell.name, first, second, outputs[0].name)
        return best[1:] if best else None

    def find_rectification(self, changed, refused):
        mask = self.stimulus.mask()
        changed_pins = {(name, pin) for name, pin, net, reason in changed}
        # the nets that reach most changed sinks, nearest to the sinks first: a change usually enters
        # where the cones of the changed sinks meet
        reach = {}
        level = {}
        for name, pin, net, reason in changed:
            routed_net = self.routed_netlist.instances[name].pins.get(pin)
            if routed_net is None:
                continue
            for cone_net, depth in self.levels(routed_net).items():
                reach[cone_net] = reach.get(cone_net, 0) + 1
                level[cone_net] = min(level.get(cone_net, depth), depth)
        register_nets = {net for name in self.new_registers for net in self.added[name].pins.values()}
        candidates = sorted((net for net in reach if net not in refused and net not in register_nets and self.usable(net)),
                            key=lambda net: (-reach[net], level[net], net))[:RECTIFY_CANDIDATES]
        pool = [(net, self.routed_values[net]) for net in self.routed_values if self.usable(net) and not self.full(net)]
        functions = [table for table in range(16) if table not in (0b0000, 0b1111, 0b1010, 0b0101, 0b1100, 0b0011)]
        best = None
        for net in candidates:
            nets, reached = self.fanout(net)
            fixed = sum(1 for name, pin, new_net in reached if (name, pin) in changed_pins)
            if not fixed or (best and fixed < best[0]):
                continue
            low = simulate(self.routed, self.stimulus, {net: 0})
            high = simulate(self.routed, self.stimulus, {net: mask})
            agree_low = agree_high = mask
            for name, pin, new_net in reached:
                routed_net = self.routed_netlist.instances[name].pins[pin]
                agree_low &= mask ^ (low[routed_net] ^ self.new_values[new_net])
                agree_high &= mask ^ (high[routed_net] ^ self.new_values[new_net])
            if mask & ~(agree_low | agree_high):
                continue
            care = agree_low ^ agree_high
            wanted = agree_high & care
            solution = self.search_function(net, wanted, care, nets, pool, functions)
            if solution and (best is None or (fixed, -solution[0]) > (best[0], -best[1][0])):
                best = (fixed, solution, net)
        return best

    def search_function(self, net, wanted, care, forbidden, pool, functions):
        """(cost, kind, other net, table): the new function of net as another net or one gate of net and another."""
        mask = self.stimulus.mask()
        if wanted & care == 0:
            return (1, "constant", CONSTANT_ZERO, None)
        if wanted & care == care:
            return (1, "constant", CONSTANT_ONE, None)
        for other, value in pool:
            if other in forbidden:
                continue
            if (value ^ wanted) & care == 0:
                return (0, "net", other, None)
        value_y = self.routed_values[net]
        found = None
        for table in functions:
            # the words that the other input must have where it matters
            needed_mask = needed_value = 0
            possible = True
            for y_value, rows in ((0, care & (mask ^ value_y)), (1, care & value_y)):
                at_zero = (table >> (y_value * 1)) & 1
                at_one = (table >> (y_value + 2)) & 1
                if at_zero == at_one:
                    if (wanted ^ (mask if at_zero else 0)) & rows:
                        possible = False
                        break
                    continue
                needed_mask |= rows
                needed_value |= (wanted if at_one else mask ^ wanted) & rows
            if not possible or not needed_mask:
                continue
            for other, value in pool:
                if other in forbidden:
                    continue
                if (value ^ needed_value) & needed_mask == 0:
                    distance = self.distance(other, self.place_of_net(net))
                    if found is None or distance < found[0]:
                        found = (distance, (1, "gate", other, table))
                    break
        return found[1] if found else None

    def apply_rectification(self, solution, net):
        cost, kind, other, table = solution
        anchor = self.place_of_net(net)
        gate = None
        if kind == "constant":
            replacement = self.tie(other == CONSTANT_ONE, anchor)
        elif kind == "net":
            replacement = other
        else:
            master, pin_y, pin_z, output = self.gate_for(table)
            replacement = self.new_net()
            gate = self.add_cell(master, {pin_y: net, pin_z: other, output: replacement}, anchor)
        sink_pins = {(name, pin) for name, pin, new_net in self.sinks()}
        moved = 0
        for name, pin in list(self.routed.loads.get(net, [])):
            if name in ("port", gate):
                continue
            instance = self.routed_netlist.instances[name]
            if self.cells[instance.master].kind == "comb" or (name, pin) in sink_pins:
                self.reconnect(name, pin, replacement)
                moved += 1
        self.rectified.append({"net": database_name(net, self.routed_netlist.port_bits), "kind": kind,
                               "other": database_name(other, self.routed_netlist.port_bits),
                               "function": table, "loads_moved": moved})

    def place_of_net(self, net):
        source = self.routed.driver.get(net)
        if source and source[0] != "port":
            place = self.pin_place(*source)
            if place:
                return place
        for name, pin in self.routed.loads.get(net, []):
            place = self.pin_place(name, pin) if name != "port" else None
            if place:
                return place
        return None

    # matching for cones that are copied

    def index_routed(self):
        mask = self.stimulus.mask()
        self.index = {}
        for net, value in self.routed_values.items():
            if not self.usable(net):
                continue
            source = self.routed.driver[net]
            if source[0] != "port":
                master = self.routed_netlist.instances[source[0]].master
                if not master.startswith(self.args.tie_prefix) and (value == 0 or value == mask):
                    continue
            canonical = min(value, mask ^ value)
            self.index.setdefault(canonical, []).append(net)

    def distance(self, net, anchor):
        source = self.routed.driver.get(net)
        if anchor is None or source is None:
            return 0.0
        place = self.pin_place(*source) if source[0] != "port" else None
        if place is None:
            place = self.anchors.get(source[0])
        if place is None:
            return 1e6
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    def candidates(self, net, anchor):
        mask = self.stimulus.mask()
        value = self.new_values[net]
        found = []
        for routed_net in self.index.get(min(value, mask ^ value), []):
            if self.full(routed_net):
                continue
            inverted = self.routed_values[routed_net] != value
            source = self.routed.driver[routed_net]
            master = self.routed_netlist.instances[source[0]].master if source[0] != "port" else ""
            delayed = master.startswith(DELAY_CELLS)
            found.append((inverted, delayed, self.distance(routed_net, anchor), routed_net))
        found.sort()
        return found

    # the change list

    def name(self, kind):
        self.counter += 1
        return f"eco_{kind}_{self.counter}"

    def new_net(self):
        net = self.name("net")
        self.created_nets.append(net)
        return net

    def add_cell(self, master, pins, anchor):
        cell = self.cells[master]
        for pin, net in pins.items():
            if cell.direction(pin) == "input":
                self.connected(net)
        name = self.name("cell")
        self.added[name] = Instance(name, master, dict(pins))
        self.routed_netlist.instances[name] = self.added[name]
        self.anchors[name] = anchor
        return name

    def take_spare(self, master, pins, anchor):
        if anchor is None:
            return None
        wanted = self.cells[master]
        outputs = wanted.outputs()
        if len(outputs) != 1:
            return None
        order = sorted(pin for pin in pins if wanted.direction(pin) == "input")
        wanted_table = truth_table(outputs[0].function, order)
        best = None
        for name in self.free_spares:
            spare = self.routed_netlist.instances[name]
            cell = self.cells[spare.master]
            spare_outputs = cell.outputs()
            spare_inputs = sorted(cell.inputs())
            if len(spare_outputs) != 1 or len(spare_inputs) != len(order):
                continue
            place = self.place_of(name)
            if place is None:
                continue
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            if distance > SPARE_REACH or (best and distance >= best[0]):
                continue
            for permutation in permutations(spare_inputs):
                if truth_table(spare_outputs[0].function, list(permutation)) == wanted_table:
                    best = (distance, name, dict(zip(order, permutation)), spare_outputs[0].name)
                    break
        if best is None:
            return None
        distance, name, mapping, output = best
        self.free_spares.remove(name)
        spare = self.routed_netlist.instances[name]
        old_nets = set(spare.pins.values())
        connections = {mapping[pin]: net for pin, net in pins.items() if pin in mapping}
        connections[output] = pins[wanted.outputs()[0].name]
        for pin, net in connections.items():
            spare.pins[pin] = net
        self.spares_used[name] = {"master": spare.master, "pins": connections, "replaces": master,
                                  "released": sorted(old_nets - set(connections.values()))}
        return name

    def tie(self, value, anchor):
        master = self.args.tie_high if value else self.args.tie_low
        cell = self.cells[master]
        net = self.new_net()
        self.add_cell(master, {cell.outputs()[0].name: net}, anchor)
        return net

    def inverter(self, net, anchor):
        if net in self.inverted:
            return self.inverted[net]
        output = self.new_net()
        self.add_cell(self.args.inverter, {"A": net, "Y": output}, anchor)
        self.inverted[net] = output
        return output

    def register_output(self, name, pin):
        """Routed net of a register's output with the function of the new netlist's pin, and whether it is inverted."""
        new_instance = self.new.netlist.instances[name]
        wanted = truth_table(self.cells[new_instance.master].pins[pin].function, ["IQ"])
        routed_instance = self.routed_netlist.instances[name]
        cell = self.cells[routed_instance.master]
        for output in cell.outputs():
            if truth_table(output.function, ["IQ"]) == wanted:
                if output.name not in routed_instance.pins:
                    self.reconnect(name, output.name, self.new_net())
                return routed_instance.pins[output.name], False
        for output in cell.outputs():
            if output.name in routed_instance.pins:
                return routed_instance.pins[output.name], True
        self.reconnect(name, cell.outputs()[0].name, self.new_net())
        return routed_instance.pins[cell.outputs()[0].name], True

    def resolve(self, net, anchor):
        """A routed net, or a new one, that carries the function of a net of the new netlist."""
        if net in self.resolved:
            return self.resolved[net]
        if net in (CONSTANT_ZERO, CONSTANT_ONE):
            result = self.tie(net == CONSTANT_ONE, anchor)
            self.resolved[net] = result
            return result
        key = self.new.cut_key(net)
        if key is not None and not key.startswith("state "):
            if key.startswith("port "):
                # inside the pad where the port has an input pad
                port = key[5:]
                if port not in self.routed_netlist.ports:
                    raise SystemExit(f"patch: port {port} is missing in the routed netlist")
                result = self.routed.port_inside.get(port, port)
                self.resolved[net] = result
                return result
            if key.startswith("pin "):
                name, pin = key[4:].rsplit("/", 1)
                instance = self.routed_netlist.instances.get(name)
                if instance is None:
                    raise SystemExit(f"patch: {name} drives {net} in the new netlist and is missing in the routed one")
                if pin not in instance.pins:
                    self.reconnect(name, pin, self.new_net())
                self.resolved[net] = instance.pins[pin]
                return instance.pins[pin]
            raise SystemExit(f"patch: {net} has no driver in the new netlist")
        if key is not None:
            name, pin = self.new.driver[net]
            result, inverted = self.register_output(name, pin)
            if self.full(result) and hasattr(self, "index"):
                for other_inverted, delayed, distance, other in self.candidates(net, anchor):
                    literal = self.prover.literal(self.routed, other)
                    if self.prover.equal(self.prover.literal(self.new, net), -literal if other_inverted else literal)[0]:
                        result, inverted = other, other_inverted
                        break
            if inverted:
                result = self.inverter(result, anchor)
            self.resolved[net] = result
            return result

        # a routed net proved equal, or its complement
        tried = 0
        new_literal = self.prover.literal(self.new, net)
        for inverted, delayed, distance, routed_net in self.candidates(net, anchor):
            if tried >= CANDIDATE_TRIES:
                break
            tried += 1
            routed_literal = self.prover.literal(self.routed, routed_net)
            result, witness = self.prover.equal(new_literal, -routed_literal if inverted else routed_literal)
            if result:
                self.matched += 1
                output = self.inverter(routed_net, anchor) if inverted else routed_net
                self.resolved[net] = output
                return output
        if self.new_values[net] in (0, self.stimulus.mask()):
            constant = self.prover.solve([new_literal] if self.new_values[net] == 0 else [-new_literal])
            if constant is False:
                result = self.tie(self.new_values[net] != 0, anchor)
                self.resolved[net] = result
                return result

        # copy the gate
        name, pin = self.new.driver[net]
        instance = self.new.netlist.instances[name]
        output = self.new_net()
        self.resolved[net] = output
        pins = {pin: output}
        for input_pin, input_net in instance.pins.items():
            if input_pin != pin and self.cells[instance.master].direction(input_pin) == "input":
                pins[input_pin] = self.resolve(input_net, anchor)
        self.copied += 1
        self.add_cell(instance.master, pins, anchor)
        return output

    def place_of(self, name):
        """Middle of a placed cell, in um."""
        place = self.places.get(database_name(name, set()))
        if place is None:
            return None
        x, y, orientation, master = place
        width, height, pins = self.lef.get(master, (0.0, 0.0, {}))
        dx, dy = oriented(width / 2, height / 2, width, height, orientation)
        return (x + dx, y + dy)

    def pin_place(self, name, pin):
        """A pin of a placed cell, in um: its shape for a macro, the cell's middle otherwise."""
        place = self.places.get(database_name(name, set()))
        if place is None:
            return None
        x, y, orientation, master = place
        width, height, pins = self.lef.get(master, (0.0, 0.0, {}))
        if pin in pins and (width > 20.0 or height > 20.0):
            dx, dy = oriented(*pins[pin], width, height, orientation)
        else:
            dx, dy = oriented(width / 2, height / 2, width, height, orientation)
        return (x + dx, y + dy)

    def siblings_of(self, name, anchor):
        """Routed registers on the same clock as a new register, nearest to its place first."""
        clock_pin = self.args.clock_pin
        clock_net = self.new.netlist.instances[name].pins.get(clock_pin)
        found = []
        for other, instance in self.new.netlist.instances.items():
            if other == name or instance.pins.get(clock_pin) != clock_net or other in self.new_registers \
                    or other not in self.routed_netlist.instances:
                continue
            routed_instance = self.routed_netlist.instances[other]
            if self.args.scan_in_pin not in routed_instance.pins:
                continue
            place = self.place_of(other)
            if place is None:
                continue
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) if anchor else 0.0
            found.append((distance, other))
        if not found:
            raise SystemExit(f"patch: no routed register shares the clock of {name}")
        return [other for distance, other in sorted(found)]

    def finish_registers(self, sink_anchor):
        """Inputs of the added registers: their cones, a clock leaf beside a sibling, and a place in its scan chain."""
        deferred = []
        for name in self.new_registers:
            new_instance = self.new.netlist.instances[name]
            instance = self.added[name]
            anchor = self.neighbour_place(name) or sink_anchor
            self.anchors[name] = anchor
            for pin, net in new_instance.pins.items():
                if self.cells[new_instance.master].direction(pin) != "input" or pin == self.args.clock_pin:
                    continue
                if self.constant_net(net):
                    deferred.append((name, pin, net))
                    continue
                if pin in self.args.reset_pin:
                    # an asynchronous reset keeps its structure: a net that the held test ports make equal to
                    # it, such as the synchronizer's stage ahead of its test bypass, would lose the bypass
                    instance.pins[pin] = self.structural(net, name, pin)
                else:
                    instance.pins[pin] = self.resolve(net, anchor)
                self.connected(instance.pins[pin])

        # constants and the clock come from beside the place that the register's data nets give it
        places = self.estimate_places()
        for name, pin, net in deferred:
            self.resolved.pop(net, None)
            self.added[name].pins[pin] = self.resolve(net, places.get(name) or sink_anchor)
            self.connected(self.added[name].pins[pin])
        loads = {}
        for instance in self.routed_netlist.instances.values():
            cell = self.cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell is not None and cell.direction(pin) == "input":
                    loads[net] = loads.get(net, 0) + 1
        candidates = {}
        for name in self.new_registers:
            anchor = places.get(name) or sink_anchor
            self.anchors[name] = anchor
            candidates[name] = self.siblings_of(name, anchor)
        siblings = self.clock_leaves(candidates, loads)
        for name in self.new_registers:
            instance = self.added[name]
            cell = self.cells[instance.master]
            sibling_instance = self.routed_netlist.instances[siblings[name]]
            if self.args.scan_in_pin in cell.pins:
                # the new flop joins the sibling's scan chain just ahead of it
                instance.pins[self.args.scan_in_pin] = sibling_instance.pins[self.args.scan_in_pin]
                instance.pins[self.args.scan_enable_pin] = sibling_instance.pins[self.args.scan_enable_pin]
                first_output = [pin for pin in cell.outputs() if truth_table(pin.function, ["IQ"]) == 0b10][0].name
                if first_output not in instance.pins:
                    instance.pins[first_output] = self.new_net()
                self.reconnect(siblings[name], self.args.scan_in_pin, instance.pins[first_output])
                self.chained.append((name, siblings[name]))

    def structural(self, net, register, pin):
        """The routed net that the same-named cell drives from the same pin as in the new netlist, or a net of
        the buffers behind it that has room for one more load."""
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit(f"patch: {register}/{pin} takes {net}, which nothing drives in the new netlist")
        name, output = driver
        instance = self.routed_netlist.instances.get(name)
        if instance is None or output not in instance.pins:
            raise SystemExit(f"patch: {register}/{pin} takes {name}/{output}, which the routed netlist lacks")
        loads = self.loads_of()
        frontier = [instance.pins[output]]
        seen = set()
        while frontier:
            routed_net = frontier.pop(0)
            if routed_net in seen:
                continue
            seen.add(routed_net)
            if not self.full(routed_net):
                return routed_net
            for load, load_pin in sorted(loads.get(routed_net, ())):
                if load == "port":
                    continue
                load_instance = self.routed_netlist.instances[load]
                if "_buf_" in load_instance.master:
                    frontier.extend(net for out, net in load_instance.pins.items()
                                    if self.cells[load_instance.master].direction(out) == "output")
        raise SystemExit(f"patch: no net behind {name}/{output} has room for {register}/{pin}")

    def clock_leaves(self, candidates, loads):
        """Clocks of the added registers, and the sibling of each. The frozen tree's leaves are full and balanced,
        so the added registers near one another get a leaf of their own: a copy of their sibling's leaf driver on
        the same parent net, which keeps the latency and leaves the other leaves as they are. Where the parent has
        no room, they join the sibling's leaf if that has room, or try the next sibling."""
        clock_pin = self.args.clock_pin
        self.clock_nets = []
        siblings = {}
        pending = list(self.new_registers)
        while pending:
            first = pending[0]
            origin = self.anchors[first] or (0.0, 0.0)
            clock_net = self.new.netlist.instances[first].pins.get(clock_pin)
            near = sorted((name for name in pending if self.new.netlist.instances[name].pins.get(clock_pin) == clock_net),
                          key=lambda name: abs((self.anchors[name] or origin)[0] - origin[0]) +
                          abs((self.anchors[name] or origin)[1] - origin[1]))
            group = [name for name in near if self.anchors[name] is None or
                     abs(self.anchors[name][0] - origin[0]) + abs(self.anchors[name][1] - origin[1]) <= CLOCK_GROUP_REACH]
            group = (group or near[:1])[:self.args.clock_fanout]
            for sibling in candidates[first][:RECTIFY_CANDIDATES]:
                leaf = self.routed_netlist.instances[sibling].pins[clock_pin]
                driver = self.driver_of(leaf)
                driver_instance = self.routed_netlist.instances.get(driver[0]) if driver else None
                driver_cell = self.cells.get(driver_instance.master) if driver_instance else None
                parent = None
                if driver_cell is not None and driver_cell.kind == "comb" and len(driver_cell.inputs()) == 1:
                    parent = driver_instance.pins.get(driver_cell.inputs()[0])
                if parent is not None and loads.get(parent, 0) < self.args.clock_fanout:
                    net = self.new_net()
                    places = [self.anchors[name] for name in group if self.anchors[name]]
                    middle = (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places)) \
                        if places else None
                    buffer = self.name("clock")
                    self.added[buffer] = Instance(buffer, driver_instance.master, {driver_cell.inputs()[0]: parent, driver[1]: net})
                    self.routed_netlist.instances[buffer] = self.added[buffer]
                    self.anchors[buffer] = middle
                    loads[parent] = loads.get(parent, 0) + 1
                    self.clock_nets.append((net, leaf))
                    break
                if loads.get(leaf, 0) + len(group) <= self.args.clock_fanout:
                    net = leaf
                    break
            else:
                raise SystemExit(f"patch: no room in the clock tree for {', '.join(group)}")
            for name in group:
                self.added[name].pins[clock_pin] = net
                loads[net] = loads.get(net, 0) + 1
                siblings[name] = sibling
                pending.remove(name)
        return siblings

    def driver_of(self, net):
        for name, instance in self.routed_netlist.instances.items():
            cell = self.cells.get(instance.master)
            if cell is None:
                continue
            for pin, other in instance.pins.items():
                if other == net and cell.direction(pin) == "output":
                    return (name, pin)
        return None

    def neighbour_place(self, name):
        """Where a new register belongs before its cones are built: the middle of the routed cells that its
        output reaches and that its input cone starts from, through gates of the new netlist."""
        places = []
        seen = set()
        instance = self.new.netlist.instances[name]
        cell = self.cells[instance.master]
        frontier = [(net, 0) for pin, net in instance.pins.items() if cell.direction(pin) == "output"]
        while frontier:
            net, depth = frontier.pop()
            for load_name, load_pin in self.new.loads.get(net, []):
                if load_name == "port" or (load_name, net) in seen:
                    continue
                seen.add((load_name, net))
                load = self.new.netlist.instances[load_name]
                if load_name in self.routed_netlist.instances and load_name not in self.added:
                    place = self.pin_place(load_name, load_pin)
                    if place:
                        places.append(place)
                elif self.cells[load.master].kind == "comb" and depth < 8:
                    frontier.extend((out, depth + 1) for pin, out in load.pins.items()
                                    if self.cells[load.master].direction(pin) == "output")
        for pin, net in instance.pins.items():
            if cell.direction(pin) != "input" or pin == self.args.clock_pin or self.constant_net(net):
                continue
            for cone_net in self.cone(self.new, [net]):
                source = self.new.driver.get(cone_net)
                if source and source[0] != "port" and self.new.cut_key(cone_net) is not None \
                        and source[0] in self.routed_netlist.instances and source[0] not in self.added:
                    place = self.pin_place(*source)
                    if place:
                        places.append(place)
        if not places:
            return None
        return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))

    def use_spares(self):
        """Added gates that a free spare of the same function within reach of their place can stand for."""
        places = self.estimate_places()
        for name in list(self.added):
            instance = self.added[name]
            cell = self.cells[instance.master]
            if cell.kind != "comb" or name.startswith("eco_clock") or not cell.inputs():
                continue
            spare = self.take_spare(instance.master, instance.pins, places.get(name))
            if spare:
                del self.added[name]
                del self.routed_netlist.instances[name]

    def constant_net(self, net):
        if net in (CONSTANT_ZERO, CONSTANT_ONE):
            return True
        source = self.new.driver.get(net)
        return bool(source) and source[0] != "port" and \
            self.new.netlist.instances[source[0]].master.startswith(self.args.tie_prefix)

    def estimate_places(self):
        """Places for the added cells: the middle of the pins on their nets, found outwards from the placed cells."""
        members = {}
        drivers = {}
        for other, instance in self.routed_netlist.instances.items():
            for pin, net in instance.pins.items():
                members.setdefault(net, []).append((other, pin))
            for net in self.outputs_of(instance):
                drivers[net] = other

        # a register that takes a macro's output stands beside that pin, as the frozen top's capture flops do
        places = {}
        fixed = set()
        for cell_name, instance in self.added.items():
            if self.cells[instance.master].kind != "seq":
                continue
            for pin, net in instance.pins.items():
                source = drivers.get(net)
                if source and self.cells[instance.master].direction(pin) == "input" and source not in self.added \
                        and self.cells[self.routed_netlist.instances[source].master].kind == "other":
                    source_pin = [name for name, value in self.routed_netlist.instances[source].pins.items() if value == net][0]
                    place = self.pin_place(source, source_pin)
                    if place:
                        places[cell_name] = place
                        fixed.add(cell_name)
        # clock leaves stand where their registers put them, and take no part in the registers' places
        clock_cells = {name for name in self.added if name.startswith("eco_clock")}
        for name in clock_cells:
            if self.anchors.get(name):
                places[name] = self.anchors[name]
                fixed.add(name)
        for _ in range(20):
            for cell_name, instance in self.added.items():
                if cell_name in fixed:
                    continue
                found = []
                for pin, net in instance.pins.items():
                    if net in (CONSTANT_ZERO, CONSTANT_ONE) or len(members.get(net, [])) > 50 or pin == self.args.clock_pin:
                        continue
                    for other, other_pin in members.get(net, []):
                        if other == cell_name:
                            continue
                        place = places.get(other) if other in self.added else self.pin_place(other, other_pin)
                        if place:
                            found.append(place)
                if found:
                    places[cell_name] = (sum(place[0] for place in found) / len(found),
                                         sum(place[1] for place in found) / len(found))
        return {name: places.get(name) or self.anchors.get(name) for name in self.added}

    def reconnect(self, name, pin, net):
        instance = self.routed_netlist.instances[name]
        if instance.pins.get(pin) == net:
            return
        cell = self.cells.get(instance.master)
        if cell is not None and cell.direction(pin) == "input":
            self.connected(net)
        instance.pins[pin] = net
        self.reconnected.append((name, pin, net))

    # registers that the new netlist drops, and gates left without loads

    def removed_registers(self):
        new_names = set(self.new.netlist.instances)
        found = []
        for name, instance in self.frozen.instances.items():
            if instance.master in self.cells and self.cells[instance.master].kind == "seq" and name not in new_names \
                    and name in self.routed_netlist.instances:
                found.append(name)
        return found

    def loads_of(self):
        loads = {}
        for name, instance in self.routed_netlist.instances.items():
            cell = self.cells.get(instance.master)
            if cell is None or self.is_antenna(instance.master):
                continue
            for pin, net in instance.pins.items():
                if cell.direction(pin) in ("input", "inout"):
                    loads.setdefault(net, set()).add((name, pin))
        for port, direction in self.routed_netlist.ports.items():
            if direction != "input":
                loads.setdefault(port, set()).add(("port", port))
        return loads

    def is_antenna(self, master):
        cell = self.cells.get(master)
        return cell is not None and not cell.outputs() and master.startswith(tuple(self.args.antenna))

    def outputs_of(self, instance):
        cell = self.cells.get(instance.master)
        if cell is None:
            return []
        found = []
        for pin, net in instance.pins.items():
            direction = cell.direction(pin)
            if direction == "output" or (direction == "inout" and pin in cell.pins and cell.pins[pin].function):
                found.append(net)
        return found

    def sweep(self, dropped):
        removed = []
        removed_set = set()

        def dead_gates():
            while True:
                loads = self.loads_of()
                for name in removed_set:
                    instance = self.routed_netlist.instances[name]
                    for pin, net in instance.pins.items():
                        loads.get(net, set()).discard((name, pin))
                found = []
                for name, instance in self.routed_netlist.instances.items():
                    if name in removed_set or name in self.dead_before or name in self.added or name in self.spares_used:
                        continue
                    cell = self.cells.get(instance.master)
                    if cell is None or cell.kind != "comb":
                        continue
                    outputs = self.outputs_of(instance)
                    if outputs and all(not loads.get(net) for net in outputs):
                        found.append(name)
                if not found:
                    return loads
                removed_set.update(found)
                removed.extend(found)

        # a dropped register keeps only its place in a scan chain once its logic is gone: the chain
        # then runs from its scan input straight to its loads
        loads = dead_gates()
        for name in dropped:
            instance = self.routed_netlist.instances[name]
            scan_source = instance.pins.get(self.args.scan_in_pin)
            for net in self.outputs_of(instance):
                for load_name, load_pin in sorted(loads.get(net, set())):
                    if load_name == "port" or scan_source is None:
                        raise SystemExit(f"patch: dropped register {name} still drives {load_name}/{load_pin}")
                    self.reconnect(load_name, load_pin, scan_source)
            removed_set.add(name)
            removed.append(name)
        if dropped:
            dead_gates()

        # antenna cells left on nets that nothing else uses any more
        used = set(self.routed_netlist.ports)
        for name, instance in self.routed_netlist.instances.items():
            if name not in removed_set and not self.is_antenna(instance.master):
                used.update(instance.pins.values())
        for name, instance in self.routed_netlist.instances.items():
            if name in removed_set or not self.is_antenna(instance.master):
                continue
            if instance.pins and all(net not in used for net in instance.pins.values()):
                removed_set.add(name)
                removed.append(name)
        for name in removed:
            del self.routed_netlist.instances[name]
        return removed

    def dead_cells(self):
        loads = self.loads_of()
        dead = set()
        for name, instance in self.routed_netlist.instances.items():
            cell = self.cells.get(instance.master)
            if cell is None or cell.kind == "other":
                continue
            outputs = self.outputs_of(instance)
            if not outputs or all(not loads.get(net) for net in outputs):
                dead.add(name)
        return dead

    def run(self):
        started = time.time()
        figures = {}
        self.dead_before = self.dead_cells()
        self.free_spares = sorted(name for name in self.routed_netlist.instances
                                  if re.match(self.args.spares, name) and name in self.dead_before)
        self.add_registers()
        self.rebuild()
        self.simulate()
        changed = self.compare_sinks()
        figures["sinks_changed_first"] = len(changed)

        # vectors from the counterexamples and for rare nets, then the sinks again
        nets = self.cone(self.new, [net for name, pin, net, reason in changed] +
                         [net for name in self.new_registers for net in self.new.netlist.instances[name].pins.values()])
        figures["witness_vectors"] = len(self.stimulus.extra) + self.refine(nets)
        self.simulate()
        changed = self.compare_sinks()
        figures["sinks_changed"] = len(changed)
        self.changed_first = [(name, pin, reason) for name, pin, net, reason in changed]
        anchors = [place for place in (self.place_of(name) for name, pin, net, reason in changed) if place]
        sink_anchor = (sum(place[0] for place in anchors) / len(anchors), sum(place[1] for place in anchors) / len(anchors)) \
            if anchors else None

        # rectification rounds, each kept only where it leaves fewer sinks changed
        refused = set()
        for _ in range(RECTIFY_ROUNDS):
            if not changed:
                break
            found = self.find_rectification(changed, refused)
            if found is None:
                break
            fixed, solution, net = found
            saved = self.snapshot()
            self.apply_rectification(solution, net)
            self.rebuild()
            self.simulate()
            after = self.compare_sinks()
            print(f"rectification at {net}: {solution[1]} with {solution[2]} (table {solution[3]}), "
                  f"sinks changed {len(changed)} -> {len(after)}", flush=True)
            if len(after) >= len(changed):
                self.restore(saved)
                refused.add(net)
                self.rebuild()
                self.simulate()
                continue
            changed = after
        figures["rectified_nets"] = len(self.rectified)
        figures["sinks_left_to_copy"] = len(changed)

        # what is left: the new netlist's cones, copied where no routed net is proved equal
        self.index_routed()
        for name, pin, net, reason in changed:
            if pin == self.args.clock_pin or (self.routed_netlist.instances[name].pins.get(pin) or "").startswith("clknet"):
                raise SystemExit(f"patch: the clock of {name} changes, which a netlist patch does not carry")
            self.reconnect(name, pin, self.resolve(net, self.place_of(name) or sink_anchor))
        self.finish_registers(sink_anchor)
        self.use_spares()
        dropped = self.removed_registers()
        removed = self.sweep(dropped)
        released = {net for spare in self.spares_used.values() for net in spare["released"]}
        remaining_loads = self.loads_of()
        drivers = {}
        for name, instance in self.routed_netlist.instances.items():
            for net in self.outputs_of(instance):
                drivers[net] = name
        for net in sorted(released):
            if net in drivers and not remaining_loads.get(net) and drivers[net] not in self.added:
                removed.append(drivers[net])
                del self.routed_netlist.instances[drivers[net]]

        # the patched netlist against the new one, every sink by proof
        self.rebuild()
        self.simulate()
        left = self.compare_sinks(registers_too=True)
        if left:
            text = ", ".join(f"{name}/{pin} ({reason})" for name, pin, net, reason in left[:6])
            raise SystemExit(f"patch: {len(left)} sinks still differ from the new netlist, such as {text}")

        bits = self.routed_netlist.port_bits
        used_nets = set(self.routed_netlist.nets())
        kept_added = {name: instance for name, instance in self.added.items() if name in self.routed_netlist.instances}
        self.added = kept_added
        places = self.estimate_places()
        changes = {
            "nets": [database_name(net, bits) for net in self.created_nets if net in used_nets],
            "add": [{"name": database_name(name, bits), "master": instance.master,
                     "pins": {pin: database_name(net, bits) for pin, net in instance.pins.items()},
                     "near": [round(value, 3) for value in (places.get(name) or (0.0, 0.0))]}
                    for name, instance in kept_added.items()],
            "spares": [{"name": database_name(name, bits), "master": spare["master"], "replaces": spare["replaces"],
                        "pins": {pin: database_name(net, bits) for pin, net in spare["pins"].items()}}
                       for name, spare in self.spares_used.items()],
            "connect": [],
            "remove": [database_name(name, bits) for name in removed],
            "registers_added": [database_name(name, bits) for name in self.new_registers],
            "registers_removed": [database_name(name, bits) for name in dropped],
            "scan_chain_insertions": [{"register": database_name(name, bits), "ahead_of": database_name(sibling, bits)}
                                      for name, sibling in self.chained],
            "rectified": self.rectified,
            "clock_nets": [{"net": database_name(net, bits), "like": database_name(leaf, bits)}
                           for net, leaf in getattr(self, "clock_nets", [])],
        }
        final = {}
        for name, pin, net in self.reconnected:
            if name in self.routed_netlist.instances and name not in kept_added and name not in self.spares_used:
                final[(name, pin)] = self.routed_netlist.instances[name].pins.get(pin)
        changes["connect"] = [{"inst": database_name(name, bits), "pin": pin, "net": database_name(net, bits)}
                              for (name, pin), net in final.items() if net is not None]
        self.check_names(changes)
        figures.update({
            "cells_added": len(kept_added),
            "spares_used": len(self.spares_used),
            "cells_removed": len(removed),
            "pins_reconnected": len(changes["connect"]),
            "nets_created": len(changes["nets"]),
            "gates_copied": self.copied,
            "nets_matched": self.matched,
            "registers_added": len(self.new_registers),
            "registers_removed": len(dropped),
            "proofs": self.prover.proved,
            "refuted": self.prover.refuted,
            "undecided": self.prover.unknown,
            "seconds": round(time.time() - started, 1),
        })
        changes["figures"] = figures
        return changes

    def snapshot(self):
        return ({name: Instance(name, instance.master, dict(instance.pins))
                 for name, instance in self.routed_netlist.instances.items()},
                dict(self.added), list(self.created_nets), list(self.reconnected), dict(self.spares_used),
                list(self.free_spares), list(self.rectified), dict(self.inverted), self.counter)

    def restore(self, saved):
        instances, added, created, reconnected, spares, free, rectified, inverted, counter = saved
        self.routed_netlist.instances = instances
        self.added = {name: instances[name] for name in added}
        self.created_nets, self.reconnected, self.spares_used = created, reconnected, spares
        self.free_spares, self.rectified, self.inverted, self.counter = free, rectified, inverted, counter

    def check_names(self, changes):
        """Every existing instance and net that the list names is in the routed DEF."""
        missing = []
        for name in [item["inst"] for item in changes["connect"]] + changes["remove"] + \
                [spare["name"] for spare in changes["spares"]]:
            if name not in self.places:
                missing.append(name)
        created = set(changes["nets"])
        for item in changes["add"] + changes["spares"]:
            for net in item["pins"].values():
                if net not in created and net not in self.def_nets:
                    missing.append(net)
        for item in changes["connect"]:
            if item["net"] not in created and item["net"] not in self.def_nets:
                missing.append(item["net"])
        if missing:
            raise SystemExit(f"patch: {len(missing)} names are not in the routed DEF, such as {', '.join(sorted(set(missing))[:6])}")


def tcl_word(text):
    text = str(text)
    if any(character in text for character in "{}") or text.endswith("\\"):
        raise SystemExit(f"patch: {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(changes, path):
    """The change list as Tcl lists, for the layout script."""
    def words(items):
        return " ".join(tcl_word(item) for item in items)

    def pairs(mapping):
        return " ".join(f"{tcl_word(key)} {tcl_word(value)}" for key, value in mapping.items())

    lines = [
        f"set eco_nets [list {words(changes['nets'])}]",
        "set eco_add [list " + " ".join(
            f"[list {tcl_word(item['name'])} {tcl_word(item['master'])} [list {pairs(item['pins'])}] [list {words(item['near'])}]]"
            for item in changes["add"]) + "]",
        "set eco_spares [list " + " ".join(
            f"[list {tcl_word(item['name'])} [list {pairs(item['pins'])}]]" for item in changes["spares"]) + "]",
        "set eco_connect [list " + " ".join(
            f"[list {tcl_word(item['inst'])} {tcl_word(item['pin'])} {tcl_word(item['net'])}]" for item in changes["connect"]) + "]",
        f"set eco_remove [list {words(changes['remove'])}]",
        "set eco_clock_nets [list " + " ".join(
            f"[list {tcl_word(item['net'])} {tcl_word(item['like'])}]" for item in changes["clock_nets"]) + "]",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True, help="standard cells, whose functions are evaluated")
    parser.add_argument("--macro-liberty", action="append", default=[], help="pads, memories and blocks, taken as cut points")
    parser.add_argument("--frozen-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for sizes and pin places")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, as the equivalence check holds it")
    parser.add_argument("--inserted", action="append", default=[], help="INSTANCE/PIN inputs that layout rewired, left alone")
    parser.add_argument("--spares", default=r"spare_(?!tie_)", help="regular expression of spare gate names")
    parser.add_argument("--antenna", action="append", default=["sg13g2_antenna"])
    parser.add_argument("--scan-flop", action="append", default=[], help="MASTER=SCAN_MASTER for added registers")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--clock-fanout", type=int, default=8, help="most loads of a clock leaf, the library's fanout limit")
    parser.add_argument("--max-fanout", type=int, default=8, help="most loads of a net that the patch adds a load to")
    parser.add_argument("--reset-pin", action="append", default=["RESET_B"],
                        help="asynchronous reset pins of added registers, which keep their structure")
    parser.add_argument("--scan-in-pin", default="SCD")
    parser.add_argument("--scan-enable-pin", default="SCE")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--tie-high", default="sg13g2_tiehi")
    parser.add_argument("--tie-low", default="sg13g2_tielo")
    parser.add_argument("--tie-prefix", default="sg13g2_tie")
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--changes-tcl", required=True, help="the same list as Tcl, which the layout sources")
    parser.add_argument("--netlist", required=True, help="the routed netlist with the changes, for the equivalence check")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    patch = Patch(args)
    changes = patch.run()
    bits = patch.routed_netlist.port_bits
    changes["changed_sinks"] = [{"inst": database_name(name, bits), "pin": pin, "reason": reason}
                                for name, pin, reason in patch.changed_first]
    Path(args.changes).write_text(json.dumps(changes, indent=1) + "\n")
    write_tcl(changes, args.changes_tcl)
    write_verilog(patch.routed_netlist, args.netlist, header="routed netlist with the netlist patch applied")
    figures = changes["figures"]
    lines = [f"{name:24s} {value}" for name, value in figures.items()]
    lines.append("")
    lines.append("changed sinks:")
    lines.extend(f"  {item['inst']}/{item['pin']}  ({item['reason']})" for item in changes["changed_sinks"])
    lines.append("rectified nets:")
    lines.extend(f"  {item['net']}: {item['kind']} with {item['other']} (table {item['function']}), {item['loads_moved']} loads moved"
                 for item in changes["rectified"])
    lines.append("spares used:")
    lines.extend(f"  {item['name']} for {item['replaces']}" for item in changes["spares"])
    lines.append("cells added:")
    lines.extend(f"  {item['name']} {item['master']}" for item in changes["add"])
    lines.append("cells removed:")
    lines.extend(f"  {name}" for name in changes["remove"])
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(figures)]))


if __name__ == "__main__":
    main()
