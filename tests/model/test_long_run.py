import numpy as np

from model import abf_model, fp24, long_run, scenario

LAMBDA = fp24.encode(0.995)
LAMBDA_INVERSE = fp24.encode(1.0 / fp24.decode(LAMBDA))
DELTA = fp24.encode(2.0 ** -8)

# measured: flushed 2.8e-5 at every flush, kept 1.8e-4 after 500 updates and 1.1e-3 after 3000
FLUSHED_TOLERANCE = 1e-4
KEPT_DRIFT = 5e-4


def test_rsqrt_array_matches_scalar():
    t = [(exponent << 16) | fraction for exponent in (1, 62, 63, 64, 127) for fraction in range(0, 1 << 16, 7)]
    t += [0, 0x00FFFF, 0xBF0000, 0xC01234, 0x7FFFFF]
    result = long_run.rsqrt_array(np.array(t))
    assert [int(y) for y in result] == [fp24.rsqrt(value) for value in t]


def test_array_engine_matches_model():
    engine = abf_model.Engine(LAMBDA, LAMBDA_INVERSE, DELTA)
    for address, word in enumerate(scenario.steering_table()):
        engine.load_steering(address, word)
    subbands = [1, 6]
    array = long_run.ArrayEngine(LAMBDA, LAMBDA_INVERSE, len(subbands), 2 * abf_model.BEAMS)
    for index, subband in enumerate(subbands):
        engine.restart(subband)
        array.load(index, engine.subbands[subband], 2)

    samples = np.stack([scenario.snapshot_samples(np.random.default_rng(3), subband, 25) for subband in subbands])
    entry_re, entry_im = long_run.entry_values(samples)
    for n in range(samples.shape[1]):
        array.step(np.stack([entry_re[:, n], entry_im[:, n]]))
    array.drain()

    for index, subband in enumerate(subbands):
        for row in samples[index]:
            engine.update(subband, scenario.snapshot_word(row))
        stored = abf_model.Subband()
        array.store(index, stored)
        assert stored.diagonal == engine.subbands[subband].diagonal
        assert stored.entries == engine.subbands[subband].entries
        kept = [[(int(array.entries[0, index, row, column]), int(array.entries[1, index, row, column]))
                 for column in range(20, 24)] for row in range(abf_model.CHANNELS)]
        assert kept == [engine.subbands[subband].entries[row][16:20] for row in range(abf_model.CHANNELS)]


def test_beam_column_drift():
    history = long_run.run(0.995, 3000, 500, [0, 4], 7, lambda record: None)
    flushed = [record[1] for record in history]
    kept = [record[2] for record in history]
    assert max(flushed) < FLUSHED_TOLERANCE
    assert kept[-1] > KEPT_DRIFT
    assert kept[-1] > 3 * kept[0]
    assert kept[-1] > 10 * max(flushed)
