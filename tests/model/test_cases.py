import numpy as np
import pytest

from model import abf_model, fp24, make_cases

# measured 6.5e-4 and 3.0e-5, block-float rounding included
WEIGHT_TOLERANCE = 2e-3
GAIN_TOLERANCE = 1e-4


def hex_lines(name, file_name):
    return [int(line, 16) for line in (make_cases.CASES / name / file_name).read_text().split()]


@pytest.mark.parametrize("name", sorted(make_cases.CASE_SETTINGS))
def test_committed_cases_match_model(name):
    folder = make_cases.CASES / name
    for file_name, lines in make_cases.case_files(*make_cases.CASE_SETTINGS[name]).items():
        assert (folder / file_name).read_text() == "\n".join(lines) + "\n", file_name


def test_case_line_widths():
    folder = make_cases.CASES / "mvdr_basic"
    widths = {"sizes.hex": 8, "settings.hex": 6, "steering.hex": 6, "snapshots.hex": 129, "weights.hex": 41}
    sizes = hex_lines("mvdr_basic", "sizes.hex")
    counts = {"sizes.hex": 2, "settings.hex": 3, "steering.hex": 512,
              "snapshots.hex": sizes[0], "weights.hex": sizes[1]}
    assert sizes == [192, 128]
    for file_name, width in widths.items():
        lines = (folder / file_name).read_text().split("\n")
        assert lines[-1] == ""
        assert len(lines) - 1 == counts[file_name]
        assert all(len(line) == width and int(line, 16) >= 0 for line in lines[:-1])


@pytest.mark.parametrize("name", sorted(make_cases.CASE_SETTINGS))
def test_case_weights_solve_their_snapshots(name):
    # read back by the layout alone and held against a direct solve, as in the MVDR check
    lam, _, delta = (fp24.decode(value) for value in hex_lines(name, "settings.hex"))
    steering = hex_lines(name, "steering.hex")
    snapshots = hex_lines(name, "snapshots.hex")
    beats = hex_lines(name, "weights.hex")
    for subband in range(abf_model.SUBBANDS):
        rows = [line & ((1 << 512) - 1) for line in snapshots if line >> 512 == subband]
        count = len(rows)
        phi = lam ** (2 * count) * delta ** 2 * np.eye(abf_model.CHANNELS, dtype=complex)
        for n, snap_data in enumerate(rows, start=1):
            u = np.array([complex(fp24.decode(fp24.from_snapshot_sample(i)), fp24.decode(fp24.from_snapshot_sample(q)))
                          for i, q in abf_model.snapshot_samples(snap_data)])
            phi += lam ** (2 * (count - n)) * np.outer(u, u.conj())
        lines = beats[16 * subband:16 * (subband + 1)]
        assert [(line >> 160, (line >> 156) & 15) for line in lines] == [(subband, k) for k in range(16)]
        for beam in range(abf_model.BEAMS):
            a = np.array([complex(*map(fp24.decode, abf_model.steering_value(steering[64 * subband + 16 * beam + k])))
                          for k in range(abf_model.CHANNELS)])
            solved = np.linalg.solve(phi, a)
            direct = solved / (a.conj() @ solved)
            delivered = np.array([abf_model.weight_field_value((line >> (39 * beam)) & ((1 << 39) - 1))
                                  for line in lines])
            assert np.linalg.norm(delivered - direct) / np.linalg.norm(direct) < WEIGHT_TOLERANCE
            assert abs(abs(delivered.conj() @ a) - 1) < GAIN_TOLERANCE
