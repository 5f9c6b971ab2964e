# Reference model unit tests
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from txbf_model import (BEAM, CONTROL, DWELL, EVENTS, FIRE_LENGTH, IDLE_CODE_WORD, LEVEL,
                        STATUS, Beamformer, apodize, beam_sum, fire_codes, interpolate,
                        quantizer_step, sat14, table_fields)

LEVELS = [-6000, -3000, 0, 3000, 6000]


def run(levels, dwell, inputs, code=2, error=0, count=15):
    """Codes, errors and counts of the quantizer over a list of x."""
    states = []
    for x in inputs:
        code, error, count = quantizer_step(x, code, error, count, levels, dwell)
        states.append((code, error, count))
    return states


# Arithmetic

def test_floor_of_negative_products():
    assert apodize(-2001, 1) == -126
    assert apodize(-1, 63) == -4
    assert apodize(2047, 63) == 8060
    assert apodize(-2048, 63) == -8064


def test_interpolation_floors():
    assert interpolate(0, -7, 1) == -1
    assert interpolate(5, -3, 3) == 2
    assert interpolate(-2048, 2047, 7) == 1535
    assert interpolate(2047, -2048, 1) == 1535
    assert interpolate(100, 200, 0) == 100


def test_beam_sum_saturates():
    assert beam_sum([8060, 8060, 0, 0]) == 8191
    assert beam_sum([-8064, -8064, -8064, -8064]) == -8192
    assert beam_sum([8060, 131, 0, 0]) == 8191
    assert beam_sum([8060, 132, -1, 0]) == 8191
    assert beam_sum([8060, 130, 0, 0]) == 8190
    assert sat14(-8193) == -8192


# Quantizer

def test_saturated_sum_keeps_error():
    # x = 1000 leaves e = 1000 at code 2, then x = 8000 saturates v
    assert run(LEVELS, 0, [1000, 8000]) == [(2, 1000, 15), (4, 2191, 1)]


def test_tie_below_zero_goes_up():
    assert run(LEVELS, 0, [-1500]) == [(2, -1500, 15)]
    assert run(LEVELS, 0, [-4500]) == [(1, -1500, 1)]
    assert run(LEVELS, 0, [-1501]) == [(1, 1499, 1)]


def test_tie_above_zero_goes_down():
    assert run(LEVELS, 0, [1500]) == [(2, 1500, 15)]
    assert run(LEVELS, 0, [4500]) == [(3, 1500, 1)]
    assert run(LEVELS, 0, [1501]) == [(3, -1499, 1)]


def test_tie_at_zero_takes_lower_code():
    assert run([-6000, -2000, 2000, 4000, 6000], 0, [0, 0]) == [(1, 2000, 1), (2, 0, 1)]


def test_outer_swing_stops_one_level_short():
    assert run(LEVELS, 0, [-7000, 7000]) == [(0, -1000, 1), (3, 3000, 1)]
    assert run(LEVELS, 0, [7000, -7000]) == [(4, 1000, 1), (1, -3000, 1)]
    assert run(LEVELS, 0, [-7000, 7000, 7000]) == [(0, -1000, 1), (3, 3000, 1), (4, 2191, 1)]


def test_dwell_holds_code():
    states = run(LEVELS, 4, [4000] + [-1000] * 4)
    assert states == [(3, 1000, 1), (3, -3000, 2), (3, -7000, 3), (3, -8192, 4), (0, -2192, 1)]


def test_dwell_count_saturates_at_15():
    states = run(LEVELS, 15, [0] * 3, count=14)
    assert [count for _, _, count in states] == [15, 15, 15]
    states = run(LEVELS, 15, [4000] + [-1000] * 15)
    assert [code for code, _, _ in states] == [3] * 15 + [0]
    assert [count for _, _, count in states] == list(range(1, 16)) + [1]


def test_error_saturates_while_held():
    assert run(LEVELS, 8, [8191], code=0, count=1) == [(0, 8191, 2)]
    assert run(LEVELS, 8, [-8192], code=4, count=1) == [(4, -8192, 2)]


def test_saturation_at_inner_codes():
    top = [-8192, 8191, 8191, 8191, 8191]
    assert run(top, 0, [-7875, 7875, 7875]) == [(0, 317, 1), (1, 0, 1), (1, -316, 2)]
    upper = [-7000, -3500, 8191, 8191, 8191]
    assert run(upper, 0, [8191]) == [(2, 0, 15)]
    assert run(upper, 15, [-7879, -7879], code=2, count=1) == [(2, -8192, 2), (2, -8192, 3)]
    bottom = [8191, 8191, -8192, 8191, 8191]
    assert run(bottom, 1, [0, 0, -1000]) == [(2, 8191, 15), (2, 8191, 15), (2, 8191, 15)]


def test_first_sample_changes_code_at_dwell_15():
    assert run(LEVELS, 15, [7875, 0]) == [(4, 1875, 1), (4, -4125, 2)]
    assert run(LEVELS, 15, [-2500]) == [(1, 500, 1)]


# Whole fires

def test_fire_ends_inside_dwell():
    template = [2000] * 64
    entries = [0] * 64
    entries[1] = 995 >> 3 | (995 & 7) << 16 | 60 << 24
    words = fire_codes([[0] * 4, template, [0] * 4, [0] * 4], entries, LEVELS, 8, 999)
    codes = [word & 7 for word in words]
    assert len(words) == 1016
    assert codes[994] == 2
    assert codes[995:1003] == [4] * 8
    assert codes[1003:] == [2] * 13
    assert all(word >> 3 == IDLE_CODE_WORD >> 3 for word in words)


def test_table_entry_fields():
    assert table_fields(0xC0F8C0FF | 5 << 16 | 40 << 24) == (8 * 0x00FF + 5, 40)


# Block behaviour

def test_template_window_and_sign_bits():
    block = Beamformer()
    assert block.write(0x0800 * 2 + 8 * 7, 0xF800F7FF)
    assert block.write(0x0800 * 2 + 8 * 7 + 4, 0x00010FFF)
    assert block.templates[2][7] == [2047, -2048, -1, 1]
    assert block.read(0x0800 * 2 + 8 * 7) == (True, 0xF80007FF)
    assert block.write(0x0800 * 2 + 8 * 7 + 4, 0x00020003)
    assert block.templates[2][7] == [2047, -2048, 3, 2]


def test_event_advance_and_swap():
    block = Beamformer()
    for table in range(2):
        for index in range(256):
            block.write(0x2000 + 0x400 * table + 4 * index, 0)
    block.write(EVENTS, 2)
    block.write(CONTROL, 1)
    events = []
    for _ in range(4):
        block.wait_armed()
        events.append(block.read(STATUS)[1] >> 8 & 3)
        block.fire()
    assert events == [0, 1, 2, 0]
    block.write(CONTROL, 3)
    assert block.read(CONTROL) == (True, 3)
    block.wait_armed()
    assert block.read(STATUS) == (True, 0x00000009)
    block.fire()
    block.write(CONTROL, 0)
    block.fire_ignored()
    block.write(CONTROL, 1)
    block.wait_armed()
    assert block.read(STATUS) == (True, 0x00010009)


def test_register_masks_and_errors():
    block = Beamformer()
    for address, value in ((FIRE_LENGTH, 0x3FFFF), (DWELL, 0xF), (BEAM, 0x01FF00FF),
                           (LEVEL + 16, 0x3FFF)):
        assert block.write(address, 0xFFFFFFFF)
        assert block.read(address) == (True, value)
    assert not block.write(0x3048, 1)
    assert not block.write(FIRE_LENGTH, 1, size=1)
    assert not block.write(FIRE_LENGTH + 2, 1)
    assert block.read(FIRE_LENGTH) == (True, 0x3FFFF)
