#!/usr/bin/env python3
# write a stamp that holds the hash of the named files and settings, and touch it only when that hash changes,
# so that make redoes a stage when its inputs change in content, not in date

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    settings = []
    for word in sys.argv[2:]:
        if word.startswith("--setting="):
            settings.append(word)
            continue
        path = Path(word)
        if not path.is_file():
            sys.exit(f"stamp {stamp}: missing input {word}")
        digest.update(word.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(setting.encode() + b"\0")
    line = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
