import pytest

from model import abf_model


@pytest.mark.parametrize("weight, field", [
    # E = 63: 1.0 x 2^14 and -0.5 x 2^14
    ((0x3F0000, 0xBE0000), 0x3F_E000_4000),
    # 0x1FFFF / 4 rounds to 0x8000, saturated
    ((0x3FFFFF, 0), 0x3F_0000_7FFF),
    ((0xBFFFFF, 0), 0x3F_0000_8000),
    # 0x10004 / 8 is a tie at 0x2000, kept even; 0x1000C / 8 is a tie at 0x2001, rounded up
    ((0x3F0000, 0x3E0004), 0x3F_2000_4000),
    ((0x3F0000, 0x3E000C), 0x3F_2002_4000),
    # the imaginary part sets E = 65, and 2^-15 shifted 19 places is lost
    ((0x300000, 0xC10000), 0x41_C000_0000),
    ((0, 0), 0),
])
def test_weight_field(weight, field):
    assert abf_model.weight_field(weight) == field


def test_weight_data_beam_order():
    weights = [(0x3F0000, 0), (0, 0), (0, 0), (0xBE0000, 0)]
    data = abf_model.weight_data(weights)
    assert data & ((1 << 39) - 1) == 0x3F_0000_4000
    assert (data >> 39) & ((1 << 78) - 1) == 0
    assert data >> 117 == 0x3E_0000_C000
    assert abf_model.weight_field_value(data >> 117) == -0.5


def test_snapshot_layout_and_conjugation():
    samples = [(0, 0)] * 16
    samples[3] = (0x4000, 0x2000)
    samples[15] = (0x8000, 0xFFFF)
    snap_data = abf_model.snapshot_word(samples)
    assert (snap_data >> 96) & 0xFFFFFFFF == 0x2000_4000
    assert snap_data >> 480 == 0xFFFF_8000
    x = abf_model.snapshot_entry(snap_data)
    assert x[3] == (0x3E0000, 0xBD0000)
    assert x[15] == (0xBF0000, 0x300000)
    assert x[0] == (0, 0)


def test_steering_address_and_layout():
    engine = abf_model.Engine(0, 0, 0)
    engine.load_steering(5 * 64 + 2 * 16 + 9, abf_model.steering_word(0x400, -0x800))
    assert engine.steering[5][2][9] == 0x800400
    assert engine.steering_vector(5, 2)[9] == (0x3E0000, 0xBF0000)
