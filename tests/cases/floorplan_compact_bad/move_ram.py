#!/usr/bin/env python3
"""Moves one placed RAM of a DEF down by a distance in microns."""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("usage: move_ram.py PLACED_DEF RAM_INSTANCE DOWN_UM")
        return 2
    path, ram, down = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    component = re.compile(rf"^(\s*- {re.escape(ram)} RM_IHPSG13_\S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ )(-?\d+)( \) \w+ ;)$", re.M)
    matches = list(component.finditer(text))
    if not units or len(matches) != 1:
        print(f"{path}: {len(matches)} placed components named {ram}")
        return 1
    match = matches[0]
    y = int(match.group(2)) - round(down * int(units.group(1)))
    path.write_text(text[:match.start(2)] + str(y) + text[match.end(2):])
    print(f"{ram} moved down by {down} um in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
