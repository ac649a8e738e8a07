#!/usr/bin/env python3
import re
import sys
from pathlib import Path

RAM = "u_map_ctrl.u_map0.u_macro"
TURNED = {"N": "S", "S": "N", "FS": "FN", "FN": "FS"}


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: ram_orientation.py PLACED_DEF [RAM_INSTANCE]")
        return 2
    path = Path(sys.argv[1])
    ram = sys.argv[2] if len(sys.argv) == 3 else RAM
    try:
        text = path.read_text()
    except OSError as error:
        print(f"{path}: {error.strerror}")
        return 1

    # The RAM is turned by 180 degrees in place, so its outline and every other line stay as built.
    component = re.compile(rf"^(\s*- {re.escape(ram)} RM_IHPSG13_\S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)( ;)$", re.M)
    matches = list(component.finditer(text))
    if len(matches) != 1 or matches[0].group(2) not in TURNED:
        print(f"{path}: {len(matches)} placed components named {ram} with an orientation that can be turned")
        return 1
    match = matches[0]
    before = match.group(2)
    after = TURNED[before]
    path.write_text(text[:match.start(2)] + after + text[match.end(2):])
    print(f"{ram} turned from {before} to {after} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
