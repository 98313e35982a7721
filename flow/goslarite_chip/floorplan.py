#!/usr/bin/env python3
"""Die, pad ring, L-shaped core and macro places of goslarite_chip, as Tcl for the floorplan stage."""

import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# die margin, outside in: the seal ring with its 25 um edge box, the bond pads, the pad cells, and the
# gap that holds the core ring (two 10 um rings 5 um apart, 4 um off the core) and the scan pads' wires
SEAL_RING = 45.0
BOND_PAD = 70.0
PAD_HEIGHT = 180.0
PAD_WIDTH = 80.0
CORE_GAP = 55.0
MARGIN = SEAL_RING + BOND_PAD + PAD_HEIGHT + CORE_GAP

# core bounding box of about 2.18 x 1.95 mm in whole sites and rows, fitted so that the routed cells of
# both levels fill 52 % of the free L; the core, not the 14 pads of a side, sets the die, which rounds
# the core and both margins up to 10 um
CORE_SITES = 4541
CORE_ROWS = 516
CORE_WIDTH = CORE_SITES * SITE_WIDTH
CORE_HEIGHT = CORE_ROWS * ROW_HEIGHT
DIE_WIDTH = math.ceil((CORE_WIDTH + 2 * MARGIN) / 10) * 10.0
DIE_HEIGHT = math.ceil((CORE_HEIGHT + 2 * MARGIN) / 10) * 10.0

# notch in the north-east corner, about 1.27 x 0.65 mm on site and row boundaries, a fifth of the core's
# bounding box; its width leaves the west leg 910 um, for gaps of about 50 um beside each tag SRAM
NOTCH_SITES = 2646
NOTCH_ROWS = 172

# partition, its size from its abstract, and tag SRAMs; the inset leaves two rows for the message link's
# launch flops below the partition's halo
PARTITION_INSET = 20.0
TAG_WIDTH = 784.48
TAG_HEIGHT = 118.78
HALO = 10.0

# channel under the lower tag SRAM for the partition's north pins and the job and result registers; the
# 168-bit result bus runs west along it to the west band, beside the traffic between the west band and
# the match logic
NORTH_PIN_CHANNEL = 170.0

# pads of each side in ring order: west north to south, south west to east,
# east south to north, north east to west (lead 1 is the north end of the west side)
PADS = {
    "west": [
        "vdd_w0", "vss_w0", "iovdd_w0", "iovss_w0", "vdd_w1",
        "frame_ready", "frame_start", "frame_valid", "frame_data_3", "frame_data_2",
        "frame_clk", "frame_data_1", "frame_data_0", "vss_w1",
    ],
    "south": [
        "msg_ready", "msg_start", "msg_valid", "msg_data_3", "msg_data_2",
        "msg_clk", "msg_data_1", "msg_data_0", "vss_s0", "vdd_s0",
        "iovdd_s0", "iovss_s0", "vss_s1", "vdd_s1",
    ],
    "east": [
        "vss_e0", "test_mode", "scan_en", "rst_n", "core_clk",
        "spi_miso", "spi_mosi", "spi_sclk", "spi_cs_n", "vdd_e0",
        "iovdd_e0", "iovss_e0", "vss_e1", "vdd_e1",
    ],
    "north": [
        "vss_n1", "vdd_n1", "iovss_n0", "iovdd_n0", "vss_n0",
        "vdd_n0", "scan_out_3", "scan_out_2", "scan_out_1", "scan_out_0",
        "scan_in_3", "scan_in_2", "scan_in_1", "scan_in_0",
    ],
}

ROWS = {"west": "IO_WEST", "south": "IO_SOUTH", "east": "IO_EAST", "north": "IO_NORTH"}
SUPPLY_PREFIXES = ("vdd_", "vss_", "iovdd_", "iovss_")


def snap(value, grid=0.005):
    return round(round(value / grid) * grid, 3)


def geometry(partition_size):
    # the rows start on the site and row grid counted from the die origin
    core_x = snap(math.ceil(MARGIN / SITE_WIDTH) * SITE_WIDTH)
    core_y = snap(math.ceil(MARGIN / ROW_HEIGHT) * ROW_HEIGHT)
    core = (core_x, core_y, snap(core_x + CORE_WIDTH), snap(core_y + CORE_HEIGHT))
    notch = (
        snap(core[2] - NOTCH_SITES * SITE_WIDTH),
        snap(core[3] - NOTCH_ROWS * ROW_HEIGHT),
        core[2],
        core[3],
    )

    # macros on the site and row grid, so that their pins meet the routing tracks
    partition_width, partition_height = partition_size
    partition_x = math.floor((core[2] - PARTITION_INSET - partition_width) / SITE_WIDTH) * SITE_WIDTH
    partition_y = round((core[1] + PARTITION_INSET) / ROW_HEIGHT) * ROW_HEIGHT
    partition = (snap(partition_x), snap(partition_y))
    partition_top = partition[1] + partition_height

    # tag SRAMs centred in the west leg: the upper one faces down (R0), the lower one up (MX); the gaps
    # on both sides carry the traffic between the match logic and the channel, the west band's on the
    # west and the partition's job and result pins' on the east
    leg_width = notch[0] - core[0]
    tag_x = snap(round((core[0] + (leg_width - TAG_WIDTH) / 2) / SITE_WIDTH) * SITE_WIDTH)
    upper_row = int((core[3] - TAG_HEIGHT - core[1]) // ROW_HEIGHT)
    tag_upper_y = snap(core[1] + upper_row * ROW_HEIGHT)
    lower_row = math.ceil((partition_top + NORTH_PIN_CHANNEL - core[1]) / ROW_HEIGHT)
    tag_lower_y = snap(core[1] + lower_row * ROW_HEIGHT)

    # space between the two SRAMs' pin edges, halos left clear
    match_space = (
        core[0],
        snap(tag_lower_y + TAG_HEIGHT + HALO),
        notch[0],
        snap(tag_upper_y - HALO),
    )
    north_band = (snap(partition[0]), snap(partition_top), notch[2], notch[1])
    west_band = (core[0], core[1], snap(partition[0]), snap(partition_top))

    return {
        "die": (0.0, 0.0, DIE_WIDTH, DIE_HEIGHT),
        "core": core,
        "notch": notch,
        "partition": (partition[0], partition[1], "R0"),
        "tag_upper": (tag_x, tag_upper_y, "R0"),
        "tag_lower": (tag_x, tag_lower_y, "MX"),
        "match_space": match_space,
        "north_band": north_band,
        "west_band": west_band,
        "io_offset": SEAL_RING + BOND_PAD,
    }


def pad_places(die):
    """Lower-left position of each pad along its row, evenly pitched between the corners."""
    places = {}
    io_start = SEAL_RING + BOND_PAD + PAD_HEIGHT
    for side, names in PADS.items():
        length = (die[2] if side in ("south", "north") else die[3]) - 2 * io_start
        pitch = length / len(names)
        along = list(names)
        if side in ("west", "north"):
            along.reverse()
        for index, name in enumerate(along):
            places[name] = (side, round(io_start + pitch * index + (pitch - PAD_WIDTH) / 2))
    return places


def lead_table():
    leads = []
    for side in ("west", "south", "east", "north"):
        for name in PADS[side]:
            leads.append((len(leads) + 1, side, name))
    return leads


def instance(name):
    return f"u_pad_{name}"


def write_tcl(shapes, places, path):
    lines = []
    for key in ("die", "core", "notch", "match_space", "north_band", "west_band"):
        lines.append(f"set fp_{key} {{{' '.join(f'{v:.3f}' for v in shapes[key])}}}")
    for key in ("partition", "tag_upper", "tag_lower"):
        x, y, orient = shapes[key]
        lines.append(f"set fp_{key} {{{x:.3f} {y:.3f} {orient}}}")
    lines.append(f"set fp_io_offset {shapes['io_offset']:.3f}")
    lines.append("set fp_pads {")
    for name, (side, location) in sorted(places.items(), key=lambda item: (item[1][0], item[1][1])):
        lines.append(f"    {{{instance(name)} {ROWS[side]} {location}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def write_bonding(places, path):
    rows = ["lead,side,pad,cell,location_um"]
    for lead, side, name in lead_table():
        kind = "supply" if name.startswith(SUPPLY_PREFIXES) else "signal"
        rows.append(f"{lead},{side},{instance(name)},{kind},{places[name][1]}")
    path.write_text("\n".join(rows) + "\n")


def macro_size(lef):
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.MULTILINE)
    if not found:
        sys.exit(f"no SIZE in {lef}")
    return float(found.group(1)), float(found.group(2))


def main():
    out, partition_lef = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    shapes = geometry(macro_size(partition_lef))
    places = pad_places(shapes["die"])
    write_tcl(shapes, places, out / "geometry.tcl")
    write_bonding(places, out / "bonding.csv")


if __name__ == "__main__":
    main()
