#!/usr/bin/env python3
"""Keeps the ECO's sign-off configuration in step with the top's: its own part (the lines before the first
[[corner]]) stays as written, and the rest is the top's, with the partition's views taken from $partition."""

import argparse
import sys
from pathlib import Path

MARK = "[[corner]]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's configuration")
    parser.add_argument("--eco", required=True, help="the ECO's configuration, rewritten in place")
    parser.add_argument("--partition-build", default="build/frame_engine/")
    parser.add_argument("--check", action="store_true", help="only tell whether the ECO's file is in step")
    args = parser.parse_args()

    top = Path(args.top).read_text()
    eco = Path(args.eco).read_text()
    if MARK not in top or MARK not in eco:
        sys.exit(f"signoff_config: no {MARK} in {args.top} or {args.eco}")
    shared = top[top.index(MARK):].replace(args.partition_build, "$partition/")
    wanted = eco[:eco.index(MARK)] + shared
    if args.check:
        if wanted != eco:
            sys.exit(f"signoff_config: {args.eco} is out of step with {args.top}; run make eco-config and commit it")
        return
    Path(args.eco).write_text(wanted)


if __name__ == "__main__":
    main()
