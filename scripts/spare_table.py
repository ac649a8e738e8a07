#!/usr/bin/env python3
import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Writes the spare clusters of a layout as a reStructuredText table.")
parser.add_argument("--spares", default="build/xc/spares.txt")
parser.add_argument("--plan", default="flow/spare_plan.csv")
args = parser.parse_args()

# PLAN
kinds = {}
with open(args.plan) as file:
    for row in csv.DictReader(file):
        kinds.setdefault(row["cluster"], []).append(f"{row['count']} {row['kind']}")

# CLUSTERS
with open(args.spares) as file:
    header = file.readline().split()
    if header != ["cluster", "type", "region", "x_um", "y_um", "clock"]:
        sys.exit(f"{args.spares}: unexpected header {header}")
    clusters = [line.split() for line in file if line.strip()]

print(".. list-table::")
print("   :header-rows: 1")
print()
for row in (["Cluster", "Type", "Region", "Centre (um)", "Flops on"],):
    print(f"   * - {row[0]}")
    for cell in row[1:]:
        print(f"     - {cell}")
for name, kind, region, x, y, clock in clusters:
    print(f"   * - ``{name}``")
    print(f"     - {kind}")
    print(f"     - {region.replace('_', ' ')}")
    print(f"     - {float(x):.0f}, {float(y):.0f}")
    print(f"     - ``{clock}``" if kind != "session" else "     - none")
print()
for kind, cells in kinds.items():
    print(f"- {kind}: {', '.join(cells)}, with their tie cells")
