"""Reference model of the Hanau-XC cross-connect at the frame and group level."""

GROUPS = 810
SLOTS = 144
LANES = 12
MAX_POINTER = 782

NORM = 0
AIS = 1
LOP = 2

I_BITS = 0x2AA
D_BITS = 0x155

MASK32 = 0xFFFFFFFF

# SAFE APB WINDOWS (groups)
EARLY_WINDOW = (20, 250)
LATE_WINDOW = (600, 790)


def mix32(a, b, c):
    h = (a * 0x9E3779B1) ^ (b * 0x85EBCA77) ^ (c * 0xC2B2AE3D)
    h &= MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


def popcount(value):
    return bin(value).count("1")


def j1_group(pointer):
    """Group of J1 counted from group 0 of the frame whose H1 and H2 carry the pointer."""
    return 90 * (3 + pointer // 87) + 3 + pointer % 87


def capture_group(pointer):
    return j1_group(pointer) % GROUPS


# INGRESS STIMULUS

class Path:
    """Content of one ingress STS-1: mode, content key, pointer and justification schedule."""

    def __init__(self, mode="norm", key=0, pointer=0, toh=0):
        self.mode = mode
        self.key = key
        self.pointer = pointer
        self.toh = toh
        self.actions = {}
        self.modes = {}
        self.j1_key = key
        self.j1_errors = set()
        self.h_override = {}

    def j1(self, frame):
        """J1 byte of the SPE whose pointer the frame's H1 and H2 carry."""
        value = j1_byte(self.j1_key, frame)
        return value ^ 0xFF if frame in self.j1_errors else value

    def mode_at(self, frame):
        mode = self.mode
        for start in sorted(self.modes):
            if start <= frame:
                mode = self.modes[start]
        return mode

    def pointer_at(self, frame):
        """Pointer of the SPE whose J1 is placed by the H1 and H2 of the frame."""
        pointer = self.pointer
        for start in sorted(self.actions):
            if start > frame:
                break
            kind, value = self.actions[start]
            if kind == "inc":
                pointer = (pointer + 1) % (MAX_POINTER + 1)
            elif kind == "dec":
                pointer = (pointer + MAX_POINTER) % (MAX_POINTER + 1)
            elif kind == "ndf":
                pointer = value
        return pointer


def h_bytes(path, frame):
    """H1 and H2 that a path sends in a frame (normal mode)."""
    action = path.actions.get(frame)
    previous = path.pointer_at(frame - 1)
    if action is None:
        value = previous
        flag = 0b0110
    elif action[0] == "inc":
        value = previous ^ I_BITS
        flag = 0b0110
    elif action[0] == "dec":
        value = previous ^ D_BITS
        flag = 0b0110
    else:
        value = action[1]
        flag = 0b1001
    return (flag << 4) | (value >> 8), value & 0xFF


GARBAGE_FLAGS = (0b0000, 0b0011, 0b1100, 0b0101, 0b1010, 0b0000, 0b0011, 0b1100)


def ingress_byte(path, frame, group):
    mode = path.mode_at(frame)
    if mode == "ais":
        return 0xFF
    if group % 90 < 3 and group not in (270, 271, 272):
        hashed = mix32(path.toh, frame, group)
    else:
        hashed = mix32(path.key, frame, group)
    if group in (270, 271) and frame in path.h_override:
        return path.h_override[frame][group - 270]
    if mode == "garbage":
        if group == 270:
            return (GARBAGE_FLAGS[hashed & 7] << 4) | ((hashed >> 8) & 0xF)
        return (hashed >> 16) & 0xFF
    if group == 270:
        return h_bytes(path, frame)[0]
    if group == 271:
        return h_bytes(path, frame)[1]
    action = path.actions.get(frame)
    kind = action[0] if action else None
    if group == 272:
        return (hashed >> 16) & 0xFF if kind == "dec" else 0x00
    if group == 273 and kind == "inc":
        return 0x00
    pointer = path.pointer_at(frame)
    if j1_group(pointer) == group:
        return path.j1(frame)
    before = j1_group(path.pointer_at(frame - 1))
    if before >= GROUPS and before - GROUPS == group:
        return path.j1(frame - 1)
    return (hashed >> 16) & 0xFF


def j1_byte(key, frame):
    return mix32(key, frame, 0xFFF) & 0xFF


class Stimulus:
    def __init__(self):
        self.paths = [Path("garbage", key=1000 + s, toh=0x5000 + s) for s in range(SLOTS)]

    def set(self, slot, mode, key, pointer):
        self.paths[slot] = Path(mode, key, pointer, toh=0x5000 + slot)
        return self.paths[slot]

    def byte(self, slot, frame, group):
        return ingress_byte(self.paths[slot], frame, group)


# POINTER INTERPRETER

class Interpreter:
    def __init__(self):
        self.state = LOP
        self.pointer = 0
        self.candidate = 0
        self.candidate_count = 0
        self.invalid_count = 0
        self.ais_count = 0
        self.age = 0

    def word(self):
        return self.state | (self.pointer << 2) | (self.age << 12)

    def _clear_counts(self):
        self.candidate_count = 0
        self.invalid_count = 0
        self.ais_count = 0

    def _set_state(self, state):
        if state != self.state:
            self.state = state
            self._clear_counts()

    def _candidate(self, value):
        if value == self.candidate and self.candidate_count > 0:
            self.candidate_count += 1
        else:
            self.candidate = value
            self.candidate_count = 1
        if self.candidate_count >= 3:
            self.state = NORM
            self.pointer = value
            self._clear_counts()
            return True
        return False

    def _invalid(self):
        self.invalid_count += 1
        if self.invalid_count >= 8:
            self.state = LOP
            self._clear_counts()

    def walk(self, h1, h2):
        """One frame's H1 and H2; returns True on a pointer event."""
        event = False
        if h1 == 0xFF and h2 == 0xFF:
            self.ais_count = min(self.ais_count + 1, 3)
            self.candidate_count = 0
            self.invalid_count = 0
            if self.ais_count >= 3:
                self._set_state(AIS)
        else:
            flag = h1 >> 4
            value = ((h1 & 3) << 8) | h2
            enabled = 4 - popcount(flag ^ 0b1001) >= 3
            normal = 4 - popcount(flag ^ 0b0110) >= 3
            in_range = value <= MAX_POINTER
            if self.state == NORM:
                diff = value ^ self.pointer
                i_diff = popcount(diff & I_BITS)
                d_diff = popcount(diff & D_BITS)
                if normal and value == self.pointer:
                    self._clear_counts()
                elif enabled and in_range:
                    self.pointer = value
                    event = True
                elif normal and i_diff >= 3 and d_diff < 3:
                    self.pointer = (self.pointer + 1) % (MAX_POINTER + 1)
                    event = True
                elif normal and d_diff >= 3 and i_diff < 3:
                    self.pointer = (self.pointer + MAX_POINTER) % (MAX_POINTER + 1)
                    event = True
                elif normal and in_range:
                    event = self._candidate(value)
                    if not event:
                        self._invalid()
                else:
                    self._invalid()
            elif (enabled or normal) and in_range:
                event = self._candidate(value)
            elif self.state == AIS:
                self._invalid()
        self.age = 0 if event else min(self.age + 1, 3)
        return event


# REGROOMING SESSION

class Session:
    def __init__(self):
        self.slot = 0
        self.armed = False
        self.copy_a = 0
        self.copy_b = 0
        self.count = 0
        self.moved = False
        self._clear_latch()

    def _clear_latch(self):
        self.latched = [None, None]
        self.captured = [None, None]

    def copies_valid(self):
        return self.copy_a != self.copy_b and self.copy_a < SLOTS and self.copy_b < SLOTS

    def ready(self):
        return self.armed and self.count == 3

    def word(self):
        word = self.slot | (self.armed << 8) | (self.ready() << 9)
        word |= (self.count << 10) | (self.moved << 12) | (self.copies_valid() << 13)
        return word | (self.copy_a << 16) | (self.copy_b << 24)


# BLOCK

ID_VALUE = 0x58430103


class XcModel:
    def __init__(self, sessions=16, stimulus=None):
        self.session_count = sessions
        self.stimulus = stimulus or Stimulus()
        self.reset()

    def reset(self):
        self.active = [255] * SLOTS
        self.standby = [255] * SLOTS
        self.page = 0
        self.interp = [Interpreter() for _ in range(SLOTS)]
        self.ndf_age = [0] * SLOTS
        self.walks = 0
        self.aligned = False
        self.pending = False
        self.waited = 0
        self.timeout = 16
        self.status = 0
        self.irq_enable = 0
        self.ready_events = 0
        self.last_commit = 0
        self.sessions = [Session() for _ in range(self.session_count)]
        self.insert = {}
        self.next_swap = None
        self.outcomes = []

    # APB registers

    def write(self, addr, data):
        """Returns True when the write completes with slverr."""
        if addr == 0x008:
            if data & 1:
                if self.pending:
                    return True
                self.pending = True
                self.waited = 0
            return False
        if addr == 0x00C:
            self.timeout = data & 0xFF
            return False
        if addr == 0x010:
            self.status &= ~(data & 7)
            return False
        if addr == 0x014:
            self.irq_enable = data & 7
            return False
        if 0x100 <= addr < 0x100 + 4 * self.session_count and addr % 4 == 0:
            if self.pending:
                return True
            slot = data & 0xFF
            arm = (data >> 8) & 1
            if arm and slot >= SLOTS:
                return True
            session = self.sessions[(addr - 0x100) // 4]
            session.slot = slot
            session.armed = bool(arm)
            session.count = 0
            session._clear_latch()
            if arm:
                session.copy_a = self.active[slot]
                session.copy_b = self.standby[slot]
            return False
        if 0x400 <= addr < 0x400 + 4 * SLOTS and addr % 4 == 0:
            if self.pending:
                return True
            slot = (addr - 0x400) // 4
            self.standby[slot] = data & 0xFF
            for session in self.sessions:
                if session.armed and session.slot == slot:
                    session.copy_b = data & 0xFF
                    session.count = 0
                    session.latched[1] = None
                    session.captured[1] = None
            return False
        return True

    def read(self, addr):
        """Returns (rdata, slverr)."""
        if addr == 0x000:
            return ID_VALUE, False
        if addr == 0x004:
            return self.session_count, False
        if addr == 0x008:
            return int(self.pending) | (self.page << 1) | (min(self.waited, 255) << 8), False
        if addr == 0x00C:
            return self.timeout, False
        if addr == 0x010:
            warm = self.walks >= 4
            status = self.status | (self.all_ready() << 3)
            return status | (self.aligned << 8) | (1 << 9) | (warm << 10), False
        if addr == 0x014:
            return self.irq_enable, False
        if addr == 0x018:
            return self.last_commit, False
        if 0x100 <= addr < 0x100 + 4 * self.session_count and addr % 4 == 0:
            return self.sessions[(addr - 0x100) // 4].word(), False
        if 0x400 <= addr < 0x400 + 4 * SLOTS and addr % 4 == 0:
            return self.standby[(addr - 0x400) // 4], False
        if 0x800 <= addr < 0x800 + 4 * SLOTS and addr % 4 == 0:
            return self.active[(addr - 0x800) // 4], False
        if 0xC00 <= addr < 0xC00 + 4 * SLOTS and addr % 4 == 0:
            return self.interp[(addr - 0xC00) // 4].word(), False
        return 0, True

    def irq(self):
        return bool(self.status & self.irq_enable & 7)

    def all_ready(self):
        armed = [session for session in self.sessions if session.armed]
        return bool(armed) and all(session.ready() for session in armed)

    # frame events

    def frame_start(self, frame, sys_frame=True):
        """Frame boundary: alignment, page swap and insertion for this frame.

        Once aligned, the counters wrap by themselves, so a frame without sys_frame is
        handled like any other.
        """
        if sys_frame:
            self.aligned = True
        if not self.aligned:
            return
        self.insert = {}
        if self.next_swap is not None and self.next_swap["frame"] == frame:
            self._swap(self.next_swap)
            self.next_swap = None

    def _swap(self, swap):
        self.active = list(swap["page"])
        self.page ^= 1
        self.standby = list(self.active)
        self.insert = swap["insert"]
        self.pending = False
        for session in self.sessions:
            session.moved = session.armed and session.slot in swap["moved"]
            session.armed = False
            session.count = 0
        self.status |= swap["status"]
        self.last_commit = swap["last_commit"]

    def session_count_frames(self):
        event = False
        for session in self.sessions:
            if not session.armed:
                continue
            latch_a, latch_b = session.latched
            cap_a, cap_b = session.captured
            counted = (session.copies_valid() and latch_a is not None and latch_b is not None
                       and latch_a[0] == NORM and latch_b[0] == NORM
                       and latch_a[1] == latch_b[1]
                       and cap_a is not None and cap_b is not None
                       and cap_a[1] == latch_a[1] and cap_b[1] == latch_b[1]
                       and cap_a[0] == cap_b[0])
            if counted and session.count == 2:
                event = True
            session.count = min(session.count + 1, 3) if counted else 0
        if event:
            self.status |= 4
            self.ready_events += 1

    def session_capture(self, frame, group):
        for session in self.sessions:
            if not session.armed or not session.copies_valid():
                continue
            for index, copy in enumerate((session.copy_a, session.copy_b)):
                latch = session.latched[index]
                if latch is not None and capture_group(latch[1]) == group:
                    byte = self.stimulus.byte(copy, frame, group)
                    session.captured[index] = (byte, latch[1])

    def walk(self, frame):
        """Interpreter walk, session latch and generator walk after the H2 group."""
        for slot in range(SLOTS):
            h1 = self.stimulus.byte(slot, frame, 270)
            h2 = self.stimulus.byte(slot, frame, 271)
            self.interp[slot].walk(h1, h2)
        self.walks += 1

        for session in self.sessions:
            if session.armed and session.copies_valid():
                for index, copy in enumerate((session.copy_a, session.copy_b)):
                    state = self.interp[copy]
                    session.latched[index] = (state.state, state.pointer)

        outcome = self._generator(frame)
        if self.pending and not outcome["taken"]:
            self.waited = min(self.waited + 1, 255)
        for slot in range(SLOTS):
            if slot not in outcome["ndf_slots"]:
                self.ndf_age[slot] = min(self.ndf_age[slot] + 1, 3)
        for slot in outcome["ndf_slots"]:
            self.ndf_age[slot] = 0
        return outcome

    def _eligible(self, slot):
        new = self.standby[slot]
        old = self.active[slot]
        if new < SLOTS:
            if self.interp[new].age < 3:
                return False
            if old < SLOTS and self.interp[old].age < 3:
                return False
            if self.ndf_age[slot] < 3:
                return False
        for session in self.sessions:
            if session.armed and session.slot == slot and not session.ready():
                return False
        return True

    def _generator(self, frame):
        outcome = {"frame": frame, "taken": False, "ndf_slots": set()}
        if not self.pending:
            return outcome
        warm = self.walks >= 4
        changed = [slot for slot in range(SLOTS) if self.standby[slot] != self.active[slot]]
        eligible = {slot for slot in changed if self._eligible(slot)}
        all_eligible = len(eligible) == len(changed)
        at_timeout = warm and self.waited >= self.timeout
        if not (warm and (all_eligible or at_timeout)):
            return outcome

        # Write-backs go only into the page that the swap makes active, so the standby
        # entries stay as software wrote them until the swap.
        page = list(self.standby)
        insert = {}
        moved = set()
        for slot in changed:
            if slot not in eligible:
                page[slot] = self.active[slot]
                continue
            new = self.standby[slot]
            old = self.active[slot]
            if new < SLOTS and self.interp[new].state == LOP:
                page[slot] = 255
                new = 255
            if new == old:
                continue
            moved.add(slot)
            if new < SLOTS and self.interp[new].state == NORM:
                pointer = self.interp[new].pointer
                equal = (old < SLOTS and self.interp[old].state == NORM
                         and self.interp[old].pointer == pointer)
                if not equal:
                    insert[slot] = (0x90 | (pointer >> 8), pointer & 0xFF)

        sessions_moved = sum(1 for s in self.sessions if s.armed and s.slot in moved)
        status = 1 | (0 if all_eligible else 2)
        last = sessions_moved | (len(moved) << 8) | (len(insert) << 16)
        outcome.update(taken=True, ndf_slots=set(insert), moved=moved, status=status,
                       last_commit=last, insert=insert)
        self.next_swap = {"frame": frame + 1, "page": page, "insert": insert, "moved": moved,
                          "status": status, "last_commit": last}
        self.outcomes.append(outcome)
        return outcome

    # egress

    def egress_byte(self, slot, frame, group):
        code = self.active[slot]
        if group in (270, 271) and slot in self.insert:
            return self.insert[slot][group - 270]
        if code >= SLOTS:
            return 0xFF
        return self.stimulus.byte(code, frame, group)

    # frame run

    def run_frame(self, frame, ops=(), sys_frame=True, signature_slots=()):
        """Run one frame with APB operations given as (group, kind, addr, data).

        Returns the APB results and, for each signature slot, the egress
        signature, H1 and H2 of the frame.
        """
        self.frame_start(frame, sys_frame)
        aligned = self.aligned
        results = []
        signature = {}
        if signature_slots:
            signature = {slot: self._signature(slot, frame) for slot in signature_slots}
        pending_ops = sorted(ops, key=lambda op: op[0])
        index = 0
        for group in range(GROUPS):
            while index < len(pending_ops) and pending_ops[index][0] == group:
                _, kind, addr, data = pending_ops[index]
                if kind == "write":
                    results.append((group, kind, addr, data, self.write(addr, data)))
                else:
                    results.append((group, kind, addr) + self.read(addr))
                index += 1
            if not aligned:
                continue
            if group == 270:
                self.session_count_frames()
            self.session_capture(frame, group)
            if group == 271:
                self.walk(frame)
        return results, signature

    def _signature(self, slot, frame):
        total = 0
        for group in range(GROUPS):
            total = (total * 31 + self.egress_byte(slot, frame, group)) & MASK32
        return total, self.egress_byte(slot, frame, 270), self.egress_byte(slot, frame, 271)
