#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch as base  # noqa: E402

SESSIONS = base.SESSIONS

# A spare that a gate takes costs its distance, plus this much for each input that it has in
# excess, so that a spare of the exact kind wins unless it lies far off.
EXCESS_INPUT_UM = 50.0

# A spare further than this from the point that its pins call for is reported.
REACH_UM = 195.0

REFINE_ROUNDS = 30

# A wire on the ready events' path counts this many times in the cost of a mapping.
LATE_WEIGHT = 3.0

# Each um of the longest wire chain on the late path costs this many um of other wire.
LONGEST_WEIGHT = 20.0


# PATCH
# Release 1.2's function on a base of release 1.1's function. The base reads its version from
# kept cells, so the ID needs no read term of its own, only the two tie moves at the end.


def derive(start, functions, order):
    patch = base.Patch(start)

    # SESSION READY EVENTS
    # From a count of 2 the next count is 0, 2 or 3, and with the session's control gate closed
    # the count flops' D pins equal their outputs. A ready event is therefore the count at 2 with
    # the D pin of bit 0 high, which leaves one late input for each session. An A22OI takes two
    # sessions, so that the late path has as few cells near the counts as the spares allow. The
    # count at 2 is bit 1 with the count below 3.
    not_ready, armed, at_two, following = [], [], [], []
    for n in range(SESSIONS):
        unit = f"u_session[{n}].u_unit"
        count = [start.register(f"{unit}.count[{b}]") for b in (0, 1)]
        current = [start.cells[c][1]["Q"] for c in count]
        following.append(start.cells[count[0]][1]["D"])
        armed.append(start.cells[start.register(f"{unit}.armed")][1]["Q"])
        not_ready.append(patch.cell(f"eco_count_below_three_{n}", "sg13g2_nand2_1",
                                    {"A": current[0], "B": current[1], "Y": f"eco_count_below_three_{n}_net"}))
        # Bit 1 set and the count below 3, an A21O with its OR input left on the tie-low.
        at_two.append(patch.cell(f"eco_count_at_two_{n}", "sg13g2_a21o_1",
                                 {"A1": current[1], "A2": not_ready[n], "B1": "1'b0", "X": f"eco_count_at_two_{n}_net"}))

    pair_events = []
    for p in range(SESSIONS // 2):
        a, b = order[2 * p], order[2 * p + 1]
        pair_events.append(patch.cell(f"eco_no_ready_event_{p}", "sg13g2_a22oi_1",
                                      {"A1": following[a], "A2": at_two[a], "B1": following[b], "B2": at_two[b],
                                       "Y": f"eco_no_ready_event_{p}_net"}))
    groups = [patch.cell(f"eco_ready_event_group_{g}", "sg13g2_nand4_1",
                         dict(zip("ABCD", pair_events[4 * g: 4 * g + 4]), Y=f"eco_ready_event_group_{g}_net"))
              for g in (0, 1)]
    no_event = patch.cell("eco_no_ready_event", "sg13g2_nor2_1",
                          {"A": groups[0], "B": groups[1], "Y": "eco_no_ready_event_net"})

    # REGISTER DECODE
    # Each decode term is an existing net, found by its exact function over the state and the
    # held address and write flag.
    state = [start.cells[start.register(f"u_regs.state[{b}]")][1]["Q"] for b in range(3)]
    write = start.cells[start.register("u_cdc_core.core_write")][1]["Q"]
    address = [start.cells[start.register(f"u_cdc_core.core_addr[{b}]")][1]["Q"] for b in range(12)]
    found, tables, mask = base.functions_over(start, functions, state + [write] + address)

    def access(word, writing):
        literals = {state[0]: 1, state[1]: 0, state[2]: 0, write: writing}
        for b in (0, 1, 8, 9, 10, 11):
            literals[address[b]] = 0
        for b in range(6):
            literals[address[2 + b]] = (word >> b) & 1
        return base.product(tables, mask, literals)

    # A term may exist only as its complement, which a spare inverter then restores.
    def existing(value, what, complement_ok=False):
        matches = [net for net, table in found.items() if table == value and len(start.loads.get(net, [])) < 8]
        if matches:
            return base.least_loaded(start, matches), False
        matches = [net for net, table in found.items() if table == ~value & mask and len(start.loads.get(net, [])) < 8]
        if not matches:
            raise SystemExit(f"no net of the base decodes {what} or its complement")
        if complement_ok:
            return base.least_loaded(start, matches), True
        name = "_".join(what.split()[1:]).lower()
        return patch.cell(f"eco_{name}_select", "sg13g2_inv_1",
                          {"A": base.least_loaded(start, matches), "Y": f"eco_{name}_select_net"}), False

    read_status, _ = existing(access(4, 0), "a STATUS read")
    read_enable, _ = existing(access(5, 0), "an IRQ_ENABLE read")
    write_enable, write_inverted = existing(access(5, 1), "an IRQ_ENABLE write", complement_ok=True)

    # The STATUS write select is an AND of existing terms ahead of each bit's clear.
    target = access(4, 1)
    covering = sorted(n for n, t in found.items() if t & target == target and t != mask and len(start.loads.get(n, [])) < 8)
    clear_terms = None
    for size in (1, 2, 3):
        if clear_terms:
            break
        if size == 1:
            combos = ([n] for n in covering)
        elif size == 2:
            combos = ([a, b] for i, a in enumerate(covering) for b in covering[i + 1:])
        else:
            combos = ([a, b, c] for i, a in enumerate(covering) for j, b in enumerate(covering[i + 1:], i + 1)
                      for c in covering[j + 1:])
        for combo in combos:
            value = mask
            for net in combo:
                value &= found[net]
            if value == target:
                clear_terms = combo
                break
    if not clear_terms:
        clear_terms = [existing(target, "a STATUS write")[0]]

    write_data = start.cells[start.register("u_cdc_core.core_wdata[2]")][1]["Q"]

    # STATUS[2]
    status = start.register("u_regs.status_sticky[1]")
    enable = start.register("u_regs.irq_enable[1]")
    keep_status = patch.cell("eco_status_ready_keep", f"sg13g2_nand{len(clear_terms) + 1}_1",
                             dict(zip("ABCD", clear_terms + [write_data]), Y="eco_status_ready_keep_net"))
    not_held = patch.cell("eco_status_ready_not_held", "sg13g2_nand2_1",
                          {"A": keep_status, "B": "u_regs.status_sticky[2]", "Y": "eco_status_ready_not_held_net"})
    status_next = patch.cell("eco_status_ready_next", "sg13g2_nand2_1",
                             {"A": no_event, "B": not_held, "Y": "eco_status_ready_next_net"})
    patch.flop("u_regs.status_sticky[2]$_DFFE_PP0P_", "sg13g2_sdfrbpq_1", status,
               {"D": status_next, "Q": "u_regs.status_sticky[2]"})

    # IRQ_ENABLE[2]
    # The base may hold only the write select's complement, which swaps the mux's inputs.
    held, loaded = ("u_regs.irq_enable[2]", write_data)[::-1 if write_inverted else 1]
    enable_next = patch.cell("eco_irq_enable_ready_next", "sg13g2_mux2_1",
                             {"A0": held, "A1": loaded, "S": write_enable, "X": "eco_irq_enable_ready_next_net"})
    patch.flop("u_regs.irq_enable[2]$_DFFE_PP0P_", "sg13g2_sdfrbpq_1", enable,
               {"D": enable_next, "Q": "u_regs.irq_enable[2]"})

    # INTERRUPT LEVEL
    irq = start.register("u_regs.irq")
    patch.cell("eco_irq_next", "sg13g2_a21o_1",
               {"A1": "u_regs.irq_enable[2]", "A2": "u_regs.status_sticky[2]", "B1": start.cells[irq][1]["D"],
                "X": "eco_irq_next_net"})
    patch.reconnect(irq, "D", "eco_irq_next_net")

    # EVERY ARMED SESSION READY
    pairs = []
    for p in range(SESSIONS // 2):
        a, b = order[2 * p], order[2 * p + 1]
        pairs.append(patch.cell(f"eco_not_waiting_{p}", "sg13g2_a22oi_1",
                                {"A1": armed[a], "A2": not_ready[a], "B1": armed[b], "B2": not_ready[b],
                                 "Y": f"eco_not_waiting_{p}_net"}))
    waiting = [patch.cell(f"eco_waiting_{h}", "sg13g2_nand4_1", dict(zip("ABCD", pairs[4 * h: 4 * h + 4]),
                                                                    Y=f"eco_waiting_{h}_net")) for h in (0, 1)]
    ready = [patch.cell(f"eco_ready_group_{g}", "sg13g2_nand4_1",
                        dict(zip("ABCD", [not_ready[n] for n in order[4 * g: 4 * g + 4]]), Y=f"eco_ready_group_{g}_net"))
             for g in range(SESSIONS // 4)]
    none_ready = patch.cell("eco_none_ready", "sg13g2_nor4_1", dict(zip("ABCD", ready), Y="eco_none_ready_net"))
    all_ready = patch.cell("eco_all_ready", "sg13g2_nor3_1",
                           {"A": waiting[0], "B": waiting[1], "C": none_ready, "Y": "eco_all_ready_net"})

    # READ DATA
    # Bits 2 and 3 of these reads are 0 in the base, so each new term is ORed into the old D.
    def read_bit(bit):
        return start.register(f"u_regs.core_rdata[{bit}]")

    # The STATUS read select feeds two new terms through a buffer of its own, so that its net gains
    # one pin.
    read_status = patch.cell("eco_read_status", "sg13g2_buf_1", {"A": read_status, "X": "eco_read_status_net"})

    bit2 = read_bit(2)
    status_term = patch.cell("eco_read_status_2", "sg13g2_a21o_1",
                             {"A1": read_status, "A2": "u_regs.status_sticky[2]", "B1": start.cells[bit2][1]["D"],
                              "X": "eco_read_status_2_net"})
    patch.cell("eco_read_data_2", "sg13g2_a21o_1",
               {"A1": read_enable, "A2": "u_regs.irq_enable[2]", "B1": status_term, "X": "eco_read_data_2_net"})
    patch.reconnect(bit2, "D", "eco_read_data_2_net")

    bit3 = read_bit(3)
    patch.cell("eco_read_data_3", "sg13g2_a21o_1",
               {"A1": read_status, "A2": all_ready, "B1": start.cells[bit3][1]["D"], "X": "eco_read_data_3_net"})
    patch.reconnect(bit3, "D", "eco_read_data_3_net")
    return patch


# LAYOUT OF THE BASE


def cell_sizes(lef_path):
    sizes = {}
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", Path(lef_path).read_text(), re.M | re.S):
        sizes[name] = (float(width), float(height))
    return sizes


def cell_centres(def_path, sizes):
    text = Path(def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = text[text.index("\nCOMPONENTS "): text.index("\nEND COMPONENTS")]
    centres = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for name, master, x, y, orient in pattern.findall(components):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
    return centres


def cluster_table(path):
    clusters = {}
    lines = Path(path).read_text().splitlines()
    for line in lines[1:]:
        name, kind, region, x, y, clock = line.split()
        clusters[name] = {"type": kind, "region": region, "clock": clock, "x": float(x), "y": float(y)}
    return clusters


# SPARES
# A spare gate implements a patch gate of its own family with no more inputs than it has, the
# inputs in excess held at the level that leaves the function unchanged.
FAMILIES = {"nand": 1, "nor": 0}
INPUTS = "ABCD"


def function_of(master):
    match = re.match(r"sg13g2_(nand|nor)(\d)_\d+$", master)
    if match:
        return match.group(1), int(match.group(2))
    match = re.match(r"sg13g2_(a21o|a22oi|mux2|inv|buf)_\d+$", master)
    if match:
        return match.group(1), None
    if re.match(r"sg13g2_sdfrbpq?_\d+$", master):
        return "flop", None
    return None, None


class Spares:
    def __init__(self, netlist, clusters, centres):
        self.cells = {}
        self.ties = {}
        pattern = re.compile(r"^spare_(\w+?)_(flop|nand\d|nor\d|a21o|a22oi|mux2|inv|buf|tiehi|tielo)_(\d+)$")
        for name, (master, pins) in netlist.cells.items():
            match = pattern.match(name)
            if not match:
                continue
            cluster, kind = match.group(1), match.group(2)
            if cluster not in clusters:
                raise SystemExit(f"spare {name} is in no cluster of the spare list")
            if kind in ("tiehi", "tielo"):
                self.ties.setdefault(cluster, {}).setdefault(kind, []).append(name)
                continue
            family, inputs = function_of(master)
            self.cells[name] = {"cluster": cluster, "kind": kind, "family": family, "inputs": inputs,
                                "master": master, "place": centres[name], "clock": clusters[cluster]["clock"]}
        self.used = {}

    def candidates(self, master):
        family, inputs = function_of(master)
        if family is None:
            raise SystemExit(f"no spare kind can carry {master}")
        found = []
        for name, spare in self.cells.items():
            if name in self.used or spare["family"] != family:
                continue
            if family == "flop" and spare["clock"] != "clk":
                continue
            excess = 0
            if inputs is not None:
                if spare["inputs"] < inputs:
                    continue
                excess = spare["inputs"] - inputs
            found.append((name, excess))
        return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Mapping:
    """The patch's gates and flops on spares of the base. The cost of a cell on a spare is the
    distance to every cell that its pins join, a wire on a late path counting LATE_WEIGHT times,
    plus the inputs that the spare has in excess."""

    def __init__(self, start, patch, spares, centres, critical, late_nets):
        self.spares = spares
        self.centres = centres
        self.critical = critical
        self.items = [(name, master, pins) for name, master, pins in patch.cells]
        self.items += [(name, master, pins) for name, master, _, pins in patch.flops]
        self.masters = {name: master for name, master, _ in self.items}
        self.anchor = {name: centres[sibling] for name, _, sibling, _ in patch.flops}
        driver, loads = {}, {}
        for name, master, pins in self.items:
            for pin, net in pins.items():
                if base.is_output(master, pin):
                    driver[net] = name
                else:
                    loads.setdefault(net, []).append(name)
        for instance, _, net in patch.reconnects:
            loads.setdefault(net, []).append(instance)
        late = set(late_nets) | {net for net, name in driver.items()
                                 if name in critical and function_of(self.masters[name])[0] != "flop"}

        # The late path as a graph, each critical cell with the cells that drive its late inputs.
        self.late_inputs = {}
        for name, master, pins in self.items:
            if name not in critical:
                continue
            self.late_inputs[name] = [driver.get(net) or start.driver[net][0] for pin, net in pins.items()
                                      if not base.is_output(master, pin) and net in late]

        # Every connection of a patch cell, to a placed cell of the base or to another patch cell.
        self.links = {}
        for name, master, pins in self.items:
            links = []
            for pin, net in pins.items():
                if base.is_output(master, pin):
                    ends = [cell for cell, _ in start.loads.get(net, [])] + loads.get(net, [])
                elif net in driver:
                    ends = [driver[net]]
                else:
                    ends = [start.driver[net][0]] if net in start.driver else []
                weight = LATE_WEIGHT if net in late else 1.0
                links += [(cell, weight) for cell in ends if cell != name and (cell in self.masters or cell in centres)]
            self.links[name] = links
        self.spare_of = {}

    def place(self, cell):
        if cell in self.masters:
            spare = self.spare_of.get(cell)
            return self.spares.cells[spare]["place"] if spare else None
        return self.centres[cell]

    def cost(self, name, spare):
        here = self.spares.cells[spare]["place"]
        total = 0.0
        counted = 0
        for cell, weight in self.links[name]:
            point = self.place(cell)
            if point is not None:
                total += weight * distance(here, point)
                counted += 1
        if not counted and name in self.anchor:
            total = distance(here, self.anchor[name])
        _, inputs = function_of(self.masters[name])
        excess = (self.spares.cells[spare]["inputs"] - inputs) if inputs is not None else 0
        return total + EXCESS_INPUT_UM * excess

    def longest(self):
        """The longest chain of wire, in um, from a late net's driver in the base to the end of the
        late path."""
        arrival = {}

        def reach(cell):
            if cell not in self.late_inputs:
                return 0.0, self.place(cell)
            if cell not in arrival:
                here = self.place(cell)
                arrival[cell] = max((length + distance(point, here)
                                     for length, point in map(reach, self.late_inputs[cell])), default=0.0), here
            return arrival[cell]

        return max(reach(cell)[0] for cell in self.late_inputs)

    def fits(self, name, spare):
        family, inputs = function_of(self.masters[name])
        cell = self.spares.cells[spare]
        if cell["family"] != family or (family == "flop" and cell["clock"] != "clk"):
            return False
        return inputs is None or cell["inputs"] >= inputs

    def take(self, name, spare):
        old = self.spare_of.get(name)
        if old:
            del self.spares.used[old]
        self.spare_of[name] = spare
        self.spares.used[spare] = name

    def improve(self, name):
        """The best move of one cell, to a free spare or by a swap with another patch cell."""
        current = self.spare_of[name]
        late = name in self.late_inputs
        best = (0.0, None)
        for option, _ in self.spares.candidates(self.masters[name]):
            gain = self.cost(name, current) - self.cost(name, option)
            if late:
                self.spare_of[name] = option
                gain += LONGEST_WEIGHT * (self.longest_now - self.longest())
                self.spare_of[name] = current
            if gain > best[0] + 1e-6:
                best = (gain, ("free", option))
        for other, spare in list(self.spare_of.items()):
            if other == name or not self.fits(name, spare) or not self.fits(other, current):
                continue
            before = self.cost(name, current) + self.cost(other, spare)
            self.spare_of[name], self.spare_of[other] = spare, current
            after = self.cost(name, spare) + self.cost(other, current)
            if late or other in self.late_inputs:
                after += LONGEST_WEIGHT * (self.longest() - self.longest_now)
            self.spare_of[name], self.spare_of[other] = current, spare
            if before - after > best[0] + 1e-6:
                best = (before - after, ("swap", other))
        if best[1] is None:
            return False
        kind, target = best[1]
        if kind == "free":
            self.take(name, target)
        else:
            spare = self.spare_of[target]
            self.spare_of[name], self.spare_of[target] = spare, current
            self.spares.used[spare], self.spares.used[current] = name, target
        return True

    def run(self):
        """The flops first, then the cells of the late paths, then the rest, each on the cheapest
        free spare; then rounds of moves and swaps while any lowers the cost."""
        order = sorted(self.items, key=lambda item: (item[0] not in self.anchor, item[0] not in self.critical))
        for name, master, _ in order:
            options = self.spares.candidates(master)
            if not options:
                raise SystemExit(f"no free spare can carry {name} ({master})")
            self.take(name, min((option for option, _ in options), key=lambda option: (self.cost(name, option), option)))
        self.rounds = 0
        while self.rounds < REFINE_ROUNDS:
            self.rounds += 1
            moved = 0
            for name, _, _ in order:
                self.longest_now = self.longest()
                moved += self.improve(name)
            if not moved:
                break
        self.longest_now = self.longest()
        self.points = {}
        for name, _, _ in self.items:
            points = [(self.place(cell), weight) for cell, weight in self.links[name]]
            total = sum(weight for _, weight in points)
            self.points[name] = (sum(p[0] * w for p, w in points) / total, sum(p[1] * w for p, w in points) / total)


# The ready events come from the count flops' D pins, late in the clock, and their path ends at
# the status flop.
def late_path(start, patch):
    path = ("eco_no_ready_event", "eco_ready_event_group_", "eco_status_ready_next")
    cells = {name for name, *_ in patch.cells if name.startswith(path)}
    cells |= {name for name, *_ in patch.flops if name.startswith("u_regs.status_sticky")}
    nets = {start.cells[start.register(f"u_session[{n}].u_unit.count[0]")][1]["D"] for n in range(SESSIONS)}
    return cells, nets


def session_order(def_path):
    """Sessions in a chain of nearest neighbours by the place of their count flops, west first, so
    that the gates that join neighbours in this order stay short."""
    places = {}
    pattern = re.compile(r"^\s*- u_session\\\[(\d+)\\\]\.u_unit\.count\\\[1\\\]\S* \S+ \+ PLACED \( (\d+) (\d+) \)", re.M)
    for session, x, y in pattern.findall(Path(def_path).read_text()):
        places[int(session)] = (int(x), int(y))
    if sorted(places) != list(range(SESSIONS)):
        raise SystemExit(f"{def_path}: count flops of sessions {sorted(places)}")
    order = [min(places, key=lambda n: places[n])]
    while len(order) < SESSIONS:
        here = places[order[-1]]
        order.append(min((n for n in places if n not in order),
                         key=lambda n: abs(places[n][0] - here[0]) + abs(places[n][1] - here[1])))
    return order


# EDITS
# Every edit moves one pin: a spare's input off its tie net, a spare's open output onto a new net,
# an existing flop's D onto the patch, or a spare input onto its cluster's tie-high.


def edits_of(start, patch, mapping, version_bits):
    edits = []
    spares = mapping.spares
    flop_nets = {}
    for name, master, sibling, pins in patch.flops:
        flop_nets[pins["Q"]] = start.cells[mapping.spare_of[name]][1]["Q"]

    def renamed(net):
        return flop_nets.get(net, net)

    for name, master, pins in mapping.items:
        spare = mapping.spare_of[name]
        cell = spares.cells[spare]
        for pin, net in pins.items():
            if pin == "Q":
                continue
            if net == "1'b0":
                tie = start.driver.get(start.cells[spare][1].get(pin), ("",))[0]
                if tie not in spares.ties[cell["cluster"]].get("tielo", []):
                    raise SystemExit(f"{spare}/{pin} is not on its cluster's tie-low")
                continue
            if net == "1'b1":
                edits.append(("tie", spare, pin, spares.ties[cell["cluster"]]["tiehi"][0]))
                continue
            edits.append(("move", spare, pin, renamed(net)))
        if cell["family"] in FAMILIES:
            _, inputs = function_of(master)
            for pin in INPUTS[inputs:cell["inputs"]]:
                if FAMILIES[cell["family"]] == 1:
                    edits.append(("tie", spare, pin, spares.ties[cell["cluster"]]["tiehi"][0]))
    for instance, pin, net in patch.reconnects:
        edits.append(("move", instance, pin, renamed(net)))
    for bit, tie in version_bits:
        edits.append(("tie", bit, "A", tie))
    return edits, flop_nets


def tie_output(netlist, tie):
    master, pins = netlist.cells[tie]
    pin = "L_HI" if master == "sg13g2_tiehi" else "L_LO"
    return pin, pins.get(pin) or f"{tie}_net"


def apply_edits(netlist, edits):
    for kind, instance, pin, target in edits:
        if kind == "tie":
            tie_pin, net = tie_output(netlist, target)
            netlist.cells[target][1][tie_pin] = net
            netlist.cells[instance][1][pin] = net
        else:
            netlist.cells[instance][1][pin] = target
    netlist.index()


def version_moves(start, old, new):
    """The version bits that change, each with the spare tie of its new level."""
    moves = []
    for bit in range(16):
        was, now = (old >> bit) & 1, (new >> bit) & 1
        if was == now:
            continue
        buffers = [name for name, (master, _) in start.cells.items()
                   if name.startswith(f"u_regs.g_version[{bit}].u_bit.") and master.startswith("sg13g2_buf")]
        if len(buffers) != 1:
            raise SystemExit(f"version bit {bit}: {len(buffers)} kept buffers")
        source = start.driver.get(start.cells[buffers[0]][1]["A"], (None,))[0]
        level = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}.get(start.cells[source][0] if source else None)
        if level != was:
            raise SystemExit(f"version bit {bit} reads {level} in the base, {was} expected")
        tie = f"spare_version{bit}_tie{'hi' if now else 'lo'}"
        if tie not in start.cells:
            raise SystemExit(f"version bit {bit} has no spare tie {tie}")
        moves.append((buffers[0], tie))
    return moves


# TCL


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(edits, path):
    lines = []
    for kind, instance, pin, target in edits:
        command = "tie_pin" if kind == "tie" else "move_pin"
        lines.append(f"{command} {tcl_word(instance)} {pin} {tcl_word(target)}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Map release 1.2's change onto the spare cells of a base layout.")
    parser.add_argument("--start", required=True, help="the base's routed netlist")
    parser.add_argument("--reference", required=True, help="the netlist synthesized from the target RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True, help="the cells' LEF, for their sizes")
    parser.add_argument("--placement", required=True, help="the base's final DEF")
    parser.add_argument("--spares", required=True, help="the base's list of spare clusters")
    parser.add_argument("--version", nargs=2, type=lambda text: int(text, 0), default=(0x0101, 0x0102),
                        metavar=("BASE", "TARGET"))
    parser.add_argument("--out", required=True, help="the metal stage's edits, in Tcl")
    parser.add_argument("--report", required=True, help="the spare of every patch cell, with distances")
    args = parser.parse_args()

    functions = base.liberty_functions(args.liberty)
    start = base.Netlist(args.start)
    reference = base.Netlist(args.reference)
    centres = cell_centres(args.placement, cell_sizes(args.lef))
    clusters = cluster_table(args.spares)

    added = sorted(n for n, (m, _) in reference.cells.items() if base.is_flop(m) and n not in start.cells)
    print(f"patch: registers new in the target synthesis: {', '.join(added)}")
    order = session_order(args.placement)
    print(f"patch: sessions in the order {' '.join(map(str, order))} by place")
    patch = derive(start, functions, order)
    planned = sorted(name for name, *_ in patch.flops)
    if planned != added:
        raise SystemExit(f"patch: the patch adds registers {planned}, the synthesis {added}")

    # LOGICAL PATCH
    logical = base.Netlist(args.start)
    logical_patch = derive(logical, functions, order)
    logical_patch.apply()
    bits = version_moves(start, *args.version)
    apply_edits(logical, [("tie", buffer, "A", tie) for buffer, tie in bits])
    checked, failures = base.compare(logical, reference, functions)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    print(f"patch: {len(patch.cells)} gates, {len(patch.flops)} flops, {len(patch.reconnects)} pins moved, "
          f"{len(bits)} version bits; {checked} inputs compared over {base.PATTERNS} random states, {len(failures)} differ")
    if failures:
        sys.exit(1)

    # SPARES
    spares = Spares(start, clusters, centres)
    mapping = Mapping(start, patch, spares, centres, *late_path(start, patch))
    mapping.run()
    edits, flop_nets = edits_of(start, patch, mapping, bits)

    mapped = base.Netlist(args.start)
    before = {net: len(loads) for net, loads in mapped.loads.items()}
    apply_edits(mapped, edits)
    for name, spare in mapping.spare_of.items():
        if name in added:
            mapped.cells[name] = mapped.cells.pop(spare)
    mapped.index()

    # The kit's fanout limit of 8 binds every net that gains a pin.
    crowded = sorted(net for net, loads in mapped.loads.items()
                     if len(loads) > 8 and len(loads) > before.get(net, 0))
    # A net that shares a cell's name stops the netlist readers of sign-off.
    nets = set(mapped.driver) | set(mapped.loads)
    clashes = sorted(nets & set(mapped.cells))
    checked, failures = base.compare(mapped, reference, functions)
    failures += [f"{net} drives {len(mapped.loads[net])} pins" for net in crowded]
    failures += [f"net {name} has the name of a cell" for name in clashes]
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    print(f"mapping: {len(mapping.spare_of)} spares in {mapping.rounds} rounds, {len(edits)} pins moved; "
          f"{checked} inputs compared over {base.PATTERNS} random states, {len(failures)} differ")
    if failures:
        sys.exit(1)

    # REPORT
    lines = ["patch_cell patch_master spare spare_master cluster region wanted_x_um wanted_y_um spare_x_um spare_y_um off_um"]
    far = []
    by_kind = {}
    for name, master, _ in mapping.items:
        spare = spares.cells[mapping.spare_of[name]]
        point = mapping.points[name]
        gap = distance(point, spare["place"])
        if gap > REACH_UM:
            far.append(f"{name} on {mapping.spare_of[name]} {gap:.0f} um off")
        by_kind[spare["kind"]] = by_kind.get(spare["kind"], 0) + 1
        lines.append(f"{name} {master} {mapping.spare_of[name]} {spare['master']} {spare['cluster']} "
                     f"{clusters[spare['cluster']]['region']} {point[0]:.1f} {point[1]:.1f} "
                     f"{spare['place'][0]:.1f} {spare['place'][1]:.1f} {gap:.1f}")
    for buffer, tie in bits:
        lines.append(f"{buffer} version {tie} sg13g2_{tie.rsplit('_', 1)[1]} - - - - - - -")
    left = {}
    for name, spare in spares.cells.items():
        if name not in spares.used:
            region = clusters[spare["cluster"]]["region"]
            left.setdefault(region, {}).setdefault(spare["kind"], 0)
            left[region][spare["kind"]] += 1
    lines.append("")
    lines.append("region " + " ".join(sorted({kind for counts in left.values() for kind in counts})))
    for region in sorted(left):
        kinds = sorted({kind for counts in left.values() for kind in counts})
        lines.append(region + " " + " ".join(str(left[region].get(kind, 0)) for kind in kinds))
    Path(args.report).write_text("\n".join(lines) + "\n")
    write_tcl(edits, args.out)

    by_cluster = {}
    for spare in mapping.spare_of.values():
        cluster = spares.cells[spare]["cluster"]
        by_cluster[cluster] = by_cluster.get(cluster, 0) + 1
    print("mapping: spares used by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    print("mapping: spares used by cluster: " + ", ".join(f"{cluster} {count}" for cluster, count in sorted(by_cluster.items())))
    print("mapping: new flops on " + ", ".join(f"{name} -> {mapping.spare_of[name]}" for name in added))
    print("mapping: version bits " + ", ".join(f"{buffer} -> {tie}" for buffer, tie in bits))
    worst = max(mapping.items, key=lambda item: distance(mapping.points[item[0]], spares.cells[mapping.spare_of[item[0]]]["place"]))
    print(f"mapping: longest wire chain on the ready events' path {mapping.longest_now:.0f} um (Manhattan, cell to cell)")
    print(f"mapping: farthest spare {mapping.spare_of[worst[0]]} for {worst[0]}, "
          f"{distance(mapping.points[worst[0]], spares.cells[mapping.spare_of[worst[0]]]['place']):.0f} um from its point")
    for line in far:
        print(f"mapping: beyond {REACH_UM:.0f} um: {line}")


if __name__ == "__main__":
    main()
