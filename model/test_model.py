import pytest

from bbf_model import (
    ADDR_BROADCAST, ADDR_CAPTURE, ADDR_CAPTURE_BUNCH, ADDR_CAPTURE_CTRL, ADDR_CAPTURE_STATUS,
    ADDR_DROP_COUNT, ADDR_ID, ADDR_STATUS, ADDR_TURN_LANE, COV_START, LANE_COEF_A, LANE_STATE, SINE_TABLE,
    WORDS_PER_TURN, Chip, Distributor, cos8, field16, lane_address, pack16, quiet_gap, reciprocal, rshift_round,
    sat16, sin8,
)
import gen_cases


# HELPERS

def test_sat16():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768
    assert sat16(-5) == -5


def test_rshift_round():
    assert rshift_round(3, 1) == 2
    assert rshift_round(1, 1) == 1
    assert rshift_round(-1, 1) == 0
    assert rshift_round(-3, 1) == -1
    assert rshift_round(-2, 2) == 0
    assert rshift_round(-3, 2) == -1
    assert rshift_round(6, 2) == 2
    assert rshift_round(5, 2) == 1
    assert rshift_round(-(1 << 30), 14) == -(1 << 16)


def test_sine_table():
    assert len(SINE_TABLE) == 65
    assert SINE_TABLE[0] == 0
    assert SINE_TABLE[64] == 32767
    assert SINE_TABLE[32] == 23170
    assert all(earlier < later for earlier, later in zip(SINE_TABLE, SINE_TABLE[1:]))


def test_quadrants():
    assert [sin8(m) for m in (0, 64, 128, 192)] == [0, 32767, 0, -32767]
    assert [cos8(m) for m in (0, 64, 128, 192)] == [32767, 0, -32767, 0]
    for m in range(256):
        assert sin8(m) == -sin8((m + 128) & 255)
        assert sin8(m) == sin8((128 - m) & 255)


def test_reciprocal():
    # y is Q2.14 for the normalized s, so its exact value is 2^29 / (s << z).
    for s in range(1, 32768):
        y, zeros = reciprocal(s)
        normal = s << zeros
        assert 16384 <= normal <= 32767
        assert abs(y - min(32767, (1 << 29) / normal)) <= 2, s


# DISTRIBUTOR

def test_marker_events():
    distributor = Distributor()
    dealt = 0
    for index in range(10 * 104):
        turn = int(index % 104 == 0)
        if index == 2 * 104 + 50:
            turn = 1
        if index == 6 * 104:
            turn = 0
        dealt += distributor.push(turn, 0) is not None
    assert distributor.marker_errors == 3
    assert distributor.drop_count == 54 + 104 + 104
    assert dealt + distributor.drop_count == 10 * 104


# A marker in IDLE starts dealing once the words since the last deal span 48 core periods. At
# 7.272 ns a gap of 43 words spans 47.3 periods and deals at some clock phases only.
@pytest.mark.parametrize("period, words, unsure", [(6.65, 40, set()), (6.667, 40, set()), (7.272, 44, {43})])
def test_quiet_gap(period, words, unsure):
    assert quiet_gap(period) == (words, unsure)
    for gap in range(words - 3, words + 3):
        distributor = Distributor(period)
        distributor.push(1, 0)
        distributor.flush()
        for _ in range(gap - 1):
            distributor.push(0, 0)
        if gap in unsure:
            with pytest.raises(ValueError):
                distributor.push(1, 0)
        else:
            assert (distributor.push(1, 0) is not None) == (gap >= words), gap


# WORKLOAD

def test_workload_is_useful():
    chip, setup, samples, events, kicks, final = gen_cases.build("workload", 3)
    values = gen_cases.kick_values(kicks)
    assert sum(1 for value in values if value) > len(values) // 2
    assert sum(1 for value in values if abs(value) >= 32767) < len(values) // 100
    for lane in chip.lanes:
        for n in range(104):
            assert 0 < field16(lane.gain[n], 0) < 32767


# RESETS

def test_core_reset_keeps_capture_buffers():
    chip = Chip(2)
    chip.write(ADDR_CAPTURE_BUNCH, 5)
    chip.write(ADDR_CAPTURE_CTRL, 1)
    chip.write(ADDR_TURN_LANE, 2)
    chip.write(ADDR_BROADCAST + LANE_COEF_A, 0x1234)
    chip.write(lane_address(1, LANE_STATE + 200), 0xCAFE)
    chip.capture.record(5, 100, -7)
    entry = chip.read(ADDR_CAPTURE[0])
    assert entry == pack16(-7, 100)

    chip.reset_core()
    assert chip.read(ADDR_CAPTURE_STATUS) == 0
    assert chip.read(ADDR_CAPTURE_BUNCH) == 0
    assert chip.read(ADDR_CAPTURE_CTRL) == 0
    assert chip.read(ADDR_TURN_LANE) == 0
    assert chip.read(lane_address(2, LANE_COEF_A)) == 0
    assert chip.read(lane_address(1, LANE_STATE + 200)) == 0
    assert chip.lanes[0].cov[7] == pack16(COV_START, 0, COV_START)
    assert all(lane.tap_phase == chip.stride - 1 for lane in chip.lanes)
    assert chip.read(ADDR_CAPTURE[0]) == entry


def test_mid_resets_case():
    chip, setup, samples, events, kicks, final = gen_cases.build("mid_resets", 2)
    # Lost are one realigned turn, the marker and seven words behind it at the first core reset, and
    # the words after each core reset up to the next marker.
    after_first = WORDS_PER_TURN - 8
    after_second = WORDS_PER_TURN - 50
    assert len(kicks) == len(samples) - WORDS_PER_TURN - 8 - after_first - after_second
    reads = dict(final)
    assert reads[ADDR_DROP_COUNT] == after_second
    assert reads[lane_address(3, LANE_STATE + 200)] == 0x5A5AC3C3
    assert reads[lane_address(2, LANE_STATE + 200)] == 0
    assert chip.capture.status() == 8
    assert all(reads[ADDR_CAPTURE[0] + n] for n in range(8, 13))
    values = gen_cases.kick_values(kicks[-WORDS_PER_TURN:])
    assert sum(1 for value in values if value) > len(values) // 2


def test_core_reset_behind_a_marker_only():
    chip, setup, samples, events, kicks, final = gen_cases.build("workload", 2)
    events = [(5 * WORDS_PER_TURN + 9, gen_cases.CORE_RESET_EVENT, 8)]
    with pytest.raises(SystemExit):
        gen_cases.run(Chip(2), setup, samples, events, [])


# SINGLE CAPTURE

CAPTURED = 5


def capture_entries(chip, count, start=0):
    for entry in range(start, start + count):
        chip.capture.record(CAPTURED, entry, -entry)


def armed_chip(control):
    chip = Chip(2)
    chip.write(ADDR_CAPTURE_BUNCH, CAPTURED)
    chip.write(ADDR_CAPTURE_CTRL, control)
    return chip


def test_id():
    assert Chip(2).read(ADDR_ID) == 0x0BBF0002


def test_capture_control_fields():
    chip = armed_chip(0xFFFFFFFF)
    assert chip.read(ADDR_CAPTURE_CTRL) == 3
    assert chip.read(ADDR_STATUS) & 4
    chip.write(ADDR_CAPTURE_CTRL, 2)
    assert chip.read(ADDR_CAPTURE_CTRL) == 2
    assert not chip.read(ADDR_STATUS) & 4


def test_continuous_capture_goes_on():
    chip = armed_chip(1)
    capture_entries(chip, 258)
    assert chip.read(ADDR_CAPTURE_CTRL) == 1
    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8) | 2
    assert chip.read(ADDR_CAPTURE[1] + 1) == pack16(-257, 257)


def test_single_capture_stops_after_entry_255():
    chip = armed_chip(3)
    capture_entries(chip, 255)
    assert chip.read(ADDR_CAPTURE_STATUS) == 255
    assert chip.read(ADDR_STATUS) & 4
    capture_entries(chip, 1, 255)
    assert chip.read(ADDR_CAPTURE_CTRL) == 2
    assert not chip.read(ADDR_STATUS) & 4
    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8)
    before = chip.read(ADDR_CAPTURE[1])
    capture_entries(chip, 3, 1000)
    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8)
    assert chip.read(ADDR_CAPTURE[1]) == before
    assert [chip.read(ADDR_CAPTURE[0] + n) for n in range(256)] == [pack16(-n, n) for n in range(256)]


def test_rearm_fills_the_other_buffer():
    chip = armed_chip(3)
    capture_entries(chip, 256)
    chip.write(ADDR_CAPTURE_CTRL, 3)
    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8)
    capture_entries(chip, 2, 300)
    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8) | 2
    assert chip.read(ADDR_CAPTURE[1]) == pack16(-300, 300)
    assert chip.read(ADDR_CAPTURE[0] + 2) == pack16(-2, 2)
    capture_entries(chip, 254, 302)
    assert chip.read(ADDR_CAPTURE_CTRL) == 2
    assert chip.read(ADDR_CAPTURE_STATUS) == 2 << 16


# The register write comes after the write of entry 255, which is where a write that meets it lands.
@pytest.mark.parametrize("written, control, running", [(0, 0, False), (1, 1, True), (2, 2, False), (3, 3, True)])
def test_write_meeting_entry_255(written, control, running):
    chip = armed_chip(3)
    capture_entries(chip, 256)
    chip.write(ADDR_CAPTURE_CTRL, written)
    assert chip.read(ADDR_CAPTURE_CTRL) == control
    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8)
    capture_entries(chip, 1, 400)
    assert chip.read(ADDR_CAPTURE_STATUS) == (1 << 16) | (1 << 8) | int(running)
    assert chip.read(ADDR_CAPTURE[0] + 255) == pack16(-255, 255)


def test_core_reset_ends_single_capture():
    chip = armed_chip(3)
    capture_entries(chip, 20)
    chip.reset_core()
    assert chip.read(ADDR_CAPTURE_CTRL) == 0
    assert chip.read(ADDR_CAPTURE_STATUS) == 0
    assert chip.read(ADDR_CAPTURE[0] + 19) == pack16(-19, 19)
    chip.write(ADDR_CAPTURE_BUNCH, CAPTURED)
    chip.write(ADDR_CAPTURE_CTRL, 1)
    capture_entries(chip, 257)
    assert chip.read(ADDR_CAPTURE_CTRL) == 1


def capture_history(setup, samples, events):
    chip = Chip(2)
    entries = []
    record = chip.capture.record

    def logged(bunch, innov, kick):
        if chip.capture.enable and bunch == chip.capture.bunch:
            entries.append((kick, innov))
        record(bunch, innov, kick)

    chip.capture.record = logged
    gen_cases.run(chip, setup, samples, events, [])
    return entries


def test_single_capture_case():
    chip, setup, samples, events, kicks, final = gen_cases.build("single_capture", 2)
    reads = dict(final)
    assert len(kicks) == len(samples)
    assert reads[ADDR_CAPTURE_CTRL] == 1
    assert chip.capture.status() == (2 << 16) | 2
    first_fill = [pack16(kick, innov) for kick, innov in capture_history(setup, samples, events)[:256]]
    assert [reads[ADDR_CAPTURE[0] + n] for n in range(2, 256)] == first_fill[2:]


# The collision write of the case must give the same outcome on either side of the write of
# entry 255, since the model applies writes between words.
def test_single_capture_collision_is_order_free():
    chip, setup, samples, events, kicks, final = gen_cases.build("single_capture", 2)
    addresses = [ADDR_CAPTURE_STATUS] + [ADDR_CAPTURE[0] + n for n in range(256)]
    addresses += [ADDR_CAPTURE[1] + n for n in range(256)]
    expected = [(address, chip.read(address)) for address in addresses]
    collision = events[-1]
    bunch, lead = gen_cases.single_capture_timing(chip.period_ns)
    completing = collision[0] - lead
    assert samples[completing - bunch // 4][0] == 1
    for word in (completing - 30, completing + 1):
        moved = events[:-1] + [(word, collision[1], collision[2])]
        assert gen_cases.run(Chip(2), setup, samples, moved, addresses)[1] == expected, word
    late = events[:-1] + [(completing + WORDS_PER_TURN + 1, collision[1], collision[2])]
    assert gen_cases.run(Chip(2), setup, samples, late, addresses)[1] != expected
