import pytest

from bbf_model import (
    ADDR_BROADCAST, ADDR_CAPTURE, ADDR_CAPTURE_BUNCH, ADDR_CAPTURE_CTRL, ADDR_CAPTURE_STATUS,
    ADDR_DROP_COUNT, ADDR_TURN_LANE, COV_START, LANE_COEF_A, LANE_STATE, SINE_TABLE, WORDS_PER_TURN,
    Chip, Distributor, cos8, field16, lane_address, pack16, reciprocal, rshift_round, sat16, sin8,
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
