#!/usr/bin/env python3
"""Maps the type 24 parts condition onto the spare gates of the routed release 1.0 chip, as a change list
for the layout and a report. No cell is added, removed, moved or resized: spares are wired into the logic
and every other change is a connection."""

import argparse
import json
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "goslarite_chip_eco"))

from netlist import Circuit, Stimulus, read_liberty, read_verilog, simulate  # noqa: E402

LANES = ("even", "odd")
TYPE_BITS = range(30, 36)
SLOT_BITS = range(38, 50)
BEAM_BITS = range(58, 63)
CHANNEL_BIT = 63
PART_BIT = 5

# the spare masters and the pins that each gate of the change uses
SPARE_PINS = {
    "nor2": ("sg13g2_nor2_2", ("A", "B"), "Y"),
    "nand2": ("sg13g2_nand2_2", ("A", "B"), "Y"),
    "mux2": ("sg13g2_mux2_2", ("A0", "A1", "S"), "X"),
}


def flop(name):
    return f"u_search.{name}$_DFF_P_"


def change_gates():
    """The condition as gates of the spare kinds. Operands are tapped nets (by role) or gate outputs.

    is24 of a tag is !t30 & t31 & t32 & !t33 & !t34 & !t35; a mux with its select on one data input
    serves as AND (S=a, A0=a, A1=b) or OR (S=a, A0=b, A1=a), since no AND or OR spare is placed."""
    gates = []

    def is24_low(prefix, tag):
        gates.append((f"{prefix}_low_a", "nor2", (f"{tag}30", f"{tag}33")))
        gates.append((f"{prefix}_low_b", "nor2", (f"{tag}34", f"{tag}35")))
        gates.append((f"{prefix}_high_n", "nand2", (f"{tag}31", f"{tag}32")))
        gates.append((f"{prefix}_low_n", "nand2", (f"{prefix}_low_a", f"{prefix}_low_b")))
        # not type 24: either group fails
        gates.append((f"{prefix}_n", "mux2", (f"{prefix}_high_n", f"{prefix}_low_n", f"{prefix}_low_n")))

    is24_low("new24", "new")
    for lane in LANES:
        is24_low(f"{lane}_old24", f"{lane}_old")
        # neither type reads 24
        gates.append((f"{lane}_neither24", "mux2", ("new24_n", f"{lane}_old24_n", "new24_n")))
        # not one transmission: same slot and channel, other beam
        gates.append((f"{lane}_other_tx", "nand2", (f"{lane}_same_slot_channel", f"{lane}_other_beam")))
        # parts equal or neither reads 24
        gates.append((f"{lane}_parts_agree", "mux2", (f"{lane}_parts_equal", f"{lane}_neither24", f"{lane}_neither24")))
        gates.append((f"{lane}_enabled_n", "nand2", ("position_rule", f"{lane}_other_tx")))
        gates.append((f"{lane}_parts_block", "nor2", (f"{lane}_parts_agree", f"{lane}_enabled_n")))
        # the flop's new input: release 1.0's input or the new condition
        gates.append((f"{lane}_blocked", "mux2", (f"{lane}_blocked_old", f"{lane}_parts_block", f"{lane}_parts_block")))
    return gates


class Design:
    def __init__(self, args):
        cells = read_liberty(args.liberty)
        macros = read_liberty(args.macro_liberty)
        for cell in macros.values():
            cell.kind = "other"
        cells.update(macros)
        self.cells = cells
        self.netlist = read_verilog(args.netlist)
        self.circuit = Circuit(self.netlist, cells, "routed")
        self.places = read_places(args.def_file)
        self.held = dict(item.split("=") for item in args.hold)
        self.held = {name: int(value) for name, value in self.held.items()}

    def q_net(self, name):
        instance = self.netlist.instances.get(name)
        if instance is None:
            sys.exit(f"spare_map: no register {name} in the routed netlist")
        return instance.pins["Q"]

    def place(self, name):
        if name not in self.places:
            sys.exit(f"spare_map: no place for {name} in the DEF")
        return self.places[name]

    def driver_place(self, net):
        name, _ = self.circuit.driver[net]
        return self.place(name)

    def loads(self, net):
        return self.circuit.loads.get(net, [])


def read_places(path):
    """Instance origins in um from a DEF's COMPONENTS."""
    places = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        in_components = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def tag_words(design, stimulus, width, rng):
    """State words of the new tag and both capture registers, with equal slots, channels and beams in a
    share of the samples, so that the compares that the change taps are seen both ways."""
    mask = (1 << width) - 1
    new = {bit: rng.getrandbits(width) for bit in range(64)}
    for bit, value in new.items():
        stimulus.cache[f"state {flop(f'new_tag[{bit}]')}"] = value
    old = {}
    for lane in LANES:
        same_slot = rng.getrandbits(width)
        same_channel = rng.getrandbits(width)
        same_beam = rng.getrandbits(width)
        type24 = rng.getrandbits(width)
        words = {}
        for bit in range(64):
            value = rng.getrandbits(width)
            if bit in SLOT_BITS:
                value = (new[bit] & same_slot) | (value & ~same_slot & mask)
            elif bit == CHANNEL_BIT:
                value = (new[bit] & same_channel) | (value & ~same_channel & mask)
            elif bit in BEAM_BITS:
                value = (new[bit] & same_beam) | (value & ~same_beam & mask)
            elif bit in TYPE_BITS:
                # type 24 on the old side in a quarter of the samples, and on the new side in another
                wanted = mask if bit in (31, 32) else 0
                value = (wanted & type24) | (value & ~type24 & mask)
            words[bit] = value
            stimulus.cache[f"state {flop(f'{lane}_capture[{bit}]')}"] = value
        old[lane] = words
    new24 = rng.getrandbits(width) & rng.getrandbits(width)
    for bit in TYPE_BITS:
        wanted = mask if bit in (31, 32) else 0
        new[bit] = (wanted & new24) | (new[bit] & ~new24 & mask)
        stimulus.cache[f"state {flop(f'new_tag[{bit}]')}"] = new[bit]
    return new, old


def expected_terms(new, old, mask):
    def same(words_a, words_b, bits):
        value = mask
        for bit in bits:
            value &= ~(words_a[bit] ^ words_b[bit]) & mask
        return value

    def is24(words):
        return (~words[30] & words[31] & words[32] & ~words[33] & ~words[34] & ~words[35]) & mask

    terms = {}
    for lane in LANES:
        o = old[lane]
        same_slot_channel = same(new, o, SLOT_BITS) & same(new, o, [CHANNEL_BIT])
        other_beam = ~same(new, o, BEAM_BITS) & mask
        terms[lane] = {
            "same_slot_channel": same_slot_channel,
            "other_beam": other_beam,
            "parts_equal": same(new, o, [PART_BIT]),
            "one_tx": same_slot_channel & other_beam,
            "either24": is24(new) | is24(o),
        }
    return terms


def find_net(values, target, mask, circuit, role):
    """A net whose word equals the target, driven by a gate or register; the one with fewest loads."""
    found = [net for net, word in values.items()
             if word == target and net in circuit.driver and circuit.driver[net][0] != "port"]
    if not found:
        sys.exit(f"spare_map: no net of the routed chip computes {role}")
    return min(found, key=lambda net: (len(circuit.loads.get(net, [])), net))


GATE_WORDS = {
    "nor2": lambda a, b, mask: ~(a | b) & mask,
    "nand2": lambda a, b, mask: ~(a & b) & mask,
    "mux2": lambda a0, a1, select, mask: ((a0 & ~select) | (a1 & select)) & mask,
}


def reuse_nets(gates, roles, values, mask, circuit, keep, fanout_limit):
    """Gates whose function a net of the chip already computes, with a load to spare, read that net.

    Release 1.0's own change computes some of the same type decodes, and reading them saves spares
    and loads on the tag registers."""
    words = {role: values[net] for role, net in roles.items()}
    kept = []
    reused = {}
    for name, kind, operands in gates:
        word = GATE_WORDS[kind](*(words[operand] for operand in operands), mask)
        words[name] = word
        found = [net for net, net_word in values.items()
                 if net_word == word and net in circuit.driver and circuit.driver[net][0] != "port"
                 and len(circuit.loads.get(net, [])) < fanout_limit]
        if name in keep or not found:
            kept.append((name, kind, operands))
            continue
        net = min(found, key=lambda net: (len(circuit.loads.get(net, [])), net))
        roles[name] = net
        reused[name] = net

    # gates that only fed a reused one are left out
    needed = set(keep)
    for name, _, operands in reversed(kept):
        if name in needed:
            needed.update(operands)
    return [gate for gate in kept if gate[0] in needed], reused


def free_spares(design):
    """Spares whose inputs are all still on their tie net and whose output drives nothing."""
    spares = {}
    for name, instance in design.netlist.instances.items():
        if not name.startswith("spare_sg13g2_"):
            continue
        kind = next((kind for kind, (master, _, _) in SPARE_PINS.items() if instance.master == master), None)
        if kind is None:
            continue
        master, inputs, output = SPARE_PINS[kind]
        tie_nets = {instance.pins.get(pin, "") for pin in inputs}
        if len(tie_nets) != 1 or not next(iter(tie_nets)).startswith("spare_low_") or instance.pins.get(output):
            continue
        spares[name] = (kind, design.place(name), next(iter(tie_nets)))
    return spares


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def assign(gates, sources, sinks, spares):
    """Spares for the gates: each near the middle of what it connects to, in rounds."""
    outputs = {name for name, _, _ in gates}
    readers = {}
    for name, _, operands in gates:
        for operand in operands:
            readers.setdefault(operand, []).append(name)
    chosen = {}
    for _ in range(6):
        taken = set()
        result = {}
        order = sorted(gates, key=lambda gate: -sum(operand in sources for operand in gate[2]))
        for name, kind, operands in order:
            points = []
            for operand in operands:
                if operand in outputs and operand in chosen:
                    points.append(chosen[operand][1])
                elif operand in sources:
                    points.append(sources[operand])
            for reader in readers.get(name, []):
                if reader in chosen:
                    points.append(chosen[reader][1])
            if name in sinks:
                points.append(sinks[name])
            target = centroid(points) if points else centroid(list(sources.values()))
            candidates = [(distance(place, target), spare) for spare, (spare_kind, place, _) in spares.items()
                          if spare_kind == kind and spare not in taken]
            if not candidates:
                sys.exit(f"spare_map: no free {kind} spare is left for {name}")
            _, spare = min(candidates)
            taken.add(spare)
            result[name] = (spare, spares[spare][1], target)
        if result == chosen:
            break
        chosen = result
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the chip the change lands on")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--changes-tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    design = Design(args)
    width = args.vectors
    mask = (1 << width) - 1
    stimulus = Stimulus(width, design.held, salt="eco2")
    rng = random.Random(11)
    new, old = tag_words(design, stimulus, width, rng)
    values = simulate(design.circuit, stimulus)
    terms = expected_terms(new, old, mask)

    # nets that the change reads: registers by name, compares of release 1.0 by their function
    roles = {"position_rule": design.q_net(flop("position_rule"))}
    for bit in (30, 31, 32, 33, 34, 35):
        roles[f"new{bit}"] = design.q_net(flop(f"new_tag[{bit}]"))
    for lane in LANES:
        for bit in (30, 31, 32, 33, 34, 35):
            roles[f"{lane}_old{bit}"] = design.q_net(flop(f"{lane}_capture[{bit}]"))
        for role in ("same_slot_channel", "other_beam", "parts_equal"):
            roles[f"{lane}_{role}"] = find_net(values, terms[lane][role], mask, design.circuit, f"{lane} {role}")
        blocked = design.netlist.instances[f"u_search.u_match_{lane}.blocked_b$_DFF_P_"]
        roles[f"{lane}_blocked_old"] = blocked.pins["D"]

    fanout_limit = 8
    sink_gates = {f"{lane}_blocked" for lane in LANES}
    gates, reused = reuse_nets(change_gates(), roles, values, mask, design.circuit, sink_gates, fanout_limit)
    spares = free_spares(design)
    sources = {role: design.driver_place(net) for role, net in roles.items()}
    sinks = {f"{lane}_blocked": design.place(f"u_search.u_match_{lane}.blocked_b$_DFF_P_") for lane in LANES}
    chosen = assign(gates, sources, sinks, spares)

    # the change list and a copy of the netlist with it, simulated against the condition
    nets = {name: f"eco2_{name}" for name, _, _ in gates}
    netlist = design.netlist
    spare_items = []
    for name, kind, operands in gates:
        spare = chosen[name][0]
        master, inputs, output = SPARE_PINS[kind]
        pins = {pin: (nets[operand] if operand in nets else roles[operand]) for pin, operand in zip(inputs, operands)}
        pins[output] = nets[name]
        spare_items.append((spare, pins))
        netlist.instances[spare].pins.update(pins)
    connects = []
    for lane in LANES:
        flop_name = f"u_search.u_match_{lane}.blocked_b$_DFF_P_"
        connects.append((flop_name, "D", nets[f"{lane}_blocked"]))
        netlist.instances[flop_name].pins["D"] = nets[f"{lane}_blocked"]

    patched = Circuit(netlist, design.cells, "patched")
    after = simulate(patched, stimulus)
    position_rule = stimulus.value(f"state {flop('position_rule')}")
    mismatches = {}
    for lane in LANES:
        lane_terms = terms[lane]
        condition = (position_rule & ~lane_terms["one_tx"] & lane_terms["either24"]
                     & ~lane_terms["parts_equal"]) & mask
        wanted = values[roles[f"{lane}_blocked_old"]] | condition
        got = after[nets[f"{lane}_blocked"]]
        mismatches[lane] = bin(wanted ^ got).count("1")
        if not condition:
            sys.exit(f"spare_map: the samples never raise the condition in the {lane} lane")
    if any(mismatches.values()):
        sys.exit(f"spare_map: the mapped gates differ from the condition in {mismatches} of {width} samples")

    # load limits of the tapped nets
    tapped = {}
    for spare, pins in spare_items:
        for pin, net in pins.items():
            if not net.startswith("eco2_"):
                tapped[net] = tapped.get(net, 0) + 1
    loads_after = {net: len(design.loads(net)) + count for net, count in tapped.items()}
    over = {net: count for net, count in loads_after.items() if count > fanout_limit}
    if over:
        sys.exit(f"spare_map: tapped nets over the fanout limit: {over}")

    lines = ["set eco2_nets {" + " ".join(sorted(nets.values())) + "}", "set eco2_spares {"]
    for spare, pins in spare_items:
        lines.append("    {" + spare + " {" + " ".join(f"{pin} {{{net}}}" for pin, net in pins.items()) + "}}")
    lines.append("}")
    lines.append("set eco2_connect {")
    for name, pin, net in connects:
        lines.append("    {{" + name + "} " + pin + " " + net + "}")
    lines.append("}")
    Path(args.changes_tcl).write_text("\n".join(lines) + "\n")

    report = [f"{'gate':28} {'kind':6} {'spare':26} {'x':>9} {'y':>9} {'off':>7}"]
    for name, kind, operands in gates:
        spare, place, target = chosen[name]
        report.append(f"{name:28} {kind:6} {spare:26} {place[0]:9.2f} {place[1]:9.2f} {distance(place, target):7.1f}")
    report.append("")
    report.append("gates read from nets of the chip (gate, net):")
    for name, net in reused.items():
        report.append(f"  {name:28} {net}")
    report.append("")
    report.append("tapped nets (role, net, loads before and after):")
    for role, net in roles.items():
        report.append(f"  {role:28} {net:40} {len(design.loads(net)):3} {loads_after.get(net, len(design.loads(net))):3}")
    report.append("")
    report.append(f"spares free before: {len(spares)}; used: {len(gates)}; "
                  f"simulated samples: {width}, mismatches {mismatches}")
    Path(args.report).write_text("\n".join(report) + "\n")
    kinds = {}
    for _, kind, _ in gates:
        kinds[kind] = kinds.get(kind, 0) + 1
    figures = {"spares_free": len(spares), "spares_used": len(gates), "spares_by_kind": kinds,
               "gates_reused": len(reused), "nets_created": len(nets), "nets_tapped": len(tapped), "samples": width,
               "wire_estimate_um": round(sum(distance(chosen[name][1], chosen[name][2]) for name, _, _ in gates), 1)}
    Path(args.figures).write_text(json.dumps(figures, indent=2) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
