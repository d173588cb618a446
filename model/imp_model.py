# =============================================================================
# imp_model.py : transaction-level reference model of Headsail-IMP
# =============================================================================
"""Reference model of the impairment engine, one call per transaction.

The model follows the interface specification. Descriptors are accepted one
at a time per port with Engine.accept(), AXI4-Lite accesses are made with
Engine.axi_write() and Engine.axi_read(), and the bus pass-through is a plain
four-stage delay line. Nothing here is timed in cycles.
"""

from collections import deque
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK33 = (1 << 33) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

PORTS          = 8
DISTRIBUTIONS  = 8
POINTS         = 256
LOSS_ROWS      = 128
DELAY_ROWS     = 256
CERTAIN        = 0xFFFF
AGING_MARGIN   = 1 << 31
WINDOW         = 1 << 33
GOOD           = 0
BAD            = 1

DEFAULT_S0     = 0x9E3779B97F4A7C15
DEFAULT_S1     = 0xD1B54A32D192ED03

ID_VALUE       = 0x494D5001
ID_VALUE_1_3_1 = 0x494D5002
ADDRESS_BITS   = 18
BUS_STAGES     = 4
BUS_WIDTH      = 1088

OKAY   = 0b00
SLVERR = 0b10
DECERR = 0b11

PACKETS_BITS   = 32
BYTES_BITS     = 40
DROPS_BITS     = 28
REORDERED_BITS = 28


class UnspecifiedBehaviour(Exception):
    """Raised where the specification leaves the outcome open."""


def release_number(release):
    """Release text such as "1.3.1" as a tuple that compares in order."""
    return tuple(int(part) for part in release.split("."))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Pseudo-random generator
# -----------------------------------------------------------------------------
class Xorshift128Plus:
    def __init__(self, s0, s1):
        self.s0 = s0 & MASK64
        self.s1 = s1 & MASK64

    @classmethod
    def default(cls, port):
        return cls(DEFAULT_S0 ^ port, DEFAULT_S1 ^ (port << 32))

    def load_seed(self, seed):
        self.s0 = seed & MASK64
        self.s1 = (seed >> 64) & MASK64

    def next(self):
        x = self.s0
        y = self.s1
        self.s0 = y
        x ^= (x << 23) & MASK64
        self.s1 = x ^ y ^ (x >> 17) ^ (y >> 26)
        return (self.s1 + y) & MASK64


@dataclass(frozen=True)
class Uniforms:
    trans: int
    loss: int
    delay: int

    @classmethod
    def from_output(cls, r):
        return cls(r & MASK16, (r >> 16) & MASK16, (r >> 32) & MASK16)


# -----------------------------------------------------------------------------
# Gilbert-Elliott loss
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class LossProfile:
    good_to_bad: int
    bad_to_good: int
    loss_good: int
    loss_bad: int

    @classmethod
    def from_row(cls, row):
        return cls(row & MASK16, (row >> 16) & MASK16,
                   (row >> 32) & MASK16, (row >> 48) & MASK16)

    def to_row(self):
        return (self.good_to_bad | self.bad_to_good << 16
                | self.loss_good << 32 | self.loss_bad << 48)


def event(uniform, probability):
    return probability == CERTAIN or uniform < probability


def gilbert_elliott(state, u_trans, u_loss, profile):
    """Return (new_state, drop) for one packet."""
    if state == GOOD:
        new_state = BAD if event(u_trans, profile.good_to_bad) else GOOD
    else:
        new_state = GOOD if event(u_trans, profile.bad_to_good) else BAD
    loss = profile.loss_bad if new_state == BAD else profile.loss_good
    return new_state, event(u_loss, loss)


# -----------------------------------------------------------------------------
# Delay tables
# -----------------------------------------------------------------------------
def delay_row(distribution, k):
    return (distribution << 5) | k


def interpolate(a, b, fraction):
    difference = b - a
    delay = a + ((difference * fraction) >> 8)
    assert min(a, b) <= delay <= max(a, b)
    return delay


class DelayTables:
    """Both 256x128 delay tables, held as row images.

    Table 0 row {d, k} holds the even points p[8k], p[8k+2], p[8k+4], p[8k+6]
    in words 0..3, and table 1 holds the odd points p[8k+1] .. p[8k+7].
    Points are always fetched from the rows, so that a wrong row shows.
    """

    def __init__(self):
        self.rows = [[None] * DELAY_ROWS, [None] * DELAY_ROWS]

    def write_row(self, table, row, value):
        self.rows[table][row] = value & ((1 << 128) - 1)

    def load_distribution(self, distribution, points):
        assert len(points) == POINTS
        for k in range(POINTS // 8):
            for table in (0, 1):
                words = points[8 * k + table:8 * k + 8:2]
                value = sum((word & MASK32) << (32 * n) for n, word in enumerate(words))
                self.write_row(table, delay_row(distribution, k), value)

    def read_point(self, table, row, word):
        value = self.rows[table][row]
        if value is None:
            raise UnspecifiedBehaviour(f"delay table {table} row {row} never written")
        return (value >> (32 * word)) & MASK32

    def points(self, distribution, index):
        """Return (p[i], p[i+1]) as the lane pair reads them."""
        row = delay_row(distribution, index >> 3)
        word = (index & 7) >> 1
        if index % 2 == 0:
            return self.read_point(0, row, word), self.read_point(1, row, word)

        a = self.read_point(1, row, word)
        if index == POINTS - 1:
            return a, a

        # i = 8k + 7 takes p[8k + 8] from the next even row
        even_index = index + 1
        b = self.read_point(0, delay_row(distribution, even_index >> 3), (even_index & 7) >> 1)
        return a, b

    def delay(self, distribution, u_delay):
        a, b = self.points(distribution, (u_delay >> 8) & 0xFF)
        return interpolate(a, b, u_delay & 0xFF)


# -----------------------------------------------------------------------------
# Flow state and release
# -----------------------------------------------------------------------------
def entry(state, release):
    return (state << 33) | (release & MASK33)


def entry_state(value):
    return value >> 33


def entry_release(value):
    return value & MASK33


def stored_offset(stored, arrival):
    """Previous release minus arrival, from the 33-bit window."""
    return signed(entry_release(stored) - arrival, 33)


def release_update(stored, arrival, delay, reorder_allowed):
    """Return (release, reordered, new stored release) for a kept packet."""
    offset = stored_offset(stored, arrival)
    high_water = max(delay, offset)
    if reorder_allowed:
        release = (arrival + delay) & MASK48
        reordered = delay < offset
    else:
        release = (arrival + high_water) & MASK48
        reordered = False
    return release, reordered, (arrival + high_water) & MASK33


def rebuild_entry(stored, floor_g, bound, span=None):
    """One walk step: reconstruct around G, raise to at least bound - 2^31.

    span is the time from G to the bound. A walk takes it as (B - G) mod
    2^48, and a rebuild passes (B - T) mod 2^48 + (T - G) mod 2^48.
    """
    base = (floor_g - AGING_MARGIN) & MASK48
    position = (entry_release(stored) - base) & MASK33
    minimum = (bound - floor_g) & MASK48 if span is None else span
    raised = max(position, minimum)
    return entry(entry_state(stored), base + raised)


def rebuild_span(arrival, latest, floor_g):
    return ((arrival - latest) & MASK48) + ((latest - floor_g) & MASK48)


def gap_required(arrival, floor_g, latest=None):
    if latest is not None and (arrival - latest) & MASK48 >= AGING_MARGIN:
        return True
    return (arrival - floor_g) & MASK48 >= AGING_MARGIN


@dataclass
class Descriptor:
    flow: int
    length: int
    arrival: int
    handle: int
    loss_profile: int
    delay_profile: int
    reorder: bool


@dataclass
class Verdict:
    handle: int
    drop: bool
    release: int
    reordered: bool
    uniforms: Uniforms
    delay: int
    new_state: int
    rebuild: str = ""
    walk_dependent: bool = False


class Port:
    """Flow-state memory and aging registers of one port.

    The walk is applied only when the gap rule calls for it (and at
    initialisation). The design walks all the time, but a walk only raises
    entries to below every later arrival, so releases, drops and counters do
    not depend on how far it has gone. G here therefore never passes the
    design's port_floor, and a rebuild here may have no hold there.
    """

    def __init__(self, index, flows):
        self.index = index
        self.flows = flows
        self.generator = Xorshift128Plus.default(index)
        self.initialised = False
        self.entries = [None] * flows
        self.own_entries = [None] * flows
        self.latest_arrival = None
        self.floor_g = None
        self.walk_bound = None

    def initialise(self, arrival):
        value = entry(GOOD, arrival - AGING_MARGIN)
        self.entries = [value] * self.flows
        self.own_entries = [value] * self.flows
        self.latest_arrival = arrival
        self.floor_g = arrival
        self.walk_bound = arrival
        self.initialised = True

    def walk(self, bound, span=None):
        self.walk_bound = bound
        self.entries = [rebuild_entry(value, self.floor_g, bound, span) for value in self.entries]
        self.floor_g = bound

    def prepare(self, arrival):
        """Initialisation or gap rebuild ahead of acceptance, if any."""
        if not self.initialised:
            self.initialise(arrival)
            return "initialise"
        if gap_required(arrival, self.floor_g, self.latest_arrival):
            self.walk(arrival, rebuild_span(arrival, self.latest_arrival, self.floor_g))
            self.latest_arrival = arrival
            return "gap"
        return ""

    def drop_floor(self, arrival):
        return signed(self.walk_bound - AGING_MARGIN - arrival, 48)

    def update(self, flow, arrival, delay, reorder_allowed, new_state, drop):
        """Return (release, reordered, walk_dependent)."""
        stored = self.entries[flow]
        own = self.own_entries[flow]
        self.latest_arrival = arrival

        if drop:
            offset = max(stored_offset(stored, arrival), self.drop_floor(arrival))
            self.entries[flow] = entry(new_state, arrival + offset)
            self.own_entries[flow] = self.entries[flow]
            return arrival, False, False

        release, reordered, kept = release_update(stored, arrival, delay, reorder_allowed)
        unaged = release_update(own, arrival, delay, reorder_allowed)
        self.entries[flow] = entry(new_state, kept)
        self.own_entries[flow] = self.entries[flow]
        return release, reordered, unaged[:2] != (release, reordered)

    def write_flow_state(self, flow, state):
        value = entry(state & 1, self.walk_bound - AGING_MARGIN)
        self.entries[flow] = value
        self.own_entries[flow] = value


# -----------------------------------------------------------------------------
# Statistics
# -----------------------------------------------------------------------------
@dataclass
class Counters:
    packets: int = 0
    bytes: int = 0
    drops: int = 0
    reordered: int = 0

    @classmethod
    def from_row(cls, row):
        return cls(row & MASK32, (row >> 32) & ((1 << BYTES_BITS) - 1),
                   (row >> 72) & ((1 << DROPS_BITS) - 1), (row >> 100) & ((1 << REORDERED_BITS) - 1))

    def to_row(self):
        return self.packets | self.bytes << 32 | self.drops << 72 | self.reordered << 100

    def words(self):
        return [self.packets, self.bytes & MASK32, self.bytes >> 32, self.drops, self.reordered]


class CounterBank:
    def __init__(self, flows):
        self.rows = [Counters() for _ in range(flows)]
        self.snapshot = Counters()

    def event(self, flow, length, drop, reordered):
        row = self.rows[flow]
        row.packets = (row.packets + 1) % (1 << PACKETS_BITS)
        row.bytes = (row.bytes + length) % (1 << BYTES_BITS)
        row.drops = (row.drops + int(drop)) % (1 << DROPS_BITS)
        row.reordered = (row.reordered + int(reordered)) % (1 << REORDERED_BITS)

    def clear(self, flow):
        self.rows[flow] = Counters()

    def read_first(self, flow):
        self.snapshot = Counters.from_row(self.rows[flow].to_row())
        return self.snapshot.packets

    def read_snapshot(self, word):
        return self.snapshot.words()[word]


# -----------------------------------------------------------------------------
# Address map
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Target:
    kind: str
    row: int = 0
    word: int = 0
    port: int = 0
    flow: int = 0


def decode(address, flows):
    """Return the Target of a byte address, or None where unmapped."""
    if not 0 <= address < 1 << ADDRESS_BITS:
        raise ValueError(f"address 0x{address:x} is wider than {ADDRESS_BITS} bits")
    address &= ~3

    if address < 0x00010:
        return {0x0: Target("id"), 0x4: Target("status"), 0x8: Target("flows")}.get(address)
    if 0x01000 <= address < 0x01400:
        offset = address - 0x01000
        return Target("loss", row=offset >> 3, word=(offset >> 2) & 1)
    if 0x02000 <= address < 0x04000:
        table = (address - 0x02000) >> 12
        offset = address & 0xFFF
        return Target(f"delay{table}", row=offset >> 4, word=(offset >> 2) & 3)
    if 0x04000 <= address < 0x04080:
        offset = address - 0x04000
        return Target("seed", port=offset >> 4, word=(offset >> 2) & 3)
    if 0x08000 <= address < 0x0C000:
        offset = address - 0x08000
        return Target("flow_state", port=offset >> 11, flow=(offset >> 2) & 0x1FF)
    if 0x20000 <= address < 0x40000:
        offset = address - 0x20000
        word = (offset >> 2) & 7
        if word >= 5:
            return None
        return Target("counter", port=offset >> 14, flow=(offset >> 5) & 0x1FF, word=word)
    return None


# -----------------------------------------------------------------------------
# Bus pass-through
# -----------------------------------------------------------------------------
class BusPassThrough:
    """bus_out is bus_in of four cycles before, None until then."""

    def __init__(self):
        self.stations = deque([None] * BUS_STAGES, maxlen=BUS_STAGES)

    def clock(self, bus_in):
        bus_out = self.stations[0]
        self.stations.append(bus_in)
        return bus_out


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------
class Engine:
    def __init__(self, flows=256, release="1.3"):
        assert flows in (128, 256, 512)
        self.flows = flows
        self.design_release = release
        self.refuses_zero_seed = release_number(release) >= (1, 3, 1)
        self.id_value = ID_VALUE_1_3_1 if self.refuses_zero_seed else ID_VALUE
        self.loss_rows = [None] * LOSS_ROWS
        self.delay_tables = DelayTables()
        self.staging = [0] * 3
        self.bus = BusPassThrough()
        self.core_reset()

    # resets
    def core_reset(self):
        """Core reset followed by its initialisation (tables are kept)."""
        self.ports = [Port(index, self.flows) for index in range(PORTS)]
        self.banks = [CounterBank(self.flows) for _ in range(PORTS)]
        self.core_ready = True

    def axi_reset(self):
        self.staging = [0] * 3

    # descriptors
    def accept(self, port, descriptor):
        if not self.core_ready:
            raise RuntimeError("no descriptor is accepted while the core is not ready")
        assert 0 <= descriptor.flow < self.flows
        state = self.ports[port]
        rebuild = state.prepare(descriptor.arrival & MASK48)

        uniforms = Uniforms.from_output(state.generator.next())
        row = self.loss_rows[descriptor.loss_profile]
        if row is None:
            raise UnspecifiedBehaviour(f"loss profile {descriptor.loss_profile} never written")
        profile = LossProfile.from_row(row)
        old_state = entry_state(state.entries[descriptor.flow])
        new_state, drop = gilbert_elliott(old_state, uniforms.trans, uniforms.loss, profile)
        delay = self.delay_tables.delay(descriptor.delay_profile, uniforms.delay)

        release, reordered, walk_dependent = state.update(
            descriptor.flow, descriptor.arrival & MASK48, delay,
            descriptor.reorder, new_state, drop)
        self.banks[port].event(descriptor.flow, descriptor.length, drop, reordered)
        return Verdict(descriptor.handle, drop, release, reordered, uniforms, delay,
                       new_state, rebuild, walk_dependent)

    # AXI4-Lite
    def status(self):
        initialised = sum(int(port.initialised) << index for index, port in enumerate(self.ports))
        return initialised | int(self.core_ready) << 8

    def axi_read(self, address):
        """Return (response, data). Data is 0 with every error response."""
        if not self.core_ready:
            return SLVERR, 0
        target = decode(address, self.flows)
        if target is None:
            return DECERR, 0

        if target.kind == "id":
            return OKAY, self.id_value
        if target.kind == "status":
            return OKAY, self.status()
        if target.kind == "flows":
            return OKAY, self.flows
        if target.kind != "counter" or target.flow >= self.flows:
            return SLVERR, 0

        bank = self.banks[target.port]
        if target.word == 0:
            return OKAY, bank.read_first(target.flow)
        return OKAY, bank.read_snapshot(target.word)

    def axi_write(self, address, data, strobe=0xF):
        if not self.core_ready:
            return SLVERR
        target = decode(address, self.flows)
        if target is None:
            return DECERR
        if strobe != 0xF:
            return SLVERR
        data &= MASK32

        if target.kind in ("id", "status", "flows"):
            return SLVERR
        if target.kind == "loss":
            return self.stage_or_commit(target.word, 1, data, self.commit_loss, target)
        if target.kind in ("delay0", "delay1"):
            return self.stage_or_commit(target.word, 3, data, self.commit_delay, target)
        if target.kind == "seed":
            return self.stage_or_commit(target.word, 3, data, self.commit_seed, target)

        if target.flow >= self.flows:
            return SLVERR
        if target.kind == "flow_state":
            port = self.ports[target.port]
            if not port.initialised:
                return SLVERR
            port.write_flow_state(target.flow, data & 1)
            return OKAY

        if target.word != 0:
            return SLVERR
        self.banks[target.port].clear(target.flow)
        return OKAY

    def stage_or_commit(self, word, commit_word, data, commit, target):
        if word != commit_word:
            self.staging[word] = data
            return OKAY
        staged = self.staging[:commit_word]
        value = sum(staged_word << (32 * n) for n, staged_word in enumerate(staged))
        return commit(target, value | data << (32 * commit_word))

    def commit_loss(self, target, value):
        self.loss_rows[target.row] = value
        return OKAY

    def commit_delay(self, target, value):
        self.delay_tables.write_row(int(target.kind[-1]), target.row, value)
        return OKAY

    def commit_seed(self, target, value):
        if value == 0 and self.refuses_zero_seed:
            return SLVERR
        self.ports[target.port].generator.load_seed(value)
        return OKAY

    # convenience for directed tests
    def write_loss_profile(self, row, profile):
        self.loss_rows[row] = profile.to_row()
