#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
TOP = "xc"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBRARIES = {(mode, corner): f"xc_{name}" if mode == "func" else f"xc_{mode}_{name}"
             for mode in MODES for corner, name in CORNERS.items()}
VIEW_FILES = ["xc.lef", "xc.v", "xc.gds", "func.sdc", "shift.sdc", "cell_table.csv"] + \
    [f"{library}.lib" for library in LIBRARIES.values()] + [f"xc_{corner}.spef" for corner in CORNERS]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = (SUPPLY_LAYER, "TopMetal2")  # the layers that the chip's grid reaches the block on
RAM_COUNT = 8
FILL_MASTERS = re.compile(r"sg13g2_(fill|decap)_")
EDGE_TOLERANCE = 0.005

# Sign-off derates every cell and wire by 5% each way. The timer writes the derate into the views'
# setup and hold arcs but not into their clock-to-output arcs or clock tree paths. For a port path,
# the reference register's arrival and the capturing or launching register's arrival move 5% apart
# each, so the view may differ from sign-off by about 10% of the clock's mean
# arrival, plus 0.05 ns for the port's own path and slew.
ARC_SHARE = 0.10
ARC_MARGIN = 0.05

# The shift views leave scan_en free, and it reaches scan flops and clock gates of both clocks.
# Sign-off holds it at 1, so its arcs are held to a flat run in which it is free instead.
SCAN_ENABLE = "scan_en"
SCAN_ENABLE_CLOCKS = sorted(set(check_floorplan.CHAIN_CLOCKS.values()))

# The flat runs time the netlist view with the views' parasitics and the chip constraints, so
# they differ from sign-off by extraction alone. They are held to sign-off's own bar for a
# recorded slack, 2% of the period. The router's timer gives a port path no credit for the clock
# path that the reference register shares with the port's register (0.21 ns at slow, where the
# open timer agrees with sign-off within 0.01 ns), so a port path gets 5% of the clock's mean
# arrival on top.
FLAT_SHARE = 0.02
REFERENCE_SHARE = 0.05

# The views' parasitics carry about 2% more wire capacitance than sign-off's own extraction of the
# same layout (sign-off counts loaded nets only), and the clock trees' delay moves with it.
CAPACITANCE_SHARE = 0.05
ARRIVAL_SHARE = 0.02
ARRIVAL_MARGIN = 0.005

# A Liberty pin carries a capacitance alone, so the chip's timer drives the block's port wire as a
# lumped load and gets its driver's delay wrong: on scan_en's 0.26 pF the shift views' hold arcs
# came out 0.12 ns optimistic (run 031). Every input pin is held to a bound of its layout.
# The xc layout's pins are each held to their own figure in the views of run 037, at each
# corner. The same layout gives the same figures, and the tolerance of 0.0005 pF only covers
# the four digits to which a view may print them. It is less than 5 um of wire on any layer.
LAYOUTS = ("xc", "xc_compact")
RECORDED_CAPACITANCE = "signoff/xc_pin_capacitance.csv"
CAPACITANCE_TOLERANCE = 0.0005

# On the compact layout every input pin drives exactly one cell placed at the pin: its port buffer
# (sg13g2_buf_4, 0.004 pF at fast), or at a clock pin the root of the tree (sg13g2_buf_16,
# 0.019 pF). Each bound allows that cell and 0.011 pF of wire, which release 1.3's port nets
# reach at 55 to 110 um from the pin. scan_en, whose tree's root is at its pin, has 0.010 pF.
COMPACT_CAPACITANCE = {"data": 0.015, "clock": 0.030}


class InputError(Exception):
    pass


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1
        return passed


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bits(ports):
    """Every bit of a {name: (direction, width)} port table."""
    found = {}
    for name, (direction, width) in ports.items():
        if width == 1:
            found[name] = direction
        else:
            for index in range(width):
                found[f"{name}[{index}]"] = direction
    return found


def short(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# DESIGN

def design_ports(root):
    """Ports of the top module in the RTL: {name: (direction, width)}."""
    design = json.loads(read_text(os.path.join(root, "design.json")))
    for path in design["files"]:
        text = read_text(os.path.join(root, path))
        match = re.search(rf"^module {design['top']}\b.*?\((.*?)\);", text, re.S | re.M)
        if match and "input" in match.group(1):
            ports = {}
            for direction, high, low, name in re.findall(
                    r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(1)):
                width = int(high) - int(low) + 1 if high else 1
                ports[name] = ("input" if direction == "input" else "output", width)
            return ports
    raise InputError(f"no ports of {design['top']} in the RTL")


def port_clocks(root, ports):
    """The clock of each port bit from the interface note's port table; scan bits by chain."""
    text = read_text(os.path.join(root, "doc/interface.rst"))
    section = re.search(r"^Ports\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S | re.M)
    if not section:
        raise InputError("doc/interface.rst has no Ports section")
    clocks = {}
    for row in re.split(r"\n   \* - ", section.group(1))[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ?", row)]
        if len(cells) < 5:
            continue
        for name in re.findall(r"``(\w+)``", cells[0]):
            clocks[name] = (re.findall(r"``(\w+)``", cells[3]) or [""])[0]
    missing = set(ports) - set(clocks)
    if missing:
        raise InputError(f"the interface note's port table lacks {short(missing)}")
    found = {}
    for name, (_, width) in ports.items():
        for index in range(width):
            bit = name if width == 1 else f"{name}[{index}]"
            found[bit] = check_floorplan.CHAIN_CLOCKS[index] if name in ("scan_in", "scan_out") else clocks[name]
    return found


def pin_edge(name):
    """The die edge of a signal pin, by the floorplan check's rule."""
    if name.startswith("ln_"):
        return "north"
    if name.startswith("ad_"):
        return "south"
    if name.startswith(check_floorplan.WEST_PORTS):
        return "west"
    return None


# GDS

def read_layer_names(map_path):
    """GDS (layer, datatype) of each layer's pins and labels, and of the die area."""
    pins = {}
    labels = {}
    boundary = None
    for line in read_text(map_path).splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, kind, layer, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
        if name == "NAME" and kind.endswith("/PIN"):
            labels[(layer, datatype)] = kind.split("/")[0]
        elif kind == "PIN,LEFPIN":
            pins[name] = (layer, datatype)
        elif name == "DIEAREA":
            boundary = (layer, datatype)
    if not pins or not labels or boundary is None:
        raise InputError(f"{map_path} gives no pin, label or die area layers")
    return pins, labels, boundary


class Gds:
    def __init__(self, path, map_path):
        try:
            import klayout.db as db
        except ImportError:
            raise InputError("the klayout Python module is missing")
        pin_layers, label_layers, boundary = read_layer_names(map_path)
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(TOP)
        if top is None:
            raise InputError(f"{path} has no cell {TOP}")
        self.dbu = layout.dbu
        self.boundary = None
        self.labels = {}
        self.pin_shapes = {}
        self.metal = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if key == boundary:
                box = db.Region(top.begin_shapes_rec(index)).bbox()
                self.boundary = [value * self.dbu for value in (box.left, box.bottom, box.right, box.top)]
            if key in label_layers:
                for shape in top.shapes(index).each(db.Shapes.STexts):
                    text = shape.text
                    self.labels.setdefault(text.string, []).append(
                        (label_layers[key], text.x * self.dbu, text.y * self.dbu))
            for name, pin_key in pin_layers.items():
                if info.layer == pin_key[0] and name in CHIP_LAYERS:
                    region = self.metal.setdefault(name, db.Region())
                    region.insert(top.begin_shapes_rec(index))
                if key == pin_key:
                    self.pin_shapes[name] = [self.microns(shape.bbox()) for shape in top.shapes(index).each()
                                             if shape.is_box() or shape.is_polygon()]
        self.db = db

    def microns(self, box):
        return tuple(round(value * self.dbu, 3) for value in (box.left, box.bottom, box.right, box.top))

    def region(self, rects):
        region = self.db.Region()
        for rect in rects:
            region.insert(self.db.Box(*[round(value / self.dbu) for value in rect]))
        return region


# LEF

class Lef:
    def __init__(self, path):
        text = read_text(path)
        macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}", text, re.S | re.M)
        if not macro:
            raise InputError(f"{path} has no macro {TOP}")
        body = macro.group(1)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
        block = re.search(r"CLASS (\w+)", body)
        self.size = (float(size.group(1)), float(size.group(2))) if size else None
        self.kind = block.group(1) if block else None
        self.top_layers = sorted(set(re.findall(r"LAYER (TopVia2|TopMetal2)\b", text)))
        self.pins = {}
        for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
            direction = re.search(r"DIRECTION (\w+)", pin)
            use = re.search(r"USE (\w+)", pin)
            rects = []
            for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^\n]*\n)+)", pin):
                for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", shapes):
                    rects.append((layer, tuple(float(value) for value in rect)))
            self.pins[name] = {
                "direction": direction.group(1).lower() if direction else None,
                "use": use.group(1) if use else None,
                "rects": rects,
                "gate_area": "ANTENNAGATEAREA" in pin,
                "diff_area": "ANTENNADIFFAREA" in pin,
            }
        self.obstructions = {}
        section = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
        if section:
            for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^\n]*\n)+)", section.group(1)):
                self.obstructions.setdefault(layer, []).extend(
                    tuple(float(value) for value in rect)
                    for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", shapes))


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            position += 1
    libraries = root.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


class Liberty:
    def __init__(self, path):
        library = read_liberty(path)
        cells = [cell for cell in library.children("cell") if cell.args == [TOP]]
        if not cells:
            raise InputError(f"{path} has no cell {TOP}")
        cell = cells[0]
        self.name = library.args[0] if library.args else None
        self.area = float(cell.attributes.get("area", "nan"))
        types = {group.args[0]: (int(group.attributes.get("bit_from", -1)), int(group.attributes.get("bit_to", -1)))
                 for group in library.children("type")}
        self.ports = {}
        self.pins = {}
        self.bus_errors = []
        for bus in cell.children("bus"):
            name = bus.args[0]
            bounds = types.get(bus.attributes.get("bus_type"))
            if bounds is None:
                self.bus_errors.append(f"{name} has no bus type")
                continue
            width = abs(bounds[0] - bounds[1]) + 1
            self.ports[name] = (bus.attributes.get("direction"), width)
            for pin in bus.children("pin"):
                self.add_pin(pin, bus.attributes.get("direction"))
        for pin in cell.children("pin"):
            self.ports[pin.args[0]] = (pin.attributes.get("direction"), 1)
            self.add_pin(pin, pin.attributes.get("direction"))

    def add_pin(self, pin, direction):
        arcs = [(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
                for timing in pin.children("timing")]
        figures = [float(pin.attributes[name]) for name in ("capacitance", "rise_capacitance", "fall_capacitance")
                   if name in pin.attributes]
        self.pins[pin.args[0]] = {
            "direction": pin.attributes.get("direction", direction),
            "clock": pin.attributes.get("clock") == "true",
            "arcs": arcs,
            "capacitance": max(figures) if figures else None,
        }


# NETLIST AND LAYOUT

class Netlist:
    def __init__(self, path):
        text = read_text(path)
        module = re.search(rf"^module {TOP} \((.*?)\);\n(.*?)^endmodule", text, re.S | re.M)
        if not module:
            raise InputError(f"{path} has no module {TOP}")
        body = module.group(2)
        self.ports = {}
        for direction, high, low, name in re.findall(r"^ (input|output) (?:\[(\d+):(\d+)\] )?(\w+);", body, re.M):
            self.ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
        self.nets = set(re.findall(r"^ wire (?:\[\d+:\d+\] )?(\\\S+|\w+) ?;", body, re.M))
        self.instances = {}
        for master, name in re.findall(r"^ (\w+) (\\\S+|\w+) *\(", body, re.M):
            self.instances[name.lstrip("\\")] = master
        connections = "\n".join(line for line in body.splitlines()
                                if not re.match(r"\s*(input|output|wire|assign)\b", line))
        self.read = set(re.findall(r"\b([A-Za-z_]\w*(?:\[\d+\])?)", connections))


def column_left(build):
    """West edge of the RAM column, as the floorplan recorded it."""
    path = os.path.join(build, "1_floorplan.settings")
    for line in read_text(path).splitlines():
        name, _, value = line.partition(" ")
        if name == "column_left":
            return float(value)
    raise InputError(f"{path} has no column_left")


def def_components(path):
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
    if not components:
        raise InputError(f"{path} has no components")
    return components


def read_spef(path):
    """Header values, port names and the nets with their total capacitance in the file's unit."""
    header = {}
    ports = set()
    names = {}
    nets = {}
    section = "header"
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                nets[names.get(fields[1], fields[1])] = float(fields[2])
                section = None
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif not line.strip():
                if section != "header":
                    section = None
            elif section == "header" and line.startswith("*"):
                fields = line.split(None, 1)
                header[fields[0]] = fields[1].strip().strip('"') if len(fields) == 2 else ""
            elif section == "names":
                number, name = line.split(None, 1)
                names[number] = name.strip().replace("\\", "")
            elif section == "ports":
                name = line.split()[0]
                ports.add(names.get(name, name).replace("\\", ""))
    return header, ports, nets


# SIGN-OFF RUN

class Signoff:
    def __init__(self, report_path):
        report = json.loads(read_text(report_path))
        self.figures = report.get("figures", {})
        self.inputs = report.get("inputs", {})
        self.timing = os.path.join(os.path.dirname(report_path), "timing")

    def figure(self, name):
        if name not in self.figures:
            raise InputError(f"the sign-off report has no figure {name}")
        return self.figures[name]

    def endpoints(self, mode, corner):
        """Worst slack at each endpoint, with its startpoint, from sign-off's timing facts."""
        path = os.path.join(self.timing, mode, corner, "sta.tsv")
        found = {}
        for line in read_text(path).splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            side, kind, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            key = (end, side)
            if key not in found or slack < found[key][0]:
                found[key] = (slack, start, kind)
        if not found:
            raise InputError(f"{path} has no slack")
        return found

    def port_delays(self, mode, corner):
        """{(port, min|max): (input|output, value, clock)} as sign-off read the constraints."""
        path = os.path.join(self.timing, mode, corner, "effective.sdc")
        delays = {}
        for kind, value, clock, side, port in re.findall(
                r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*?\[get_ports \{(\S+)\}\]$",
                read_text(path), re.M):
            delays[(port, side)] = (kind, float(value), clock)
        uncertainty = {}
        for side, value, clock in re.findall(
                r"^set_clock_uncertainty -(setup|hold) (\S+) (?:\[get_clocks \{)?(\w+)", read_text(path), re.M):
            uncertainty[(clock, "max" if side == "setup" else "min")] = float(value)
        periods = {clock: float(period) for clock, period in re.findall(
            r"^create_clock -name (\w+) -period (\S+)", read_text(path), re.M)}
        if not delays or not periods:
            raise InputError(f"{path} has no port delays or clocks")
        return delays, uncertainty, periods


# TIMER

def run_timer(timer, work, name, script, environment, timeout):
    """Runs one timer session; its facts file must end with DONE."""
    os.makedirs(work, exist_ok=True)
    script_path = os.path.join(work, f"{name}.tcl")
    facts = os.path.join(work, f"{name}.tsv")
    log = os.path.join(work, f"{name}.log")
    with open(script_path, "w") as handle:
        handle.write(script)
    if os.path.exists(facts):
        os.remove(facts)
    command = shlex.split(timer) + [script_path]
    env = dict(os.environ, FACTS=os.path.abspath(facts), **environment)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, timeout=timeout,
                                    cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise InputError(f"timer session {name} ran past {timeout} s (log {log})")
    except OSError as error:
        raise InputError(f"timer session {name} did not start: {error.strerror}")
    lines = read_text(facts).splitlines() if os.path.exists(facts) else []
    if result.returncode != 0 or not lines or lines[-1] != "DONE":
        tail = read_text(log).splitlines()[-3:]
        raise InputError(f"timer session {name} failed (exit {result.returncode}): {' | '.join(tail)}")
    return [line.split("\t") for line in lines[:-1]]


REPORT_PROCS = """
proc report_clocks {file side ports} {
    foreach port $ports {
        foreach clock [all_clocks] {
            foreach path [find_timing_paths -from [get_ports $port] -to $clock -path_delay $side -group_path_count 1] {
                puts $file "clock\\t$side\\t[get_name $clock]\\t$port\\t[get_property $path slack]"
            }
        }
    }
}

proc report_ends {file side args} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \\
            -unique_paths_to_endpoint {*}$args] {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $file "end\\t$side\\t$end\\t$start\\t[get_property $path slack]"
    }
}
"""

LIBERTY_SESSION = """
set facts [open $::env(FACTS) w]
read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
read_liberty $::env(KIT_LIB)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(WRAPPER)
link_design xc_chip
create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
create_clock -name pclk -period $::env(PCLK_PERIOD) [get_ports pclk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
foreach {port clock} $::env(PORT_CLOCKS) {
    if {[sta::port_direction [get_ports $port]] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}
if {$::env(SHARED_INPUTS) ne ""} {
    set_clock_groups -asynchronous -group clk -group pclk
}
foreach port $::env(SHARED_INPUTS) {
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    }
}
REPORT_PROCS
foreach side {max min} {
    report_ends $facts $side -from [all_inputs]
    report_ends $facts $side -to [all_outputs]
    report_clocks $facts $side $::env(SHARED_INPUTS)
}
puts $facts DONE
close $facts
"""

FLAT_SESSION = """
source flow/settings.tcl
set facts [open $::env(FACTS) w]
read_views $::env(CORNER)
read_verilog $::env(NETLIST)
link_design xc
read_sdc $::env(SDC)
read_spef $::env(SPEF)
REPORT_PROCS
foreach side {max min} {
    report_ends $facts $side
    foreach port [all_inputs -no_clocks] {
        foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            puts $facts "port\t$side\t$end\t[get_full_name $port]\t[get_property $path slack]"
        }
    }
}
puts $facts DONE
close $facts
"""


# The netlist in shift mode with scan_en free, timed from the reference registers of the chip
# constraints at no input delay.
SCAN_ENABLE_SESSION = """
source flow/settings.tcl
set facts [open $::env(FACTS) w]
read_views $::env(CORNER)
read_verilog $::env(NETLIST)
link_design xc
read_sdc $::env(SDC)
read_spef $::env(SPEF)
REPORT_PROCS
foreach side {max min} {
    report_clocks $facts $side $::env(SHARED_INPUTS)
}
puts $facts DONE
close $facts
"""


def free_scan_enable(source, target):
    """A copy of the chip's shift constraints in which scan_en is free and timed from each clock's
    reference register."""
    text, count = re.subn(rf"^set_case_analysis 1 \[get_ports \{{?{SCAN_ENABLE}\}}?\]\n", "", read_text(source),
                          flags=re.M)
    if count != 1:
        raise InputError(f"{source} holds {SCAN_ENABLE} {count} times, not once")
    # The clocks are asynchronous, and each input delay must meet only its own clock.
    text += f"set_clock_groups -asynchronous {' '.join(f'-group {clock}' for clock in SCAN_ENABLE_CLOCKS)}\n"
    for clock in SCAN_ENABLE_CLOCKS:
        if f"${clock}_reference" not in text:
            raise InputError(f"{source} names no reference register of {clock}")
        text += (f"set_input_delay 0 -clock {clock} -reference_pin ${clock}_reference -add_delay "
                 f"[get_ports {SCAN_ENABLE}]\n")
    with open(target, "w") as handle:
        handle.write(text)


def wrapper_netlist(path, ports):
    names = list(ports)
    lines = [f"module xc_chip ({', '.join(names)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(f"  {TOP} u_xc (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CHECKS

def check_files(result, views):
    missing = [name for name in VIEW_FILES if not os.path.isfile(os.path.join(views, name))]
    result.check(not missing, f"every view is in {views} ({short(missing) if missing else 'none missing'})")
    return not missing


def check_ports(result, label, found, expected):
    """Names, directions and widths of one view's ports against the design's."""
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    wrong = [name for name in set(found) & set(expected) if found[name] != expected[name]]
    detail = "; ".join(part for part in (
        f"missing {short(missing)}" if missing else "",
        f"not in the design {short(extra)}" if extra else "",
        f"direction or width differs on {short(wrong)}" if wrong else "") if part)
    result.check(not (missing or extra or wrong), f"{label} ports: {len(found)} alike in name, direction and width"
                 + (f" ({detail})" if detail else ""))


def check_layout(result, lef, gds, design_bits, column_edge):
    width, height = lef.size or (0.0, 0.0)
    boundary = gds.boundary or [0, 0, 0, 0]
    result.check(lef.kind == "BLOCK" and lef.size is not None and boundary[:2] == [0, 0]
                 and abs(width - boundary[2]) < EDGE_TOLERANCE and abs(height - boundary[3]) < EDGE_TOLERANCE,
                 f"LEF is a {lef.kind} block of {width} x {height} um, GDS boundary {boundary[2]:.3f} x {boundary[3]:.3f} um")
    lef_ports = {name: (pin["direction"], 1) for name, pin in lef.pins.items() if pin["use"] == "SIGNAL"}
    check_ports(result, "LEF", lef_ports, {name: (direction, 1) for name, direction in design_bits.items()})
    gds_ports = {name for name in gds.labels if name not in ("VDD", "VSS")}
    check_ports(result, "GDS label", {name: ("any", 1) for name in gds_ports},
                {name: ("any", 1) for name in design_bits})

    # Pins on their edges, layers and shapes as in the GDS
    edges = {"north": lambda r: abs(r[3] - height) < EDGE_TOLERANCE, "south": lambda r: abs(r[1]) < EDGE_TOLERANCE,
             "west": lambda r: abs(r[0]) < EDGE_TOLERANCE}
    off_edge = []
    unlike = []
    for name, pin in lef.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        edge = pin_edge(name)
        if len(pin["rects"]) != 1:
            unlike.append(f"{name} has {len(pin['rects'])} shapes")
            continue
        layer, rect = pin["rects"][0]
        if edge is None or not edges[edge](rect) or layer not in check_floorplan.SIGNAL_LAYERS \
                or (edge != "west" and rect[2] > column_edge):
            off_edge.append(f"{name} on {layer} at ({rect[0]:.2f}, {rect[1]:.2f}) for the {edge} edge")
        labels = gds.labels.get(name, [])
        shapes = gds.pin_shapes.get(layer, [])
        matched = [label for label in labels if label[0] == layer and
                   rect[0] - EDGE_TOLERANCE <= label[1] <= rect[2] + EDGE_TOLERANCE and
                   rect[1] - EDGE_TOLERANCE <= label[2] <= rect[3] + EDGE_TOLERANCE]
        same_shape = any(all(abs(a - b) < EDGE_TOLERANCE for a, b in zip(shape, rect)) for shape in shapes)
        if not matched or not same_shape:
            unlike.append(f"{name} on {layer} {rect}")
    result.check(not off_edge, f"signal pins on the edges the specification gives, line pins west of the RAM column "
                               f"({len(off_edge)} misplaced{': ' + off_edge[0] if off_edge else ''})")
    result.check(not unlike, f"each LEF signal pin is a GDS pin shape of its layer holding its label "
                             f"({len(unlike)} unlike{': ' + short(unlike, 2) if unlike else ''})")

    # Supply pins
    supply = {name: pin for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {layer for pin in supply.values() for layer, _ in pin["rects"]}
    gds_supply = set(gds.pin_shapes.get(SUPPLY_LAYER, []))
    lef_supply = {rect for pin in supply.values() for _, rect in pin["rects"]}
    labelled = all(any(label[0] == SUPPLY_LAYER and any(r[0] <= label[1] <= r[2] and r[1] <= label[2] <= r[3]
                                                        for _, r in supply[name]["rects"])
                       for label in gds.labels.get(name, [])) for name in supply)
    result.check(set(supply) == {"VDD", "VSS"} and supply["VDD"]["use"] == "POWER" and supply["VSS"]["use"] == "GROUND"
                 and supply_layers == {SUPPLY_LAYER} and lef_supply == gds_supply and labelled,
                 f"VDD and VSS are {SUPPLY_LAYER} pins, {len(lef_supply)} straps as in the GDS "
                 f"({len(gds_supply)} there), each labelled on its own net")
    outside = gds.metal.get(SUPPLY_LAYER, gds.region([])) - gds.region(lef_supply)
    result.check(outside.is_empty(), f"the GDS has nothing on {SUPPLY_LAYER} beyond the supply pins "
                                     f"({outside.count()} shapes outside)")

    # Obstructions and the chip's layers
    die = gds.region([(0.0, 0.0, width, height)])
    open_layers = [layer for layer, rects in lef.obstructions.items() if not (die - gds.region(rects)).is_empty()]
    result.check(set(lef.obstructions) == set(check_floorplan.SIGNAL_LAYERS) and not open_layers,
                 f"obstructions on {' '.join(sorted(lef.obstructions))} (Metal1 to Metal5 expected), "
                 f"{len(open_layers)} of them short of the die{': ' + short(open_layers) if open_layers else ''}")
    top_shapes = gds.metal.get("TopMetal2", gds.region([])).count()
    result.check(not lef.top_layers and top_shapes == 0,
                 f"nothing on TopMetal2 ({' '.join(lef.top_layers) or 'none'} in the LEF, {top_shapes} GDS shapes)")
    return lef_ports


def check_antennas(result, lef, unread):
    any_figures = any(pin["gate_area"] or pin["diff_area"] for pin in lef.pins.values())
    lacking = [name for name, pin in lef.pins.items() if pin["use"] == "SIGNAL" and name not in unread and
               not (pin["gate_area"] if pin["direction"] == "input" else pin["diff_area"])]
    result.check(any_figures and not lacking,
                 f"antenna gate area on every read input and diffusion area on every output "
                 f"({len(lacking)} lacking{': ' + short(lacking) if lacking else ''}; {len(unread)} inputs unread)")


def library_label(mode, corner):
    return f"Liberty {LIBRARIES[(mode, corner)][len(TOP) + 1:]}"


def check_liberty(result, mode, corner, liberty, design, design_bits, clocks, unread, die_area, shared):
    """Ports, area and arcs of one Liberty view. Shared maps each input that has arcs against several
    clocks to those clocks."""
    label = library_label(mode, corner)
    check_ports(result, label, liberty.ports, design)
    result.check(not liberty.bus_errors, f"{label} buses typed ({short(liberty.bus_errors) or 'all'})")
    library = LIBRARIES[(mode, corner)]
    result.check(liberty.name == library and abs(liberty.area - die_area) <= 1e-4 * die_area,
                 f"{label} library {liberty.name} ({library} expected), area {liberty.area:.0f} um2, "
                 f"die {die_area:.0f} um2")
    clock_pins = sorted(name for name, pin in liberty.pins.items() if pin["clock"])
    untimed = [name for name in clock_pins if not {"max_clock_tree_path", "min_clock_tree_path", "min_pulse_width"}
               <= {kind for _, kind in liberty.pins[name]["arcs"]}]
    result.check(clock_pins == ["clk", "pclk"] and not untimed,
                 f"{label} clock pins {' '.join(clock_pins) or 'none'} with insertion delay and pulse width "
                 f"({short(untimed) + ' lacking' if untimed else 'both'})")
    lacking = []
    foreign = []
    for name, clock in clocks.items():
        pin = liberty.pins.get(name)
        if pin is None or not clock:
            continue
        kinds = {kind for related, kind in pin["arcs"] if related == clock}
        others = {related for related, _ in pin["arcs"]} - {clock}
        if others:
            foreign.append(f"{name} against {' '.join(sorted(others))}")
        if design_bits[name] == "input":
            if name not in unread and not {"setup_rising", "hold_rising"} <= kinds:
                lacking.append(f"{name} setup/hold")
        elif "rising_edge" not in kinds:
            lacking.append(f"{name} clock-to-output")
    for name, wanted in shared.items():
        pin = liberty.pins.get(name)
        for clock in wanted:
            kinds = {kind for related, kind in pin["arcs"] if related == clock} if pin else set()
            if not {"setup_rising", "hold_rising"} <= kinds:
                lacking.append(f"{name} setup/hold against {clock}")
    also = "".join(f", {name} against {' and '.join(wanted)}" for name, wanted in shared.items())
    result.check(not lacking and not foreign,
                 f"{label} arcs: setup and hold at each clocked input, clock-to-output at each output, against "
                 f"their own clocks{also} ({len(lacking)} lacking{': ' + short(lacking) if lacking else ''}; "
                 f"{len(foreign)} against another clock{': ' + short(foreign) if foreign else ''})")


def read_recorded_capacitance(path):
    """{pin: {corner: pF}} from the table of the xc layout's figures."""
    found = {}
    for line in read_text(path).splitlines():
        if not line or line.startswith("#") or line == "pin,slow_pf,fast_pf":
            continue
        fields = line.split(",")
        try:
            found[fields[0]] = {"slow": float(fields[1]), "fast": float(fields[2])}
        except (IndexError, ValueError):
            raise InputError(f"{path}: unread line {line}")
    if not found:
        raise InputError(f"{path} holds no figures")
    return found


def write_recorded_capacitance(path, views):
    """The table of each input pin's largest capacitance at each corner, over both modes."""
    found = {}
    for (mode, corner), library in LIBRARIES.items():
        for name, pin in Liberty(os.path.join(views, f"{library}.lib")).pins.items():
            if pin["direction"] != "input":
                continue
            if pin["capacitance"] is None:
                raise InputError(f"{library}.lib gives {name} no capacitance")
            figures = found.setdefault(name, {})
            figures[corner] = max(figures.get(corner, 0.0), pin["capacitance"])
    with open(path, "w") as handle:
        handle.write(f"# Input pin capacitance in pF, the larger of rise and fall in either mode, of the Liberty views\n"
                     f"# of the layout whose GDS has SHA-256 {sha256(os.path.join(views, 'xc.gds'))[:16]}...\n"
                     f"# Generated by scripts/check_views.py --write-capacitance.\n")
        handle.write("pin,slow_pf,fast_pf\n")
        for name in sorted(found, key=pin_order):
            handle.write(f"{name},{found[name]['slow']:.6f},{found[name]['fast']:.6f}\n")


def pin_order(name):
    match = re.match(r"(\w+)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or -1)) if match else (name, -1)


def check_capacitance(result, mode, corner, liberty, layout, recorded):
    """Every input pin's capacitance against its layout's bound."""
    label = library_label(mode, corner)
    if layout == "xc":
        rule = f"each pin's figure in {RECORDED_CAPACITANCE} plus {CAPACITANCE_TOLERANCE} pF"
    else:
        rule = f"{COMPACT_CAPACITANCE['data']:.3f} pF, {COMPACT_CAPACITANCE['clock']:.3f} pF at clock pins"
    inputs = {name: pin for name, pin in liberty.pins.items() if pin["direction"] == "input"}
    over = []
    unknown = []
    largest = (0.0, "none", 0.0)
    for name in sorted(inputs, key=pin_order):
        pin = inputs[name]
        if layout == "xc":
            bound = recorded[name][corner] + CAPACITANCE_TOLERANCE if name in recorded else None
        else:
            bound = COMPACT_CAPACITANCE["clock" if pin["clock"] else "data"]
        if pin["capacitance"] is None or bound is None:
            unknown.append(name)
            continue
        if pin["capacitance"] > largest[0]:
            largest = (pin["capacitance"], name, bound)
        if pin["capacitance"] > bound:
            over.append((pin["capacitance"], f"{name} {pin['capacitance']:.4f} pF over {bound:.4f}"))
    over = [text for _, text in sorted(over, reverse=True)]
    result.check(inputs and not over and not unknown,
                 f"{label} input capacitance within layout {layout}'s bounds ({rule}): {len(inputs)} pins, "
                 f"largest {largest[1]} {largest[0]:.4f} pF against {largest[2]:.4f} pF"
                 f"{'; no figure or bound: ' + short(unknown) if unknown else ''}"
                 f"{f'; {len(over)} over: ' + ', '.join(over[:3]) if over else ''}")


def port_slacks(facts, kind, design_bits):
    """Worst slack of each port and side from a timer session's facts."""
    found = {}
    for fields in facts:
        if fields[0] != kind:
            continue
        side, end, start, slack = fields[1], fields[2], fields[3], float(fields[4])
        port = start if design_bits.get(start) == "input" else end
        if design_bits.get(port) is not None:
            found[(port, side)] = min(found.get((port, side), slack), slack)
    return found


def compare_arcs(result, mode, corner, facts, flat_facts, signoff, clocks, design_bits, unread, stated):
    """Slack of the views' arcs, with port delays of 0, against sign-off's port paths and against the
    flat run's worst path from each input, both in the view's mode."""
    name = CORNERS[corner]
    label = library_label(mode, corner)
    ends = signoff.endpoints(mode, name)
    delays, uncertainty, _ = signoff.port_delays(mode, name)
    view = port_slacks(facts, "end", design_bits)
    flat = port_slacks(flat_facts, "port", design_bits)

    def bound(clock):
        return ARC_SHARE * signoff.figure(f"clock_arrival_{clock}_{mode}_{name}_ns") + ARC_MARGIN

    # The views' slack with port delays of 0, as a slack with the constraints implies it. An input's
    # arrival and an output's required time count from the reference register.
    def difference(port, side, slack, arrival):
        kind, delay, clock = delays[(port, side)]
        late = 1 if side == "max" else -1
        expected = slack + uncertainty.get((clock, side), 0.0) + late * delay + (late if kind == "input" else -late) * arrival
        return view[(port, side)] - expected

    signed = {}
    for (end, side), (slack, start, _) in ends.items():
        port = end if design_bits.get(end) == "output" else start if design_bits.get(start) == "input" else None
        if port is not None and clocks.get(port):
            signed[(port, side)] = min(signed.get((port, side), slack), slack)
    spans = {"input": [], "output": []}
    failed = []
    tighter = 0
    for (port, side), slack in sorted(signed.items()):
        if (port, side) not in delays or (port, side) not in view:
            failed.append(f"{port} {side} missing in the view")
            continue
        clock = delays[(port, side)][2]
        kind = design_bits[port]
        found = difference(port, side, slack, signoff.figure(f"clock_arrival_{clock}_{mode}_{name}_ns"))
        spans[kind].append(found)
        # Sign-off names a port only at endpoints where its path is the worst, so an input's arc,
        # which holds every endpoint of the port, may be tighter. An output has one endpoint.
        if found > bound(clock) or (found < -bound(clock) and kind == "output"):
            failed.append(f"{port} {side} {found:+.3f} ns")
        tighter += found < -bound(clock)
    limits = ", ".join(f"{clock} {bound(clock):.3f} ns" for clock in ("clk", "pclk"))
    ranges = "; ".join(f"{kind}s {min(values):+.3f} to {max(values):+.3f} ns" for kind, values in spans.items() if values)
    result.check(signed and not failed,
                 f"{label} arcs against sign-off's {len(signed)} port paths within {limits}: {ranges}"
                 f"{f' ({tighter} input arcs tighter than the one path sign-off names)' if tighter else ''}"
                 f"{'; ' + short(failed, 3) if failed else ''}")

    # Every clocked input against its worst path in the flat run, which counts from the reference
    # register at the arrival that the chip constraints state.
    spans = []
    failed = []
    inputs = [(port, side) for port, direction in design_bits.items() if direction == "input" and clocks[port]
              and port not in unread for side in ("max", "min")]
    for port, side in inputs:
        if (port, side) not in flat or (port, side) not in view or (port, side) not in delays:
            failed.append(f"{port} {side} not timed")
            continue
        clock = delays[(port, side)][2]
        arrival = stated.get((clock, name), signoff.figure(f"clock_arrival_{clock}_{mode}_{name}_ns"))
        found = difference(port, side, flat[(port, side)], arrival)
        spans.append(found)
        if abs(found) > bound(clock):
            failed.append(f"{port} {side} {found:+.3f} ns")
    result.check(inputs and not failed,
                 f"{label} arcs against the flat run's worst path from each of {len(inputs) // 2} inputs "
                 f"within {limits}: {min(spans, default=0):+.3f} to {max(spans, default=0):+.3f} ns"
                 f"{'; ' + short(failed, 3) if failed else ''}")


def clock_slacks(facts):
    """Worst slack of each clock and side from a timer session's clock facts."""
    found = {}
    for fields in facts:
        if fields[0] == "clock":
            key = (fields[2], fields[1])
            found[key] = min(found.get(key, float(fields[4])), float(fields[4]))
    return found


def compare_scan_enable(result, corner, facts, flat_facts, signoff, stated):
    """The shift view's scan_en arcs, with an input delay of 0, against the flat run with scan_en free,
    clock by clock, as for a clocked input."""
    name = CORNERS[corner]
    _, uncertainty, _ = signoff.port_delays("shift", name)
    view = clock_slacks(facts)
    flat = clock_slacks(flat_facts)
    spans = []
    failed = []
    limits = []
    for clock in SCAN_ENABLE_CLOCKS:
        arrival = stated.get((clock, name), signoff.figure(f"clock_arrival_{clock}_shift_{name}_ns"))
        bound = ARC_SHARE * arrival + ARC_MARGIN
        limits.append(f"{clock} {bound:.3f} ns")
        for side in ("max", "min"):
            if (clock, side) not in view or (clock, side) not in flat:
                failed.append(f"{clock} {side} not timed")
                continue
            late = 1 if side == "max" else -1
            found = view[(clock, side)] - (flat[(clock, side)] + uncertainty.get((clock, side), 0.0) + late * arrival)
            spans.append(found)
            if abs(found) > bound:
                failed.append(f"{clock} {side} {found:+.3f} ns")
    result.check(not failed,
                 f"{library_label('shift', corner)} {SCAN_ENABLE} arcs against the flat run with {SCAN_ENABLE} free, "
                 f"setup and hold at each clock, within {', '.join(limits)}: "
                 f"{min(spans, default=0):+.3f} to {max(spans, default=0):+.3f} ns"
                 f"{'; ' + short(failed, 4) if failed else ''}")


def compare_flat(result, mode, corner, facts, log, signoff, period, clocks):
    name = CORNERS[corner]
    unmatched = re.findall(r"^\[WARNING (STA-0349|STA-0363|STA-0366|STA-0473)\].*$", log, re.M)
    ends = signoff.endpoints(mode, name)
    worst = {}
    view = {}
    for fields in facts:
        if fields[0] == "end":
            key = (fields[2], fields[1])
            view[key] = min(view.get(key, float(fields[4])), float(fields[4]))
            worst[fields[1]] = min(worst.get(fields[1], view[key]), view[key])
    bound = FLAT_SHARE * period
    summary = []
    off = False
    for side, kind in (("max", "setup"), ("min", "hold")):
        figure = signoff.figure(f"{kind}_slack_{mode}_{name}_ns")
        found = worst.get(side)
        summary.append(f"{kind} {'none' if found is None else f'{found:.3f}'} against {figure:.3f}")
        off = off or found is None or abs(found - figure) > bound
    largest = {"register": (0.0, "none"), "port": (0.0, "none")}
    missing = []
    beyond = []
    for (end, side), (slack, start, _) in ends.items():
        if (end, side) not in view:
            missing.append(f"{end} {side}")
            continue
        port = end if end in clocks else start if start in clocks else None
        kind = "register" if port is None or not clocks[port] else "port"
        allowed = bound
        if kind == "port":
            allowed += REFERENCE_SHARE * signoff.figure(f"clock_arrival_{clocks[port]}_{mode}_{name}_ns")
        difference = view[(end, side)] - slack
        if abs(difference) > abs(largest[kind][0]):
            largest[kind] = (difference, f"{end} {side}")
        if abs(difference) > allowed:
            beyond.append(f"{end} {side} {difference:+.3f} ns")
    result.check(not off and not missing and not beyond and not unmatched,
                 f"netlist, parasitics and {mode}.sdc timed flat at {name}: worst {', '.join(summary)} "
                 f"(within {bound:.3f} ns); {len(ends) - len(missing)} endpoints, largest difference "
                 f"{largest['register'][0]:+.3f} ns at registers, {largest['port'][0]:+.3f} ns on port paths "
                 f"({largest['port'][1]})"
                 f"{'; not timed: ' + short(missing, 2) if missing else ''}{'; beyond: ' + short(beyond, 2) if beyond else ''}"
                 f"{'; constraints naming nothing: ' + short(unmatched, 2) if unmatched else ''}")


def check_constraints(result, views, signoff):
    """The chip constraints read alone and state the mean clock arrivals, which are returned by mode."""
    found = {}
    for mode in MODES:
        text = read_text(os.path.join(views, f"{mode}.sdc"))
        outside = re.findall(r"^\s*(source|package require|load)\b.*$|at_mean_arrival|mean_clock_arrival|/opt/", text, re.M)
        result.check(not outside, f"{mode}.sdc reads nothing outside itself ({len(outside)} such lines)")
        stated = {}
        for clock, figures in re.findall(r"^#\s+(clk|pclk): (.*)$", text, re.M):
            for value, corner in re.findall(r"([\d.]+) ns at (\w+)", figures):
                stated[(clock, corner)] = float(value)
        off = []
        for clock in ("clk", "pclk"):
            for name in CORNERS.values():
                figure = signoff.figure(f"clock_arrival_{clock}_{mode}_{name}_ns")
                value = stated.get((clock, name))
                if value is None or abs(value - figure) > ARRIVAL_SHARE * figure + ARRIVAL_MARGIN:
                    off.append(f"{clock} at {name}: {value} against {figure:.3f}")
        result.check(not off, f"{mode}.sdc states each clock's mean arrival at each corner within "
                              f"{100 * ARRIVAL_SHARE:.0f}% and {ARRIVAL_MARGIN} ns of sign-off's "
                              f"({'; '.join(off) if off else 'all'})")
        found[mode] = stated
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--layout", choices=LAYOUTS, help="the layout whose bounds hold the input pins' capacitance")
    parser.add_argument("--build", help="the layout's build folder, for final.def and the settings")
    parser.add_argument("--report", help="report.json of the sign-off run of the same layout")
    parser.add_argument("--timer", help="command line of the timer, to which a script is added")
    parser.add_argument("--work")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--write-capacitance", metavar="CSV",
                        help="write each input pin's capacitance in the views as a table, and check nothing")
    args = parser.parse_args()
    if args.write_capacitance:
        write_recorded_capacitance(args.write_capacitance, args.views)
        return 0
    lacking = [name for name in ("layout", "build", "report", "timer", "work") if getattr(args, name) is None]
    if lacking:
        parser.error(f"the check needs --{' --'.join(lacking)}")
    flow = os.environ.get("FLOW_HOME")
    if not os.environ.get("PDK_ROOT") or not flow:
        raise InputError("PDK_ROOT and FLOW_HOME must be set")
    platform = os.path.join(flow, "platforms/ihp-sg13g2")
    result = Checker()
    if not check_files(result, args.views):
        return 1
    view = {name: os.path.join(args.views, name) for name in VIEW_FILES}

    design = design_ports(ROOT)
    design_bits = bits(design)
    clocks = port_clocks(ROOT, design)
    signoff = Signoff(args.report)
    gds_inputs = [value for key, value in signoff.inputs.items() if key.endswith("final.gds")]
    result.check(gds_inputs == [sha256(view["xc.gds"])],
                 "the sign-off report is of the same layout as the views (GDS checksum)")

    # NETLIST
    netlist = Netlist(view["xc.v"])
    check_ports(result, "netlist", netlist.ports, design)
    unread = {name for name, direction in design_bits.items() if direction == "input" and name not in netlist.read}
    masters = set(check_floorplan.read_lef_masters([os.path.join(platform, "lef/sg13g2_stdcell.lef")]))
    rams = [name for name, master in netlist.instances.items() if master.startswith("RM_IHPSG13_")]
    foreign = {master for master in netlist.instances.values() if master not in masters and not master.startswith("RM_IHPSG13_")}
    fill = [name for name, master in netlist.instances.items() if FILL_MASTERS.match(master)]
    result.check(len(rams) == RAM_COUNT and not foreign and not fill,
                 f"netlist of kit cells and {len(rams)} RAMs ({RAM_COUNT} expected), {len(fill)} fill cells, "
                 f"{len(foreign)} other masters{': ' + short(foreign) if foreign else ''}")
    layout = def_components(os.path.join(args.build, "final.def"))
    placed = {name for name, master in layout.items() if not FILL_MASTERS.match(master)}
    result.check(placed == set(netlist.instances),
                 f"netlist holds the final layout's {len(placed)} instances less fill "
                 f"({len(placed - set(netlist.instances))} left out, {len(set(netlist.instances) - placed)} not in the layout)")

    # LAYOUT VIEWS
    lef = Lef(view["xc.lef"])
    gds = Gds(view["xc.gds"], os.path.join(platform, "sg13g2.map"))
    check_layout(result, lef, gds, design_bits, column_left(args.build))
    check_antennas(result, lef, unread)
    die_area = (lef.size[0] * lef.size[1]) if lef.size else 0.0

    # PARASITICS
    nets = netlist.nets | {name.replace("\\", "") for name in netlist.nets} | set(design_bits)
    for corner in CORNERS:
        header, ports, spef_nets = read_spef(view[f"xc_{corner}.spef"])
        unit = re.match(r"([\d.]+) PF", header.get("*C_UNIT", ""))
        total = sum(spef_nets.values()) * (float(unit.group(1)) if unit else 0.0)
        figure = signoff.figure(f"wire_capacitance_{CORNERS[corner]}_pf")
        strange = [name for name in spef_nets if name not in nets]
        result.check(header.get("*DESIGN") == TOP and ports == set(design_bits) and not strange
                     and abs(total - figure) <= CAPACITANCE_SHARE * figure,
                     f"xc_{corner}.spef: {len(spef_nets)} nets of the netlist ({len(strange)} others), "
                     f"{len(ports)} ports, {total:.1f} pF of wire against sign-off's {figure:.1f} pF")

    # TIMING VIEWS
    shared = {"func": {}, "shift": {SCAN_ENABLE: SCAN_ENABLE_CLOCKS}}
    recorded = read_recorded_capacitance(os.path.join(ROOT, RECORDED_CAPACITANCE)) if args.layout == "xc" else {}
    for (mode, corner), library in LIBRARIES.items():
        liberty = Liberty(view[f"{library}.lib"])
        check_liberty(result, mode, corner, liberty, design, design_bits, clocks, unread, die_area, shared[mode])
        check_capacitance(result, mode, corner, liberty, args.layout, recorded)
    stated = check_constraints(result, args.views, signoff)

    # TIMER
    # The netlist is timed flat with the parasitics and each mode's chip constraints first, since
    # the inputs' worst paths in func serve for the Liberty views too.
    flat = {}
    _, _, periods = signoff.port_delays("func", CORNERS["slow"])
    for mode in MODES:
        for corner, name in CORNERS.items():
            environment = {"CORNER": corner, "NETLIST": view["xc.v"], "SDC": view[f"{mode}.sdc"],
                           "SPEF": view[f"xc_{corner}.spef"], "BUILD_DIR": args.build, "FUNC_SDC": view[f"{mode}.sdc"]}
            try:
                flat[(mode, corner)] = run_timer(args.timer, args.work, f"flat_{mode}_{corner}",
                                                 FLAT_SESSION.replace("REPORT_PROCS", REPORT_PROCS), environment, args.timeout)
                log = read_text(os.path.join(args.work, f"flat_{mode}_{corner}.log"))
                compare_flat(result, mode, corner, flat[(mode, corner)], log, signoff, periods["clk"], clocks)
            except InputError as error:
                result.check(False, f"{mode}.sdc timed flat at {name}: {error}")
    scan_enable = {}
    scan_enable_sdc = os.path.join(args.work, "shift_scan_enable.sdc")
    for corner, name in CORNERS.items():
        environment = {"CORNER": corner, "NETLIST": view["xc.v"], "SDC": scan_enable_sdc,
                       "SPEF": view[f"xc_{corner}.spef"], "BUILD_DIR": args.build, "FUNC_SDC": scan_enable_sdc,
                       "SHARED_INPUTS": SCAN_ENABLE}
        try:
            os.makedirs(args.work, exist_ok=True)
            free_scan_enable(view["shift.sdc"], scan_enable_sdc)
            scan_enable[corner] = run_timer(args.timer, args.work, f"flat_scan_enable_{corner}",
                                            SCAN_ENABLE_SESSION.replace("REPORT_PROCS", REPORT_PROCS), environment,
                                            args.timeout)
        except InputError as error:
            result.check(False, f"shift.sdc with {SCAN_ENABLE} free timed flat at {name}: {error}")
    wrapper = os.path.join(args.work, "xc_chip.v")
    os.makedirs(args.work, exist_ok=True)
    wrapper_netlist(wrapper, design)
    port_clocks_tcl = " ".join(f"{{{name}}} {clock}" for name, clock in clocks.items() if clock)
    for (mode, corner), library in LIBRARIES.items():
        name = CORNERS[corner]
        try:
            _, _, mode_periods = signoff.port_delays(mode, name)
            environment = {
                "TECH_LEF": os.path.join(platform, "lef/sg13g2_tech.lef"), "BLOCK_LEF": view["xc.lef"],
                "KIT_LIB": os.path.join(platform, f"lib/sg13g2_stdcell_{name}.lib"),
                "BLOCK_LIB": view[f"{library}.lib"], "WRAPPER": wrapper, "PORT_CLOCKS": port_clocks_tcl,
                "CLK_PERIOD": str(mode_periods["clk"]), "PCLK_PERIOD": str(mode_periods["pclk"]),
                "SHARED_INPUTS": " ".join(shared[mode]),
            }
            facts = run_timer(args.timer, args.work, f"liberty_{mode}_{corner}",
                              LIBERTY_SESSION.replace("REPORT_PROCS", REPORT_PROCS), environment, args.timeout)
            compare_arcs(result, mode, corner, facts, flat.get((mode, corner), []), signoff, clocks, design_bits, unread,
                         stated[mode])
            if shared[mode]:
                compare_scan_enable(result, corner, facts, scan_enable.get(corner, []), signoff, stated[mode])
        except InputError as error:
            result.check(False, f"{library_label(mode, corner)} read by the timer: {error}")

    print(f"{'FAILED' if result.failures else 'PASSED'}: {result.failures} checks failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, check_floorplan.InputError) as error:
        print(f"ERROR {error}")
        sys.exit(2)
