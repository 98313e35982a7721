#!/usr/bin/env python3

import argparse
import shutil
from pathlib import Path

# copies of the ECO chip's RTL (both patches of eco/ applied) with one part of the position-report rule
# broken, each of which the ECO testbench's position run must fail; name: file, rule broken, text, its
# replacement, and how often the text stands in the file
RULE_TERM = "((pos & ~(same_slot & same_channel & other_beam)) | (~same_slot & repeat_differs))"
REPEATING_LIST = "6'd5, 6'd7, 6'd8, 6'd10, 6'd13, 6'd14, 6'd15, 6'd16, 6'd20, 6'd22, 6'd23, 6'd24, 6'd25:"
BREAKS = {
    "enable_on": ("match.sv", "the rule on whatever POSITION_RULE holds",
                  "blocked_b <= position_rule", "blocked_b <= 1'b1", 1),
    "enable_off": ("match.sv", "the rule off whatever POSITION_RULE holds",
                   "blocked_b <= position_rule", "blocked_b <= 1'b0", 1),
    "live_enable": ("search.sv", "the lanes take POSITION_RULE itself, not its shadow",
                    ".position_rule     (position_rule)", ".position_rule     (cfg_position_rule)", 2),
    "no_beam": ("match.sv", "no beam condition", RULE_TERM,
                "((pos & ~(same_slot & same_channel)) | (~same_slot & repeat_differs))", 1),
    "no_channel": ("match.sv", "no channel condition", RULE_TERM,
                   "((pos & ~(same_slot & other_beam)) | (~same_slot & repeat_differs))", 1),
    "no_slot": ("match.sv", "no slot condition for a position report", RULE_TERM,
                "((pos & ~(same_channel & other_beam)) | (~same_slot & repeat_differs))", 1),
    "no_repeat": ("match.sv", "no repeat-indicator condition", RULE_TERM,
                  "((pos & ~(same_slot & same_channel & other_beam)))", 1),
    "repeat_in_slot": ("match.sv", "the repeat-indicator condition within one slot as well", RULE_TERM,
                       "((pos & ~(same_slot & same_channel & other_beam)) | repeat_differs)", 1),
    "repeat_one_bit": ("match.sv", "repeat indicators compared on their lsb only",
                       "new_tag[37:36] != old_tag[37:36]", "new_tag[37] != old_tag[37]", 1),
    "new_type_only": ("match.sv", "only the new tag's type classed",
                      "pos = ~new_repeating | ~old_repeating", "pos = ~new_repeating", 1),
    "old_type_only": ("match.sv", "only the old tag's type classed",
                      "pos = ~new_repeating | ~old_repeating", "pos = ~old_repeating", 1),
    "both_types": ("match.sv", "both types needed as position reports",
                   "pos = ~new_repeating | ~old_repeating", "pos = ~new_repeating & ~old_repeating", 1),
    "bit_order": ("search.sv", "type read with tag bit 35 as its msb",
                  "case ({field[0], field[1], field[2], field[3], field[4], field[5]})", "case (field)", 1),
    "type6_repeating": ("search.sv", "type 6 classed as repeating", REPEATING_LIST,
                        REPEATING_LIST.replace("6'd5,", "6'd5, 6'd6,"), 1),
    "type25_position": ("search.sv", "type 25 classed as a position report", REPEATING_LIST,
                        REPEATING_LIST.replace(", 6'd25:", ":"), 1),
    "type0_repeating": ("search.sv", "type 0 classed as repeating", REPEATING_LIST,
                        "6'd0, " + REPEATING_LIST, 1),
    "reset_zero": ("spi_regs.sv", "POSITION_RULE reset to 0",
                   "cfg_position_rule <= 1'b1;", "cfg_position_rule <= 1'b0;", 1),
    "write_ignored": ("spi_regs.sv", "writes to POSITION_RULE ignored",
                      "cfg_position_rule <= hold_data[0];", "cfg_position_rule <= cfg_position_rule;", 1),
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
