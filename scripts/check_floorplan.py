#!/usr/bin/env python3

import os
import re
import sys

ASPECT_RATIO = 1.5
MAX_PLACED_UTILIZATION = 0.75
CHAIN_TARGET = 500
CHAIN_LIMIT = 650
MAX_FANOUT = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}  # Metal4 in via stacks only
TRACK_PITCH = {"X": 0.48, "Y": 0.42}
ROW_HEIGHT = 3.78

# Pairs of the macro column from north to south: upper (R0, pins down) above lower (MX, pins up).
COLUMN = [
    ("insert", "u_ins0", "u_ins1"),
    ("map", "u_map0", "u_map1"),
    ("capture", "u_cap0", "u_cap1"),
    ("state", "u_istate", "u_gstate"),
]

# Each layout's frozen outline. The compact core must be 1.5:1 within 0.5% and start at 60% within
# one point; its state RAMs stand in a row of their own at the foot of the core, west to east, both
# MX (pins up).
LAYOUTS = {
    "xc": {
        "utilization": 0.46, "utilization_tolerance": 0.01, "aspect_tolerance": 0.01 * ASPECT_RATIO,
        "core": (1797.12, 1198.26), "die": (1847.28, 1220.94), "die_area_um2": 2256000,
        "column": COLUMN, "state_row": None,
    },
    "xc_compact": {
        "utilization": 0.60, "utilization_tolerance": 0.01, "aspect_tolerance": 0.005 * ASPECT_RATIO,
        "core": (1570.56, 1047.06), "die": (1620.72, 1069.74), "die_area_um2": 1750000,
        "column": COLUMN[:3], "state_row": ("u_istate", "u_gstate"), "soft_channels": 4,
        "channels": {"insert": 192.78, "map": 128.52, "capture": 113.40}, "column_at_top": True,
    },
}
PORT_REGISTER_REACH = 150.0
CHAIN_CLOCKS = {**{chain: "clk" for chain in range(11)}, 11: "pclk"}
WEST_PORTS = ("clk", "rst_n", "pclk", "presetn", "sys_", "apb_", "scan_", "test_mode")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_settings(build):
    settings = {}
    for stage in ("1_floorplan", "3_grid", "4_pins", "5_place"):
        for line in read_text(os.path.join(build, stage + ".settings")).splitlines():
            if not line.strip():
                continue
            name, _, value = line.partition(" ")
            settings[name] = value.strip()
    for name in ("utilization", "cell_area_um2", "macro_area_um2", "core",
                 "column_left", "west_halo", "pair_gap", "routing_layers", "supply_pins"):
        if name not in settings:
            raise InputError(f"setting {name} is missing")
    return settings


def read_lef_masters(paths):
    """Size and pin directions of each master."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {pin: direction for pin, direction in
                    re.findall(r"PIN (\S+).*?DIRECTION (\w+)", body, re.S)}
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0, 0),
                             "pins": pins}
    if not masters:
        raise InputError("no masters in the LEF files")
    return masters


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def statements(section):
    return [item.strip() for item in re.split(r";\s*\n", section) if item.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise InputError(f"{path} has no units or die area")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.tracks = [(axis, int(start) / self.dbu, int(step) / self.dbu, layer) for axis, start, step, layer in
                       re.findall(r"TRACKS (X|Y) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text)]
        self.rows = [tuple(int(value) / self.dbu for value in row) for row in
                     re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]

        self.components = {}
        section = sections(text, "COMPONENTS")
        if section is None:
            raise InputError(f"{path} has no COMPONENTS")
        for item in statements(section):
            match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            self.components[match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            }

        self.pins = {}
        section = sections(text, "PINS")
        if section is None:
            raise InputError(f"{path} has no PINS")
        for item in statements(section):
            name = item.split()[1]
            layer = re.search(r"LAYER (\S+)", item)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            net = re.search(r"\+ NET (\S+)", item)
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.dbu if place else None,
                "y": int(place.group(2)) / self.dbu if place else None,
                "net": net.group(1) if net else None,
                "special": "+ SPECIAL" in item,
            }

        self.nets = {}
        section = sections(text, "NETS")
        if section is None:
            raise InputError(f"{path} has no NETS")
        for item in statements(section):
            name = item.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])

        self.special_layers = set()
        self.supply_straps = []
        section = sections(text, "SPECIALNETS")
        if section is not None:
            self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section))
            for layer, width, y_start, y_end in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", section):
                if y_start == y_end:
                    self.supply_straps.append((layer, int(width) / self.dbu, int(y_start) / self.dbu))

        self.blockages = []
        self.soft_blockages = []
        section = sections(text, "BLOCKAGES")
        if section is not None:
            # Partial blockages only cap the density of a channel. Soft ones keep global placement
            # out of a channel, and legalization may put cells there.
            for kind, *rect in re.findall(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section, re.S):
                if "PARTIAL" in kind:
                    continue
                if "SOFT" in kind:
                    self.soft_blockages.append([int(value) / self.dbu for value in rect])
                    continue
                self.blockages.append([int(value) / self.dbu for value in rect])


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def main():
    arguments = sys.argv[1:]
    name = "xc"
    if len(arguments) == 3 and arguments[0] == "--layout":
        name = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1 or name not in LAYOUTS:
        print(f"usage: check_floorplan.py [--layout {'|'.join(LAYOUTS)}] BUILD_DIR")
        return 2
    build = arguments[0]
    target = LAYOUTS[name]
    print(f"layout {name}")
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        raise InputError("PDK_ROOT and FLOW_HOME must be set")
    masters = read_lef_masters([
        os.path.join(flow, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
        os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    ])
    settings = read_settings(build)
    layout = Def(os.path.join(build, "5_place.def"))
    chain_lines = [line for line in read_text(os.path.join(build, "scan_chains.txt")).splitlines() if line.strip()]
    first_stage_names = set(read_text(os.path.join(build, "scan_first_stages.txt")).split())
    unknown = sorted({component["master"] for component in layout.components.values()} - set(masters))
    if unknown:
        raise InputError(f"masters without a LEF view: {' '.join(unknown[:5])}")
    result = Checker()
    pin_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def pin_net_of(instance, pin):
        return pin_net.get((instance, pin))

    # OUTLINE AND UTILIZATION
    core = [float(value) for value in settings["core"].split()]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    planned = (float(settings["cell_area_um2"]) + float(settings["macro_area_um2"])) / core_area
    result.check(abs(float(settings["utilization"]) - planned) < 0.0005 and abs(planned - target["utilization"]) <= target["utilization_tolerance"],
                 f"floorplan utilization {100 * planned:.1f}% (target {100 * target['utilization']:.0f}% within {100 * target['utilization_tolerance']:.0f} point)")
    result.check(abs(core_width / core_height - ASPECT_RATIO) < target["aspect_tolerance"],
                 f"core {core_width:.1f} x {core_height:.1f} um, aspect ratio {core_width / core_height:.3f} (target {ASPECT_RATIO} within {target['aspect_tolerance']:.4f})")
    result.check(all(abs(actual - frozen) < 0.005 for actual, frozen in zip((core_width, core_height), target["core"])),
                 f"core {core_width:.2f} x {core_height:.2f} um (frozen at {target['core'][0]:.2f} x {target['core'][1]:.2f})")
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    result.check(all(abs(actual - frozen) < 0.005 for actual, frozen in zip((die_width, die_height), target["die"]))
                 and die_width * die_height <= target["die_area_um2"],
                 f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:,.0f} um2 (frozen at {target['die'][0]:.2f} x "
                 f"{target['die'][1]:.2f}, at most {target['die_area_um2']:,} um2)")
    rows_inside = all(core[0] - 1e-6 <= x and core[1] - 1e-6 <= y < core[3] for x, y in layout.rows)
    result.check(bool(layout.rows) and rows_inside, f"{len(layout.rows)} rows, all inside the core")
    placed_area = 0.0
    unplaced = []
    for name, component in layout.components.items():
        width, height = masters[component["master"]]["size"]
        placed_area += width * height
        if component["status"] == "UNPLACED":
            unplaced.append(name)
    result.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
    result.check(placed_area / core_area <= MAX_PLACED_UTILIZATION,
                 f"placed utilization {100 * placed_area / core_area:.1f}% (at most {100 * MAX_PLACED_UTILIZATION:.0f}%)")

    # MACRO COLUMN
    rams = {name: component for name, component in layout.components.items() if component["master"].startswith("RM_IHPSG13")}
    result.check(len(rams) == 8, f"{len(rams)} RAMs (8 expected)")
    column_left = float(settings["column_left"])
    halo = float(settings["west_halo"])
    boxes = {}
    order = []
    channel_boxes = {}
    for pair, upper_key, lower_key in target["column"]:
        members = []
        for key, orient in ((upper_key, "N"), (lower_key, "FS")):
            found = [name for name in rams if f"{key}." in name]
            if len(found) != 1:
                result.check(False, f"{pair} pair: {len(found)} instances match {key}")
                continue
            name = found[0]
            component = rams[name]
            box = box_of(component, masters)
            boxes[name] = box
            order.append((box[1], name))
            members.append(box)
            result.check(component["status"] in ("FIXED", "FIRM") and component["orient"] == orient,
                         f"{name} is {component['status']} {component['orient']} ({orient} expected)")
            result.check(abs(box[2] - core[2]) < 0.48 and box[0] >= core[0] and box[1] >= core[1] - 1e-6 and box[3] <= core[3] + 1e-6,
                         f"{name} lies inside the core and on its east edge")
            grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in box[:2])
            result.check(grid, f"{name} lies on the manufacturing grid")
        if len(members) == 2:
            channel = members[0][1] - members[1][3]
            result.check(channel >= 20.0, f"{pair} pair faces across a channel of {channel:.1f} um")
            planned = target.get("channels", {}).get(pair)
            if planned is not None:
                result.check(abs(channel - planned) < 0.01, f"{pair} channel {channel:.2f} um ({planned:.2f} planned)")
                channel_boxes[pair] = (members[0][0], members[1][3], core[2], members[0][1])
            if pair == "map":
                offset = (members[0][1] + members[1][3]) / 2 - (core[1] + core_height / 2)
                result.check(abs(offset) <= 0.15 * core_height,
                             f"map pair middle {offset:+.1f} um from the core middle (at most {0.15 * core_height:.0f})")
    expected = [key for pair in target["column"] for key in pair[1:]]
    ranked = [name for _, name in sorted(order, reverse=True)]
    in_order = all(f"{key}." in name for key, name in zip(expected, ranked)) and len(ranked) == len(expected)
    result.check(in_order, f"column order from north: {', '.join(pair[0] for pair in target['column'])} pairs")
    if target.get("column_at_top") and boxes:
        column_top = max(box[3] for box in boxes.values())
        result.check(column_top >= core[3] - ROW_HEIGHT - 1e-6,
                     f"column top {column_top:.2f} um within a row of the core top {core[3]:.2f} um (no free core above it)")

    # STATE ROW
    array_right = column_left
    if target["state_row"]:
        row = []
        for key in target["state_row"]:
            found = [name for name in rams if f"{key}." in name]
            if len(found) != 1:
                result.check(False, f"state row: {len(found)} instances match {key}")
                continue
            name = found[0]
            component = rams[name]
            box = box_of(component, masters)
            boxes[name] = box
            row.append(box)
            result.check(component["status"] in ("FIXED", "FIRM") and component["orient"] == "FS",
                         f"{name} is {component['status']} {component['orient']} (FS expected)")
            result.check(box[0] >= core[0] and core[1] - 1e-6 <= box[1] < core[1] + ROW_HEIGHT and box[2] <= core[2] + 1e-6,
                         f"{name} lies inside the core on its south edge")
            grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in box[:2])
            result.check(grid, f"{name} lies on the manufacturing grid")
        if len(row) == 2:
            result.check(row[0][2] <= row[1][0] - halo + 1e-6 and abs(row[1][2] - core[2]) < 0.48,
                         f"state row from west: {target['state_row'][0]}, {target['state_row'][1]}, flush with the east edge, "
                         f"{row[1][0] - row[0][2]:.1f} um apart")
            floor = min(box[1] for name, box in boxes.items() if name not in [n for n in rams if any(f"{k}." in n for k in target["state_row"])])
            channel = floor - max(box[3] for box in row)
            result.check(channel >= 20.0, f"state row faces the column across a channel of {channel:.1f} um")
            array_right = min(column_left, row[0][0])
            if target.get("soft_channels"):
                channel_boxes["state"] = (row[0][0], max(box[3] for box in row), core[2], floor)
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    result.check(not clashes, f"RAMs overlap nothing ({len(clashes)} overlaps)")

    # KEEP-OUTS
    west_keepouts = 0
    for name, box in boxes.items():
        strip = [box[0] - halo, box[1], box[0], box[3]]
        if any(block[0] <= strip[0] + 1e-6 and block[2] >= strip[2] - 1e-6 and block[1] <= strip[1] + 1e-6 and block[3] >= strip[3] - 1e-6
               for block in layout.blockages):
            west_keepouts += 1
    result.check(west_keepouts == len(boxes) and halo >= 10.0,
                 f"{west_keepouts} of {len(boxes)} RAMs have a {halo:.0f} um keep-out on their west side")
    result.check(len(layout.blockages) >= len(boxes) + len(target["column"]) - 1, f"{len(layout.blockages)} placement blockages (RAM sides and gaps between pairs)")
    soft = target.get("soft_channels", 0)
    if soft:
        result.check(len(layout.soft_blockages) == soft, f"{len(layout.soft_blockages)} soft blockages over the RAM channels ({soft} expected)")
        for pair, box in channel_boxes.items():
            # The state channel's blockage ends on the row boundary below the column's foot.
            covered = any(abs(block[0] - box[0]) < 0.01 and abs(block[1] - box[1]) < 0.01 and abs(block[2] - box[2]) < 0.01
                          and box[3] - ROW_HEIGHT - 1e-6 <= block[3] <= box[3] + 0.01 for block in layout.soft_blockages)
            result.check(covered, f"{pair} channel ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) is a soft blockage")
    intruders = []
    for name, component in layout.components.items():
        if name in rams or component["x"] is None:
            continue
        box = box_of(component, masters)
        if any(overlaps(box, block) for block in layout.blockages) or any(overlaps(box, ram) for ram in boxes.values()):
            intruders.append(name)
    result.check(not intruders, f"no cell inside a keep-out or a RAM ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # PINS
    die = layout.die
    misplaced = []
    for name, pin in layout.pins.items():
        if pin["special"] or name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        if name.startswith("ln_"):
            edge_ok = abs(pin["y"] - die[3]) < 1.0 and pin["x"] < column_left
        elif name.startswith("ad_"):
            edge_ok = abs(pin["y"] - die[1]) < 1.0 and pin["x"] < array_right
        elif name.startswith(WEST_PORTS):
            edge_ok = abs(pin["x"] - die[0]) < 1.0
        else:
            edge_ok = False
        if not edge_ok or pin["layer"] not in SIGNAL_LAYERS:
            misplaced.append(f"{name} at ({pin['x']:.1f}, {pin['y']:.1f}) on {pin['layer']}")
    result.check(not misplaced and layout.pins,
                 f"pin sides: line north and add/drop south over the array, the rest west ({len(misplaced)} misplaced{': ' + misplaced[0] if misplaced else ''})")

    # PORT REGISTERS
    # Each line and add/drop port has its input or output register within reach of its pin.
    def net_loads(net):
        return [(instance, pin) for instance, pin in layout.nets.get(net, []) if instance != "PIN"
                and masters[layout.components[instance]["master"]]["pins"].get(pin) != "OUTPUT"]

    def net_driver(net):
        for instance, pin in layout.nets.get(net, []):
            if instance != "PIN" and masters[layout.components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                return instance
        return None

    far = []
    reach = 0.0
    port_count = 0
    for name, pin in layout.pins.items():
        if not name.startswith(("ln_", "ad_")) or pin["net"] is None:
            continue
        registers = []
        nets = [pin["net"]]
        for _ in range(16):
            if not nets:
                break
            net = nets.pop()
            if pin["direction"] == "INPUT":
                for instance, load in net_loads(net):
                    master = layout.components[instance]["master"]
                    if load == "D" and "SCD" in masters[master]["pins"]:
                        registers.append(instance)
                    elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                        nets.append(pin_net_of(instance, "Y" if "inv" in master else "X"))
            else:
                instance = net_driver(net)
                if instance is None:
                    continue
                master = layout.components[instance]["master"]
                if "SCD" in masters[master]["pins"]:
                    registers.append(instance)
                elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                    nets.append(pin_net_of(instance, "A"))
        port_count += 1
        for register in registers:
            component = layout.components[register]
            distance = abs(component["x"] - pin["x"]) + abs(component["y"] - pin["y"])
            reach = max(reach, distance)
            if distance > PORT_REGISTER_REACH:
                far.append(f"{name} {distance:.0f} um")
        if not registers:
            far.append(f"{name} has no register")
    result.check(port_count and not far,
                 f"line and add/drop registers within {PORT_REGISTER_REACH:.0f} um of their {port_count} pins "
                 f"(farthest {reach:.0f} um{'; ' + ', '.join(far[:3]) if far else ''})")

    # LAYERS AND TRACKS
    result.check(settings["routing_layers"] == "Metal1-Metal5", f"signal layers {settings['routing_layers']}")
    result.check(settings["supply_pins"] == "TopMetal1", f"block supply pins on {settings['supply_pins']}")
    # Via stacks leave short segments on Metal2 to Metal4 too.
    result.check("TopMetal2" not in layout.special_layers and SUPPLY_LAYERS - {"Metal4"} <= layout.special_layers,
                 f"supply grid on {' '.join(sorted(layout.special_layers))}, without TopMetal2")
    # Core Metal5 straps lie midway between two rails, clear of the rails' via stacks. The RAM grid's
    # straps are wider.
    core_straps = [(width, y) for layer, width, y in layout.supply_straps
                   if layer == "Metal5" and width < float(settings.get("ram_strap_width", "2.0")) - 1e-6]
    off_middle = [y for width, y in core_straps
                  if abs((y - core[1]) % ROW_HEIGHT - ROW_HEIGHT / 2) > 0.01]
    result.check(core_straps and not off_middle,
                 f"{len(core_straps)} core Metal5 straps, {len(off_middle)} of them off the middle between two rails")
    wrong_tracks = [f"{layer} {axis} {step}" for axis, start, step, layer in layout.tracks
                    if layer in SIGNAL_LAYERS and abs(step - TRACK_PITCH[axis]) > 1e-6]
    result.check(layout.tracks and not wrong_tracks and not any(layer == "TopMetal2" for *_, layer in layout.tracks),
                 f"tracks 0.48 um across and 0.42 um up on Metal1 to Metal5, none on TopMetal2 ({' '.join(wrong_tracks) or 'all right'})")

    # SCAN CHAINS

    def driver(net):
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            master = layout.components[instance]["master"]
            if masters[master]["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def through_buffers(net):
        for _ in range(64):
            source = driver(net)
            if source is None or source[0] == "PIN":
                return source
            master = layout.components[source[0]]["master"]
            if not re.match(r"sg13g2_(buf|dlygate|inv)", master):
                return source
            net = pin_net.get((source[0], "A"))
        return None

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = layout.components[source[0]]["master"]
            net = pin_net.get((source[0], "CLK" if "gcp" in master else "A"))
        return None

    flops = {name for name, component in layout.components.items() if "SCD" in masters[component["master"]]["pins"]}
    clocks = {name: clock_of(name) for name in flops}
    first_stages = set()
    for name in flops:
        source = through_buffers(pin_net.get((name, "D")))
        if source is None:
            first_stages.add(name)
        elif source[0] == "PIN":
            if source[1] in ("rst_n", "presetn"):
                first_stages.add(name)
        elif layout.components[source[0]]["master"].startswith("sg13g2_tie"):
            first_stages.add(name)
        elif source[0] in flops and clocks[source[0]] != clocks[name]:
            first_stages.add(name)
    missed = first_stages - first_stage_names
    result.check(not missed, f"the flow knows every synchronizer first stage ({len(first_stages)} found, {len(missed)} unknown to it)")

    # The next SCD pin or the scan output behind a net, through buffers and inverter pairs that
    # repair may have added.
    def next_in_chain(net, chain):
        found = []
        ended = False
        nets = [(net, 0)]
        for _ in range(256):
            if not nets:
                break
            net, inverted = nets.pop()
            for instance, pin in layout.nets.get(net, []):
                if instance == "PIN":
                    ended = ended or (pin == f"scan_out[{chain}]" and not inverted)
                elif pin == "SCD" and not inverted:
                    found.append(instance)
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", layout.components[instance]["master"]):
                    output = "Y" if "inv" in layout.components[instance]["master"] else "X"
                    nets.append((pin_net.get((instance, output)), inverted ^ (output == "Y")))
        return found, ended

    chained = {}
    reported = {}
    for line in chain_lines:
        fields = re.match(r"(\d+) (\S+) (\d+) \S", line)
        if not fields:
            raise InputError(f"scan_chains.txt: cannot read '{line}'")
        reported[int(fields.group(1))] = (fields.group(2), int(fields.group(3)))
    result.check(sorted(reported) == list(range(12)), f"{len(reported)} chains listed (12 expected)")
    for chain in range(12):
        members = []
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        ended = False
        for _ in range(len(flops) + 4):
            scan_loads, ended = next_in_chain(net, chain)
            if ended or len(scan_loads) != 1:
                break
            members.append(scan_loads[0])
            net = pin_net.get((scan_loads[0], "Q"))
        domain = {clocks.get(member) for member in members}
        last = members[-1] if members else None
        fine = ended and domain == {CHAIN_CLOCKS[chain]} and 0 < len(members) <= CHAIN_LIMIT
        fine = fine and reported.get(chain, (None, None)) == (CHAIN_CLOCKS[chain], len(members)) and last not in first_stages
        result.check(fine, f"chain {chain}: {len(members)} flops in {'/'.join(sorted(str(clock) for clock in domain))} "
                           f"from scan_in[{chain}] to scan_out[{chain}]{'' if ended else ' (broken)'}"
                           f"{', ends on a first stage' if last in first_stages else ''}")
        for member in members:
            chained[member] = chained.get(member, 0) + 1
    result.check(set(chained) == flops and all(count == 1 for count in chained.values()),
                 f"each of the {len(flops)} scan flops lies in exactly one chain ({len(flops - set(chained))} left out)")
    core_flops = sum(1 for name in flops if clocks[name] == "clk")
    result.check(core_flops / 11 <= CHAIN_LIMIT, f"clk chains average {core_flops / 11:.0f} flops (about {CHAIN_TARGET})")

    # SCAN ENABLE TREE
    tree_nets = [pin_net.get(("PIN", "scan_en"))]
    reached = set()
    over = []
    while tree_nets:
        net = tree_nets.pop()
        loads = [(instance, pin) for instance, pin in layout.nets.get(net, []) if instance != "PIN"
                 and masters[layout.components[instance]["master"]]["pins"].get(pin) != "OUTPUT"]
        if len(loads) > MAX_FANOUT:
            over.append(net)
        for instance, pin in loads:
            if pin == "SCE":
                reached.add(instance)
            elif pin == "A" and re.match(r"sg13g2_buf", layout.components[instance]["master"]):
                tree_nets.append(pin_net.get((instance, "X")))
    result.check(flops <= reached and not over,
                 f"scan_en reaches {len(reached & flops)} of {len(flops)} scan flops through a buffer tree, "
                 f"{len(over)} nets over fanout {MAX_FANOUT}")

    print(f"{'FAILED' if result.failures else 'PASSED'}: {result.failures} checks failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"ERROR {error}")
        sys.exit(2)
