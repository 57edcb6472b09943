import argparse
import math
import random
import re
import sys
from pathlib import Path

from bbf_model import (
    ADDR_BROADCAST, ADDR_CAPTURE, ADDR_CAPTURE_BUNCH, ADDR_CAPTURE_CTRL, ADDR_CAPTURE_STATUS,
    ADDR_DROP_COUNT, ADDR_FILL_MASK, ADDR_MARKER_ERRORS, ADDR_STATUS, ADDR_TURN_LANE, BUNCHES,
    FILL_MASK_WORDS, GAIN_STRIDES, LANE_BUNCHES, LANE_COEF_A, LANE_COEF_B, LANE_COV,
    LANE_GAIN, LANE_KPARAM, LANE_PROCESS_NOISE, LANE_STATE, LANE_WIDE_HI, LANES, WORDS_PER_TURN, Chip,
    bench_period, design_core_period, field16, lane_address, quiet_gap,
)

REPO = Path(__file__).resolve().parent.parent
DEFAULT_GAIN_MULTS = 3

TUNE = 0.18
POLE_RADIUS = 0.9995

# Lane bunches held at the limits in the capture case: r, g, phi and the start covariance
# (p11, p12, p22) of each.
LIMIT_BUNCHES = {
    20: (-32768, 32767, 0x2000, (0x1000, 0, 0x1000)),
    21: (-32768, -32768, 0xA000, (-20000, 0, 0)),
    22: (32767, 20000, 0x6000, (0x1000, 0, 0x1000)),
    23: (-32768, 32767, 0xE000, (32767, -32768, 32767)),
    24: (-32768, 30000, 0x4000, (20000, 0, -32768)),
    25: (-32768, -30000, 0xC000, (-32768, 32767, 0)),
}

# Event address of a sample reset. It is no register: the bench pulses sample_rst_n before the word
# of the event, and the model flushes its distributor there.
FLUSH_EVENT = 0xFFFF

# Event address of a core reset. The bench stops the stream before the word of the event. With
# event data 0 it lets the stream drain and resets the core during the first write of the setup,
# which the core then holds until the sweep ends. Otherwise it resets the core while the kick of the
# marker that the event data counts back is on the port. It writes the setup again and resumes the
# stream at the word of the event.
CORE_RESET_EVENT = 0xFFFE

# Event address of a register reset, which the bench asserts during the access of the next event,
# after the core has started that access. The model ignores it, because the reset clears only the
# handshake and the write, performed once or twice, takes effect as once.
REGISTER_RESET_EVENT = 0xFFFD

# Process noise of each lane in the covariance limit case. With a = b = 0 the predicted p11 equals
# q, so each lane holds it just under the 32767 clamp.
LIMIT_NOISES = (32256, 32511, 32700, 32766)
# r of lane bunch n is LIMIT_TAP_NOISES[n % 7]: small positive values keep p11p + r at or under the
# clamp, 2000 takes it over, and -100 and 0 drive the gain into saturation.
LIMIT_TAP_NOISES = (1, 67, 255, 511, 2000, -100, 0)

# The stream bench performs the last CAPTURE_CTRL write of the single capture case in the cycle of
# the write of entry 255, at the bench's clock phases. The captured bunch and the words from its word
# to the event are given by the bench's core period in ps. From 6.65 to 6.668 ns the register clock
# spans six core periods within 100 ps, so register writes reach the core every sixth cycle at one
# phase for long stretches, and the captured bunch moves to word 49 to meet them. At 6.65 and
# 6.66 ns leads of 9 to 13 words meet entry 255, and the middle one is used. A write of 1 has the
# same outcome one cycle earlier or later, so the model needs no cycle.
SINGLE_CAPTURES = {6650: (197, 11), 6660: (197, 11), 6668: (197, 13), 7272: (193, 14)}


def single_capture_timing(period_ns):
    bench_ps = round(bench_period(period_ns) * 1000)
    if bench_ps not in SINGLE_CAPTURES:
        sys.exit(f"single_capture: no captured bunch for a core period of {period_ns} ns (bench {bench_ps} ps)")
    return SINGLE_CAPTURES[bench_ps]


# PACKAGE

def package_gain_mults(path):
    if not path.exists():
        print(f"{path} not found, using GAIN_MULTS = {DEFAULT_GAIN_MULTS}", file=sys.stderr)
        return DEFAULT_GAIN_MULTS
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bGAIN_MULTS\s*=\s*(\d+)", text)
    if not match:
        sys.exit(f"{path}: no GAIN_MULTS assignment")
    value = int(match.group(1))
    if value not in GAIN_STRIDES:
        sys.exit(f"{path}: GAIN_MULTS = {value} is outside 2..4")
    return value


# SETUP HELPERS

def oscillator_coefficients():
    a = round(2 * POLE_RADIUS * math.cos(2 * math.pi * TUNE) * 2**14)
    b = round(-POLE_RADIUS**2 * 2**14)
    return a, b


def observer_writes(process_noise):
    a, b = oscillator_coefficients()
    return [
        (ADDR_BROADCAST + LANE_COEF_A, a & 0xFFFF),
        (ADDR_BROADCAST + LANE_COEF_B, b & 0xFFFF),
        (ADDR_BROADCAST + LANE_PROCESS_NOISE, process_noise & 0xFFFF),
    ]


def random_kparams(rng):
    gains = rng.sample(range(1024, 30000), LANE_BUNCHES)
    phases = rng.sample(range(65536), LANE_BUNCHES)
    return dict(enumerate(zip(gains, phases)))


def kparam_words(params, window=ADDR_BROADCAST):
    return [(window + LANE_KPARAM + 2 * n, (phase << 16) | (gain & 0xFFFF))
            for n, (gain, phase) in params.items()]


def kparam_writes(params, noise_of):
    # One WIDE_HI write per value of r, each followed by the low words that take it.
    writes = []
    for noise in dict.fromkeys(noise_of(n) for n in params):
        writes.append((ADDR_BROADCAST + LANE_WIDE_HI, noise & 0xFFFF))
        writes += kparam_words({n: value for n, value in params.items() if noise_of(n) == noise})
    return writes


def lane_kparam_writes(rng):
    # Each lane has an r of its own, written once, and its own g and phase for every bunch.
    writes = []
    for lane, noise in enumerate(rng.sample(range(800, 3200), LANES)):
        window = lane_address(lane, 0)
        writes.append((window + LANE_WIDE_HI, noise))
        writes += kparam_words(random_kparams(rng), window)
    return writes


def fill_mask_writes(masked):
    words = [0xFFFFFFFF] * FILL_MASK_WORDS
    for bunch in masked:
        words[bunch >> 5] &= ~(1 << (bunch & 31)) & 0xFFFFFFFF
    return [(ADDR_FILL_MASK + index, word) for index, word in enumerate(words)]


# BEAM

class Beam:
    def __init__(self, rng, turns, max_amplitude, noise):
        self.turns = turns
        self.noise = noise
        self.rng = rng
        self.bunches = []
        for _ in range(BUNCHES):
            drift = rng.uniform(-0.2, 0.2)
            start = rng.uniform(0.1, 1.0) * max_amplitude / (1 + max(drift, 0))
            tune = TUNE + rng.uniform(-0.002, 0.002)
            self.bunches.append((start, drift, tune, rng.uniform(0, 2 * math.pi)))

    def position(self, bunch, turn):
        start, drift, tune, phase = self.bunches[bunch]
        amplitude = start * (1 + drift * turn / self.turns)
        value = amplitude * math.cos(2 * math.pi * tune * turn + phase)
        value += self.rng.gauss(0, self.noise)
        return max(-2048, min(2047, round(value)))


class LimitedBeam(Beam):
    def position(self, bunch, turn):
        if bunch // LANES not in LIMIT_BUNCHES:
            return super().position(bunch, turn)
        period = 1 + bunch % 7
        return 2047 if (turn // period) % 2 == 0 else -2048


def stream(beam, turns, rotation_of_turn, markers=None):
    words = []
    for turn in range(turns):
        rotation = rotation_of_turn(turn)
        for word in range(WORDS_PER_TURN):
            data = 0
            for position in range(LANES):
                bunch = (4 * word + position - rotation) % BUNCHES
                data |= (beam.position(bunch, turn) & 0xFFF) << (12 * position)
            words.append([int(word == 0), data])
    for index, marker in (markers or {}).items():
        words[index][0] = marker
    return [tuple(word) for word in words]


# RUN AND WRITE

def load(chip, setup):
    for address, data in setup:
        chip.write(address, data)


# The kicks of the marker and of the words behind it are lost inside the core. The reset lands
# while a few of those words have passed the merge, so their capture entries must not matter.
def check_core_reset(samples, index, lead, dealt, captured):
    if lead == 0:
        return
    first = index - lead
    if lead < 0 or first < 0 or not samples[first][0]:
        sys.exit(f"core reset before word {index}: word {first} is no marker")
    if not all(dealt[first:index]):
        sys.exit(f"core reset before word {index}: words {first} to {index - 1} are not all dealt")
    if any(captured[first + 1:index]):
        sys.exit(f"core reset before word {index}: a word behind the marker writes a capture entry")


def run(chip, setup, samples, events, final_addresses):
    load(chip, setup)
    pending = sorted(events, key=lambda event: event[0])
    kicks = []
    dealt = []
    captured = []
    out = None
    for index, (turn, data) in enumerate(samples):
        while pending and pending[0][0] == index:
            _, address, data_written = pending.pop(0)
            if address == REGISTER_RESET_EVENT:
                continue
            if address == CORE_RESET_EVENT:
                check_core_reset(samples, index, data_written, dealt, captured)
                del kicks[len(kicks) - data_written:]
                chip.reset_core()
                load(chip, setup)
                continue
            if address != FLUSH_EVENT:
                chip.write(address, data_written)
                continue
            # The bench resets the sample domain before the kick of the word before a flush leaves,
            # and after the kicks of all earlier words, so only that kick is lost.
            chip.distributor.flush()
            if out is not None:
                kicks.pop()

            # A paused flush also clears the merge's capture strobe of that word, so its capture
            # entry is lost with the kick. A streamed one comes after the entry is written.
            if out is not None and data_written == 0:
                capture = chip.capture
                capture.index, capture.active, capture.completed, capture.enable, entry = saved
                capture.buffers[capture.active][capture.index] = entry
        capture = chip.capture
        saved = (capture.index, capture.active, capture.completed, capture.enable,
                 capture.buffers[capture.active][capture.index])
        out = chip.push(turn, data)
        dealt.append(out is not None)
        captured.append((capture.index, capture.active, capture.completed) != saved[:3])
        if out is not None:
            kicks.append(out)
    final = [(address, chip.read(address)) for address in final_addresses]
    return kicks, final


def header(gain_mults, period_ns):
    return (f"// generated by model/gen_cases.py (GAIN_MULTS {gain_mults}, core clock {period_ns:g} ns), "
            "not to be edited by hand")


HEADER = re.compile(r"// generated by model/gen_cases\.py \(GAIN_MULTS (\d+), core clock ([0-9.]+) ns\)")


# Core period that a case folder was generated at, or None.
def case_period(folder):
    with open(Path(folder) / "samples.hex") as handle:
        match = HEADER.match(handle.readline())
    return float(match.group(2)) if match else None


def write_hex(path, digits, entries, gain_mults, period_ns):
    lines = [header(gain_mults, period_ns)]
    lines.append(f"{len(entries):0{digits}x}")
    lines.extend(f"{entry:0{digits}x}" for entry in entries)
    path.write_text("\n".join(lines) + "\n")
    return len(entries)


def write_case(out, name, gain_mults, period_ns, setup, samples, events, kicks, final):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    tag = (gain_mults, period_ns)
    sizes = {
        "setup": write_hex(folder / "setup.hex", 12, [(a << 32) | d for a, d in setup], *tag),
        "samples": write_hex(folder / "samples.hex", 13, [(t << 48) | d for t, d in samples], *tag),
        "events": write_hex(folder / "events.hex", 16, [(w << 48) | (a << 32) | d for w, a, d in events], *tag),
        "kicks": write_hex(folder / "kicks.hex", 17, [(t << 64) | d for t, d in kicks], *tag),
        "final": write_hex(folder / "final.hex", 12, [(a << 32) | d for a, d in final], *tag),
    }
    print(f"{name:10s} " + " ".join(f"{key} {value}" for key, value in sizes.items()))


def kick_values(kicks):
    return [field16(data, position) for _, data in kicks for position in range(LANES)]


# CASES

def workload_case(gain_mults, period_ns):
    rng = random.Random(20260416)
    turns = 32
    capture_bunch = 211
    noises = rng.sample(range(800, 3200), 4)
    setup = observer_writes(process_noise=6)
    setup += kparam_writes(random_kparams(rng), lambda n: noises[n % len(noises)])
    setup += fill_mask_writes(range(400, 416))
    setup += [(ADDR_TURN_LANE, 0), (ADDR_CAPTURE_BUNCH, capture_bunch), (ADDR_CAPTURE_CTRL, 1)]
    beam = Beam(rng, turns, max_amplitude=1500, noise=2.5)
    samples = stream(beam, turns, lambda turn: 0)

    final_addresses = [ADDR_DROP_COUNT, ADDR_MARKER_ERRORS, ADDR_CAPTURE_STATUS]
    final_addresses += [ADDR_CAPTURE[0] + n for n in range(turns)]
    for lane in range(LANES):
        for n in (0, 29, 52, 103):
            final_addresses += [
                lane_address(lane, LANE_STATE + n),
                lane_address(lane, LANE_GAIN + n),
                lane_address(lane, LANE_COV + 2 * n),
                lane_address(lane, LANE_COV + 2 * n + 1),
            ]
        final_addresses += [
            lane_address(lane, LANE_KPARAM + 2 * 7),
            lane_address(lane, LANE_KPARAM + 2 * 7 + 1),
        ]
    return setup, samples, [], final_addresses


def turn_lane_case(gain_mults, period_ns):
    rng = random.Random(4161)
    # Two turns with the first rotation, because no bunch kicks before its first gain refresh.
    changes = {2: 2, 4: 3, 6: 0}
    turns = 8

    def rotation_of_turn(turn):
        rotation = 1
        for start, value in sorted(changes.items()):
            if turn >= start:
                rotation = value
        return rotation

    setup = observer_writes(process_noise=6)
    setup += lane_kparam_writes(rng)
    setup += fill_mask_writes([])
    setup += [(ADDR_TURN_LANE, 1)]
    beam = Beam(rng, turns, max_amplitude=1200, noise=2.0)
    samples = stream(beam, turns, rotation_of_turn)

    # Each write lands three words after the marker one turn ahead of its change.
    events = [((start - 1) * WORDS_PER_TURN + 3, ADDR_TURN_LANE, value)
              for start, value in sorted(changes.items())]
    final_addresses = [ADDR_DROP_COUNT, ADDR_MARKER_ERRORS, ADDR_STATUS]
    return setup, samples, events, final_addresses


def markers_case(gain_mults, period_ns):
    rng = random.Random(4162)
    turns = 6
    setup = observer_writes(process_noise=6)
    setup += kparam_writes(random_kparams(rng), lambda n: 2000)
    setup += fill_mask_writes([])
    setup += [(ADDR_TURN_LANE, 0)]
    beam = Beam(rng, turns, max_amplitude=1200, noise=2.0)
    markers = {WORDS_PER_TURN + 50: 1, 4 * WORDS_PER_TURN: 0}
    samples = stream(beam, turns, lambda turn: 0, markers)
    final_addresses = [ADDR_DROP_COUNT, ADDR_MARKER_ERRORS]
    return setup, samples, [], final_addresses


def capture_case(gain_mults, period_ns):
    rng = random.Random(4163)
    turns = 258
    capture_bunch = 415
    setup = observer_writes(process_noise=6)
    setup += [(ADDR_BROADCAST + LANE_WIDE_HI, 2000)]
    setup += [(ADDR_BROADCAST + LANE_KPARAM + 2 * n, 4096) for n in range(BUNCHES // LANES)]
    for n, (noise, gain, phase, (p11, p12, p22)) in LIMIT_BUNCHES.items():
        setup += [(ADDR_BROADCAST + LANE_WIDE_HI, p22 & 0xFFFF),
                  (ADDR_BROADCAST + LANE_COV + 2 * n, ((p12 & 0xFFFF) << 16) | (p11 & 0xFFFF)),
                  (ADDR_BROADCAST + LANE_WIDE_HI, noise & 0xFFFF),
                  (ADDR_BROADCAST + LANE_KPARAM + 2 * n, (phase << 16) | (gain & 0xFFFF))]
    setup += fill_mask_writes([0, 5, 130, 259, 414])
    setup += [(ADDR_TURN_LANE, 0), (ADDR_CAPTURE_BUNCH, capture_bunch), (ADDR_CAPTURE_CTRL, 1)]
    beam = LimitedBeam(rng, turns, max_amplitude=1000, noise=2.0)
    samples = stream(beam, turns, lambda turn: 0)

    second_fill = turns - 256
    final_addresses = [ADDR_CAPTURE_STATUS]
    final_addresses += [ADDR_CAPTURE[0] + n for n in range(256)]
    final_addresses += [ADDR_CAPTURE[1] + n for n in range(second_fill)]
    return setup, samples, [], final_addresses


def cov_limit_case(gain_mults, period_ns):
    rng = random.Random(4164)
    turns = 2 * GAIN_STRIDES[gain_mults] + 2
    setup = [(ADDR_BROADCAST + LANE_COEF_A, 0), (ADDR_BROADCAST + LANE_COEF_B, 0)]
    setup += [(lane_address(lane, LANE_PROCESS_NOISE), noise) for lane, noise in enumerate(LIMIT_NOISES)]
    setup += kparam_writes(random_kparams(rng), lambda n: LIMIT_TAP_NOISES[n % len(LIMIT_TAP_NOISES)])
    setup += fill_mask_writes([])
    setup += [(ADDR_TURN_LANE, 0)]
    beam = Beam(rng, turns, max_amplitude=1500, noise=2.0)
    samples = stream(beam, turns, lambda turn: 0)

    final_addresses = []
    for lane in range(LANES):
        final_addresses.append(lane_address(lane, LANE_PROCESS_NOISE))
        for n in list(range(2 * len(LIMIT_TAP_NOISES))) + [LANE_BUNCHES - 1]:
            final_addresses += [
                lane_address(lane, LANE_GAIN + n),
                lane_address(lane, LANE_COV + 2 * n),
                lane_address(lane, LANE_COV + 2 * n + 1),
            ]
    return setup, samples, [], final_addresses


# Words ahead of the first marker of flush_refresh, by the bench's core period in ps (the half
# period rounded to 1 ps, so 6.668 ns at 6.667 ns). At S = 9 and the bench's clock phases each
# lead puts the tap of lane bunch 98 before the third flush into the cycle of a slot boundary, so
# that it waits a whole stride, and the tap of lane bunch 0 follows it 7 core cycles later at
# 6.65 to 6.668 ns (6 at 7.272 ns) and waits the longest that the drop checks allow. The leads
# were found with the drop checks, and another period needs its own.
FLUSH_LEADS = {6650: 41, 6660: 38, 6668: 33, 7272: 39}


def flush_lead(period_ns):
    bench_ps = round(bench_period(period_ns) * 1000)
    if bench_ps not in FLUSH_LEADS:
        sys.exit(f"flush_refresh: no lead for a core period of {period_ns} ns (bench {bench_ps} ps)")
    return FLUSH_LEADS[bench_ps]


def flush_refresh_case(gain_mults, period_ns):
    rng = random.Random(4165)
    stride = GAIN_STRIDES[gain_mults]

    # Lane bunch 0 is tapped at each marker that brings the tap phase to 0, and a flush cuts the
    # turn of such a marker right after it. After the first flush the next turn starts as soon as
    # the distributor may deal again, when the refresh has written its gain. After the second it
    # starts 20 words after the marker, inside the quiet gap, and its marker must not be dealt, so
    # the phase comes back to 0 one turn later. The third flush restarts like the first, but the
    # bench streams the words before its marker without a pause (event data 1), so the tap of
    # bunch 0 waits in the tap queue behind the last tap of the turn before (lane bunch 98 at
    # S = 9). The bench leaves out the words that fall into the reset.
    gap_words = quiet_gap(period_ns)[0]
    flushes = {stride: (gap_words, 0), 2 * stride: (20, 0), 3 * stride + 1: (gap_words, 1)}
    turns = max(flushes) + stride + 3
    noises = rng.sample(range(800, 3200), 4)
    setup = observer_writes(process_noise=6)
    setup += kparam_writes(random_kparams(rng), lambda n: noises[n % len(noises)])
    setup += fill_mask_writes([])
    setup += [(ADDR_TURN_LANE, 0)]
    beam = Beam(rng, turns, max_amplitude=1500, noise=2.5)
    full = stream(beam, turns, lambda turn: 0)

    # The stream joins a lead of words before the first marker, and the distributor drops them.
    lead = flush_lead(period_ns)
    samples = full[WORDS_PER_TURN - lead:WORDS_PER_TURN]
    events = []
    for turn in range(turns):
        words = full[turn * WORDS_PER_TURN:(turn + 1) * WORDS_PER_TURN]
        if turn in flushes:
            restart, streamed = flushes[turn]
            events.append((len(samples) + 1, FLUSH_EVENT, streamed))
            words = words[:restart]
        samples += words

    final_addresses = [ADDR_MARKER_ERRORS]
    for lane in range(LANES):
        for n in (0, 1, stride):
            final_addresses += [
                lane_address(lane, LANE_STATE + n),
                lane_address(lane, LANE_GAIN + n),
                lane_address(lane, LANE_COV + 2 * n),
                lane_address(lane, LANE_COV + 2 * n + 1),
            ]
    return setup, samples, events, final_addresses


def mid_resets_case(gain_mults, period_ns):
    rng = random.Random(4166)

    # A register reset meets the TURN_LANE write three words after the marker of turn 9, so the new
    # rotation is taken at the marker of turn 10 and dealing resumes at turn 11. The first core reset
    # cuts turn 14 eight words after its marker, the reload returns the rotation to 0, and dealing
    # starts again at turn 15. The second one stops the stream in the middle of turn 24 and meets the
    # first write of the reload. A second register reset then meets a write to lane 3, which crosses
    # the lane bus.
    change_turn = 10
    first_reset = (14, 0, 8)            # turn, word and lead
    second_reset = (24, 50, 0)
    store_turn = 26
    turns = 33
    capture_bunch = 211
    stored = (3, 200, 0x5A5AC3C3)       # lane, STATE word beyond the stream, value

    def rotation_of_turn(turn):
        return 1 if change_turn <= turn <= first_reset[0] else 0

    noises = rng.sample(range(800, 3200), 4)
    setup = observer_writes(process_noise=6)
    setup += kparam_writes(random_kparams(rng), lambda n: noises[n % len(noises)])
    setup += fill_mask_writes([3, 100, 257, 415])
    setup += [(ADDR_TURN_LANE, 0), (ADDR_CAPTURE_BUNCH, capture_bunch), (ADDR_CAPTURE_CTRL, 1)]
    beam = Beam(rng, turns, max_amplitude=1500, noise=2.5)
    samples = stream(beam, turns, rotation_of_turn)

    change_word = (change_turn - 1) * WORDS_PER_TURN + 3
    store_word = store_turn * WORDS_PER_TURN + 10
    lane, word, value = stored
    events = [(change_word, REGISTER_RESET_EVENT, 0), (change_word, ADDR_TURN_LANE, 1)]
    for turn, offset, lead in (first_reset, second_reset):
        events.append((turn * WORDS_PER_TURN + offset + lead, CORE_RESET_EVENT, lead))
    events += [(store_word, REGISTER_RESET_EVENT, 0),
               (store_word, lane_address(lane, LANE_STATE + word), value)]

    # Capture entries 0 to 12 are written before the first core reset (turns 0 to 13 less the
    # realigned turn 10), 0 to 8 between the two, and 0 to 7 after the second. Entries 8 to 12 show
    # the buffer kept through both resets.
    final_addresses = [ADDR_DROP_COUNT, ADDR_MARKER_ERRORS, ADDR_STATUS, ADDR_TURN_LANE, ADDR_CAPTURE_BUNCH]
    final_addresses += [ADDR_FILL_MASK + 3, ADDR_FILL_MASK + 12]
    final_addresses += [ADDR_CAPTURE[0] + n for n in range(first_reset[0] - 1)]
    for lane_number in range(LANES):
        final_addresses += [lane_address(lane_number, offset) for offset in (
            LANE_COEF_A, LANE_COEF_B, LANE_PROCESS_NOISE, LANE_WIDE_HI, LANE_STATE + word)]
        for n in (0, 52, 103):
            final_addresses += [
                lane_address(lane_number, LANE_STATE + n),
                lane_address(lane_number, LANE_GAIN + n),
                lane_address(lane_number, LANE_COV + 2 * n),
                lane_address(lane_number, LANE_COV + 2 * n + 1),
            ]
    return setup, samples, events, final_addresses


def single_capture_case(gain_mults, period_ns):
    rng = random.Random(4167)

    # Single capture is set by an event three words into the stream, because the stream bench writes
    # CAPTURE_CTRL = 1 after the setup. It fills buffer 0 in turns 0 to 255, stops there and keeps
    # both buffers through two turns. The re-arm
    # in turn 258 restarts it at index 0 of buffer 1, which fills in turns 258 to 513. A write of 1
    # meets the write of entry 255 of that fill, so the capture goes on in buffer 0 at index 0 and
    # single capture is off. Entries 2 to 255 of buffer 0 are still those of the first fill.
    capture_bunch, lead = single_capture_timing(period_ns)
    rearm_turn = 258
    turns = rearm_turn + 256 + 2
    noises = rng.sample(range(800, 3200), 4)
    setup = observer_writes(process_noise=6)
    setup += kparam_writes(random_kparams(rng), lambda n: noises[n % len(noises)])
    setup += fill_mask_writes([7, 130, 262, 401])
    setup += [(ADDR_TURN_LANE, 0), (ADDR_CAPTURE_BUNCH, capture_bunch), (ADDR_CAPTURE_CTRL, 1)]
    beam = Beam(rng, turns, max_amplitude=1500, noise=2.5)
    samples = stream(beam, turns, lambda turn: 0)

    last_turn = rearm_turn + 255
    events = [
        (3, ADDR_CAPTURE_CTRL, 3),
        (rearm_turn * WORDS_PER_TURN + 3, ADDR_CAPTURE_CTRL, 3),
        (last_turn * WORDS_PER_TURN + capture_bunch // LANES + lead, ADDR_CAPTURE_CTRL, 1),
    ]
    final_addresses = [ADDR_STATUS, ADDR_CAPTURE_CTRL]
    final_addresses += [ADDR_CAPTURE[0] + n for n in range(2, 256)]
    return setup, samples, events, final_addresses


CASES = {
    "workload": workload_case,
    "turn_lane": turn_lane_case,
    "markers": markers_case,
    "capture": capture_case,
    "cov_limit": cov_limit_case,
    "flush_refresh": flush_refresh_case,
    "mid_resets": mid_resets_case,
    "single_capture": single_capture_case,
}


def build(name, gain_mults, period_ns=None):
    period_ns = period_ns or design_core_period()
    setup, samples, events, final_addresses = CASES[name](gain_mults, period_ns)
    chip = Chip(gain_mults, period_ns=period_ns)
    kicks, final = run(chip, setup, samples, events, final_addresses)
    return chip, setup, samples, events, kicks, final


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=REPO / "tests" / "cases")
    parser.add_argument("--package", type=Path, default=REPO / "rtl" / "bbf_pkg.sv")
    parser.add_argument("--design", type=Path, default=REPO / "design.json",
                        help="design description whose first clock gives the core period")
    parser.add_argument("--period-ns", type=float, help="core period (default: that of the design description)")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    gain_mults = package_gain_mults(args.package)
    period_ns = args.period_ns or design_core_period(args.design)
    for name in args.cases:
        chip, setup, samples, events, kicks, final = build(name, gain_mults, period_ns)
        write_case(args.out, name, gain_mults, period_ns, setup, samples, events, kicks, final)


if __name__ == "__main__":
    main()
