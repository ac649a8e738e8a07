#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.005
# Each layout's starting utilization and frozen outline
LAYOUTS = {
    "xc": {"utilization_pct": 46.0, "die_um": (1847.28, 1220.94), "core_um": (1797.12, 1198.26)},
    "xc_compact": {"utilization_pct": 60.0, "die_um": (1620.72, 1069.74), "core_um": (1570.56, 1047.06)},
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRAP_LAYERS = ["Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
HOLD_CELLS_PER_RAM_PIN = 2
RAM_COUNTS = {"RM_IHPSG13_1P_64x64_c2_bm_bist": 6, "RM_IHPSG13_1P_256x32_c2_bm_bist": 2}
CHAIN_CLOCKS = {**{chain: "clk" for chain in range(11)}, 11: "pclk"}
CLOCK_GATE = "sg13g2_slgcp_1"
WEST_PORTS = ("clk", "rst_n", "pclk", "presetn", "sys_", "apb_", "scan_", "test_mode")
EDGE_REACH_UM = 1.0
ROUTE_WORDS = {"RECT", "DO", "BY", "STEP", "MASK", "NEW", "VIRTUAL"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        if line.strip():
            name, _, value = line.partition(" ")
            settings[name] = value.strip()
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise InputError(f"{path} has no setting {name}")
    return settings[name]


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        raise InputError(f"{path} has no {name} section")
    return text[start.end():end.start()]


def statements(body):
    return [item for item in re.split(r"\n\s*- ", "\n" + body) if item.strip()]


# LEF VIEWS
def read_masters(paths):
    masters = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.S | re.M):
            name, body = match.groups()
            masters[name] = dict(re.findall(r"PIN (\S+).*?DIRECTION (\w+)", body, re.S))
    if not masters:
        raise InputError("no masters in the LEF files")
    return masters


def read_tech_vias(path):
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END \1", read_text(path), re.S | re.M | re.I):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M))
    if not vias:
        raise InputError(f"{path} defines no vias")
    return vias


# FINAL DEF
class Layout:
    def __init__(self, path):
        text = read_text(path)
        self.digest = hashlib.sha256(text.encode()).hexdigest()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
        if not units or not die:
            raise InputError(f"{path} has no units or die area")
        self.dbu = int(units.group(1))
        self.die_points = [(int(x) / self.dbu, int(y) / self.dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
        self.track_layers = set(re.findall(r"^TRACKS [XY] -?\d+ DO \d+ STEP \d+ LAYER (\S+) ;", text, re.M))

        self.via_layers = {}
        if re.search(r"^VIAS \d+ ;", text, re.M):
            for item in statements(section(text, "VIAS", path)):
                name = item.split()[0]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
                self.via_layers[name] = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", item))

        self.components = {}
        for item in statements(section(text, "COMPONENTS", path)):
            fields = item.split()
            self.components[fields[0]] = fields[1]

        self.pins = {}
        for item in statements(section(text, "PINS", path)):
            name = item.split()[0]
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
            self.pins[name] = {
                "layers": set(re.findall(r"\+ LAYER (\S+)", item)),
                "special": "+ SPECIAL" in item,
                "x": int(place.group(1)) / self.dbu if place else None,
                "y": int(place.group(2)) / self.dbu if place else None,
            }

        self.supply_wires = {}
        self.supply_stripes = {}
        self.supply_vias = set()
        for item in statements(section(text, "SPECIALNETS", path)):
            name = item.split()[0]
            self.supply_wires[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+) \d+", item))
            self.supply_stripes[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+) \d+ \+ SHAPE STRIPE", item))
            self.supply_vias |= set(re.findall(r"\) ([A-Za-z]\w*)", item)) - ROUTE_WORDS

        self.blockage_layers = set()
        if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
            self.blockage_layers = set(re.findall(r"- LAYER (\S+)", section(text, "BLOCKAGES", path)))

        self.nets = {}
        self.signal_wires = set()
        self.signal_vias = set()
        for item in statements(section(text, "NETS", path)):
            name = item.split()[0]
            head, _, routes = item.partition("+")
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
            self.signal_wires |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", routes))
            self.signal_vias |= set(re.findall(r"\) ([A-Za-z]\w*)", routes)) - ROUTE_WORDS


class Results:
    def __init__(self):
        self.failures = 0

    def line(self, passed, target, figure, bound):
        print(f"{'PASS' if passed else 'FAIL'} {target}: {figure} [{bound}]")
        if not passed:
            self.failures += 1


def report_figure(report, name, path):
    figures = report.get("figures") or {}
    if name not in figures or not isinstance(figures[name], (int, float)):
        raise InputError(f"{path} has no figure {name}")
    return float(figures[name])


def report_items(report, check, path):
    entry = (report.get("checks") or {}).get(check)
    if not entry or not entry.get("items"):
        raise InputError(f"{path} has no items of the check {check}")
    return entry["items"]


def main():
    parser = argparse.ArgumentParser(description="Hold the final layout and the sign-off report to the targets that sign-off does not judge.")
    parser.add_argument("--build", default="build/xc", help="layout build folder (final.def, scan_chains.txt, settings)")
    parser.add_argument("--report", default="build/signoff/xc/report.json", help="report.json of a whole sign-off run")
    parser.add_argument("--floorplan-settings", help="default: BUILD/1_floorplan.settings")
    parser.add_argument("--layout", default="xc", choices=sorted(LAYOUTS), help="the layout whose targets apply")
    arguments = parser.parse_args()
    target = LAYOUTS[arguments.layout]
    UTILIZATION_PCT = target["utilization_pct"]
    DIE_UM = target["die_um"]
    CORE_UM = target["core_um"]
    print(f"layout {arguments.layout}")

    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        raise InputError("PDK_ROOT and FLOW_HOME must be set")
    platform = os.path.join(flow, "platforms/ihp-sg13g2")
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    masters = read_masters([os.path.join(platform, "lef/sg13g2_stdcell.lef")] +
                           [os.path.join(sram, f"{name}.lef") for name in RAM_COUNTS])
    tech_vias = read_tech_vias(os.path.join(platform, "lef/sg13g2_tech.lef"))

    settings_path = arguments.floorplan_settings or os.path.join(arguments.build, "1_floorplan.settings")
    settings = read_settings(settings_path)
    def_path = os.path.join(arguments.build, "final.def")
    layout = Layout(def_path)
    chain_path = os.path.join(arguments.build, "scan_chains.txt")
    chain_lines = [line for line in read_text(chain_path).splitlines() if line.strip()]
    try:
        report = json.loads(read_text(arguments.report))
    except json.JSONDecodeError as error:
        raise InputError(f"{arguments.report} is not JSON: {error}")
    unknown = sorted(set(layout.components.values()) - set(masters))
    if unknown:
        raise InputError(f"masters without a LEF view: {' '.join(unknown[:5])}")
    results = Results()

    # SIGN-OFF REPORT
    inputs = {os.path.normpath(name): digest for name, digest in (report.get("inputs") or {}).items()}
    measured = inputs.get(os.path.normpath(os.path.relpath(def_path)))
    layout_run = "no layout" if not measured else "this layout" if measured == layout.digest else "another layout"
    results.line(measured == layout.digest, "sign-off report", f"{arguments.report} on {layout_run}, verdict {report.get('verdict')}",
                 f"a run on {def_path} as it stands")

    # FLOORPLAN
    core = [float(value) for value in setting(settings, "core", settings_path).split()]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    cell_area = float(setting(settings, "cell_area_um2", settings_path))
    macro_area = float(setting(settings, "macro_area_um2", settings_path))
    planned = 100 * (cell_area + macro_area) / (core_width * core_height)
    recorded = 100 * float(setting(settings, "utilization", settings_path))
    results.line(abs(planned - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT and abs(recorded - planned) < 0.05,
                 "floorplan utilization", f"{planned:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, recorded {recorded:.2f}%)",
                 f"{UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} point")
    results.line(abs(core_width / core_height / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE, "core outline",
                 f"{core_width:.2f} x {core_height:.2f} um, {core_width / core_height:.4f}:1",
                 f"{ASPECT_RATIO}:1 within {100 * ASPECT_TOLERANCE:.1f}%")

    xs = sorted({x for x, _ in layout.die_points})
    ys = sorted({y for _, y in layout.die_points})
    rectangle = len(xs) == 2 and len(ys) == 2 and len(layout.die_points) in (2, 4)
    die_width = xs[-1] - xs[0]
    die_height = ys[-1] - ys[0]
    ratio = die_width / die_height
    frozen = abs(die_width - DIE_UM[0]) < 0.005 and abs(die_height - DIE_UM[1]) < 0.005 \
        and abs(core_width - CORE_UM[0]) < 0.005 and abs(core_height - CORE_UM[1]) < 0.005
    results.line(rectangle and frozen, "outline",
                 f"{'rectangle' if rectangle else 'not a rectangle'}, die {die_width:.2f} x {die_height:.2f} um ({ratio:.4f}:1), core {core_width:.2f} x {core_height:.2f} um",
                 f"rectangle, die {DIE_UM[0]} x {DIE_UM[1]} um, core {CORE_UM[0]} x {CORE_UM[1]} um as frozen")

    # Sign-off's placement figures give the same sizes from the DEF's rows.
    sizes = [("die", die_width, die_height), ("core", core_width, core_height)]
    for name, width, height in sizes:
        signed_width = report_figure(report, f"{name}_width_um", arguments.report)
        signed_height = report_figure(report, f"{name}_height_um", arguments.report)
        results.line(abs(signed_width - width) < 0.01 and abs(signed_height - height) < 0.01, f"{name} size",
                     f"{width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2",
                     f"sign-off measured {signed_width:.2f} x {signed_height:.2f} um")

    # LAYERS
    via_layers = {**tech_vias, **layout.via_layers}
    unknown_vias = sorted((layout.signal_vias | layout.supply_vias) - set(via_layers))
    if unknown_vias:
        raise InputError(f"vias without a definition: {' '.join(unknown_vias[:5])}")
    signal_via_layers = set().union(*(via_layers[via] for via in layout.signal_vias)) if layout.signal_vias else set()
    signal_pin_layers = set().union(*(pin["layers"] for pin in layout.pins.values() if not pin["special"]))
    metal = {layer for layer in signal_via_layers if not layer.startswith(("Via", "TopVia", "Cont"))}
    used = layout.signal_wires | metal | signal_pin_layers
    outside = sorted(used - set(SIGNAL_LAYERS))
    top_wire = report_figure(report, "wire_length_TopMetal1_um", arguments.report) + \
        report_figure(report, "wire_length_TopMetal2_um", arguments.report)
    results.line(not outside and top_wire == 0, "signal layers",
                 f"wires, vias and pins on {' '.join(sorted(used))}; sign-off wire length above Metal5 {top_wire:.0f} um",
                 "Metal1 to Metal5")

    supply_layers = set().union(*layout.supply_wires.values()) | set().union(*(via_layers[via] for via in layout.supply_vias))
    everywhere = {
        "tracks": layout.track_layers,
        "pins": set().union(*(pin["layers"] for pin in layout.pins.values())),
        "signal wires": used,
        "supply wires": supply_layers,
        "blockages": layout.blockage_layers,
    }
    found = [place for place, layers in everywhere.items() if CHIP_LAYER in layers or "TopVia2" in layers]
    results.line(not found, f"{CHIP_LAYER} left to the chip", f"found in {', '.join(found)}" if found else "not used",
                 "no track, pin, wire or via on it")

    # Via stacks leave short stripes on Metal2 to Metal4, so only the strap layers are looked for.
    supply_pins = set().union(*(pin["layers"] for pin in layout.pins.values() if pin["special"]))
    strapped = [net for net in ("VDD", "VSS") if set(STRAP_LAYERS) <= layout.supply_stripes.get(net, set())]
    results.line(len(strapped) == 2 and supply_pins == {"TopMetal1"}, "supply grid",
                 f"{' and '.join(strapped) or 'no net'} strapped on {' and '.join(STRAP_LAYERS)}, "
                 f"supply pins on {' '.join(sorted(supply_pins))}",
                 "VDD and VSS straps on Metal5 and TopMetal1, supply pins on TopMetal1")

    # PIN SIDES
    misplaced = []
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        if name.startswith("ln_"):
            side_ok = abs(pin["y"] - ys[-1]) < EDGE_REACH_UM
        elif name.startswith("ad_"):
            side_ok = abs(pin["y"] - ys[0]) < EDGE_REACH_UM
        else:
            side_ok = name.startswith(WEST_PORTS) and abs(pin["x"] - xs[0]) < EDGE_REACH_UM
        if not side_ok:
            misplaced.append(f"{name} at ({pin['x']:.1f}, {pin['y']:.1f})")
    signal_pins = sum(1 for pin in layout.pins.values() if not pin["special"])
    results.line(not misplaced and signal_pins > 0, "pin sides",
                 f"{signal_pins - len(misplaced)} of {signal_pins} pins on their edge{': ' + ', '.join(misplaced[:3]) if misplaced else ''}",
                 "line north, add/drop south, APB, timing, clocks, resets and scan west")

    # CLOCKS AT THE PORT REGISTERS
    # The clocks check gives, per mode, corner and clock, the port registers' worst distance from
    # the mean arrival and the mean itself.
    skews = {}
    for item in report_items(report, "clocks", arguments.report):
        if not item.get("name", "").startswith("port_skew/"):
            continue
        match = re.match(r"([\d.eE+-]+) ns \(at most ([\d.]+)\).*mean ([\d.]+);", item.get("text", ""))
        parts = item["name"].split("/")
        if not match or len(parts) != 4:
            raise InputError(f"{arguments.report}: cannot read clocks item {item['name']}: {item.get('text')!r}")
        skew, bound, mean = (float(value) for value in match.groups())
        skews.setdefault((parts[1], parts[3]), []).append((parts[2], skew, bound, mean, item.get("status")))
    if not skews:
        raise InputError(f"{arguments.report} has no port_skew items in the clocks check")
    for (mode, clock), entries in sorted(skews.items()):
        worst = max(entries, key=lambda entry: entry[1] / entry[2])
        insertion = ", ".join(f"{corner.split('_')[0]} {mean:.3f}" for corner, _, _, mean, _ in entries)
        results.line(all(skew <= bound and status == "pass" for _, skew, bound, _, status in entries),
                     f"port registers {clock} {mode}",
                     f"skew {worst[1]:.3f} ns at {worst[0]}, insertion {insertion} ns",
                     f"skew at most {worst[2]} ns from the mean arrival")
    port_skew = report_figure(report, "port_skew_ns", arguments.report)
    latency = report_figure(report, "clock_latency_ns", arguments.report)
    bound = min(entry[2] for entries in skews.values() for entry in entries)
    results.line(port_skew <= bound, "port register skew figure", f"port_skew_ns {port_skew:.3f} ns, clock_latency_ns {latency:.3f} ns",
                 f"at most {bound} ns")

    # MEMORIES
    rams = {name: master for name, master in layout.components.items() if master in RAM_COUNTS}
    counts = {master: sum(1 for value in rams.values() if value == master) for master in RAM_COUNTS}
    results.line(counts == RAM_COUNTS, "memories", ", ".join(f"{count} {master}" for master, count in counts.items()),
                 ", ".join(f"{count} {master}" for master, count in RAM_COUNTS.items()))

    # HOLD CELLS ON RAM INPUTS
    # Walk back from each RAM input pin through the buffers and delay cells that drive it.
    driver = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance != "PIN" and masters[layout.components[instance]].get(pin) == "OUTPUT":
                driver[net] = instance
    pin_net = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            pin_net[connection] = net
    hold_cells = set()
    guarded = 0
    ram_pins = 0
    for instance, master in rams.items():
        for pin, direction in masters[master].items():
            if direction != "INPUT" or pin == "A_CLK" or (instance, pin) not in pin_net:
                continue
            net = pin_net[(instance, pin)]
            if net in driver and layout.components[driver[net]].startswith("sg13g2_tie"):
                continue
            ram_pins += 1
            chain = []
            while net in driver and re.match(r"sg13g2_(buf|dlygate)", layout.components[driver[net]]):
                chain.append(driver[net])
                net = pin_net.get((driver[net], "A"))
            guarded += bool(chain)
            hold_cells.update(chain)
    delay_cells = sum(1 for cell in hold_cells if "dlygate" in layout.components[cell])
    repair_cells = sum(1 for cell in hold_cells if cell.startswith("hold"))
    input_pins = int(setting(settings, "ram_input_pins", settings_path))
    results.line(ram_pins > 0 and len(hold_cells) <= HOLD_CELLS_PER_RAM_PIN * input_pins, "hold cells on RAM inputs",
                 f"{len(hold_cells)} ({delay_cells} delay cells, {len(hold_cells) - delay_cells} buffers, {repair_cells} from hold repair) "
                 f"on {guarded} of {ram_pins} untied RAM inputs",
                 f"at most {HOLD_CELLS_PER_RAM_PIN} per untied RAM input pin, {HOLD_CELLS_PER_RAM_PIN * input_pins}, the channels' room")

    # SCAN AND CLOCK GATING
    sequential = [name for name, master in layout.components.items() if re.match(r"sg13g2_(s?df|dl[hl])", master)]
    scan_flops = [name for name in sequential if "SCD" in masters[layout.components[name]]]
    chains = {}
    for line in chain_lines:
        fields = re.match(r"(\d+) (\S+) (\d+) \S", line)
        if not fields:
            raise InputError(f"{chain_path}: cannot read '{line}'")
        chains[int(fields.group(1))] = (fields.group(2), int(fields.group(3)))
    chained = sum(length for _, length in chains.values())
    clocks_ok = {chain: clock for chain, (clock, _) in chains.items()} == CHAIN_CLOCKS
    results.line(len(scan_flops) == len(sequential) and chained == len(scan_flops) and clocks_ok, "full scan",
                 f"{len(scan_flops)} of {len(sequential)} registers are scan flops, {chained} in {len(chains)} chains "
                 f"(longest {max((length for _, length in chains.values()), default=0)})",
                 "every register a scan flop in a chain, chains 0 to 10 in clk and 11 in pclk")

    gates = [name for name, master in layout.components.items() if "gcp" in master]
    plain_gates = [name for name in gates if layout.components[name] != CLOCK_GATE]
    # Repair may have put buffers and inverter pairs between scan_en and a gate.
    enable_net = pin_net.get(("PIN", "scan_en"))
    from_scan_en = 0
    for gate in gates:
        net = pin_net.get((gate, "SCE"))
        inverted = False
        for _ in range(64):
            if net is None or net == enable_net or net not in driver:
                break
            master = layout.components[driver[net]]
            inverted ^= master.startswith("sg13g2_inv")
            net = pin_net.get((driver[net], "A")) if re.match(r"sg13g2_(buf|inv)", master) else None
        from_scan_en += net is not None and net == enable_net and not inverted
    results.line(gates and not plain_gates and from_scan_en == len(gates), "clock gating",
                 f"{len(gates)} clock gates, {len(gates) - len(plain_gates)} of them {CLOCK_GATE}, {from_scan_en} with SCE on scan_en",
                 f"every gate {CLOCK_GATE} with its test enable on scan_en")

    print(f"{'FAILED' if results.failures else 'PASSED'}: {results.failures} targets failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"ERROR {error}")
        sys.exit(2)
