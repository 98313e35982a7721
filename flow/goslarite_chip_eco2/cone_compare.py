#!/usr/bin/env python3
"""Compares the gates in front of chosen registers in two flat netlists, by structure alone: names, buffers and\ndrive strengths left out."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "goslarite_chip_eco"))
from netlist import Circuit, Stimulus, read_liberty, read_verilog, simulate  # noqa: E402


DRIVE = re.compile(r"_\d+$")


class Cones:
    def __init__(self, path, cells, side, stimulus):
        self.circuit = Circuit(read_verilog(path), cells, side)
        self.signatures = {}
        self.gates = {}
        self.values = simulate(self.circuit, stimulus)

    def gate_nets(self, gates):
        """Output nets of the gates that are no buffer."""
        nets = set()
        for name in gates:
            instance = self.circuit.netlist.instances[name]
            cell = self.circuit.cells[instance.master]
            for pin in cell.outputs():
                net = instance.pins.get(pin.name)
                if net is not None and self.signatures.get(net) not in (None,) and net in self.gates:
                    nets.add(net)
        return nets

    def registers(self, pattern):
        """Register output nets whose names match, with the register's data nets."""
        found = {}
        for name, instance in self.circuit.netlist.instances.items():
            if not instance.pins or self.circuit.kind(name) != "seq":
                continue
            cell = self.circuit.cells[instance.master]
            outputs = [pin.name for pin in cell.outputs()]
            for pin in outputs:
                net = instance.pins.get(pin)
                if net and pattern.fullmatch(net):
                    data = [instance.pins[input_pin] for input_pin in sorted(cell.inputs())
                            if input_pin in instance.pins]
                    found[net] = (instance.master, data)
        return found

    def signature(self, net):
        """Hash of the gates that drive a net, back to registers, ports and macro pins; names left out."""
        done = self.signatures.get(net)
        if done is not None:
            return done
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.signatures:
                continue
            key = self.circuit.cut_key(current)
            if key is not None:
                self.signatures[current] = key
                self.gates[current] = frozenset()
                continue
            name, pin = self.circuit.driver[current]
            instance = self.circuit.netlist.instances[name]
            cell = self.circuit.cells[instance.master]
            # buffers are wires here, and a drive strength is no change of logic
            if cell.pins[pin].function.strip("() ") in cell.inputs() and len(cell.inputs()) == 1:
                source = instance.pins[cell.inputs()[0]]
                if source not in self.signatures:
                    stack.append((current, True))
                    stack.append((source, False))
                    continue
                self.signatures[current] = self.signatures[source]
                self.gates[current] = self.gates[source]
                continue
            inputs = [(input_pin, instance.pins[input_pin]) for input_pin in sorted(cell.inputs())
                      if input_pin in instance.pins]
            pending = [input_net for _, input_net in inputs if input_net not in self.signatures]
            if pending and not expanded:
                stack.append((current, True))
                stack.extend((input_net, False) for input_net in pending)
                continue
            text = DRIVE.sub("", instance.master) + "/" + pin + "(" + ",".join(
                f"{input_pin}={self.signatures[input_net]}" for input_pin, input_net in inputs) + ")"
            self.signatures[current] = hashlib.sha256(text.encode()).hexdigest()[:20]
            gates = {name}
            for _, input_net in inputs:
                gates |= self.gates[input_net]
            self.gates[current] = frozenset(gates)
        return self.signatures[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--reference", required=True, help="netlist whose cones are the standard")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="regular expression for the registers' output nets")
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=4096, help="random values of each register and port")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    pattern = re.compile(args.registers)
    stimulus = Stimulus(args.width, {})
    reference = Cones(args.reference, cells, "reference", stimulus)
    netlist = Cones(args.netlist, cells, "netlist", stimulus)
    reference_registers = reference.registers(pattern)
    netlist_registers = netlist.registers(pattern)
    if not reference_registers:
        sys.exit(f"cones: no register of {args.reference} matches {args.registers}")
    missing = sorted(set(reference_registers) ^ set(netlist_registers))
    if missing:
        sys.exit(f"cones: registers in one netlist only: {', '.join(missing[:8])}")

    lines = [f"reference {args.reference}", f"netlist   {args.netlist}", "",
             "points: gates of the reference cone whose value, or its complement, a gate of the new cone has on",
             f"{args.width} random values of the registers and ports", "",
             f"{'register':44} {'gates':>7} {'gates':>7} {'points':>8}  cone",
             f"{'':44} {'ref':>7} {'new':>7} {'matched':>8}"]
    mask = stimulus.mask()
    differing = 0
    for net in sorted(reference_registers):
        reference_master, reference_data = reference_registers[net]
        netlist_master, netlist_data = netlist_registers[net]
        reference_keys = [reference.signature(data) for data in reference_data]
        netlist_keys = [netlist.signature(data) for data in netlist_data]
        reference_gates = frozenset().union(*(reference.gates[data] for data in reference_data))
        netlist_gates = frozenset().union(*(netlist.gates[data] for data in netlist_data))
        words = set()
        for other in netlist.gate_nets(netlist_gates):
            words.add(netlist.values[other])
            words.add(mask ^ netlist.values[other])
        points = reference.gate_nets(reference_gates)
        matched = sum(reference.values[point] in words for point in points)
        same = reference_master == netlist_master and reference_keys == netlist_keys
        differing += not same
        lines.append(f"{net:44} {len(reference_gates):7} {len(netlist_gates):7} "
                     f"{100.0 * matched / max(len(points), 1):7.1f}%  {'same' if same else 'differs'}")
    lines += ["", f"{len(reference_registers) - differing} of {len(reference_registers)} cones have the same gates"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
