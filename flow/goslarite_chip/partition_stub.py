#!/usr/bin/env python3
"""LEF and Liberty of frame_engine at its planned outline, for the top until the partition's own views exist."""

import re
import sys
from pathlib import Path

WIDTH = 1950.0
HEIGHT = 1220.0
WEST_LAYER = "Metal3"
NORTH_LAYER = "Metal2"
PIN_DEPTH = 1.0
PIN_WIDTH = 0.2
WEST_PITCH = 4.2
NORTH_PITCH = 2.88
NORTH_START = 30.0
SUPPLY_LAYER = "TopMetal1"
SUPPLY_WIDTH = 4.0
SUPPLY_PITCH = 75.6
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

CLOCK = "core_clk"
UNCLOCKED = {"core_rst_n", "test_mode", "scan_en"}
# write port, clock, reset and test inputs on the west edge; job, configuration, result and scan pins on
# the west end of the north edge
WEST_GROUPS = ("wr_", "core_", "test_mode", "scan_en")

# every data port is registered inside, so one setup and hold per input and one clock-to-output per
# output; estimates until the partition is timed, clock-to-output after its own tree
CORNERS = {
    "slow": {"clock_to_output": 1.20, "setup": 0.20, "hold": 0.05, "cap": 0.004, "volts": 1.08, "celsius": 125},
    "typ": {"clock_to_output": 0.80, "setup": 0.12, "hold": 0.04, "cap": 0.004, "volts": 1.20, "celsius": 25},
    "fast": {"clock_to_output": 0.55, "setup": 0.08, "hold": 0.03, "cap": 0.004, "volts": 1.32, "celsius": -40},
}
LIBRARY_FILES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", re.MULTILINE)


def read_ports(rtl):
    ports = []
    for direction, _, high, low, name in PORT.findall(rtl.read_text()):
        width = int(high) - int(low) + 1 if high else 0
        ports.append((name, direction, width))
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width:
            for index in range(width):
                yield f"{name}[{index}]", name, direction
        else:
            yield name, name, direction


def pin_places(ports):
    west = [bit for bit in bits(ports) if bit[1].startswith(WEST_GROUPS)]
    north = [bit for bit in bits(ports) if not bit[1].startswith(WEST_GROUPS)]
    places = {}
    start = (HEIGHT - WEST_PITCH * len(west)) / 2
    for index, (bit, _, direction) in enumerate(west):
        y = round(start + WEST_PITCH * index, 3)
        places[bit] = (direction, WEST_LAYER, (0.0, y - PIN_WIDTH / 2, PIN_DEPTH, y + PIN_WIDTH / 2))
    for index, (bit, _, direction) in enumerate(north):
        x = round(NORTH_START + NORTH_PITCH * index, 3)
        places[bit] = (direction, NORTH_LAYER, (x - PIN_WIDTH / 2, HEIGHT - PIN_DEPTH, x + PIN_WIDTH / 2, HEIGHT))
    return places


def write_lef(places, path):
    out = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
           "MACRO frame_engine", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN frame_engine 0 0 ;",
           f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]
    for bit, (direction, layer, box) in places.items():
        out += [f"  PIN {bit}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                f"      LAYER {layer} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box),
                "    END", f"  END {bit}"]
    for net, use, offset in (("VDD", "POWER", 20.0), ("VSS", "GROUND", 20.0 + SUPPLY_PITCH / 2)):
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        x = offset
        while x + SUPPLY_WIDTH < WIDTH:
            out += ["    PORT", f"      LAYER {SUPPLY_LAYER} ;",
                    f"        RECT {x:.3f} 0.000 {x + SUPPLY_WIDTH:.3f} {HEIGHT:.3f} ;", "    END"]
            x += SUPPLY_PITCH
        out.append(f"  END {net}")
    out.append("  OBS")
    for layer in OBSTRUCTED:
        out += [f"    LAYER {layer} ;", f"      RECT {PIN_DEPTH:.3f} 0.000 {WIDTH:.3f} {HEIGHT - PIN_DEPTH:.3f} ;"]
    out += ["  END", "END frame_engine", "", "END LIBRARY", ""]
    path.write_text("\n".join(out))


def write_liberty(ports, corner, figures, path):
    out = [f"library (frame_engine_{LIBRARY_FILES[corner]}) {{",
           "  delay_model : table_lookup ;", "  time_unit : \"1ns\" ;", "  voltage_unit : \"1V\" ;",
           "  current_unit : \"1mA\" ;", "  pulling_resistance_unit : \"1kohm\" ;",
           "  leakage_power_unit : \"1nW\" ;", "  capacitive_load_unit (1,pf) ;",
           "  nom_process : 1 ;", f"  nom_voltage : {figures['volts']} ;", f"  nom_temperature : {figures['celsius']} ;",
           "  slew_lower_threshold_pct_rise : 20 ;", "  slew_upper_threshold_pct_rise : 80 ;",
           "  slew_lower_threshold_pct_fall : 20 ;", "  slew_upper_threshold_pct_fall : 80 ;",
           "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
           "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;"]
    for width in sorted({width for _, _, width in ports if width}):
        out += [f"  type (bus{width}) {{", "    base_type : array ;", "    data_type : bit ;",
                f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                "    downto : true ;", "  }"]
    out += ["  cell (frame_engine) {", f"    area : {WIDTH * HEIGHT:.1f} ;", "    is_macro_cell : true ;",
            "    dont_touch : true ;"]
    for name, direction, width in ports:
        body = pin_body(name, direction, figures)
        if width:
            out += [f"    bus ({name}) {{", f"      bus_type : bus{width} ;"] + body + ["    }"]
        else:
            out += [f"    pin ({name}) {{"] + body + ["    }"]
    out += ["  }", "}", ""]
    path.write_text("\n".join(out))


def pin_body(name, direction, figures):
    body = [f"      direction : {direction} ;"]
    if direction == "input":
        body.append(f"      capacitance : {figures['cap']} ;")
    if name == CLOCK:
        body.append("      clock : true ;")
        return body
    if name in UNCLOCKED and name != "core_rst_n":
        kinds = (("setup_rising", "setup"), ("hold_rising", "hold"))
    elif name == "core_rst_n":
        kinds = (("recovery_rising", "setup"), ("removal_rising", "hold"))
    elif direction == "input":
        kinds = (("setup_rising", "setup"), ("hold_rising", "hold"))
    else:
        kinds = ()
    for kind, figure in kinds:
        body += ["      timing () {", f"        related_pin : \"{CLOCK}\" ;", f"        timing_type : {kind} ;",
                 f"        rise_constraint (scalar) {{ values (\"{figures[figure]}\") ; }}",
                 f"        fall_constraint (scalar) {{ values (\"{figures[figure]}\") ; }}", "      }"]
    if direction == "output":
        body += ["      timing () {", f"        related_pin : \"{CLOCK}\" ;", "        timing_type : rising_edge ;",
                 f"        cell_rise (scalar) {{ values (\"{figures['clock_to_output']}\") ; }}",
                 f"        cell_fall (scalar) {{ values (\"{figures['clock_to_output']}\") ; }}",
                 "        rise_transition (scalar) { values (\"0.15\") ; }",
                 "        fall_transition (scalar) { values (\"0.15\") ; }", "      }"]
    return body


def main():
    rtl, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(rtl)
    write_lef(pin_places(ports), out / "frame_engine.lef")
    for corner, figures in CORNERS.items():
        write_liberty(ports, corner, figures, out / f"frame_engine_{LIBRARY_FILES[corner]}.lib")


if __name__ == "__main__":
    main()
