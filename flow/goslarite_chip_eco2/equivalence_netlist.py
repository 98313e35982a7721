#!/usr/bin/env python3
"""A copy of the routed chip's netlist for its equivalence with the RTL in functional mode: the scan
outputs become plain wires, since the RTL has none, and the partition's scan inputs take the scan input
pads again, as in the RTL, where the stitched chain feeds them from a top segment's last flop. With
scan_en held low neither changes the function."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", default="u_frame_engine")
    parser.add_argument("--scan-pads", default="u_pad_scan_in_{}.u_cell", help="pad instance of scan_in[k]")
    parser.add_argument("--chains", type=int, default=4)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"equivalence_netlist: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("equivalence_netlist: the top has no scan_out port")
    body, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)scan_out\s*;", r"wire \g<1>scan_out;", text[header.end():], count=1)
    if count != 1:
        sys.exit("equivalence_netlist: no declaration of output scan_out")

    # the pads' core-side nets, scan_in[k] at index k
    pad_nets = []
    for chain in range(args.chains):
        name = re.escape(args.scan_pads.format(chain))
        match = re.search(rf"\\{name}\s+\(\s*\.p2c\(([^)]+)\)", body)
        if not match:
            sys.exit(f"equivalence_netlist: no pad {args.scan_pads.format(chain)} with a p2c pin")
        pad_nets.append(match.group(1).strip())

    # the partition's scan_in bus, written MSB first
    start = re.search(rf"\b\w+\s+{re.escape(args.partition)}\s*\(", body)
    if not start:
        sys.exit(f"equivalence_netlist: no instance {args.partition}")
    end = body.index(");", start.end())
    instance = body[start.start():end]
    pin = re.search(r"\.scan_in\(\{([^}]*)\}\)", instance)
    if not pin or len(pin.group(1).split(",")) != args.chains:
        sys.exit(f"equivalence_netlist: {args.partition} has no {args.chains}-bit scan_in connection")
    rewired = instance[:pin.start()] + ".scan_in({" + ",\n    ".join(reversed(pad_nets)) + "})" + instance[pin.end():]
    body = body[:start.start()] + rewired + body[end:]

    kept = [name for name in ports if name != "scan_out"]
    result = text[:header.start()] + f"module {args.top} (" + ",\n    ".join(kept) + ");" + body
    Path(args.out).write_text(result)


if __name__ == "__main__":
    main()
