#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from pathlib import Path

# the watch runs from the reset's assertion, once it has had this long to reach every flop, to this long
# after the release
SETTLE_NS = 5.0
AFTER_NS = 2000.0


class Failure(Exception):
    pass


def ports_of(text, top):
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise Failure(f"no module {top}")
    body = re.sub(r"//[^\n]*", "", module.group(1))
    ports = []
    header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, re.S)
    direction, width = None, ""
    for item in (header.group(1).split(",") if header else []):
        words = re.match(r"\s*(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg)\s+)?(\[[^\]]+\])?\s*(\w+)\s*$", item)
        if not words:
            continue
        if words.group(1):
            direction, width = words.group(1), words.group(2) or ""
        if direction:
            ports.append((direction, width, words.group(3)))
    if not ports:
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(?:wire\s+|logic\s+)?(\[[^\]]+\])?\s*([^;]+);", body, re.M):
            ports += [(direction, width or "", name.strip()) for name in names.split(",") if name.strip()]
    if not ports:
        raise Failure(f"module {top} has no ports")
    return ports


def testbench(args, ports):
    names = {name for _, _, name in ports}
    clocks = dict(item.split("=") for item in args.clock)
    held = dict(item.split("=") for item in args.hold)
    for name in list(clocks) + list(held) + [args.reset]:
        if name not in names:
            raise Failure(f"{args.top} has no port {name}")
    watched = []
    for name in args.watch:
        port = name.split("[")[0]
        if "." not in name and port not in names:
            raise Failure(f"{args.top} has no port {port}")
        watched.append(name if "." not in name else f"dut.{name}")

    start = args.reset_at_ns
    release = start + args.reset_ns
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]
    connections = []
    for direction, width, name in ports:
        if direction == "input":
            value = "1'b0" if name in clocks else held.get(name, "0")
            if name == args.reset:
                value = "1'b1"
            lines.append(f"  logic {width} {name} = {value};")
        else:
            lines.append(f"  wire {width} {name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {args.top} dut ({', '.join(connections)});")
    lines.append("")
    for name, period in clocks.items():
        lines.append(f"  always #{float(period) / 2} {name} = ~{name};")
    lines += ["", "  integer faults = 0;", "  logic watching = 1'b0;", "  logic look = 1'b0;", "  string phase = \"during reset\";", ""]

    # every watched output at the window's start, at each change in it, at the release and at the end
    for name in watched:
        lines += [f"  always @(watching or look or {name})",
                  f"    if (watching && $isunknown({name})) begin",
                  "      faults = faults + 1;",
                  f"      if (faults <= 20) $display(\"unknown %s = %b at %0.3f ns, %s\", \"{name}\", {name}, $realtime, phase);",
                  "    end"]
    lines += ["", "  initial begin",
              f"    #{start};", f"    {args.reset} = 1'b0;",
              f"    #{SETTLE_NS};", "    watching = 1'b1;",
              f"    #{args.reset_ns - SETTLE_NS};", f"    {args.reset} = 1'b1;", "    phase = \"after reset\";", "    look = ~look;",
              f"    $display(\"reset released at %0.3f ns\", $realtime);",
              f"    #{AFTER_NS};", "    phase = \"at the end\";", "    look = ~look;", "    #0.001;",
              "    $display(\"watched %0d outputs, %0d unknown values\", " + str(len(watched)) + ", faults);",
              "    $display(\"xcheck done\");", "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n", release


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = [Path(os.path.expandvars(path)) for path in args.model] + [Path(path) for path in args.source]
    for path in sources:
        if not path.is_file():
            raise Failure(f"no file {path}")
    text = "\n".join(Path(path).read_text() for path in args.source)
    ports = ports_of(text, args.top)
    bench, release = testbench(args, ports)
    (out / "reset_xcheck_tb.sv").write_text(bench)
    options = [f"+define+{name}" for name in args.define] + (["-nospecify"] if args.nospecify else [])
    (out / "files.f").write_text("".join(f"{line}\n" for line in options + [str(path) for path in sources]
                                         + [str(out / "reset_xcheck_tb.sv")]))
    (out / "expected.json").write_text(json.dumps({"top": args.top, "watch": args.watch, "release_ns": release}) + "\n")
    print(f"{args.top}: {args.reset} low for {args.reset_ns:g} ns from {args.reset_at_ns:g} ns, "
          f"{len(args.watch)} outputs watched to {AFTER_NS:g} ns after its release")
    return True


def judge(args):
    expected = json.loads((Path(args.out) / "expected.json").read_text())
    text = Path(args.log).read_text()
    summary = re.search(r"watched (\d+) outputs, (\d+) unknown values", text)
    if "xcheck done" not in text or not summary:
        raise Failure(f"{args.log}: the run did not finish")
    unknown = re.findall(r"^unknown (\S+) = (\S+) at (\S+) ns, (.*)$", text, re.M)
    for name, value, time, phase in unknown[:10]:
        print(f"  {name} = {value} at {time} ns, {phase}")
    count = int(summary.group(2))
    names = sorted({name for name, *_ in unknown})
    figure = f"{count} unknown values" + (f" on {', '.join(names)}" if names else "")
    print(f"{'PASS' if count == 0 else 'FAIL'} reset xcheck: {len(expected['watch'])} control outputs of {expected['top']}, "
          f"{figure}, from {SETTLE_NS:g} ns into the reset to {AFTER_NS:g} ns after it")
    return count == 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("prepare", help="write the testbench and its file list")
    one.add_argument("--top", required=True)
    one.add_argument("--source", action="append", required=True, help="RTL or netlist files")
    one.add_argument("--model", action="append", default=[], help="cell and macro models")
    one.add_argument("--define", action="append", default=[])
    one.add_argument("--nospecify", action="store_true")
    one.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS")
    one.add_argument("--reset", required=True)
    one.add_argument("--reset-ns", type=float, required=True, help="the reset's minimum length")
    one.add_argument("--reset-at-ns", type=float, default=43.0)
    one.add_argument("--hold", action="append", default=[], help="PORT=VALUE, every other input is held at 0")
    one.add_argument("--watch", action="append", required=True, help="outputs, or INSTANCE.PORT inside")
    one.add_argument("--out", required=True)
    two = commands.add_parser("judge", help="read the run's log")
    two.add_argument("--out", required=True)
    two.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        ok = prepare(args) if args.command == "prepare" else judge(args)
    except (Failure, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL reset xcheck: can't be judged: {error}")
        ok = False
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
