# ===========================================================================
# dbr_model.py : bit-exact strobe-level model of dbr
# ===========================================================================

import math
from dataclasses import dataclass, field

# ===========================================================================
# Constants
# ===========================================================================

LANES          = 4
COUNT_MODULUS  = 1 << 48
ARM_HORIZON    = 1 << 47
EVAL_MASK      = (1 << 56) - 1
POINTER_MASK   = (1 << 40) - 1
BUFFER_WORDS   = 1024
WARM_UP        = 1024
DELAY_LIMIT    = 1020 << 30
ID_VALUE       = 0x44425231
WORD_MASK      = 0xFFFFFFFF

# global registers
ADDR_ID           = 0x00
ADDR_STATUS       = 0x01
ADDR_SWAP_TIME_LO = 0x02
ADDR_SWAP_TIME_HI = 0x03
ADDR_SWAP_CTRL    = 0x04
ADDR_COUNT_LO     = 0x05
ADDR_COUNT_HI     = 0x06
ADDR_LANE_ACTIVE  = 0x07

# lane registers, offset from LANE_BASE + LANE_STRIDE * k
LANE_BASE         = 0x20
LANE_STRIDE       = 0x10
OFFSET_DELAY      = 0x0
OFFSET_PHASE      = 0x5
OFFSET_LANE_CTRL  = 0xA

# evaluator registers, offset from OFFSET_DELAY or OFFSET_PHASE
EVAL_V_LO         = 0
EVAL_V_HI         = 1
EVAL_D1_LO        = 2
EVAL_D1_HI        = 3
EVAL_D2           = 4

# SWAP_CTRL write bits
CTRL_ARM          = 1
CTRL_EPOCH_ARM    = 2
CTRL_DISARM       = 4

# STATUS bit positions, per-lane fields add the lane number
BIT_MISSING       = 0
BIT_PHASE_ERR     = 4
BIT_CLAMP         = 8
BIT_RELOAD        = 12
BIT_SWAPPED       = 16
BIT_LATE_ARM      = 17
BIT_EPOCH_CANCEL  = 18
BIT_EPOCH_SEEN    = 19
BIT_SATURATED     = 20
STATUS_MASK       = (1 << 21) - 1

# Output n leaves in the off cycle after strobe n + 11, so its SATURATED
# event is recorded at strobe n + 12, ahead of that strobe's transfers.
SATURATION_DELAY  = 12

# arm states
ARM_IDLE          = "idle"
ARM_ORDINARY      = "armed"
ARM_EPOCH         = "epoch"

# window states
EMPTY             = "EMPTY"
HALF              = "HALF"
FULL              = "FULL"

# margin around phase acquisition, in strobes
ACQUISITION_GUARD = 8


class RangeError(Exception):
    pass


class StimulusError(Exception):
    pass


# ===========================================================================
# Arithmetic helpers
# ===========================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def check_signed(name, value, bits):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise RangeError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def lane_address(lane, offset):
    return LANE_BASE + LANE_STRIDE * lane + offset


# ===========================================================================
# Sine table and rotator
# ===========================================================================

def build_sine_table():
    table = []
    for i in range(256):
        exact = 2047 * math.sin(2 * math.pi * (i + 0.5) / 1024)
        table.append(math.floor(exact + 0.5))
    return table


SINE_TABLE = build_sine_table()


def cos_sin(index):
    quadrant = (index >> 8) & 3
    i = index & 0xFF
    low = SINE_TABLE[i]
    high = SINE_TABLE[255 - i]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def rotate(fi, fq, index):
    c, s = cos_sin(index)
    ri = check_signed("RI", (fi * c + fq * s) >> 11, 14)
    rq = check_signed("RQ", (fq * c - fi * s) >> 11, 14)
    return ri, rq


# ===========================================================================
# Farrow interpolator and combiner
# ===========================================================================

def farrow(xm1, x0, x1, x2, mu):
    v2 = check_signed("v2", xm1 - x0 - x1 + x2, 10)
    v1 = check_signed("v1", 3 * x1 - x0 - xm1 - x2, 11)
    a = check_signed("a", (v2 * mu + v1 * 1024) >> 10, 12)
    y = x0 * 2048 + a * mu
    return check_signed("F", y >> 7, 13)


def round_saturate(total):
    check_signed("sum", total, 24)
    value = (total + 32) >> 6
    return max(-32768, min(32767, value))


def limited(total):
    return round_saturate(total) != (total + 32) >> 6


# ===========================================================================
# Polynomial evaluator
# ===========================================================================

class Evaluator:

    def __init__(self):
        self.value = 0
        self.first = 0
        self.second = 0

    def load(self, value, first, second):
        self.value = value & EVAL_MASK
        self.first = first & EVAL_MASK
        self.second = second & WORD_MASK

    def step(self):
        self.value = (self.value + self.first) & EVAL_MASK
        self.first = (self.first + to_signed(self.second, 32)) & EVAL_MASK

    @property
    def output(self):
        return self.value >> 16


# ===========================================================================
# Read window
# ===========================================================================

class Window:

    def __init__(self):
        self.state = EMPTY
        self.position = 0

    def clear(self):
        self.state = EMPTY
        self.position = 0

    def advance(self, pointer):
        """Return (taps valid, fetched tap offsets from the pointer)."""
        fetch = None
        if self.state != EMPTY:
            step = (pointer - self.position) % BUFFER_WORDS
            if step <= 2 and self.state == FULL:
                fetch = ((), (2,), (1, 2))[step]
            elif step <= 2:
                held = (1 - step, 2 - step)
                fetch = tuple(o for o in (-1, 0, 1, 2) if o not in held)

        valid = fetch is not None
        if not valid:
            fetch = (1, 2)
        self.state = FULL if valid else HALF
        self.position = pointer

        # one read per bank and strobe
        if len(fetch) == 2 and (fetch[0] - fetch[1]) % 2 == 0:
            raise RangeError(f"window fetch {fetch} hits one bank twice")
        return valid, fetch


# ===========================================================================
# Lane
# ===========================================================================

class Lane:

    def __init__(self):
        self.shadow_delay = [0, 0, 0]
        self.shadow_phase = [0, 0, 0]
        self.shadow_enable = 0
        self.shadow_weight = 0
        self.delay = Evaluator()
        self.phase = Evaluator()
        self.enable = 0
        self.weight = 0
        self.enabled_at = None
        self.bist_at = None
        self.window = Window()

    def swap(self, n):
        self.delay.load(*self.shadow_delay)
        self.phase.load(*self.shadow_phase)
        if self.shadow_enable and not self.enable:
            self.window.clear()
            self.enabled_at = n
        self.enable = self.shadow_enable
        self.weight = self.shadow_weight

    def step(self):
        self.delay.step()
        self.phase.step()

    def live(self, n):
        return bool(self.enable) and n >= self.enabled_at + WARM_UP

    def quiet(self, n):
        return self.bist_at is None or n > self.bist_at + WARM_UP

    # shadow register access
    def write(self, offset, data):
        if offset == OFFSET_LANE_CTRL:
            self.shadow_enable = data & 1
            self.shadow_weight = (data >> 8) & 0xFF
            return
        if offset >= 10:
            return
        group = self.shadow_delay if offset < OFFSET_PHASE else self.shadow_phase
        index = offset % OFFSET_PHASE
        if index == EVAL_D2:
            group[2] = data
            return
        slot = index // 2
        if index % 2 == 0:
            group[slot] = (group[slot] & ~WORD_MASK) | data
        else:
            group[slot] = (group[slot] & WORD_MASK) | ((data & 0xFFFFFF) << 32)

    def read(self, offset):
        if offset == OFFSET_LANE_CTRL:
            return self.shadow_enable | (self.shadow_weight << 8)
        if offset >= 10:
            return 0
        group = self.shadow_delay if offset < OFFSET_PHASE else self.shadow_phase
        index = offset % OFFSET_PHASE
        if index == EVAL_D2:
            return group[2]
        word = group[index // 2]
        if index % 2 == 0:
            return word & WORD_MASK
        return word >> 32


# ===========================================================================
# Run records
# ===========================================================================

@dataclass
class Sample:
    i: list
    q: list
    valid: int = 0
    epoch: bool = False
    offvalid: int = 0
    bist: bool = False


@dataclass
class Transfer:
    start: int
    write: bool
    addr: int
    wdata: int = 0
    compare: bool = False
    expected: int = 0
    mask: int = 0


@dataclass
class LaneTrace:
    delay: int
    clamped: bool
    pointer: int
    base: int
    mu: int
    phase_index: int
    valid: bool
    live: bool
    contributes: bool
    gi: int
    gq: int


@dataclass
class RunResult:
    outputs: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    trace: list = field(default_factory=list)
    events: list = field(default_factory=list)
    swaps: list = field(default_factory=list)
    saturated: list = field(default_factory=list)
    live_starts: list = field(default_factory=list)
    enables: list = field(default_factory=list)


# ===========================================================================
# Block model
# ===========================================================================

class DbrModel:

    def __init__(self):
        self.count = 0
        self.arm = ARM_IDLE
        self.arm_time = 0
        self.swap_time = 0
        self.status = 0
        self.count_latch = 0
        self.current = 0
        self.saturation_due = set()
        self.lanes = [Lane() for _ in range(LANES)]

    # core_rst_n clears every core register, STATUS included. cfg_rst_n
    # touches no core register, so it has no method here.
    def core_reset(self):
        self.__init__()

    # -----------------------------------------------------------------------
    # Run over a vector set
    # -----------------------------------------------------------------------
    def run(self, samples, transfers, landings, check=True):
        """Landing j is the strobe after which the core performs transfer j."""
        total = len(samples)
        if not samples[0].epoch:
            raise StimulusError("sample 0 carries no epoch")
        self.result = RunResult()
        self.result.enables = [[0] * total for _ in range(LANES)]
        self.result.live_starts = [[] for _ in range(LANES)]
        self.samples = samples
        self.taps = self.tap_streams(samples)
        self.acquisitions = []
        self.disables = []

        schedule = {}
        for j, landing in enumerate(landings):
            schedule.setdefault(landing, []).append(j)

        for n in range(total):
            self.strobe(n)
            for j in schedule.get(n, ()):
                self.perform(j, transfers[j])

        if check:
            self.check_stimulus()
        return self.result

    def tap_streams(self, samples):
        streams = []
        for k in range(LANES):
            stream = []
            for sample in samples:
                if sample.valid >> k & 1:
                    stream.append((sample.i[k], sample.q[k]))
                else:
                    stream.append((0, 0))

            # strobes after the run carry no valid
            stream.extend([(0, 0)] * 3)
            streams.append(stream)
        return streams

    def set_status(self, n, bit):
        self.status |= 1 << bit
        self.result.events.append((n, bit))

    # -----------------------------------------------------------------------
    # One strobe and its output
    # -----------------------------------------------------------------------
    def strobe(self, n):
        sample = self.samples[n]
        self.current = n

        # saturated output leaving now
        if n in self.saturation_due:
            self.saturation_due.discard(n)
            self.set_status(n, BIT_SATURATED)

        # counter and epoch
        if sample.epoch:
            self.count = 0
            self.set_status(n, BIT_EPOCH_SEEN)
            if self.arm == ARM_ORDINARY:
                self.arm = ARM_IDLE
                self.set_status(n, BIT_EPOCH_CANCEL)
            elif self.arm == ARM_EPOCH:
                self.arm = ARM_ORDINARY
        else:
            self.count = (self.count + 1) % COUNT_MODULUS

        # swap
        swap = self.arm == ARM_ORDINARY and self.count == self.arm_time
        if swap:
            self.arm = ARM_IDLE
            self.set_status(n, BIT_SWAPPED)
            before = [lane.enable for lane in self.lanes]
            for k, lane in enumerate(self.lanes):
                lane.swap(n)
                if lane.enable and not before[k]:
                    self.result.live_starts[k].append(n + WARM_UP)
                if before[k] and not lane.enable:
                    self.disables.append((k, n))
            after = [lane.enable for lane in self.lanes]
            if not any(before) and any(after):
                self.acquisitions.append((n, after))
            self.result.swaps.append(n)
        else:
            for lane in self.lanes:
                lane.step()

        # lanes
        traces = []
        sum_i = 0
        sum_q = 0
        for k, lane in enumerate(self.lanes):
            self.result.enables[k][n] = lane.enable
            trace = self.lane_output(n, k, lane)
            traces.append(trace)
            sum_i += trace.gi
            sum_q += trace.gq

            # missing sample and off-cycle valid
            if trace.live and not sample.valid >> k & 1:
                self.set_status(n, BIT_MISSING + k)
            if trace.live and sample.offvalid >> k & 1:
                self.set_status(n, BIT_PHASE_ERR + k)

        # combiner
        beam = (round_saturate(sum_i), round_saturate(sum_q))
        self.result.outputs.append(beam)
        if limited(sum_i) or limited(sum_q):
            self.result.saturated.append(n)
            self.saturation_due.add(n + SATURATION_DELAY)
        self.result.trace.append(traces)

    def lane_output(self, n, k, lane):
        live = lane.live(n)

        # clamp and pointer
        delay = lane.delay.output
        clamped = delay > DELAY_LIMIT
        held = DELAY_LIMIT if clamped else delay
        position = (n << 30) - held
        pointer = (position & POINTER_MASK) >> 30
        mu = (position >> 20) & 0x3FF
        base = position >> 30
        phase_index = lane.phase.output >> 30
        if live and clamped:
            self.set_status(n, BIT_CLAMP + k)

        # window, run only while the lane clock runs
        valid = False
        if lane.enable:
            valid, _ = lane.window.advance(pointer)
            if live and not valid:
                self.set_status(n, BIT_RELOAD + k)

        # BIST empties the window and silences the lane for 1,024 outputs
        if self.samples[n].bist:
            lane.bist_at = n
            lane.window.clear()

        contributes = bool(lane.enable) and live and valid and lane.quiet(n)
        gi = 0
        gq = 0
        if contributes:
            oldest = base - 1
            if oldest < n - (BUFFER_WORDS - 3) or base + 2 > n + 2:
                raise RangeError(f"lane {k} output {n} taps outside the buffer")
            if oldest < 0:
                raise StimulusError(f"lane {k} output {n} uses taps before sample 0")
            taps = self.taps[k][oldest:oldest + 4]
            fi = farrow(*(t[0] for t in taps), mu)
            fq = farrow(*(t[1] for t in taps), mu)
            ri, rq = rotate(fi, fq, phase_index)
            gi = check_signed("GI", ri * lane.weight, 22)
            gq = check_signed("GQ", rq * lane.weight, 22)

        return LaneTrace(delay, clamped, pointer, base, mu, phase_index,
                         valid, live, contributes, gi, gq)

    # -----------------------------------------------------------------------
    # Control port
    # -----------------------------------------------------------------------
    def perform(self, j, transfer):
        if transfer.write:
            self.write(transfer.addr, transfer.wdata & WORD_MASK)
        else:
            self.result.reads[j] = self.read(transfer.addr)

    def write(self, addr, data):
        if addr == ADDR_STATUS:
            self.status &= ~data & STATUS_MASK
        elif addr == ADDR_SWAP_TIME_LO:
            self.swap_time = (self.swap_time & ~WORD_MASK) | data
        elif addr == ADDR_SWAP_TIME_HI:
            self.swap_time = (self.swap_time & WORD_MASK) | ((data & 0xFFFF) << 32)
        elif addr == ADDR_SWAP_CTRL:
            self.write_swap_ctrl(data)
        elif LANE_BASE <= addr < LANE_BASE + LANES * LANE_STRIDE:
            offset = (addr - LANE_BASE) % LANE_STRIDE
            self.lanes[(addr - LANE_BASE) // LANE_STRIDE].write(offset, data)

    def write_swap_ctrl(self, data):
        if data & CTRL_DISARM:
            self.arm = ARM_IDLE
        elif data & CTRL_EPOCH_ARM:
            self.arm = ARM_EPOCH
            self.arm_time = self.swap_time
        elif data & CTRL_ARM:
            ahead = (self.swap_time - self.count) % COUNT_MODULUS
            if 2 <= ahead < ARM_HORIZON:
                self.arm = ARM_ORDINARY
                self.arm_time = self.swap_time
            else:
                self.set_status(self.current, BIT_LATE_ARM)

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return self.status
        if addr == ADDR_SWAP_TIME_LO:
            return self.swap_time & WORD_MASK
        if addr == ADDR_SWAP_TIME_HI:
            return self.swap_time >> 32
        if addr == ADDR_SWAP_CTRL:
            return int(self.arm == ARM_ORDINARY) | int(self.arm == ARM_EPOCH) << 1
        if addr == ADDR_COUNT_LO:
            self.count_latch = self.count >> 32
            return self.count & WORD_MASK
        if addr == ADDR_COUNT_HI:
            return self.count_latch
        if addr == ADDR_LANE_ACTIVE:
            return sum(lane.enable << k for k, lane in enumerate(self.lanes))
        if LANE_BASE <= addr < LANE_BASE + LANES * LANE_STRIDE:
            offset = (addr - LANE_BASE) % LANE_STRIDE
            return self.lanes[(addr - LANE_BASE) // LANE_STRIDE].read(offset)
        return 0

    # -----------------------------------------------------------------------
    # Stimulus checks
    # -----------------------------------------------------------------------
    def check_stimulus(self):
        samples = self.samples
        total = len(samples)
        enables = self.result.enables

        # The strobe phase is acquired from the first enabled valid after the
        # swap, so no enabled lane may show an off-cycle valid or miss a
        # sampling-cycle valid near such a swap.
        for n, enabled in self.acquisitions:
            for m in range(max(0, n - ACQUISITION_GUARD),
                           min(total, n + ACQUISITION_GUARD + 1)):
                for k in range(LANES):
                    if not enabled[k]:
                        continue
                    if not samples[m].valid >> k & 1 or samples[m].offvalid >> k & 1:
                        raise StimulusError(
                            f"lane {k} valid pattern at sample {m} near the acquisition at {n}")

        # A lane disabled at swap n still delivers taps x[n] and x[n+1] to
        # output n-1, so their valids must be high.
        for k, n in self.disables:
            for m in (n, n + 1):
                if m < total and not samples[m].valid >> k & 1:
                    raise StimulusError(f"lane {k} valid low at sample {m} during its drain")

        # Off-cycle valids are refused next to a live edge, where PHASE_ERR is not defined.
        for k in range(LANES):
            edges = set()
            for start in self.result.live_starts[k]:
                edges.update(range(start - 2, start + 3))
            for k_dis, n in self.disables:
                if k_dis == k:
                    edges.update(range(n - 2, n + 3))
            for m in edges:
                if 0 <= m < total and samples[m].offvalid >> k & 1:
                    raise StimulusError(f"lane {k} off-cycle valid at sample {m} next to a live edge")
