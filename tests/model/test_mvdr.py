import numpy as np
import pytest

from model import abf_model, fp24, scenario

LAMBDA = fp24.encode(0.99)
LAMBDA_INVERSE = fp24.encode(1.0 / fp24.decode(LAMBDA))
DELTA = fp24.encode(2.0 ** -8)
UPDATES = 400

# measured worst beams: weights 2.7e-4, gain 2.2e-5, null -52.8 dB, beam columns 4.7e-4
WEIGHT_TOLERANCE = 1e-3
GAIN_TOLERANCE = 1e-4
BEAM_COLUMN_TOLERANCE = 2e-3
NULL_LIMIT_DB = -40.0


def direct_weights(samples, steering):
    # Each update rotates [L R; x^T] with x the conjugated snapshot u, so that
    # R'^H R' = L^2 R^H R + conj(x) x^T = L^2 R^H R + u u^H. R is scaled by L
    # and Phi = R^H R by L^2 per update. From R = delta I after N updates:
    #   Phi = sum_n L^(2(N-n)) u_n u_n^H + L^(2N) delta^2 I,  n = 1..N
    lam = fp24.decode(LAMBDA)
    count = len(samples)
    snapshots = samples / 32768.0
    phi = lam ** (2 * count) * fp24.decode(DELTA) ** 2 * np.eye(abf_model.CHANNELS, dtype=complex)
    for n, u in enumerate(snapshots, start=1):
        phi += lam ** (2 * (count - n)) * np.outer(u, u.conj())
    solved = np.linalg.solve(phi, steering)
    return solved / (steering.conj() @ solved)


def complex_value(z):
    return complex(fp24.decode(z[0]), fp24.decode(z[1]))


def run_subband(subband, seed):
    engine = abf_model.Engine(LAMBDA, LAMBDA_INVERSE, DELTA)
    for address, word in enumerate(scenario.steering_table()):
        engine.load_steering(address, word)
    engine.restart(subband)
    samples = scenario.snapshot_samples(np.random.default_rng(seed), subband, UPDATES)
    for row in samples:
        engine.update(subband, scenario.snapshot_word(row))
    kept = [engine.subbands[subband].beam_column(beam) for beam in range(abf_model.BEAMS)]
    return engine, samples, kept, engine.flush_weights(subband)


@pytest.fixture(scope="module", params=[(0, 1), (5, 2)])
def solved(request):
    subband, seed = request.param
    engine, samples, kept, weights = run_subband(subband, seed)
    state = engine.subbands[subband]
    r = np.diag([fp24.decode(x) for x in state.diagonal]).astype(complex)
    for row in range(abf_model.CHANNELS):
        for column in range(row + 1, abf_model.CHANNELS):
            r[row, column] = complex_value(state.entries[row][column])
    results = []
    for beam in range(abf_model.BEAMS):
        steering = np.array([complex_value(a) for a in engine.steering_vector(subband, beam)])
        model = np.array([complex_value(weights[channel][beam]) for channel in range(abf_model.CHANNELS)])
        interferer = scenario.array_response(scenario.interferer_direction(subband))
        interferer *= np.linalg.norm(steering) / np.linalg.norm(interferer)
        z = np.array([complex_value(value) for value in kept[beam]])
        results.append((steering, model, direct_weights(samples, steering), interferer, r.conj().T @ z))
    return engine, subband, results


def test_r_far_from_restart(solved):
    engine, subband, _ = solved
    diagonal = [fp24.decode(r) for r in engine.subbands[subband].diagonal]
    assert min(diagonal) > 20 * fp24.decode(DELTA)


def test_weights_match_direct_solve(solved):
    for steering, model, direct, _, _ in solved[2]:
        error = np.linalg.norm(model - direct) / np.linalg.norm(direct)
        assert error < WEIGHT_TOLERANCE


def test_updated_beam_columns_hold_steering(solved):
    # before the flush rewrites them, R^H z_b = a_b after the updates alone
    for steering, _, _, _, implied in solved[2]:
        assert np.linalg.norm(implied - steering) / np.linalg.norm(steering) < BEAM_COLUMN_TOLERANCE


def test_distortionless_response(solved):
    for steering, model, _, _, _ in solved[2]:
        assert abs(abs(model.conj() @ steering) - 1.0) < GAIN_TOLERANCE


def test_interferer_nulled(solved):
    for steering, model, direct, interferer, _ in solved[2]:
        depth = 20 * np.log10(abs(model.conj() @ interferer) / abs(model.conj() @ steering))
        assert depth < NULL_LIMIT_DB


def test_weight_beats_hold_the_weights(solved):
    engine, subband, results = solved
    beats = engine.flush(subband)
    assert [(s, k) for s, k, _ in beats] == [(subband, k) for k in range(abf_model.CHANNELS)]
    for beam, (_, model, _, _, _) in enumerate(results):
        fields = [(data >> (39 * beam)) & ((1 << 39) - 1) for _, _, data in beats]
        delivered = np.array([abf_model.weight_field_value(field) for field in fields])
        # 16-bit parts relative to the larger part of each weight
        assert np.all(np.abs(delivered - model) <= 2.0 ** -14 * np.maximum(abs(model.real), abs(model.imag)))
