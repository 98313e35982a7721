#!/usr/bin/env python3

import argparse
import re
from pathlib import Path

# copies of the revision's placed DEF, each broken in one way, with a copy of the floorplan targets that
# reads it; the unbroken copy must pass

# pad cells stand 180 um deep, bond pads are 70 um square
DEPTH = {"pad": 180000, "bond": 70000}
MIRRORED = {"N": "FN", "S": "FS", "E": "FE", "W": "FW", "FN": "N", "FS": "S", "FE": "E", "FW": "W"}


def section_span(text, name):
    start = text.index("\n" + name + " ")
    return start, text.index("\nEND " + name, start)


def edit_component(text, name, change):
    pattern = re.compile(r"^(    - " + re.escape(name) + r" (\S+) \+ FIXED \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)$", re.M)
    found = pattern.search(text)
    if not found:
        raise SystemExit(f"no fixed component {name}")
    x, y, orient = change(int(found.group(3)), int(found.group(4)), found.group(6))
    return text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(5)}{orient}{found.group(7)}" + text[found.end():]


def edit_entry(text, section, net, change):
    """Applies change to the text of one entry of a section, from its '- NAME' to its ';'."""
    start, end = section_span(text, section)
    found = re.compile(r"^\s*- " + re.escape(net) + r"\s[^;]*;", re.M).search(text, start, end)
    if not found:
        raise SystemExit(f"no {net} in {section}")
    return text[:found.start()] + change(found.group(0)) + text[found.end():]


def move_points(entry, move):
    def moved(found):
        x, y = move(int(found.group(1)), int(found.group(2)))
        return f"( {x} {y} )"
    return re.sub(r"\( (-?\d+) (-?\d+) \)", moved, entry)


def move_pin(text, net, move):
    def change(entry):
        return re.sub(r"(\+ (?:FIXED|PLACED) )\( (-?\d+) (-?\d+) \)",
                      lambda found: found.group(1) + "( {} {} )".format(*move(int(found.group(2)), int(found.group(3)))),
                      entry)
    return edit_entry(text, "PINS", net, change)


def move_pad(text, pad, net, move, place):
    """Moves a pad cell, its bond pad, its port and its joins: move takes a point, place a component's
    corner, kind and orientation."""
    for name, kind in ((f"{pad}.u_cell", "pad"), (f"IO_BOND_{pad}.u_cell", "bond")):
        text = edit_component(text, name, lambda x, y, orient, kind=kind: place(x, y, kind, orient))
    text = move_pin(text, net, move)
    return edit_entry(text, "SPECIALNETS", net, lambda entry: move_points(entry, move))


def swap_sides(text, width):
    """u_pad_test_mode (east) and u_pad_frame_data_0 (west) stand at the same height: each is mirrored onto
    the other's place."""
    def mirror(x, y):
        return width - x, y

    def place(x, y, kind, orient):
        return width - x - DEPTH[kind], y, MIRRORED[orient]

    text = move_pad(text, "u_pad_test_mode", "test_mode", mirror, place)
    return move_pad(text, "u_pad_frame_data_0", "frame_data[0]", mirror, place)


def swap_order(text, _):
    """u_pad_frame_clk and u_pad_frame_data_1, neighbours on the west side, change places."""
    step = 145000

    def shift(dy):
        return lambda x, y: (x, y + dy)

    def place(dy):
        return lambda x, y, kind, orient: (x, y + dy, orient)

    text = move_pad(text, "u_pad_frame_clk", "frame_clk", shift(-step), place(-step))
    return move_pad(text, "u_pad_frame_data_1", "frame_data[1]", shift(step), place(step))


def gapped(text, _):
    """The bond pad of u_pad_spi_miso (east) and its port moved 4 um out, so that its exit metal no longer
    meets its cell."""
    text = edit_component(text, "IO_BOND_u_pad_spi_miso.u_cell", lambda x, y, orient: (x + 4000, y, orient))
    return move_pin(text, "spi_miso", lambda x, y: (x + 4000, y))


def port_off(text, _):
    """The port of msg_clk 100 um along the south side, off its bond pad."""
    return move_pin(text, "msg_clk", lambda x, y: (x + 100000, y))


def tag_moved(text, _):
    """The lower tag SRAM a row (3.78 um) lower."""
    found = re.search(r"^    - (\S+u_tag_\S+) \S+ \+ FIXED \( -?\d+ 1825740 \) FS ;$", text, re.M)
    if not found:
        raise SystemExit("no tag SRAM at y 1825.74 um turned FS")
    return edit_component(text, found.group(1), lambda x, y, orient: (x, y - 3780, orient))


def spare_dropped(text, _):
    """One spare gate of the west leg left out."""
    changed = re.sub(r"^    - spare_west_leg_sg13g2_xor2_1_3 [^;]*;\n", "", text, count=1, flags=re.M)
    if changed == text:
        raise SystemExit("no spare_west_leg_sg13g2_xor2_1_3")
    return changed


def wide_rail_via(text, _):
    """One rail via stack of ten cuts across a TopMetal1 strap."""
    changed = re.sub(r"^(    - via1_2_4000_440_\S+ .*\+ ROWCOL) 1 2 ", r"\1 1 10 ", text, count=1, flags=re.M)
    if changed == text:
        raise SystemExit("no rail via via1_2_4000_440 of two cuts")
    return changed


def swap_plan(text):
    """The wrong_side copy with a bonding plan that agrees with it: test_mode on the west side and
    frame_data_0 on the east."""
    names = ("u_pad_frame_data_0", "u_pad_test_mode")
    rows = text.split("\n")
    found = [index for index, row in enumerate(rows) if row.split(",")[2:3] and row.split(",")[2] in names]
    if len(found) != 2:
        raise SystemExit("the bonding plan has no u_pad_frame_data_0 and u_pad_test_mode")
    for index in found:
        fields = rows[index].split(",")
        fields[2] = names[1 - names.index(fields[2])]
        rows[index] = ",".join(fields)
    return "\n".join(rows)


# a broken bonding plan with the copy of the DEF that it reads
PLAN_CASES = {"plan_swapped": ("wrong_side", swap_plan)}

CASES = {
    "good": lambda text, _: text,
    "wrong_side": swap_sides,
    "swapped_order": swap_order,
    "gapped": gapped,
    "port_off": port_off,
    "tag_moved": tag_moved,
    "spare_dropped": spare_dropped,
    "wide_rail_via": wide_rail_via,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--checks", required=True, help="the floorplan targets that read the DEF")
    parser.add_argument("--bonding", required=True, help="the bonding plan that the targets read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    checks = Path(args.checks).read_text()
    width = int(re.search(r"^DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text, re.M).group(1))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, make in CASES.items():
        broken = make(text, width)
        if name != "good" and broken == text:
            raise SystemExit(f"{name}: nothing changed")
        (out / f"{name}.def").write_text(broken)
        targets, count = re.subn(r'^def = ".*"$', f'def = "{out / name}.def"', checks, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no def line in {args.checks}")
        (out / f"{name}.toml").write_text(targets)
        print(f"{name}: {' '.join((make.__doc__ or 'the placed DEF as it is').split())}")
    for name, (base, make) in PLAN_CASES.items():
        plan = Path(args.bonding).read_text()
        (out / f"{name}.csv").write_text(make(plan))
        targets = (out / f"{base}.toml").read_text()
        targets, count = re.subn(r'^bonding = ".*"$', f'bonding = "{out / name}.csv"', targets, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no bonding line in {args.checks}")
        (out / f"{name}.toml").write_text(targets)
        print(f"{name}: {' '.join(make.__doc__.split())}")


if __name__ == "__main__":
    main()
