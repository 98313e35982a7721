#!/usr/bin/env python3

import argparse
import shutil
from pathlib import Path

# a copy of the RTL in which the message link's msg_valid flop has lost its reset value, so that it stays
# unknown through rst_n until the link clock's next falling edge after the release


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in Path(args.rtl).glob("*.sv"):
        shutil.copy(path, out / path.name)
    target = out / "msg_tx.sv"
    text = target.read_text()
    line = "            msg_valid <= 1'b0;\n"
    if text.count(line) != 1:
        raise SystemExit(f"{target}: the reset of msg_valid is not found once")
    target.write_text(text.replace(line, ""))
    print(f"dropped the reset of msg_valid in {target}")


if __name__ == "__main__":
    main()
