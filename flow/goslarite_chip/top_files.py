#!/usr/bin/env python3
"""Print the RTL files of a top module, leaves first, leaving out the hardened partitions below it."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
from rtl_files import COMMENT, DECLARATION, WORD  # noqa: E402


def main():
    top, folder, hardened = sys.argv[1], Path(sys.argv[2]), set(sys.argv[3:])
    defined = {}
    words = {}
    for path in sorted(folder.glob("*.sv")):
        text = COMMENT.sub("", path.read_text())
        for name in DECLARATION.findall(text):
            defined[name] = path
            words[name] = set(WORD.findall(text))
    if top not in defined:
        sys.exit(f"no module {top} in {folder}")

    order = []

    def visit(name):
        for other in sorted(words[name] & defined.keys()):
            if other != name and other not in hardened and defined[other] != defined[name]:
                visit(other)
        if defined[name] not in order:
            order.append(defined[name])

    visit(top)
    print(" ".join(str(path) for path in order))


if __name__ == "__main__":
    main()
