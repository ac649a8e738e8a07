#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Cell names of each kit. A netlist may hold no cell outside its own kit.
KIT_CELLS = {
    "ihp-sg13g2": ["sg13g2_*", "RM_IHPSG13_*"],
    "sky130": ["sky130_fd_sc_hd__*", "sky130_sram_*"],
}

# Cells of these families, in either kit, are only allowed where the table lists them.
FAMILIES = {
    "memory": ["RM_IHPSG13_*", "sky130_sram_*"],
    "clock gate": ["sg13g2_*lgcp*", "sky130_fd_sc_hd__*dlclkp*"],
}

COLUMNS = ["kit", "role", "cell", "count", "instances"]
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "assign", "supply0", "supply1",
            "parameter", "localparam", "logic", "wand", "wor", "tri0", "tri1", "defparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(\[[^\]]*\])?\s*\((.*)\)$", re.S)


class CheckError(Exception):
    pass


def glob_to_regex(pattern):
    # Only * is a wildcard, so brackets in generate names match as written.
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def matches_any(name, patterns):
    return any(glob_to_regex(pattern).match(name) for pattern in patterns)


def normalize(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("/", ".")


def read_table(path):
    if not path.is_file():
        raise CheckError(f"{path}: table not found")
    rows = []
    with path.open(newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise CheckError(f"{path}: columns are {reader.fieldnames}, expected {COLUMNS}")
    for number, row in enumerate(reader, start=2):
        if None in row or any(row[column] is None or not row[column].strip() for column in COLUMNS):
            raise CheckError(f"{path}: row {number} is incomplete: {row}")
        if row["kit"] not in KIT_CELLS:
            raise CheckError(f"{path}: row {number}: unknown kit {row['kit']}")
        if row["role"] not in FAMILIES:
            raise CheckError(f"{path}: row {number}: unknown role {row['role']}")
        if not row["count"].isdigit():
            raise CheckError(f"{path}: row {number}: count {row['count']!r} is not a number")
        if not matches_any(row["cell"], KIT_CELLS[row["kit"]]):
            raise CheckError(f"{path}: row {number}: {row['cell']} is no cell of {row['kit']}")
        rows.append({"kit": row["kit"], "role": row["role"], "cell": row["cell"],
                     "count": int(row["count"]), "instances": row["instances"].split()})
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def read_netlist(path, top):
    """Return {instance name: cell name} of the top module of a flat netlist."""
    if not path.is_file():
        raise CheckError(f"{path}: netlist not found")
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
        modules[normalize(match.group(1))] = match.group(2)
    if top not in modules:
        raise CheckError(f"{path}: module {top} not found")
    body = modules[top]
    header_end = body.find(";")
    if header_end < 0:
        raise CheckError(f"{path}: module {top} has no port list")
    instances = {}
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: cannot read statement: {statement[:120]}")
        cell, name, array = normalize(match.group(1)), normalize(match.group(2)), match.group(3)
        if array:
            raise CheckError(f"{path}: instance array {name}{array} is not supported")
        if name in instances:
            raise CheckError(f"{path}: instance {name} appears twice")
        instances[name] = cell
    if not instances:
        raise CheckError(f"{path}: module {top} holds no cells")
    return instances


def check_kit(kit, rows, instances):
    faults = []
    lines = []

    strangers = Counter(cell for cell in instances.values() if not matches_any(cell, KIT_CELLS[kit]))
    for cell, number in sorted(strangers.items()):
        faults.append(f"{number} instance(s) of {cell}, which is no cell of {kit}")

    listed = {row["cell"] for row in rows}
    for role, families in FAMILIES.items():
        others = Counter(cell for cell in instances.values()
                         if matches_any(cell, families) and cell not in listed)
        for cell, number in sorted(others.items()):
            faults.append(f"{number} {role} instance(s) of {cell}, which the table does not list for {kit}")

    for row in rows:
        found = sorted(name for name, cell in instances.items() if cell == row["cell"])
        lines.append(f"  {row['role']:<11} {row['cell']:<36} expected {row['count']:>4}  found {len(found):>4}")
        if len(found) != row["count"]:
            faults.append(f"{row['cell']}: {len(found)} instances, the table expects {row['count']}")
        patterns = [re.sub(r":\d+$", "", place) for place in row["instances"]]
        outside = [name for name in found if not matches_any(name, patterns)]
        for name in outside[:10]:
            faults.append(f"{row['cell']}: instance {name} lies outside the listed places")
        if len(outside) > 10:
            faults.append(f"{row['cell']}: {len(outside) - 10} more instances outside the listed places")
        for place in row["instances"]:
            pattern, expected = place, None
            if re.search(r":\d+$", place):
                pattern, number = place.rsplit(":", 1)
                expected = int(number)
            elif "*" not in place:
                expected = 1
            hits = [name for name in found if glob_to_regex(pattern).match(name)]
            if expected is not None and len(hits) != expected:
                faults.append(f"{row['cell']}: place {pattern} holds {len(hits)} instances, expected {expected}")
            elif not hits:
                faults.append(f"{row['cell']}: place {pattern} holds no instance")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(
        description="Check the memory and clock-gate cells of each kit's netlist against the cell table.")
    parser.add_argument("--table", type=Path, default=Path("signoff/cell_table.csv"))
    parser.add_argument("--netlist", action="append", default=[], metavar="KIT=FILE",
                        help="the netlist of one kit; every kit of the table needs one")
    parser.add_argument("--top", default="xc")
    arguments = parser.parse_args()

    failed = False
    try:
        rows = read_table(arguments.table)
        netlists = {}
        for item in arguments.netlist:
            kit, separator, file_name = item.partition("=")
            if not separator or kit not in KIT_CELLS:
                raise CheckError(f"--netlist {item}: expected KIT=FILE with KIT one of {sorted(KIT_CELLS)}")
            netlists[kit] = Path(file_name)
        by_kit = defaultdict(list)
        for row in rows:
            by_kit[row["kit"]].append(row)
        missing = sorted(set(by_kit) - set(netlists))
        if missing:
            raise CheckError(f"no netlist given for {', '.join(missing)}")
        for kit in sorted(by_kit):
            print(f"{kit}: {netlists[kit]}")
            try:
                instances = read_netlist(netlists[kit], arguments.top)
            except CheckError as error:
                print(f"  FAIL {error}")
                failed = True
                continue
            lines, faults = check_kit(kit, by_kit[kit], instances)
            print("\n".join(lines))
            for fault in faults:
                print(f"  FAIL {fault}")
            failed = failed or bool(faults)
    except CheckError as error:
        print(f"FAIL {error}")
        failed = True
    except Exception as error:  # a crash of the check counts as a failure
        print(f"FAIL check crashed: {error!r}")
        failed = True

    print("CELL TABLE FAIL" if failed else "CELL TABLE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
