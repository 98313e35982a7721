#!/usr/bin/env python3
"""Keeps release 2.0's sign-off configuration in step with the frozen top's: its own part (the lines before the
first [[corner]]) stays as written, and the rest is the top's, with the IR-drop feed points ([power] sources)
replaced by those that power_sources.py finds in release 2.0's layout, since its pad ring moved."""

import argparse
import re
import sys
from pathlib import Path

MARK = "[[corner]]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the frozen top's configuration")
    parser.add_argument("--rev2", required=True, help="release 2.0's configuration, rewritten in place")
    parser.add_argument("--sources", required=True, help="the [power] sources lines of release 2.0's layout")
    parser.add_argument("--drop-crossing", action="append", default=[],
                        help="leave out the frozen top's [[crossing]] whose from list is this, which release 2.0's own "
                             "part replaces")
    parser.add_argument("--check", action="store_true", help="only tell whether the file is in step")
    args = parser.parse_args()

    top = Path(args.top).read_text()
    rev2 = Path(args.rev2).read_text()
    if MARK not in top or MARK not in rev2:
        sys.exit(f"signoff_config: no {MARK} in {args.top} or {args.rev2}")
    sources = [line for line in Path(args.sources).read_text().splitlines() if line.startswith("sources.")]
    if len(sources) != 2:
        sys.exit(f"signoff_config: {args.sources} holds {len(sources)} sources lines, expected 2")
    shared = top[top.index(MARK):]
    old = re.findall(r"^sources\.\w+ = .*$", shared, re.M)
    if len(old) != 2:
        sys.exit(f"signoff_config: {args.top} holds {len(old)} sources lines, expected 2")
    for line in old:
        net = line.split("=", 1)[0].strip()
        new = [s for s in sources if s.split("=", 1)[0].strip() == net]
        if len(new) != 1:
            sys.exit(f"signoff_config: no {net} in {args.sources}")
        shared = shared.replace(line, new[0])
    for dropped in args.drop_crossing:
        blocks = re.findall(r"\[\[crossing\]\]\n(?:(?!\n\n).)*?\nfrom = " + re.escape(dropped) + r"\n(?:(?!\n\n).)*\n\n?",
                            shared, re.S)
        if len(blocks) != 1:
            sys.exit(f"signoff_config: {len(blocks)} crossings of {args.top} come from {dropped}, expected 1")
        shared = shared.replace(blocks[0], "")
    wanted = rev2[:rev2.index(MARK)] + shared
    if args.check:
        if wanted != rev2:
            sys.exit(f"signoff_config: {args.rev2} is out of step with {args.top} or the layout's feed points; "
                     "run make rev2-config and commit it")
        print(f"signoff_config: {args.rev2} is in step")
        return
    Path(args.rev2).write_text(wanted)


if __name__ == "__main__":
    main()
