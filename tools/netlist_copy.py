#!/usr/bin/env python3
# copy a netlist with some output ports of its top turned into plain wires, for a check that leaves them out

import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"{source}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"{source}: {top} lacks one of {ports}")
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(rf"\boutput\s+((?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire \g<1>{port};", body, count=1)
        if count != 1:
            sys.exit(f"{source}: no declaration of output {port}")
    result = text[:header.start()] + f"module {top} (" + ",\n    ".join(kept) + ");" + body
    open(target, "w").write(result)


if __name__ == "__main__":
    main()
