import math
from collections import Counter, deque

TAPS = 2
SLICES = 4
CHAINS = 8
LATENCY = 34
SET_ENTRIES = 16
CONFIGS = 48
COEF_SETS = 64
CAPTURE_SAMPLES = 1024

# Cycles the model allows a slice for a shadow load, and for a swap to leave its pipeline
LOAD_CYCLES = 24
SWAP_TRAVEL = 30

# A slice gate closes this many cycles after seq_enable falls, and after rst_dsp_n
GATE_CLOSE_CYCLES = 48

# REGISTER MAP
REG_ID = 0x0000
REG_PARAMS = 0x0004
REG_SLICE_ENABLE = 0x0008
REG_COMMAND = 0x000C
REG_NEXT_SET = 0x0010
REG_STATUS = 0x0020
REG_FLAGS = 0x0024
REG_CAPTURE_CONTROL = 0x0028
REG_SWAP_COUNT = 0x002C
REG_IN_STAMP = 0x0030
REG_OUT_STAMP = 0x0034
REG_CYCLE_COUNT = 0x0038
CONFIG_BASE = 0x2000
COEF_BASE = 0x4000
TX_CAPTURE_BASE = 0x8000
OBS_CAPTURE_BASE = 0x9000

ID_VALUE = 0x46445044
COMMAND_LOAD = 1 << 0
COMMAND_ARM = 1 << 1

FLAG_SYNC_MISPLACED = 1 << 0
FLAG_LATE_SWAP = 1 << 1
FLAG_FIFO_OVERFLOW = 1 << 2
FLAG_FIFO_UNDERFLOW = 1 << 3
FLAG_CON_SYNC_MISMATCH = 1 << 4
FLAG_ARM_WHILE_BUSY = 1 << 5
FLAG_OBS_ABORTED = 1 << 6
FLAGS_ALL = 0x7F

STATUS_SWAP_WANTED = 1 << 4
STATUS_CAPTURE_BUSY = 1 << 8
STATUS_TX_DONE = 1 << 9
STATUS_OBS_DONE = 1 << 10
STATUS_SYNC_SEEN = 1 << 11
STATUS_GATE_SHIFT = 24


class ScenarioError(Exception):
    """Raised when a stimulus leaves the outcome open under the specification."""


# ARITHMETIC

saturations = Counter()


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits, label=None):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low or value > high:
        if label:
            saturations[label] += 1
        return low if value < low else high
    return value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cround(value, shift, bits, label=None):
    return (sat(rnd(value[0], shift), bits, label), sat(rnd(value[1], shift), bits, label))


def beamform(x, weights):
    acc_i = 0
    acc_q = 0
    for chain in range(CHAINS):
        product = cmul(x[chain], weights[chain])
        acc_i += product[0]
        acc_q += product[1]
    return cround((acc_i, acc_q), 8, 16, "y")


def envelope(y):
    return math.isqrt((y[0] * y[0] + y[1] * y[1]) // 64)


def capped(value, label):
    if value > 32767:
        saturations[label] += 1
        return 32767
    return value


def basis(y):
    m2 = capped(rnd(y[0] * y[0] + y[1] * y[1], 11), "m2")
    m4 = capped(rnd(m2 * m2, 11), "m4")
    b3 = (sat(rnd(y[0] * m2, 11), 16, "b3"), sat(rnd(y[1] * m2, 11), 16, "b3"))
    b5 = (sat(rnd(y[0] * m4, 11), 16, "b5"), sat(rnd(y[1] * m4, 11), 16, "b5"))
    return (y, b3, b5)


def correct(history, coefficients, peer_envelopes, taps=TAPS):
    """history[m] is the basis of sample n-m, peer_envelopes are e_j in env_in order."""
    y = history[0][0]
    acc_i = 0
    acc_q = 0
    for m in range(taps):
        for order in range(3):
            product = cmul(coefficients[3 * m + order], history[m][order])
            acc_i += product[0]
            acc_q += product[1]
    for r in range(3):
        u = cround(cmul(coefficients[3 * taps + r], y), 14, 16, "u")
        acc_i += u[0] * peer_envelopes[r] * 64
        acc_q += u[1] * peer_envelopes[r] * 64
    return cround((acc_i, acc_q), 14, 16, "z")


def precode(z, column):
    return [cround(cmul(z, column[chain]), 8, 16, "d") for chain in range(CHAINS)]


def combine(contributions):
    out = []
    for chain in range(CHAINS):
        total_i = sum(d[chain][0] for d in contributions)
        total_q = sum(d[chain][1] for d in contributions)
        out.append((sat(rnd(total_i, 2), 12, "out"), sat(rnd(total_q, 2), 12, "out")))
    return out


# BIT FIELDS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack_pair(sample, bits):
    return field(sample[0], bits) | field(sample[1], bits) << bits


def unpack_pair(value, bits):
    return (signed(value, bits), signed(value >> bits, bits))


def group_chains(group):
    """Four ch_data values of a group to the eight chain samples."""
    x = []
    for data in group:
        x.append(unpack_pair(data, 12))
        x.append(unpack_pair(data >> 24, 12))
    return x


def chain_data(x, phase):
    return pack_pair(x[2 * phase], 12) | pack_pair(x[2 * phase + 1], 12) << 24


def pack_word(out):
    word = 0
    for chain in range(CHAINS):
        word |= pack_pair(out[chain], 12) << (24 * chain)
    return word


# MEMORY IMAGES

def config_words(entries):
    value = 0
    for index, entry in enumerate(entries):
        value |= pack_pair(entry, 10) << (20 * index)
    return [(value >> (64 * word)) & ((1 << 64) - 1) for word in range(5)]


def parse_config(words):
    value = 0
    for index, word in enumerate(words):
        value |= word << (64 * index)
    entries = [unpack_pair(value >> (20 * index), 10) for index in range(SET_ENTRIES)]
    return entries[:CHAINS], entries[CHAINS:]


def coef_words(entries):
    words = [0] * 4
    for index, entry in enumerate(entries):
        words[index // 4] |= pack_pair(entry, 16) << (32 * (index % 4))
    return words


def lanes(word, count):
    return [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(count)]


def coef_words_used(taps=TAPS):
    return (3 * taps + 3 + 3) // 4


# SLICE STATE

ZERO = (0, 0)
ZERO_BASIS = (ZERO, ZERO, ZERO)


class Slice:
    def __init__(self, taps):
        self.taps = taps
        self.weights = [ZERO] * CHAINS
        self.column = [ZERO] * CHAINS
        self.coefficients = [ZERO] * SET_ENTRIES
        self.shadow = None
        self.ready_time = None
        self.enabled = False
        self.live = False
        self.history = deque([ZERO_BASIS] * (taps - 1), maxlen=max(taps - 1, 1))
        self.samples_enabled = 0


class Capture:
    def __init__(self):
        self.state = "none"           # none, armed, running, done
        self.index = 0
        self.end = None


# TILE

class Tile:
    """Sample-exact model of dpd_tile. Times are clk_dsp port cycles of the bench."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.config_memory = [dict() for _ in range(SLICES)]
        self.coef_memory = [dict() for _ in range(SLICES)]
        self.tx_memory = [None] * CAPTURE_SAMPLES
        self.events = []              # (first, last, address, bits) of changes not made by the bus
        self.dsp_resets = []
        self.fab_resets = []
        self.boundaries = []
        self.samples = 0
        self.pending = []
        self.reset_dsp_state(0)

    def reset_dsp_state(self, time):
        self.slices = [Slice(self.taps) for _ in range(SLICES)]
        self.lane_buffer = {}
        self.slice_enable = 0
        self.next_set = [0] * SLICES
        self.capture_control = 0
        self.flags = 0
        self.swap_count = 0
        self.swap_wanted = False
        self.pending_disable = set()
        self.last_swap = None
        self.sync_seen = False
        self.phase = None
        self.group = []
        self.group_time = None
        self.accept_time = time
        self.tx = Capture()
        self.obs = Capture()
        self.trigger = None           # (cycle, sample, chain, delay) of the last trigger
        self.pending = []

    def log(self, first, last, address, bits):
        self.events.append((first, last, address, bits))

    def advance(self, time):
        due = [item for item in self.pending if item[0] <= time]
        self.pending = [item for item in self.pending if item[0] > time]
        for item in sorted(due, key=lambda entry: entry[0]):
            item[1]()

    # RESETS

    def reset(self, time, domain, cycles):
        self.advance(time)
        end = time + cycles
        if domain in ("dsp", "all"):
            self.dsp_resets.append((time, end))
            self.reset_dsp_state(time)
            self.tx_memory = [None] * CAPTURE_SAMPLES
            self.accept_time = end + 3
        if domain == "obs":
            self.abort_observation(time)
        if domain in ("fab", "all"):
            self.fab_resets.append((time, end))

    def abort_observation(self, time):
        if self.obs.state == "armed":
            raise ScenarioError("rst_obs_n between ARM and its trigger")
        if self.obs.state != "running":
            return
        first, last = self.obs.end
        if first <= time + 40 and time <= last:
            raise ScenarioError("rst_obs_n meets the end of the observation capture")
        self.obs.state = "done"
        self.flags |= FLAG_OBS_ABORTED
        self.pending = [item for item in self.pending if item[2] != "obs"]
        self.log(time, time + 40, REG_FLAGS, FLAG_OBS_ABORTED)
        self.log(time, time + 40, REG_STATUS, STATUS_OBS_DONE | STATUS_CAPTURE_BUSY)

    def schedule_flag(self, first, last, bit):
        """A flag set at an unknown time between first and last (FIFO slips)."""
        self.log(first, last, REG_FLAGS, bit)

        def set_flag():
            self.flags |= bit
        self.pending.append((last, set_flag, "dsp"))

    # BUS

    def access(self, time, write, address, data=0, size=2):
        """Returns (response, value, known): response OKAY, ERROR or IGNORED, known the bits
        of value that the specification fixes."""
        self.advance(time)
        for start, end in self.fab_resets:
            if start <= time <= end + 2:
                return ("IGNORED", 0, 0)
            if end + 2 < time < end + 20:
                raise ScenarioError("access %d cycles after rst_fab_n" % (time - end))
        for start, end in self.dsp_resets:
            if start <= time <= end + 2:
                return ("ERROR", 0, 0)
            if end + 2 < time < end + 30:
                raise ScenarioError("access %d cycles after rst_dsp_n" % (time - end))
        if size != 2 or address & 3:
            return ("ERROR", 0, 0)
        if write:
            return self.write(time, address, data)
        return self.read(time, address)

    def write(self, time, address, data):
        if address in (REG_ID, REG_PARAMS, REG_STATUS, REG_SWAP_COUNT, REG_IN_STAMP, REG_OUT_STAMP,
                       REG_CYCLE_COUNT):
            return ("ERROR", 0, 0)
        if address == REG_SLICE_ENABLE:
            self.write_enable(time, data & 0xF)
        elif address == REG_COMMAND:
            if data & COMMAND_LOAD:
                self.load(time)
            if data & COMMAND_ARM:
                self.arm(time)
        elif REG_NEXT_SET <= address < REG_NEXT_SET + 4 * SLICES:
            if data & 0x3F >= CONFIGS:
                return ("ERROR", 0, 0)
            self.next_set[(address - REG_NEXT_SET) // 4] = data & 0x3F3F
        elif address == REG_FLAGS:
            self.flags &= ~data & FLAGS_ALL
        elif address == REG_CAPTURE_CONTROL:
            self.capture_control = data & 0xFFFF0007
        elif CONFIG_BASE <= address < COEF_BASE:
            offset = address - CONFIG_BASE
            self.write_lane(time, offset >> 11, 0, (offset >> 3) & 0xFF, (offset >> 2) & 1, data)
        elif COEF_BASE <= address < TX_CAPTURE_BASE:
            offset = address - COEF_BASE
            self.write_lane(time, offset >> 12, 1, (offset >> 4) & 0xFF, (offset >> 2) & 3, data)
        else:
            return ("ERROR", 0, 0)
        return ("OKAY", 0, 0)

    def read(self, time, address):
        known = 0xFFFFFFFF
        if address == REG_ID:
            value = ID_VALUE
        elif address == REG_PARAMS:
            value = self.taps | SLICES << 4
        elif address == REG_SLICE_ENABLE:
            value = self.slice_enable
        elif address == REG_COMMAND:
            value = 0
        elif REG_NEXT_SET <= address < REG_NEXT_SET + 4 * SLICES:
            value = self.next_set[(address - REG_NEXT_SET) // 4]
        elif address == REG_STATUS:
            value, known = self.status(time)
        elif address == REG_FLAGS:
            value = self.flags
        elif address == REG_CAPTURE_CONTROL:
            value = self.capture_control
        elif address == REG_SWAP_COUNT:
            value = self.swap_count & 0xFFFF
        elif address in (REG_IN_STAMP, REG_OUT_STAMP, REG_CYCLE_COUNT):
            value, known = 0, 0
        elif CONFIG_BASE <= address < COEF_BASE:
            offset = address - CONFIG_BASE
            value = self.config_memory[offset >> 11].get((offset >> 3) & 0xFF, [None, None])[(offset >> 2) & 1]
        elif COEF_BASE <= address < TX_CAPTURE_BASE:
            offset = address - COEF_BASE
            value = self.coef_memory[offset >> 12].get((offset >> 4) & 0xFF, [None] * 4)[(offset >> 2) & 3]
        elif TX_CAPTURE_BASE <= address < OBS_CAPTURE_BASE:
            if self.tx.state in ("armed", "running"):
                raise ScenarioError("transmit capture read while it runs")
            value = self.tx_memory[(address - TX_CAPTURE_BASE) >> 2]
        elif OBS_CAPTURE_BASE <= address < OBS_CAPTURE_BASE + 0x1000:
            value, known = 0, 0
        else:
            return ("ERROR", 0, 0)
        if value is None:
            value, known = 0, 0
        return ("OKAY", value, known)

    def status(self, time):
        value = 0
        known = 0xFFFFFFFF & ~0xF & ~(0xF << 16)
        if self.swap_wanted:
            value |= STATUS_SWAP_WANTED
        if "armed" in (self.tx.state, self.obs.state):
            value |= STATUS_CAPTURE_BUSY
            known &= ~(STATUS_TX_DONE | STATUS_OBS_DONE)
        if "running" in (self.tx.state, self.obs.state):
            value |= STATUS_CAPTURE_BUSY
        if self.tx.state == "done":
            value |= STATUS_TX_DONE
        if self.obs.state == "done":
            value |= STATUS_OBS_DONE
        if self.sync_seen:
            value |= STATUS_SYNC_SEEN
        for index, sl in enumerate(self.slices):
            if sl.enabled:
                value |= 1 << (STATUS_GATE_SHIFT + index)
        return value, known

    @staticmethod
    def gates_after_reset(count):
        """STATUS gate bits in the cycle with that CYCLE_COUNT after rst_dsp_n, no slice enabled yet."""
        gates = 0xF if count < GATE_CLOSE_CYCLES else 0
        return gates << STATUS_GATE_SHIFT

    def write_lane(self, time, index, space, word, lane, data):
        top = 1 if space == 0 else 3
        buffer = self.lane_buffer.setdefault((index, space), [None] * top)
        if lane < top:
            buffer[lane] = data
            return
        memory = self.config_memory[index] if space == 0 else self.coef_memory[index]
        memory[word] = list(buffer) + [data]

    # SEQUENCER

    def write_enable(self, time, value):
        for index, sl in enumerate(self.slices):
            bit = value >> index & 1
            if bit and not sl.enabled:
                sl.enabled = True
                sl.shadow = None
                sl.ready_time = None
                sl.samples_enabled = 0
            elif bit and index in self.pending_disable:
                raise ScenarioError("slice %d enabled again before its disable took effect" % index)
            elif not bit and sl.enabled:
                self.pending_disable.add(index)
        self.slice_enable = value

    def load(self, time):
        if self.pending_disable:
            raise ScenarioError("LOAD while a disable waits for its boundary")
        for index, sl in enumerate(self.slices):
            if not sl.enabled:
                continue
            config = self.next_set[index] & 0x3F
            coef = self.next_set[index] >> 8 & 0x3F
            sl.shadow = (self.fetch_config(index, config), self.fetch_coef(index, coef))
            start = time
            if self.last_swap is not None:
                start = max(start, self.last_swap + SWAP_TRAVEL)
            sl.ready_time = start + LOAD_CYCLES
        self.swap_wanted = True

    def fetch_config(self, index, config):
        words = []
        for word in range(5 * config, 5 * config + 5):
            stored = self.config_memory[index].get(word)
            if stored is None or None in stored:
                raise ScenarioError("slice %d loads configuration %d with word %d unwritten" % (index, config, word))
            words.append(stored[0] | stored[1] << 32)
        return parse_config(words)

    def fetch_coef(self, index, coef):
        entries = [None] * SET_ENTRIES
        for word in range(4):
            stored = self.coef_memory[index].get(4 * coef + word, [None] * 4)
            for lane in range(4):
                if stored[lane] is not None:
                    entries[4 * word + lane] = unpack_pair(stored[lane], 16)
        used = 3 * self.taps + 3
        if None in entries[:used]:
            raise ScenarioError("slice %d loads coefficient set %d with entries unwritten" % (index, coef))
        return [entry if entry is not None else ZERO for entry in entries]

    def arm(self, time):
        busy = self.tx.state in ("armed", "running") or self.obs.state in ("armed", "running")
        if busy:
            self.flags |= FLAG_ARM_WHILE_BUSY
            return
        self.tx.state = "armed"
        self.obs.state = "armed"

    def boundary(self, time):
        self.boundaries.append(time)
        if self.pending_disable:
            for index in sorted(self.pending_disable):
                sl = self.slices[index]
                sl.enabled = False
                sl.live = False
                sl.shadow = None
                sl.ready_time = None
                self.log(time, time + 60, REG_STATUS, 1 << (STATUS_GATE_SHIFT + index))
            disabled = True
            self.pending_disable = set()
        else:
            disabled = False

        if self.swap_wanted:
            enabled = [sl for sl in self.slices if sl.enabled]
            if all(sl.shadow is not None and sl.ready_time <= time for sl in enabled):
                if disabled:
                    raise ScenarioError("a swap and a disable meet at the boundary of cycle %d" % time)
                for sl in enabled:
                    if not sl.live and sl.samples_enabled < self.taps - 1:
                        raise ScenarioError("slice goes live before its delay line has filled")
                    config, coefficients = sl.shadow
                    sl.weights, sl.column = config
                    sl.coefficients = coefficients
                    sl.live = True
                self.swap_count += 1
                self.swap_wanted = False
                self.last_swap = time
                self.log(time, time + 60, REG_SWAP_COUNT, 0xFFFF)
                self.log(time, time + 60, REG_STATUS, STATUS_SWAP_WANTED)
            else:
                self.flags |= FLAG_LATE_SWAP
                self.log(time, time + 10, REG_FLAGS, FLAG_LATE_SWAP)

        if self.tx.state == "armed":
            chain = self.capture_control & 7
            delay = self.capture_control >> 16
            self.trigger = (time, self.samples, chain, delay)
            self.tx.state = "running"
            self.tx.index = 0
            self.obs.state = "running"
            self.log(time, time + 60, REG_STATUS, STATUS_CAPTURE_BUSY | STATUS_TX_DONE | STATUS_OBS_DONE)
            self.schedule_observation_end(time, delay)

        if not self.sync_seen:
            self.sync_seen = True
            self.log(time, time + 10, REG_STATUS, STATUS_SYNC_SEEN)

    def schedule_observation_end(self, time, delay):
        # clk_obs runs at twice the clk_dsp period: trigger crossing, delay, 1,024 samples,
        # done crossing back, each with a few cycles of slack
        first = time + 2 + 2 * (delay + CAPTURE_SAMPLES)
        last = first + 2 * 8 + 8

        def finish():
            if self.obs.state == "running":
                self.obs.state = "done"
        self.obs.end = (first, last)
        self.pending.append((last, finish, "obs"))
        self.log(first, last, REG_STATUS, STATUS_OBS_DONE | STATUS_CAPTURE_BUSY)

    # DATAPATH

    def clock(self, time, sync, data):
        """One port cycle of ch_sync and ch_data. Returns (cycle, out) for a completed sample."""
        self.advance(time)
        if time < self.accept_time:
            return None
        if sync:
            # A dropped first group of a symbol leaves its swap and trigger to the next sample
            if self.phase is not None and self.phase != 3:
                self.flags |= FLAG_SYNC_MISPLACED
                self.log(time, time + 10, REG_FLAGS, FLAG_SYNC_MISPLACED)
            self.phase = 0
            self.group = [data]
            self.group_time = time
            self.boundary(time)
        elif self.phase is None:
            return None
        else:
            self.phase = (self.phase + 1) % 4
            if self.phase == 0:
                self.group = [data]
                self.group_time = time
            else:
                self.group.append(data)
        if self.phase != 3:
            return None
        out = self.sample(group_chains(self.group))
        return (self.group_time, out)

    def sample(self, x):
        ys = [beamform(x, sl.weights) for sl in self.slices]
        envelopes = [envelope(y) if sl.live else 0 for y, sl in zip(ys, self.slices)]
        contributions = []
        for index, sl in enumerate(self.slices):
            current = basis(ys[index])
            history = [current] + list(sl.history)[::-1]
            peers = [envelopes[(index + r) % SLICES] for r in (1, 2, 3)]
            z = correct(history, sl.coefficients, peers, self.taps)
            if sl.live:
                contributions.append(precode(z, sl.column))
            if self.taps > 1:
                sl.history.append(current)
            if sl.enabled:
                sl.samples_enabled += 1
        out = combine(contributions) if contributions else [ZERO] * CHAINS

        if self.tx.state == "running":
            chain = self.trigger[2]
            self.tx_memory[self.tx.index] = pack_pair(out[chain], 12)
            self.tx.index += 1
            if self.tx.index == CAPTURE_SAMPLES:
                self.tx.state = "done"
                end = self.group_time + LATENCY
                self.log(self.group_time, end + 12, REG_STATUS, STATUS_TX_DONE | STATUS_CAPTURE_BUSY)
        self.samples += 1
        return out
