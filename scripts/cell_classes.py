#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

CLOCK_PORTS = ("clk", "pclk")
SCAN_ENABLE_PORT = "scan_en"
SELECT_REGISTERS = "u_map_ctrl.sel_stored"
HOLD_BANK_REGISTERS = "u_slot_store.g_plane"
FILL_BANK_SOURCES = ".i2_data"
PORT = "PIN"  # instance field of a port in a DEF connection

# CELL KINDS
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
DELAY = re.compile(r"^sg13g2_dlygate")
FLOP = re.compile(r"^sg13g2_s?dfrbp")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
RAM = re.compile(r"^RM_IHPSG13_")
TIE = re.compile(r"^sg13g2_tie")

# INSTANCE NAMES
HOLD_NAME = re.compile(r"^hold\d+$")
SCAN_ENABLE_TREE_NAME = re.compile(r"^scan_en_tree_")
# Inverters that synthesis or gate remapping named are logic. Repair adds the others as repeaters.
LOGIC_INVERTER_NAME = re.compile(r"^(_\d+_|remap\d+)$")

HOLD_CLASSES = [
    "scan hop, same leaf",
    "scan hop, different leaves",
    "RAM input",
    "from input port",
    "to output port",
    "functional and other",
]
DATA_CLASSES = [
    "select fan-out",
    "hold bank to crossbar",
    "scan-enable tree",
    "resets",
    "ingress I2 to fill bank",
    "ports",
    "long wires and other",
]

NO_REGISTER, SELECT_ONLY, OTHER_SOURCE = 0, 1, 2


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


def section(text, name, path):
    start = re.search(rf"^\s*{name} \d+ ;", text, re.M)
    end = re.search(rf"^\s*END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise InputError(f"{path} has no {name} section")
    return text[start.end():end.start()]


def statements(body):
    return [item for item in re.split(r"\n\s*- ", "\n" + body) if item.strip()]


# LEF VIEWS
def read_lef(path):
    sizes = {}
    outputs = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", read_text(path), re.S | re.M):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
        if not size:
            raise InputError(f"{path}: {name} has no SIZE")
        sizes[name] = float(size.group(1)) * float(size.group(2))
        pins = re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S | re.M)
        outputs[name] = {pin for pin, direction in pins if direction == "OUTPUT"}
    if not sizes:
        raise InputError(f"{path} holds no MACRO")
    return sizes, outputs


# DEF CONNECTIVITY
def is_output(outputs, master, pin):
    if master in outputs:
        return pin in outputs[master]
    # The RAM views are not read. Their only outputs are the data pins.
    return pin.startswith("A_DOUT")


class Layout:
    def __init__(self, path, outputs):
        text = read_text(path)
        self.masters = {}
        for item in statements(section(text, "COMPONENTS", path)):
            fields = item.split()
            if len(fields) < 2:
                raise InputError(f"{path}: cannot read component {item[:80]!r}")
            self.masters[fields[0]] = fields[1]
        unknown = sorted({master for master in self.masters.values()
                          if master not in outputs and not RAM.match(master)})
        if unknown:
            raise InputError(f"{path}: no LEF view of {', '.join(unknown[:5])}")

        directions = {}
        for item in statements(section(text, "PINS", path)):
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            directions[item.split()[0]] = direction.group(1) if direction else "INOUT"

        self.driver = {}
        self.sinks = defaultdict(list)
        self.pin_net = {}
        self.output_net = {}
        self.inputs = defaultdict(list)
        self.port_net = {}
        for item in statements(section(text, "NETS", path)):
            net, _, rest = item.partition(" ")
            net = net.strip()
            head = re.match(r"[^+;]*", rest).group()
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst == PORT:
                    self.port_net[pin] = net
                    if directions.get(pin) == "INPUT":
                        self.set_driver(net, PORT, pin, path)
                    else:
                        self.sinks[net].append((PORT, pin))
                    continue
                master = self.masters.get(inst)
                if master is None:
                    raise InputError(f"{path}: net {net} connects {inst}, which is no component")
                self.pin_net[(inst, pin)] = net
                if is_output(outputs, master, pin):
                    self.set_driver(net, inst, pin, path)
                    self.output_net[inst] = net
                else:
                    self.sinks[net].append((inst, pin))
                    self.inputs[inst].append(net)
        if not self.pin_net:
            raise InputError(f"{path}: the NETS section connects no cell")

    def set_driver(self, net, inst, pin, path):
        if net in self.driver:
            raise InputError(f"{path}: net {net} has two drivers, {self.driver[net]} and {(inst, pin)}")
        self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.masters.get(inst, PORT)


# TRACING
def end_sinks(layout, net, passes):
    ends = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.sinks.get(net, ()):
            if inst != PORT and pin == "A" and passes(inst):
                stack.append(layout.output_net.get(inst))
            else:
                ends.append((inst, pin))
    return ends


def root_driver(layout, net, passes):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None or driver[0] == PORT or not passes(driver[0]):
            return net, driver
        net = layout.pin_net.get((driver[0], "A"))
    return net, None


# CLOCK TREE
def trace_clocks(layout):
    tree = {}
    gates = set()
    leaves = Counter()
    other_loads = 0
    for port in CLOCK_PORTS:
        if port not in layout.port_net:
            raise InputError(f"no net on the clock port {port}")
        stack = [layout.port_net[port]]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in layout.sinks.get(net, ()):
                master = layout.master(inst)
                if BUFFER.match(master) or INVERTER.match(master):
                    tree[inst] = port
                    stack.append(layout.output_net.get(inst))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    gates.add(inst)
                    stack.append(layout.output_net.get(inst))
                elif (FLOP.match(master) and pin == "CLK") or (RAM.match(master) and pin == "A_CLK"):
                    leaves[net] += 1
                else:
                    other_loads += 1
    if not leaves:
        raise InputError("the clock ports reach no register")
    return tree, gates, leaves, other_loads


# HOLD CELLS
def hold_class(layout, cell, passes):
    ends = end_sinks(layout, layout.output_net.get(cell), passes)
    _, driver = root_driver(layout, layout.pin_net.get((cell, "A")), passes)
    if not ends or driver is None:
        return None, ends
    masters = [layout.master(inst) for inst, pin in ends]
    if any(RAM.match(master) for master in masters):
        return "RAM input", ends
    if driver[0] == PORT:
        return "from input port", ends
    if any(master == PORT for master in masters):
        return "to output port", ends

    launch = driver[0]
    scan_hop = FLOP.match(layout.master(launch)) and all(
        pin == "SCD" and FLOP.match(master) for (inst, pin), master in zip(ends, masters))
    if not scan_hop:
        return "functional and other", ends
    launch_leaf = layout.pin_net.get((launch, "CLK"))
    capture_leaves = {layout.pin_net.get((inst, "CLK")) for inst, pin in ends}
    if launch_leaf is None or None in capture_leaves:
        return None, ends
    return ("scan hop, same leaf" if capture_leaves == {launch_leaf} else "scan hop, different leaves"), ends


# DATA BUFFERS
def register_sources(layout, start, memo):
    stack = [start]
    active = set()
    while stack:
        net = stack[-1]
        if net in memo:
            stack.pop()
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == PORT:
            memo[net] = OTHER_SOURCE
            continue
        inst = driver[0]
        master = layout.master(inst)
        if FLOP.match(master):
            memo[net] = SELECT_ONLY if inst.startswith(SELECT_REGISTERS) else OTHER_SOURCE
            continue
        if RAM.match(master):
            memo[net] = OTHER_SOURCE
            continue
        if TIE.match(master):
            memo[net] = NO_REGISTER
            continue
        inputs = layout.inputs.get(inst, [])
        if net not in active:
            active.add(net)
            stack.extend(other_net for other_net in inputs if other_net not in memo and other_net not in active)
            continue
        # An input still open here closes a loop and adds no register.
        memo[net] = max((memo.get(other_net, NO_REGISTER) for other_net in inputs), default=NO_REGISTER)
        active.discard(net)
        stack.pop()
    return memo[start]


def data_class(layout, cell, passes, caches):
    root_net, driver = root_driver(layout, layout.pin_net.get((cell, "A")), passes)
    if driver == (PORT, SCAN_ENABLE_PORT):
        return "scan-enable tree"
    if driver is None:
        return "long wires and other"
    own_loads = layout.sinks.get(layout.output_net.get(cell), ())
    if driver[0] == PORT or any(inst == PORT for inst, pin in own_loads):
        return "ports"

    ends, sources = caches
    if root_net not in ends:
        ends[root_net] = Counter(pin for inst, pin in end_sinks(layout, root_net, passes))
    pins = ends[root_net]
    if pins["RESET_B"] > sum(pins.values()) / 2:
        return "resets"
    if register_sources(layout, root_net, sources) == SELECT_ONLY:
        return "select fan-out"
    inst = driver[0]
    if FLOP.match(layout.master(inst)) and inst.startswith(HOLD_BANK_REGISTERS):
        return "hold bank to crossbar"
    if FLOP.match(layout.master(inst)) and FILL_BANK_SOURCES in inst:
        return "ingress I2 to fill bank"
    return "long wires and other"


# REPORT
def drive_order(master):
    family, strength = re.match(r"(.*?)(\d*)$", master).groups()
    return family, int(strength or 0)


def main():
    parser = argparse.ArgumentParser(
        description="Count the clock tree, hold cells and data buffers of a final DEF by class.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", help="standard-cell LEF, for sizes and pin directions "
                        "(default: the platform's, under FLOW_HOME)")
    arguments = parser.parse_args()

    lef = arguments.lef
    if lef is None:
        if not os.environ.get("FLOW_HOME"):
            raise InputError("FLOW_HOME is not set, so give the standard-cell LEF with --lef")
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    sizes, outputs = read_lef(lef)
    layout = Layout(arguments.def_file, outputs)

    def area(cells):
        return sum(sizes.get(layout.masters[cell], 0.0) for cell in cells)

    tree, gates, leaves, other_loads = trace_clocks(layout)

    # Hold cells
    hold_cells = sorted(cell for cell, master in layout.masters.items()
                        if HOLD_NAME.match(cell) or DELAY.match(master))

    def hold_passes(inst):
        master = layout.master(inst)
        return (BUFFER.match(master) or DELAY.match(master)) and inst not in tree

    counts = {name: Counter() for name in HOLD_CLASSES}
    hold_area = Counter()
    endpoints = defaultdict(set)
    unclassified = []
    for cell in hold_cells:
        name, ends = hold_class(layout, cell, hold_passes)
        if name is None:
            unclassified.append(cell)
            continue
        counts[name]["hold" if HOLD_NAME.match(cell) else "delay"] += 1
        hold_area[name] += area([cell])
        endpoints[name].update(ends)
    if unclassified:
        raise InputError(f"{len(unclassified)} hold cells have no end pin, driver or clock pin to classify by: "
                         f"{' '.join(unclassified[:10])}")

    # Data buffers and inverters
    def repeats(inst):
        master = layout.master(inst)
        return bool(BUFFER.match(master) or DELAY.match(master)
                    or (INVERTER.match(master) and not LOGIC_INVERTER_NAME.match(inst)))

    held = set(hold_cells)
    enable_tree = [cell for cell in layout.masters if SCAN_ENABLE_TREE_NAME.match(cell)]
    data_cells = sorted(cell for cell in layout.masters
                        if repeats(cell) and cell not in tree and cell not in held
                        and not SCAN_ENABLE_TREE_NAME.match(cell))
    caches = ({}, {})
    buffers = Counter()
    inverters = Counter()
    data_area = Counter()
    for cell in data_cells:
        name = data_class(layout, cell, repeats, caches)
        if BUFFER.match(layout.masters[cell]):
            buffers[name] += 1
        else:
            inverters[name] += 1
        data_area[name] += area([cell])

    # Clock tree table
    print(f"CLOCK TREE: {len(tree)} cells, {len(gates)} clock gates, "
          f"{sum(leaves.values())} sinks on {len(leaves)} leaf nets")
    if other_loads:
        print(f"{other_loads} other pins on clock nets")
    by_master = defaultdict(list)
    for cell in tree:
        by_master[layout.masters[cell]].append(cell)
    print(f"{'master':<24}{'cells':>7}{'area_um2':>11}")
    for master in sorted(by_master, key=drive_order):
        print(f"{master:<24}{len(by_master[master]):>7}{area(by_master[master]):>11.1f}")
    print(f"{'all':<24}{len(tree):>7}{area(tree):>11.1f}")
    print()
    print(f"{'sinks per leaf':<24}{'nets':>7}")
    histogram = Counter(leaves.values())
    for sinks in sorted(histogram):
        print(f"{sinks:<24}{histogram[sinks]:>7}")
    print()

    # Hold cell table
    print("HOLD CELLS (delay: delay cells not named hold)")
    print(f"{'class':<28}{'hold':>7}{'delay':>7}{'area_um2':>11}{'endpoints':>11}")
    for name in HOLD_CLASSES:
        print(f"{name:<28}{counts[name]['hold']:>7}{counts[name]['delay']:>7}"
              f"{hold_area[name]:>11.1f}{len(endpoints[name]):>11}")
    total = sum(counts.values(), Counter())
    all_endpoints = set().union(*endpoints.values())
    print(f"{'all':<28}{total['hold']:>7}{total['delay']:>7}{sum(hold_area.values()):>11.1f}"
          f"{len(all_endpoints):>11}")
    print()

    # Data buffer table
    print("DATA BUFFERS AND INVERTERS (by the root driver of their input)")
    print(f"{'class':<28}{'buffers':>9}{'inverters':>11}{'area_um2':>11}")
    for name in DATA_CLASSES:
        print(f"{name:<28}{buffers[name]:>9}{inverters[name]:>11}{data_area[name]:>11.1f}")
    print(f"{'all':<28}{sum(buffers.values()):>9}{sum(inverters.values()):>11}{sum(data_area.values()):>11.1f}")
    print(f"not counted: {len(enable_tree)} scan-enable tree cells, {area(enable_tree):.1f} um2")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"cell_classes: {error}")
