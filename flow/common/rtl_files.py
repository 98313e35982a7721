#!/usr/bin/env python3
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
WORD = re.compile(r"\b[A-Za-z_]\w*\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def main():
    top, folder = sys.argv[1], Path(sys.argv[2])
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
    def visit(name, trail):
        if name in trail:
            sys.exit(f"module {name} instantiates itself")
        path = defined[name]
        for other in sorted(words[name] & defined.keys()):
            if other != name and defined[other] != path:
                visit(other, trail | {name})
        if path not in order:
            order.append(path)

    visit(top, set())
    print(" ".join(str(path) for path in order))


if __name__ == "__main__":
    main()
