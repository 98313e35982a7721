#!/usr/bin/env python3
"""Copies rtl/ and tb/, and any other folder that a patch touches, and applies the patches in order."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def touched_folders(patch):
    folders = set()
    for line in patch.read_text().splitlines():
        match = re.match(r"(?:\+\+\+|---) (?:[ab]/)?(\S+)", line)
        if match and match.group(1) != "/dev/null":
            folders.add(Path(match.group(1)).parts[0])
    return folders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--folder", action="append", default=["rtl", "tb"])
    parser.add_argument("--design", help="the design description of the patched copy, checked against it")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()
    if not args.patches:
        sys.exit("eco: no patch given; the change lands as eco/*.patch, or name one in ECO_PATCHES")

    out = Path(args.out)
    folders = list(dict.fromkeys(args.folder))
    for patch in args.patches:
        for folder in sorted(touched_folders(Path(patch))):
            if folder not in folders:
                folders.append(folder)
    for folder in folders:
        target = out / folder
        if target.exists():
            shutil.rmtree(target)
        if not Path(folder).is_dir():
            sys.exit(f"eco: a patch touches {folder}, which the repository does not have")
        shutil.copytree(folder, target, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

    applied = []
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco: {patch} does not apply")
        rejects = sorted(str(path) for path in out.rglob("*.rej"))
        if rejects:
            sys.exit(f"eco: {patch} left rejects: {', '.join(rejects)}")
        applied.append(patch)
    # the ECO's design description names the patched copies: every file that it names must be there, and a
    # file that a patch adds must be named
    if args.design:
        design = json.loads(Path(args.design).read_text())
        named = set(design["files"]) | set(design["bench"]["files"])
        missing = sorted(name for name in named if not Path(name).is_file())
        if missing:
            sys.exit(f"eco: {args.design} names files that the patched copy lacks: {', '.join(missing)}")
        for folder in ("rtl", "tb"):
            for path in sorted((out / folder).glob("*.sv")):
                if not (Path(folder) / path.name).is_file() and str(path) not in named:
                    sys.exit(f"eco: the patch adds {folder}/{path.name}; name {path} in {args.design}")
    (out / "applied.json").write_text(json.dumps({"patches": applied, "folders": folders}, indent=1) + "\n")


if __name__ == "__main__":
    main()
