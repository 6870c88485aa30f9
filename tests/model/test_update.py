from model import abf_model, fp24

HALF = 0x3E0000
QUARTER = 0x3D0000


def test_zero_pivot_passes_snapshot_on():
    # R = 0 and x = (0, 0.5, 0.25j, 0, ...): row 0 has t = 0, so c = 1 hands x on to row 1
    engine = abf_model.Engine(fp24.encode(0.99), fp24.encode(1 / 0.99), 0)
    engine.restart(0)
    samples = [(0, 0)] * abf_model.CHANNELS
    samples[1] = (0x4000, 0)
    samples[2] = (0, 0x2000)
    engine.update(0, abf_model.snapshot_word(samples))
    state = engine.subbands[0]

    y = fp24.rsqrt(fp24.mul(HALF, HALF))
    assert state.diagonal[0] == 0
    assert state.diagonal[1] == fp24.mul(QUARTER, y)
    assert state.entries[0][1:] == [(0, 0)] * (abf_model.COLUMNS - 1)
    # r_12 = conj(s) x_2 with s = 0.5 y and x_2 = -0.25j after the feed's conjugation
    assert state.entries[1][2] == (0, fp24.neg(fp24.mul(fp24.mul(HALF, y), QUARTER)))
    assert state.diagonal[2:] == [0] * (abf_model.CHANNELS - 2)
