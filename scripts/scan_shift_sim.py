#!/usr/bin/env python3

import argparse
import json
import random
import re
import sys
from pathlib import Path

PERIOD_NS = 50.0
PATTERN_BITS = 64
# inputs held during shift; every other input is held at 0
HELD = {"test_mode": 1, "scan_en": 1, "core_rst_n": 1, "rst_n": 1, "spi_cs_n": 1}
CLOCK = "core_clk"
# sequential outputs change this long after their edge, as in silicon, so that a flop or latch never
# passes a new value to another element that acts on the same edge
OUTPUT_DELAY_NS = 0.1


class Failure(Exception):
    pass


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit() or words[1] not in ("rise", "fall"):
            raise Failure(f"{path}:{number}: not a chain line: {line!r}")
        chains.setdefault(int(words[0]), []).append((words[1], words[2].replace("\\", "")))
    if not chains:
        raise Failure(f"{path}: no chains")
    return chains


def read_ports(text, top):
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Failure(f"no module {top} in the netlist")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    if not ports:
        raise Failure(f"module {top} has no ports")
    return ports, module.group(1)


def models(cells_text, extra):
    # the Liberty models hold the state in IQ and IQN; their outputs get the sequential delay
    text, count = re.subn(r"assign (Q|Q_N) = (IQN?);", rf"assign #{OUTPUT_DELAY_NS} \1 = \2;", cells_text)
    if not count:
        raise Failure("the cell models hold no sequential output")
    return text + "\n" + "".join(Path(path).read_text() for path in extra)


def testbench(top, ports, chains, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, width, name in ports:
        if direction == "input":
            value = HELD.get(name, 0)
            lines.append(f"  reg {width} {name} = {value};")
        else:
            lines.append(f"  wire {width} {name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  always #{PERIOD_NS / 2} {CLOCK} = ~{CLOCK};")
    for chain, bits in patterns.items():
        lines.append(f"  localparam [{len(bits) - 1}:0] PATTERN_{chain} = {len(bits)}'b{''.join(str(bit) for bit in reversed(bits))};")
    lines += ["  integer cycle;", "  initial begin", f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      @(posedge {CLOCK});",
              "      $display(\"sample %0d %b\", cycle, scan_out);",
              f"      #{PERIOD_NS / 10};"]
    for chain, bits in patterns.items():
        lines.append(f"      scan_in[{chain}] = cycle < {len(bits)} ? PATTERN_{chain}[cycle] : 1'b0;")
    lines += ["    end", "    $display(\"shift done\");", "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    chains = read_chains(args.chains)
    texts = [Path(path).read_text() for path in args.netlist]
    ports, body = read_ports(texts[0], args.top)
    names = {name for _, _, name in ports}
    if not {CLOCK, "scan_in", "scan_out"} <= names:
        raise Failure(f"module {args.top} lacks {CLOCK}, scan_in or scan_out")
    instances = {match.replace("\\", "") for text in texts for match in re.findall(r"^\s*\S+\s+(\\\S+|\w+)\s*\(", text, re.M)}
    # a block's flops are named INSTANCE/NAME, and found in the block's own netlist
    missing = [name for members in chains.values() for _, name in members if name.rpartition("/")[2] not in instances]
    if missing:
        raise Failure(f"{len(missing)} chain members are not in the netlist, such as {missing[0]}")

    generator = random.Random(args.seed)
    patterns = {chain: [generator.randint(0, 1) for _ in range(PATTERN_BITS)] for chain in sorted(chains)}
    cycles = max(len(members) for members in chains.values()) + PATTERN_BITS + 2
    (out / "models.v").write_text(models(Path(args.cells).read_text(), args.model))
    (out / "scan_shift_tb.sv").write_text(testbench(args.top, ports, chains, patterns, cycles))
    files = [out / "models.v", Path(args.macros)] + [Path(path) for path in reversed(args.netlist)] + [out / "scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    expected = {"netlist": args.netlist[0], "lengths": {str(chain): len(members) for chain, members in chains.items()},
                "falling": {str(chain): sum(edge == "fall" for edge, _ in members) for chain, members in chains.items()},
                "patterns": {str(chain): bits for chain, bits in patterns.items()}, "cycles": cycles}
    (out / "expected.json").write_text(json.dumps(expected, indent=1) + "\n")
    print(f"{len(chains)} chains of {', '.join(str(len(m)) for _, m in sorted(chains.items()))} flops, "
          f"{cycles} shift cycles at {PERIOD_NS:g} ns")
    return True


def judge(args):
    expected = json.loads((Path(args.out) / "expected.json").read_text())
    samples = {}
    done = False
    for line in Path(args.log).read_text().splitlines():
        words = line.split()
        if words[:1] == ["sample"] and len(words) == 3:
            samples[int(words[1])] = words[2]
        elif line.strip() == "shift done":
            done = True
    if not done or len(samples) != expected["cycles"]:
        raise Failure(f"{args.log}: the run did not finish ({len(samples)} of {expected['cycles']} samples)")

    failed = 0
    for chain, length in sorted(expected["lengths"].items()):
        bits = expected["patterns"][chain]
        width = len(next(iter(samples.values())))
        column = width - 1 - int(chain)
        seen = [samples[cycle][column] for cycle in range(expected["cycles"])]

        def arrives(delay):
            return all(seen[index + delay + 1] == str(bit) for index, bit in enumerate(bits))

        found = [delay for delay in range(expected["cycles"] - len(bits) - 1) if arrives(delay)]
        ok = arrives(length)
        failed += not ok
        where = f"arrives after {found[0]} cycles" if found else "never arrives intact"
        if "x" in "".join(seen[length + 1:]).lower() or "z" in "".join(seen[length + 1:]).lower():
            where += ", with unknown bits"
        print(f"{'pass' if ok else 'FAIL'} chain {chain}: {length} flops ({expected['falling'][chain]} falling-edge), "
              f"the pattern {where}")
    total = sum(expected["lengths"].values())
    print(f"{'PASS' if not failed else 'FAIL'} scan shift: {len(expected['lengths']) - failed} of "
          f"{len(expected['lengths'])} chains shift {len(bits)} bits intact through {total} flops ({Path(expected['netlist']).name})")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("prepare", help="write the testbench, the models and the expected streams")
    one.add_argument("--netlist", action="append", required=True, help="the level's netlist, then those of blocks below it")
    one.add_argument("--chains", required=True)
    one.add_argument("--top", required=True)
    one.add_argument("--cells", required=True, help="cell models written from Liberty")
    one.add_argument("--macros", required=True, help="macro port models")
    one.add_argument("--model", action="append", default=[], help="models of cells that the Liberty leaves out")
    one.add_argument("--seed", type=int, default=1)
    one.add_argument("--out", required=True)
    two = commands.add_parser("judge", help="compare the run's scan outputs with the patterns")
    two.add_argument("--out", required=True)
    two.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        ok = prepare(args) if args.command == "prepare" else judge(args)
    except (Failure, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL scan shift: can't be judged: {error}")
        ok = False
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
