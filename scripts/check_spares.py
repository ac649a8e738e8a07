#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

PLAN_HEADER = ["cluster", "kind", "master", "count"]
CLUSTER_HEADER = ["cluster", "type", "region", "x_um", "y_um", "clock"]
TIE_FANOUT = 8  # the kit's limit for a tie cell
SHARE_PCT = (1.0, 2.0)
REACH_UM = 200.0
VERSION_BITS = 16
VERSION_REACH_UM = 5.0  # centre to centre, bit buffer to its spare tie
BUCKET_UM = 100.0
PRINT_LIMIT = 20
TIE_MASTERS = {"sg13g2_tielo": "lo", "sg13g2_tiehi": "hi"}
DIODE_MASTERS = {"sg13g2_antennanp"}  # a spare diode's pin stays open until a change needs it
FLOP_PINS = {"clock": "CLK", "reset": "RESET_B", "enable": "SCE", "data": "D", "output": "Q"}
SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
VERSION_SPARE = re.compile(r"spare_version(\d+)_tie(hi|lo)$")
VERSION_CELL = re.compile(r"u_regs\.g_version\[(\d+)\]\.u_bit\.")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF VIEWS
def read_masters(paths):
    masters = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", read_text(path), re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z]+(?: [A-Z]+)?) ;", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: cannot read the size or class of {name}")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
            masters[name] = {"class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not masters:
        raise InputError("no masters in the LEF files")
    return masters


# DEF
def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise InputError(f"{path} has no {name} section")
    return text[start.end():end.start()]


def statements(body, name, path):
    items = [item.strip() for item in re.split(r";[ \t]*\n", body) if item.strip()]
    for item in items:
        if not item.startswith("- "):
            raise InputError(f"{path}: cannot read {name} line '{item.splitlines()[0][:80]}'")
    return items


class Layout:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise InputError(f"{path} has no units")
        dbu = int(units.group(1))

        self.components = {}
        for item in statements(section(text, "COMPONENTS", path), "COMPONENTS", path):
            fields = item.split()
            if len(fields) < 3:
                raise InputError(f"{path}: cannot read component '{item[:80]}'")
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            self.components[fields[1]] = {
                "master": fields[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / dbu if place else None,
                "y": int(place.group(3)) / dbu if place else None,
            }

        self.ports = {}
        for item in statements(section(text, "PINS", path), "PINS", path):
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            self.ports[item.split()[1]] = direction.group(1) if direction else None

        # Only the connections ahead of the first '+' are read, since routes hold coordinate pairs.
        self.nets = {}
        self.pin_net = {}
        pin_list = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*")
        for item in statements(section(text, "NETS", path), "NETS", path):
            head = re.split(r"\s\+\s", item, maxsplit=1)[0]
            match = pin_list.fullmatch(head)
            if not match:
                raise InputError(f"{path}: cannot read the connections of net '{head[:80]}'")
            name = match.group(1)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            self.nets[name] = connections
            for connection in connections:
                self.pin_net[connection] = name


class Results:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def check(self, title, problems, summary):
        self.checks += 1
        if not problems:
            print(f"PASS {title}: {summary}")
            return
        for problem in problems[:PRINT_LIMIT]:
            print(f"FAIL {title}: {problem}")
        if len(problems) > PRINT_LIMIT:
            print(f"FAIL {title}: {len(problems) - PRINT_LIMIT} more")
        self.failures += 1


# PLAN AND CLUSTERS
def read_plan(path):
    lines = [line.strip() for line in read_text(path).splitlines() if line.strip()]
    if not lines or lines[0].split(",") != PLAN_HEADER:
        raise InputError(f"{path} does not begin with the header {','.join(PLAN_HEADER)}")
    plan = {}
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 4 or not fields[3].isdigit():
            raise InputError(f"{path}: cannot read '{line}'")
        plan.setdefault(fields[0], []).append((fields[1], fields[2], int(fields[3])))
    if "grid" not in plan:
        raise InputError(f"{path} has no grid cluster")
    return plan


def read_clusters(path, plan):
    lines = [line.strip() for line in read_text(path).splitlines() if line.strip()]
    if not lines or lines[0].split() != CLUSTER_HEADER:
        raise InputError(f"{path} does not begin with the header {' '.join(CLUSTER_HEADER)}")
    clusters = {}
    for line in lines[1:]:
        fields = line.split()
        try:
            name, kind, region, x, y, clock = fields
            float(x), float(y)
        except ValueError:
            raise InputError(f"{path}: cannot read '{line}'")
        if kind not in plan or name in clusters or not re.fullmatch(r"[a-z0-9]+", name):
            raise InputError(f"{path}: cluster '{line}' has an unknown type, a repeated name or a name with other characters")
        clusters[name] = {"type": kind, "region": region, "clock": clock}
    if not clusters:
        raise InputError(f"{path} lists no cluster")
    return clusters


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells and version bits of a layout to the spare plan.")
    parser.add_argument("--build", default="build/xc", help="layout build folder (final.def, spares.txt)")
    parser.add_argument("--def", dest="def_path", help="default: BUILD/final.def")
    parser.add_argument("--plan", default="flow/spare_plan.csv")
    arguments = parser.parse_args()

    flow = os.environ.get("FLOW_HOME")
    pdk = os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        raise InputError("PDK_ROOT and FLOW_HOME must be set")
    masters = read_masters([os.path.join(flow, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")])
    standard = set(masters)
    plan = read_plan(arguments.plan)
    clusters = read_clusters(os.path.join(arguments.build, "spares.txt"), plan)
    def_path = arguments.def_path or os.path.join(arguments.build, "final.def")
    layout = Layout(def_path)
    macros = sorted({component["master"] for component in layout.components.values()} - standard)
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    masters.update(read_masters([os.path.join(sram, f"{name}.lef") for name in macros]))
    for kind in plan.values():
        for _, master, _ in kind:
            if master not in standard:
                raise InputError(f"{arguments.plan}: {master} is not a cell of the kit")
    print(f"{def_path}: {len(layout.components)} components, {len(layout.nets)} nets, {len(clusters)} clusters")
    results = Results()
    components = layout.components

    def centre(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        return component["x"] + width / 2, component["y"] + height / 2

    def pins_of(name, direction):
        return [pin for pin, way in masters[components[name]["master"]]["pins"].items() if way == direction]

    def is_flop(name):
        return "SCD" in masters[components[name]["master"]]["pins"]

    def driver(net):
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                if layout.ports.get(pin) == "INPUT":
                    return instance, pin
            elif masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                return instance, pin
        return None

    def tie_level(source):
        if source is None or source[0] == "PIN":
            return None
        return TIE_MASTERS.get(components[source[0]]["master"])

    # SPARE CELLS BY CLUSTER
    spares = {}
    version_spares = {}
    strays = []
    for name in components:
        version = VERSION_SPARE.match(name)
        match = SPARE_NAME.match(name)
        if version:
            version_spares[int(version.group(1))] = name
        elif match and match.group(1) in clusters:
            spares.setdefault(match.group(1), {})[name] = match.group(2)
        elif name.startswith("spare_"):
            strays.append(f"{name} belongs to no cluster of spares.txt")
    spare_names = [name for members in spares.values() for name in members] + list(version_spares.values())

    # WHOLE CLUSTERS
    problems = []
    for cluster, info in clusters.items():
        expected = {}
        tied = 0
        for kind, master, count in plan[info["type"]]:
            for index in range(count):
                expected[f"spare_{cluster}_{kind}_{index}"] = master
            inputs = [pin for pin, way in masters[master]["pins"].items() if way == "INPUT"]
            if master not in DIODE_MASTERS:
                tied += count * (1 if "SCD" in inputs else len(inputs))
        for index in range(math.ceil(tied / TIE_FANOUT)):
            expected[f"spare_{cluster}_tielo_{index}"] = "sg13g2_tielo"
        expected[f"spare_{cluster}_tiehi_0"] = "sg13g2_tiehi"
        present = spares.get(cluster, {})
        label = f"{cluster} ({info['type']}, {info['region']})"
        for name in sorted(set(expected) - set(present)):
            problems.append(f"{label} misses {name}")
        for name in sorted(set(present) - set(expected)):
            problems.append(f"{label} has an extra cell {name}")
        for name in sorted(set(expected) & set(present)):
            if components[name]["master"] != expected[name]:
                problems.append(f"{label}: {name} is {components[name]['master']} ({expected[name]} expected)")
    results.check("clusters", strays + problems,
                  f"{len(clusters)} clusters whole, {sum(len(members) for members in spares.values())} cells")

    # COUNTS AND AREA
    regions = list(dict.fromkeys(info["region"] for info in clusters.values())) + ["version"]
    kinds = list(dict.fromkeys(kind for entries in plan.values() for kind, _, _ in entries)) + ["tielo", "tiehi"]
    table = {}
    for cluster, members in spares.items():
        for name, kind in members.items():
            key = (kind, clusters[cluster]["region"])
            table[key] = table.get(key, 0) + 1
    for name in version_spares.values():
        key = (components[name]["master"].replace("sg13g2_", ""), "version")
        table[key] = table.get(key, 0) + 1
    widths = [len(region) + 2 for region in regions]
    print(f"{'kind':<8}" + "".join(f"{region:>{width}}" for region, width in zip(regions, widths)) + f"{'total':>7}")
    for kind in kinds + ["total"]:
        counts = [sum(count for (row, column), count in table.items() if column == region and kind in (row, "total"))
                  for region in regions]
        print(f"{kind:<8}" + "".join(f"{count:>{width}}" for count, width in zip(counts, widths)) + f"{sum(counts):>7}")

    cell_area = 0.0
    spare_area = 0.0
    spare_set = set(spare_names)
    for name, component in components.items():
        master = masters[component["master"]]
        if component["master"] not in standard or master["class"] == "CORE SPACER":
            continue
        area = master["size"][0] * master["size"][1]
        cell_area += area
        if name in spare_set:
            spare_area += area
    share = 100 * spare_area / cell_area if cell_area else 0.0
    results.check("spare area", [] if SHARE_PCT[0] <= share <= SHARE_PCT[1] else
                  [f"{spare_area:.1f} um2 is {share:.2f}% of {cell_area:.0f} um2 of standard cells (1 to 2% allowed)"],
                  f"{spare_area:.1f} um2 in {len(spare_names)} cells, {share:.2f}% of {cell_area:.0f} um2 of standard cells, "
                  f"fill and macros excluded (1 to 2% allowed)")

    # PLACEMENT STATUS
    # The spare stage sets FIRM, which the database writes as FIXED.
    loose = [f"{name} is {components[name]['status']}" for name in spare_names if components[name]["status"] != "FIXED"]
    results.check("fixed spares", loose, f"{len(spare_names)} spare cells FIXED")

    # TIES
    cluster_cells = [name for members in spares.values() for name in members]
    unconnected = []
    untied = []
    tie_nets = set()
    for name in cluster_cells:
        if components[name]["master"] in DIODE_MASTERS:
            continue
        inputs = pins_of(name, "INPUT")
        for pin in inputs:
            if layout.pin_net.get((name, pin)) is None:
                unconnected.append(f"{name} {pin} is unconnected")
        if components[name]["master"] in TIE_MASTERS:
            continue
        for pin in [FLOP_PINS["data"]] if is_flop(name) else inputs:
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            source = driver(net)
            if tie_level(source) is None:
                untied.append(f"{name} {pin} is on {net}, driven by {' '.join(source) if source else 'nothing'}")
            else:
                tie_nets.add(net)
    tie_loads = 0
    crowded = []
    for net in sorted(tie_nets):
        loads = len(layout.nets[net]) - 1
        tie_loads += loads
        if loads > TIE_FANOUT:
            crowded.append(f"{net} has {loads} pins")
    results.check("spare inputs connected", unconnected, "every input of every spare cell is on a net")
    results.check("spare inputs tied", untied + crowded,
                  f"{tie_loads} gate inputs and flop data pins on {len(tie_nets)} tie nets of at most {TIE_FANOUT} pins")

    # GATE OUTPUTS
    driving = []
    gates = [name for name in cluster_cells if not is_flop(name) and components[name]["master"] not in TIE_MASTERS
             and components[name]["master"] not in DIODE_MASTERS]
    for name in gates:
        for pin in pins_of(name, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                driving.append(f"{name} {pin} drives {net} with {len(layout.nets[net]) - 1} other pins")
    results.check("spare gate outputs open", driving, f"{len(gates)} gates with open outputs")

    # FLOPS
    def clock_root(net):
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if "gcp" in master:
                net = layout.pin_net.get((source[0], "CLK"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = layout.pin_net.get((source[0], "A"))
            else:
                return None
        return None

    def chain_next(net, flop):
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.nets[net]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        return pin
                elif pin == "SCD" and instance != flop:
                    return instance
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", components[instance]["master"]):
                    nets.append(layout.pin_net.get((instance, "X")))
        return None

    flop_problems = []
    flops = [name for name in cluster_cells if is_flop(name)]
    for name in flops:
        cluster = SPARE_NAME.match(name).group(1)
        clock = clock_root(layout.pin_net.get((name, FLOP_PINS["clock"])))
        if clock != clusters[cluster]["clock"]:
            flop_problems.append(f"{name} CLK is on {clock or 'no clock'} ({clusters[cluster]['clock']} expected)")
        for role in ("reset", "enable"):
            net = layout.pin_net.get((name, FLOP_PINS[role]))
            if net is None or driver(net) is None:
                flop_problems.append(f"{name} {FLOP_PINS[role]} is on {net or 'no net'} with no driver")
        net = layout.pin_net.get((name, FLOP_PINS["output"]))
        if chain_next(net, name) is None:
            flop_problems.append(f"{name} Q on {net or 'no net'} reaches no scan data pin or scan output")
    results.check("spare flops", flop_problems, f"{len(flops)} flops on their clock and reset, scan enable connected, Q in a chain")

    # VERSION BITS
    bits = {}
    for name, component in components.items():
        match = VERSION_CELL.match(unescape(name))
        if match and component["master"] not in TIE_MASTERS:
            bits.setdefault(int(match.group(1)), []).append(name)
    version_problems = []
    if sorted(bits) != list(range(VERSION_BITS)):
        version_problems.append(f"bits {' '.join(str(bit) for bit in sorted(bits))} found (0 to {VERSION_BITS - 1} expected)")
    value = 0
    farthest = 0.0
    for bit in sorted(bits):
        for name in bits[bit]:
            levels = set()
            for pin in pins_of(name, "INPUT"):
                net = layout.pin_net.get((name, pin))
                source = driver(net) if net else None
                level = tie_level(source)
                if level is None:
                    version_problems.append(f"bit {bit}: {unescape(name)} {pin} is not on a tie")
                elif len(layout.nets[net]) != 2:
                    version_problems.append(f"bit {bit}: tie {unescape(source[0])} drives {len(layout.nets[net]) - 1} pins")
                else:
                    levels.add(level)
            if len(levels) != 1:
                continue
            level = levels.pop()
            value |= (level == "hi") << bit
            other = "lo" if level == "hi" else "hi"
            spare = version_spares.get(bit)
            if spare is None or components[spare]["master"] != f"sg13g2_tie{other}":
                version_problems.append(f"bit {bit}: no spare_version{bit}_tie{other}")
                continue
            distance = math.dist(centre(spare), centre(name))
            farthest = max(farthest, distance)
            if distance > VERSION_REACH_UM:
                version_problems.append(f"bit {bit}: {spare} lies {distance:.1f} um from {unescape(name)}")
    results.check("version bits", version_problems,
                  f"{len(bits)} bits read 0x{value:04x}, each on its own tie with a spare tie of the other level "
                  f"at most {farthest:.1f} um away (within {VERSION_REACH_UM:.0f} um)")

    # REACH
    # Every cell needs a clk spare flop in reach, and every pclk flop a pclk one, since a flop on
    # the other clock would need a new leaf.
    grid_kinds = ["flop"] + [kind for kind, _, _ in plan["grid"] if kind != "flop"]
    points = {kind: [] for kind in grid_kinds + ["pclk flop"]}
    for cluster, members in spares.items():
        for name, kind in members.items():
            if kind == "flop":
                points["flop" if clusters[cluster]["clock"] == "clk" else "pclk flop"].append(centre(name))
            elif kind in points:
                points[kind].append(centre(name))
    cells = []
    unplaced = []
    for name, component in components.items():
        if name in spare_set or component["master"] not in standard or masters[component["master"]]["class"] == "CORE SPACER":
            continue
        if component["x"] is None:
            unplaced.append(f"{name} is unplaced")
            continue
        cells.append((name, centre(name)))
    far = list(unplaced)
    worst_lines = []
    reach_buckets = math.ceil(REACH_UM / BUCKET_UM)
    pclk_flops = [(name, centre(name)) for name, component in components.items()
                  if name not in spare_set and component["master"] in standard and is_flop(name)
                  and clock_root(layout.pin_net.get((name, FLOP_PINS["clock"]))) == "pclk"]
    if not pclk_flops:
        far.append("no pclk flop found")
    for kind in grid_kinds + ["pclk flop"]:
        buckets = {}
        for point in points[kind]:
            buckets.setdefault((int(point[0] // BUCKET_UM), int(point[1] // BUCKET_UM)), []).append(point)
        nearby = {}
        worst = (0.0, None)
        beyond = 0
        for name, (x, y) in (pclk_flops if kind == "pclk flop" else cells):
            key = (int(x // BUCKET_UM), int(y // BUCKET_UM))
            if key not in nearby:
                nearby[key] = [point for dx in range(-reach_buckets, reach_buckets + 1) for dy in range(-reach_buckets, reach_buckets + 1)
                               for point in buckets.get((key[0] + dx, key[1] + dy), [])]
            candidates = nearby[key]
            distance = min((math.hypot(x - px, y - py) for px, py in candidates), default=math.inf)
            if distance > REACH_UM:
                distance = min((math.hypot(x - px, y - py) for px, py in points[kind]), default=math.inf)
                beyond += 1
                if beyond <= 3:
                    far.append(f"{unescape(name)} at ({x:.1f}, {y:.1f}) lies {distance:.1f} um from the nearest spare {kind}")
            if distance > worst[0]:
                worst = (distance, name)
        if beyond > 3:
            far.append(f"{beyond - 3} more cells beyond {REACH_UM:.0f} um of a spare {kind}")
        worst_lines.append(f"{kind:<9} {worst[0]:7.1f} um  {unescape(worst[1]) if worst[1] else '-'}")
    print(f"worst distance from a standard cell to a spare of each kind ({len(cells)} cells):")
    for line in worst_lines:
        print(f"  {line}")
    results.check("reach", far, f"every standard cell within {REACH_UM:.0f} um of a clk spare flop and of every grid gate kind, "
                  f"and each of {len(pclk_flops)} pclk flops of a pclk spare flop")

    if results.failures:
        print(f"FAILED: {results.failures} of {results.checks} checks failed")
        return 1
    print(f"PASSED: {results.checks} checks passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL input: {error}")
        print("FAILED: the check cannot run")
        sys.exit(1)
