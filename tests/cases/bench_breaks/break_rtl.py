#!/usr/bin/env python3

import argparse
import shutil
from pathlib import Path

# copies of the RTL with one rule of the specification broken, for the testbench checks that must catch it
BREAKS = {
    "control_read": (
        "spi_regs.sv",
        "CONTROL reads 0 during its pulse",
        "            ADDRESS_CONTROL:           read_value = {30'd0, core_reset, link_reset};\n",
        "            ADDRESS_CONTROL:           read_value = 32'd0;\n",
    ),
    "counter_clear": (
        "event_counter.sv",
        "a clear in the cycle of an increment leaves 0",
        "            count <= {31'd0, increment};\n",
        "            count <= 32'd0;\n",
    ),
    "latency_clear": (
        "spi_regs.sv",
        "a LATENCY_MAX clear in the cycle of a verdict leaves 0",
        "        end else if (latency_valid && (latency_clear || latency > latency_max)) begin\n",
        "        end else if (latency_valid && !latency_clear && latency > latency_max) begin\n",
    ),
    "wp_match": (
        "search.sv",
        "the entry at the write pointer is matched",
        "(even_position == 9'd0) | (&even_position)",
        "(&even_position)",
    ),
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
    name, text, old, new = BREAKS[args.case]
    edits = [(old, new)]
    if args.case == "wp_match":
        edits.append((old.replace("even", "odd"), new.replace("even", "odd")))
    target = out / name
    source = target.read_text()
    for before, after in edits:
        if source.count(before) != 1:
            raise SystemExit(f"{target}: the line to change is not found once")
        source = source.replace(before, after)
    target.write_text(source)
    print(f"{args.case}: {text}, in {target}")


if __name__ == "__main__":
    main()
