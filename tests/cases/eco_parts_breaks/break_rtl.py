#!/usr/bin/env python3

import argparse
import shutil
from pathlib import Path

# copies of the release 1.1 RTL (the patches of eco/ and eco/release-1.1 applied) with one part of the type 24
# parts rule broken, each of which the release 1.1 testbench's position run must fail; name: file, rule
# broken, text, its replacement, and how often the text stands in the file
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
BREAKS = {
    "parts_off": ("match.sv", "the condition always off", PART_BITS, "1'b0;", 1),
    "parts_on": ("match.sv", "the condition on whatever POSITION_RULE holds", BLOCKED, BLOCKED_ALWAYS, 1),
    "both_24": ("match.sv", "both types must read 24", EITHER, "assign parts_differ = (new_static & old_static)", 1),
    "new_24_only": ("match.sv", "only the new tag's type read", EITHER, "assign parts_differ = new_static", 1),
    "old_24_only": ("match.sv", "only the old tag's type read", EITHER, "assign parts_differ = old_static", 1),
    "bit_4": ("match.sv", "tag bit 4 compared in place of bit 5", PART_BITS, "(new_tag[4] ^ old_tag[4]);", 1),
    "both_bits": ("match.sv", "both part number bits compared", PART_BITS, "(new_tag[5:4] != old_tag[5:4]);", 1),
    "one_transmission": ("match.sv", "the condition applied to copies of one transmission too", PARTS_TERM,
                         "| parts_differ);", 1),
    "even_lane": ("search.sv", "the even lane takes is24(O) from the odd capture",
                  ".old_static        (even_static)", ".old_static        (odd_static)", 1),
    "odd_lane": ("search.sv", "the odd lane takes is24(O) from the even capture",
                 ".old_static        (odd_static)", ".old_static        (even_static)", 1),
}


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
    name, text, old, new, count = BREAKS[args.case]
    target = out / name
    source = target.read_text()
    if source.count(old) != count:
        raise SystemExit(f"{target}: the text to change is not found {count} times")
    target.write_text(source.replace(old, new))
    print(f"{args.case}: {text}, in {target}")


if __name__ == "__main__":
    main()
