import json
import math
from pathlib import Path

BUNCHES = 416
LANES = 4
LANE_BUNCHES = 104
WORDS_PER_TURN = 104
MEMORY_WORDS = 256
COV_START = 0x1000
CHIP_ID = 0x0BBF0002
GAIN_STRIDES = {2: 9, 3: 6, 4: 5}

# CLOCKS
# The core period comes from the first clock of design.json unless a caller names another.
DESIGN = Path(__file__).resolve().parent.parent / "design.json"
SAMPLE_PERIOD_NS = 8.006
QUIET_CYCLES = 48


def design_core_period(design=DESIGN):
    clocks = json.loads(Path(design).read_text())["clocks"]
    if clocks[0]["port"] != "core_clk":
        raise ValueError(f"{design}: the first clock is {clocks[0]['port']}, not core_clk")
    return float(clocks[0]["period_ns"])


# The benches round the half period to 1 ps.
def bench_period(period_ns):
    return 2 * int(period_ns * 500.0 + 0.5) / 1000.0


# The distributor leaves IDLE only in the 48th core cycle after the cycle of the last dealt word.
# Both words leave the sample FIFO at the same crossing delay after their sample edges, so k words
# apart they are floor(k Ts / Tc) or one more core cycles apart, whatever the phase. The gap counts
# as quiet from the fewest words that span 48 core periods, and a gap spanning more than 47 but
# fewer than 48 periods depends on the phase, which no case may rely on.
def quiet_gap(period_ns):
    counts = set()
    unsure = set()
    for core in (period_ns, bench_period(period_ns)):
        words = math.ceil(QUIET_CYCLES * core / SAMPLE_PERIOD_NS)
        counts.add(words)
        if (words - 1) * SAMPLE_PERIOD_NS > (QUIET_CYCLES - 1) * core:
            unsure.add(words - 1)
    if len(counts) != 1:
        raise ValueError(f"the quiet gap at {period_ns} ns depends on the bench's rounding of the period")
    return counts.pop(), unsure

# TOP ADDRESSES
ADDR_ID = 0x0000
ADDR_STATUS = 0x0001
ADDR_TURN_LANE = 0x0002
ADDR_DROP_COUNT = 0x0003
ADDR_MARKER_ERRORS = 0x0004
ADDR_CAPTURE_BUNCH = 0x0005
ADDR_CAPTURE_CTRL = 0x0006
ADDR_CAPTURE_STATUS = 0x0007
ADDR_FILL_MASK = 0x0010
FILL_MASK_WORDS = 13
ADDR_CAPTURE = (0x0100, 0x0200)
ADDR_BROADCAST = 0x8000

# LANE ADDRESSES
LANE_STATUS = 0x000
LANE_COEF_A = 0x001
LANE_COEF_B = 0x002
LANE_PROCESS_NOISE = 0x003
LANE_GAIN_FREEZE = 0x004
LANE_WIDE_HI = 0x005
LANE_STATE = 0x100
LANE_GAIN = 0x200
LANE_COV = 0x400
LANE_KPARAM = 0x600

# A GAIN_FREEZE write of 1 is acknowledged at lane edge max(FREEZE_ACK_EDGES, i), counted from
# the edge that registers the request, where edge i ends the first cycle with the tap queue and
# the gain pipe empty. Every other lane register access is acknowledged at edge 1.
FREEZE_ACK_EDGES = 5


def lane_address(lane, offset):
    return 0x1000 * (lane + 1) + offset


# ARITHMETIC

def sat16(value):
    return max(-32768, min(32767, value))


def rshift_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field16(word, index):
    return to_signed(word >> (16 * index), 16)


def pack16(*fields):
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * index)
    return word


SINE_TABLE = tuple(round(32767 * math.sin(2 * math.pi * i / 256)) for i in range(65))


def sin8(angle):
    quadrant = (angle >> 6) & 3
    step = angle & 63
    if quadrant == 0:
        return SINE_TABLE[step]
    if quadrant == 1:
        return SINE_TABLE[64 - step]
    if quadrant == 2:
        return -SINE_TABLE[step]
    return -SINE_TABLE[64 - step]


def cos8(angle):
    return sin8((angle + 64) & 255)


# Seed for 1/x on [0.5, 1) at the middle of each of 16 steps, round(2^20 / (33 + 2 idx)).
# No entry is a tie, so integer rounding matches the float definition.
SEED_TABLE = tuple(min(32767, ((1 << 21) + d) // (2 * d)) for d in range(33, 65, 2))


def reciprocal(s):
    zeros = 15 - s.bit_length()
    normal = s << zeros
    y = SEED_TABLE[(normal >> 10) & 15]
    for _ in range(2):
        t = rshift_round(normal * y, 15)
        w = 32768 - t
        y = min(32767, rshift_round(y * w, 14))
    return y, zeros


def scale_gain(product, shift):
    if shift == 0:
        return sat16(product)
    return sat16(rshift_round(product, shift))


def riccati_step(cov_word, a, b, q, r):
    p11 = field16(cov_word, 0)
    p12 = field16(cov_word, 1)
    p22 = field16(cov_word, 2)

    # predict
    m11 = sat16(rshift_round(a * p11 + b * p12, 14))
    m12 = sat16(rshift_round(a * p12 + b * p22, 14))
    p11p = sat16(rshift_round(a * m11 + b * m12, 14) + q)
    p12p = m11
    p22p = p11

    # gain
    s = max(1, min(32767, p11p + r))
    y, zeros = reciprocal(s)
    k1 = scale_gain(p11p * y, 14 - zeros)
    k2 = scale_gain(p12p * y, 14 - zeros)

    # update
    p11 = sat16(p11p - rshift_round(k1 * p11p, 15))
    p12 = sat16(p12p - rshift_round(k1 * p12p, 15))
    p22 = sat16(p22p - rshift_round(k2 * p12p, 15))
    return pack16(p11, p12, p22), pack16(k1, k2)


# LANE

class Lane:
    def __init__(self, stride):
        self.stride = stride
        self.coef_a = 0
        self.coef_b = 0
        self.process_noise = 0
        self.gain_freeze = 0
        self.wide_hi = 0
        self.state = [0] * MEMORY_WORDS
        self.gain = [0] * MEMORY_WORDS
        self.cov = [pack16(COV_START, 0, COV_START)] * MEMORY_WORDS
        self.kparam = [0] * MEMORY_WORDS
        self.tap_phase = stride - 1
        self.on_refresh = None

    def process(self, bunch, sample):
        state = self.state[bunch]
        gain = self.gain[bunch]
        kparam = self.kparam[bunch]
        x1 = field16(state, 0)
        x2 = field16(state, 1)
        k1 = field16(gain, 0)
        k2 = field16(gain, 1)
        g = field16(kparam, 0)
        phi = (kparam >> 16) & 0xFFFF
        noise = field16(kparam, 2)
        a = to_signed(self.coef_a, 16)
        b = to_signed(self.coef_b, 16)

        # predict, innovation, update
        x1p = sat16(rshift_round(a * x1 + b * x2, 14))
        x2p = x1
        innov = sat16((sample << 4) - x1p)
        x1n = sat16(x1p + rshift_round(k1 * innov, 15))
        x2n = sat16(x2p + rshift_round(k2 * innov, 15))
        self.state[bunch] = pack16(x1n, x2n)

        # kick
        index = phi >> 8
        cphi = sat16(rshift_round(g * cos8(index), 15))
        sphi = sat16(rshift_round(g * sin8(index), 15))
        kick = sat16(rshift_round(cphi * x1n + sphi * x2n, 16))

        # tap
        if bunch == 0:
            self.tap_phase = 0 if self.tap_phase == self.stride - 1 else self.tap_phase + 1
        if not self.gain_freeze and bunch % self.stride == self.tap_phase:
            self.refresh(bunch, noise)
        return kick, innov

    def refresh(self, bunch, noise):
        a = to_signed(self.coef_a, 16)
        b = to_signed(self.coef_b, 16)
        q = to_signed(self.process_noise, 16)
        self.cov[bunch], self.gain[bunch] = riccati_step(self.cov[bunch], a, b, q, noise)
        if self.on_refresh is not None:
            self.on_refresh(bunch)

    def read(self, address):
        address &= 0xFFF
        if address == LANE_STATUS:
            return 0x3 | (self.gain_freeze << 2)
        if address == LANE_COEF_A:
            return self.coef_a
        if address == LANE_COEF_B:
            return self.coef_b
        if address == LANE_PROCESS_NOISE:
            return self.process_noise
        if address == LANE_GAIN_FREEZE:
            return self.gain_freeze
        if address == LANE_WIDE_HI:
            return self.wide_hi
        if LANE_STATE <= address < LANE_STATE + MEMORY_WORDS:
            return self.state[address - LANE_STATE]
        if LANE_GAIN <= address < LANE_GAIN + MEMORY_WORDS:
            return self.gain[address - LANE_GAIN]
        for base, memory in ((LANE_COV, self.cov), (LANE_KPARAM, self.kparam)):
            if base <= address < base + 2 * MEMORY_WORDS:
                word = memory[(address - base) >> 1]
                if address & 1:
                    return word >> 32
                return word & 0xFFFFFFFF
        return 0

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == LANE_COEF_A:
            self.coef_a = data & 0xFFFF
        elif address == LANE_COEF_B:
            self.coef_b = data & 0xFFFF
        elif address == LANE_PROCESS_NOISE:
            self.process_noise = data & 0xFFFF
        elif address == LANE_GAIN_FREEZE:
            self.gain_freeze = data & 1
        elif address == LANE_WIDE_HI:
            self.wide_hi = data & 0xFFFF
        elif LANE_STATE <= address < LANE_STATE + MEMORY_WORDS:
            self.state[address - LANE_STATE] = data
        elif LANE_GAIN <= address < LANE_GAIN + MEMORY_WORDS:
            self.gain[address - LANE_GAIN] = data
        else:
            for base, memory in ((LANE_COV, self.cov), (LANE_KPARAM, self.kparam)):
                if base <= address < base + 2 * MEMORY_WORDS and not address & 1:
                    memory[(address - base) >> 1] = (self.wide_hi << 32) | data


# DISTRIBUTOR

IDLE = "IDLE"
SYNC = "SYNC"
DEAL = "DEAL"


class Distributor:
    def __init__(self, period_ns=None):
        self.gap_words, self.unsure_gaps = quiet_gap(period_ns or design_core_period())
        self.state = IDLE
        self.word = 0
        self.rotation = 0
        self.drop_count = 0
        self.marker_errors = 0
        self.received = 0
        self.last_dealt = None

    def flush(self):
        self.state = IDLE

    def _event(self):
        self.marker_errors = min(0xFFFF, self.marker_errors + 1)

    def push(self, turn, pending, lanes_ready=True):
        deal = False
        if self.state == IDLE:
            if turn:
                self.rotation = pending
                self.word = 0
                gap = None if self.last_dealt is None else self.received - self.last_dealt
                if gap in self.unsure_gaps:
                    raise ValueError(f"marker {gap} words after the last deal, whose deal depends on the clock phase")
                quiet = gap is None or gap >= self.gap_words
                if lanes_ready and quiet:
                    self.state = DEAL
                    deal = True
                else:
                    self.state = SYNC
        else:
            self.word = (self.word + 1) % WORDS_PER_TURN
            expected = self.word == 0
            if self.state == SYNC:
                if expected and turn:
                    self.rotation = pending
                    self.state = DEAL
                    deal = True
                elif expected:
                    self._event()
                    self.state = IDLE
                elif turn:
                    self._event()
                    self.word = 0
            else:
                if expected and turn:
                    if pending == self.rotation:
                        deal = True
                    else:
                        self.rotation = pending
                        self.state = SYNC
                elif expected:
                    self._event()
                    self.state = IDLE
                elif turn:
                    self._event()
                    self.state = SYNC
                    self.word = 0
                else:
                    deal = True

        if deal:
            self.last_dealt = self.received
        else:
            self.drop_count = min(0xFFFF, self.drop_count + 1)
        self.received += 1
        if deal:
            return self.word, self.rotation
        return None


# MERGE AND CAPTURE

class KickMerge:
    def __init__(self):
        self.fill_mask = [0] * FILL_MASK_WORDS

    def sends(self, bunch):
        return (self.fill_mask[bunch >> 5] >> (bunch & 31)) & 1


class Capture:
    def __init__(self):
        self.buffers = [[0] * 256, [0] * 256]
        self.reset()

    # The buffers are SRAM and keep their contents through a core reset.
    def reset(self):
        self.bunch = 0
        self.enable = 0
        self.single = 0
        self.index = 0
        self.active = 0
        self.completed = 0

    def control(self):
        return self.enable | (self.single << 1)

    # A CAPTURE_CTRL write that meets the write of entry 255 takes precedence over the stop of a
    # single capture. The model applies it after that entry, which gives the same outcome, because
    # the index is already 0 there and a restart changes nothing.
    def set_control(self, data):
        if data & 1 and not self.enable:
            self.index = 0
        self.enable = data & 1
        self.single = (data >> 1) & 1

    def record(self, bunch, innov, kick):
        if not self.enable or bunch != self.bunch:
            return
        self.buffers[self.active][self.index] = pack16(kick, innov)
        if self.index == 255:
            self.index = 0
            self.active ^= 1
            self.completed = (self.completed + 1) & 0xFFFF
            if self.single:
                self.enable = 0
        else:
            self.index += 1

    def status(self):
        return self.index | (self.active << 8) | (self.completed << 16)


# TOP

class Chip:
    def __init__(self, gain_mults=3, stride=None, period_ns=None):
        if stride is None:
            stride = GAIN_STRIDES[gain_mults]
        self.gain_mults = gain_mults
        self.stride = stride
        self.period_ns = period_ns or design_core_period()
        self.capture = Capture()
        self.reset_core()

    # A core reset returns every register to its reset value and sweeps the lane memories. The
    # distributor restarts in IDLE without a quiet gap.
    def reset_core(self):
        self.lanes = [Lane(self.stride) for _ in range(LANES)]
        self.distributor = Distributor(self.period_ns)
        self.merge = KickMerge()
        self.capture.reset()
        self.turn_lane = 0

    def read(self, address):
        address &= 0xFFFF
        if address == ADDR_ID:
            return CHIP_ID
        if address == ADDR_STATUS:
            dealing = int(self.distributor.state == DEAL)
            return 1 | (dealing << 1) | (self.capture.enable << 2)
        if address == ADDR_TURN_LANE:
            return self.turn_lane
        if address == ADDR_DROP_COUNT:
            return self.distributor.drop_count
        if address == ADDR_MARKER_ERRORS:
            return self.distributor.marker_errors
        if address == ADDR_CAPTURE_BUNCH:
            return self.capture.bunch
        if address == ADDR_CAPTURE_CTRL:
            return self.capture.control()
        if address == ADDR_CAPTURE_STATUS:
            return self.capture.status()
        if ADDR_FILL_MASK <= address < ADDR_FILL_MASK + FILL_MASK_WORDS:
            return self.merge.fill_mask[address - ADDR_FILL_MASK]
        for buffer, base in enumerate(ADDR_CAPTURE):
            if base <= address < base + 256:
                return self.capture.buffers[buffer][address - base]
        if 0x1000 <= address < 0x5000:
            return self.lanes[(address >> 12) - 1].read(address)
        return 0

    def write(self, address, data):
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address == ADDR_TURN_LANE:
            self.turn_lane = data & 3
        elif address == ADDR_DROP_COUNT:
            self.distributor.drop_count = 0
        elif address == ADDR_MARKER_ERRORS:
            self.distributor.marker_errors = 0
        elif address == ADDR_CAPTURE_BUNCH:
            self.capture.bunch = data & 0x1FF
        elif address == ADDR_CAPTURE_CTRL:
            self.capture.set_control(data)
        elif ADDR_FILL_MASK <= address < ADDR_FILL_MASK + FILL_MASK_WORDS:
            self.merge.fill_mask[address - ADDR_FILL_MASK] = data
        elif 0x1000 <= address < 0x5000:
            self.lanes[(address >> 12) - 1].write(address, data)
        elif ADDR_BROADCAST <= address < ADDR_BROADCAST + 0x1000:
            for lane in self.lanes:
                lane.write(address, data)

    def push(self, turn, data):
        deal = self.distributor.push(turn, self.turn_lane)
        if deal is None:
            return None
        word, rotation = deal

        kicks = 0
        for position in range(LANES):
            bunch = (4 * word + position - rotation) % BUNCHES
            sample = to_signed(data >> (12 * position), 12)
            kick, innov = self.lanes[bunch % LANES].process(bunch // LANES, sample)
            if not self.merge.sends(bunch):
                kick = 0
            self.capture.record(bunch, innov, kick)
            kicks |= (kick & 0xFFFF) << (16 * position)
        return turn, kicks
