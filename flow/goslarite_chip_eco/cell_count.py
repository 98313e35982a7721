#!/usr/bin/env python3
"""Counts the standard cells of a routed DEF (LEF class CORE, spacers such as fill and decap aside) and the share
of them that an ECO may add, remove or resize."""

import argparse
import re
from pathlib import Path


def core_masters(paths):
    masters = set()
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:2] == ["CLASS", "CORE"] and "SPACER" not in words:
                masters.add(macro)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--share", type=float, default=0.03)
    args = parser.parse_args()

    masters = core_masters(args.lef)
    count = 0
    inside = False
    for line in Path(args.def_file).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match and match.group(1) in masters:
                count += 1
    print(f"standard cells (class CORE, no spacers) in {args.def_file}: {count}")
    print(f"{args.share * 100:g} % of them, rounded down: {int(count * args.share)}")


if __name__ == "__main__":
    main()
