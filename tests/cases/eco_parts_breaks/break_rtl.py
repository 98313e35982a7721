#!/usr/bin/env python3

import argparse
import shutil
from pathlib import Path

# copies of the release 1.1 RTL (the patches of eco/ and eco/release-1.1 applied) with one part of the type 24
# parts rule broken, each of which the release 1.1 testbench's position run must fail; name: what is broken and
# the edits, each a file, the text, its replacement, how often the text stands in the file, and the file that the
# edited one is made from when it is a new file
BLOCKED = """        blocked_b <= position_rule
                   & ((pos & ~(same_slot & same_channel & other_beam))
                      | (~same_slot & repeat_differs)
                      | (~(same_slot & same_channel & other_beam) & parts_differ));"""
BLOCKED_ALWAYS = """        blocked_b <= position_rule
                   & ((pos & ~(same_slot & same_channel & other_beam))
                      | (~same_slot & repeat_differs))
                   | (~(same_slot & same_channel & other_beam) & parts_differ);"""
PARTS_TERM = "| (~(same_slot & same_channel & other_beam) & parts_differ));"
EITHER = "assign parts_differ = (new_static | old_static)"
PART_BITS = "(new_tag[5] ^ old_tag[5]);"


def edit(name, old, new, count=1, source=None):
    return name, old, new, count, source


BREAKS = {
    "parts_off": ("the condition always off", [edit("match.sv", PART_BITS, "1'b0;")]),
    "parts_on": ("the condition on whatever POSITION_RULE holds", [edit("match.sv", BLOCKED, BLOCKED_ALWAYS)]),
    "both_24": ("both types must read 24",
                [edit("match.sv", EITHER, "assign parts_differ = (new_static & old_static)")]),
    "new_24_only": ("only the new tag's type read", [edit("match.sv", EITHER, "assign parts_differ = new_static")]),
    "old_24_only": ("only the old tag's type read", [edit("match.sv", EITHER, "assign parts_differ = old_static")]),
    "bit_4": ("tag bit 4 compared in place of bit 5", [edit("match.sv", PART_BITS, "(new_tag[4] ^ old_tag[4]);")]),
    "both_bits": ("both part number bits compared",
                  [edit("match.sv", PART_BITS, "(new_tag[5:4] != old_tag[5:4]);")]),
    "one_transmission": ("the condition applied to copies of one transmission too",
                         [edit("match.sv", PARTS_TERM, "| parts_differ);")]),
    "even_lane": ("the even lane takes is24(O) from the odd capture",
                  [edit("search.sv", ".old_static        (even_static)", ".old_static        (odd_static)")]),
    "odd_lane": ("the odd lane takes is24(O) from the even capture",
                 [edit("search.sv", ".old_static        (odd_static)", ".old_static        (even_static)")]),
}

# one decode of the type field (tag bits 35 to 30, the type's lsb first) compared with another type, or blind
# to the type's lsb
DECODES = {"new": "new_tag", "even": "even_capture", "odd": "odd_capture"}
for side, signal in DECODES.items():
    decode = f"assign {side}_static = {signal}[35:30] == 6'b000110;"
    for kind in (25, 26, 28, 16, 8, 56):
        pattern = format(kind, "06b")[::-1]
        BREAKS[f"{side}_reads_{kind}"] = (f"the {side} decode reads type {kind} in place of 24",
                                          [edit("search.sv", decode, decode.replace("000110", pattern))])
    BREAKS[f"{side}_24_and_25"] = (f"the {side} decode reads types 24 and 25",
                                   [edit("search.sv", decode, f"assign {side}_static = {signal}[34:30] == 5'b00110;")])

# one lane's match with a wrong part compare, as a module of its own
for lane in ("even", "odd"):
    for name, compare, text in (("both_bits", "(new_tag[5:4] != old_tag[5:4]);", "both part number bits"),
                                ("bit_4", "(new_tag[4] ^ old_tag[4]);", "tag bit 4 in place of bit 5")):
        BREAKS[f"{lane}_{name}"] = (f"the {lane} lane compares {text}", [
            edit("match_lane.sv", "module match (", "module match_lane (", source="match.sv"),
            edit("match_lane.sv", PART_BITS, compare),
            edit("search.sv", f"    match u_match_{lane} (", f"    match_lane u_match_{lane} ("),
        ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True, choices=sorted(BREAKS))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in Path(args.rtl).glob("*.sv"):
        shutil.copy(path, out / path.name)
    text, edits = BREAKS[args.case]
    for name, old, new, count, source in edits:
        target = out / name
        if source:
            shutil.copy(out / source, target)
        content = target.read_text()
        if content.count(old) != count:
            raise SystemExit(f"{target}: the text to change is not found {count} times")
        target.write_text(content.replace(old, new))
    print(f"{args.case}: {text}, in {', '.join(sorted({str(out / edit[0]) for edit in edits}))}")


if __name__ == "__main__":
    main()
