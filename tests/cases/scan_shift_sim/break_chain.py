#!/usr/bin/env python3

import argparse
import re
from pathlib import Path

# a copy of a stitched netlist with one scan link cut: the middle flop of a chain takes its scan input
# from a constant, so the pattern can never reach the chain's end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = [line.split()[2].replace("\\", "") for line in Path(args.chains).read_text().splitlines()
               if line.split() and int(line.split()[0]) == args.chain]
    victim = members[len(members) // 2]
    text = Path(args.netlist).read_text()
    name = re.escape(victim) if re.fullmatch(r"\w+", victim) else r"\\" + re.escape(victim) + " "
    instance = re.search(r"^\s*\S+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        raise SystemExit(f"no instance {victim}")
    body, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance.group(1))
    if count != 1:
        raise SystemExit(f"{victim} has {count} scan inputs")
    Path(args.out).write_text(text[:instance.start(1)] + body + text[instance.end(1):])
    print(f"cut the scan input of {victim}, flop {len(members) // 2} of {len(members)} in chain {args.chain}")


if __name__ == "__main__":
    main()
