#!/usr/bin/env python3
"""Power of a layout by group of cells, from the sign-off power check's table of instances."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# GROUPS
# The first match wins. Flops are split by unit, the slot store's into fill and hold banks.
FLOP = re.compile(r"sg13g2_s?dfr")
UNITS = [
    ("sessions", re.compile(r"^u_session")),
    ("pointer engine", re.compile(r"^u_ptr_engine")),
    ("map controller", re.compile(r"^u_map_ctrl")),
    ("slot store fill bank", re.compile(r"^u_slot_store\.g_lane")),
    ("slot store hold bank", re.compile(r"^u_slot_store\.g_plane")),
    ("crossbar", re.compile(r"^u_crossbar")),
    ("ports", re.compile(r"^u_(rx|tx)_")),
]


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "RAMs"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if instance.startswith("clkbuf") or instance.startswith("clkinv") or instance.startswith("clkload"):
        return "clock tree"
    if FLOP.match(cell):
        for name, pattern in UNITS:
            if pattern.match(instance):
                return f"flops: {name}"
        return "flops: other"
    if re.fullmatch(r"hold\d+", instance):
        return "hold cells"
    if instance.startswith("scan_en_tree"):
        return "scan-enable tree"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "other buffers and inverters"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
        return "fill, ties and diodes"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()

    try:
        with open(arguments.table, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_groups: {error}")
    needed = {"instance", "cell", "total_w"}
    if not rows or not needed <= set(rows[0]):
        sys.exit(f"power_groups: {arguments.table} has no rows with the columns {sorted(needed)}")

    # SUMS
    cells = defaultdict(int)
    power = defaultdict(float)
    for row in rows:
        try:
            total = float(row["total_w"])
        except (TypeError, ValueError):
            sys.exit(f"power_groups: unreadable power on the line of {row.get('instance')}")
        group = group_of(row["instance"], row["cell"])
        cells[group] += 1
        power[group] += total

    # TABLE
    print(f"{'group':32s} {'cells':>7s} {'mW':>8s} {'uW/cell':>8s}")
    for group in sorted(power, key=lambda name: -power[name]):
        print(f"{group:32s} {cells[group]:7d} {power[group] * 1e3:8.3f} {power[group] * 1e6 / cells[group]:8.2f}")
    print(f"{'all':32s} {sum(cells.values()):7d} {sum(power.values()) * 1e3:8.3f}")


if __name__ == "__main__":
    main()
