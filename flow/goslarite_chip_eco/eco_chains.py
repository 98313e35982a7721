"""The ECO chip's scan chains: the frozen top's chain file with each register that the netlist patch
stitched in, placed just ahead of the register that it joined, in the order of the change list."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the frozen top's chain file")
    parser.add_argument("--changes", required=True, help="the netlist patch's change list (JSON)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    with open(args.chains) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[1] not in ("rise", "fall"):
                sys.exit(f"eco chains: line {number} of {args.chains} is not CHAIN EDGE FLOP: {line.rstrip()}")
            rows.append(fields)
    with open(args.changes) as stream:
        insertions = json.load(stream).get("scan_chain_insertions")
    if insertions is None:
        sys.exit(f"eco chains: {args.changes} has no scan_chain_insertions")

    for insertion in insertions:
        register, sibling = insertion["register"], insertion["ahead_of"]
        places = [index for index, row in enumerate(rows) if row[2] == sibling]
        if len(places) != 1:
            sys.exit(f"eco chains: {sibling} stands {len(places)} times in {args.chains}")
        if any(row[2] == register for row in rows):
            sys.exit(f"eco chains: {register} is already in a chain")
        place = places[0]
        edge = "fall" if "$_DFF_N" in register or "$_SDFF_N" in register else "rise"
        rows.insert(place, [rows[place][0], edge, register])

    with open(args.out, "w") as stream:
        for row in rows:
            stream.write(" ".join(row) + "\n")
    print(f"eco chains: {len(insertions)} registers stitched in, {len(rows)} flops in all")


if __name__ == "__main__":
    main()
