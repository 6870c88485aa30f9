import argparse
from pathlib import Path

import numpy as np

from model import abf_model, fp24, scenario
from model.abf_model import SUBBANDS

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
ROUNDS = 24

# lambda, delta, snapshot seed
CASE_SETTINGS = {
    "mvdr_basic": (0.99, 2.0 ** -8, 1),
    "lambda_change": (0.999, 2.0 ** -8, 1),
}


def case_files(lam_value, delta_value, seed):
    lam = fp24.encode(lam_value)
    lam_inverse = fp24.encode(1.0 / fp24.decode(lam))
    delta = fp24.encode(delta_value)
    engine = abf_model.Engine(lam, lam_inverse, delta)
    table = scenario.steering_table()
    for address, word in enumerate(table):
        engine.load_steering(address, word)
    engine.reset()

    generator = np.random.default_rng(seed)
    samples = [scenario.snapshot_samples(generator, subband, ROUNDS) for subband in range(SUBBANDS)]
    snapshots = []
    for round_index in range(ROUNDS):
        for subband in range(SUBBANDS):
            snap_data = scenario.snapshot_word(samples[subband][round_index])
            engine.update(subband, snap_data)
            snapshots.append(f"{subband:x}{snap_data:0128x}")

    beats = []
    for subband in range(SUBBANDS):
        for beat_subband, channel, data in engine.flush(subband):
            beats.append(f"{beat_subband:x}{channel:x}{data:039x}")

    return {
        "settings.hex": [f"{value:06x}" for value in (lam, lam_inverse, delta)],
        "steering.hex": [f"{word:06x}" for word in table],
        "snapshots.hex": snapshots,
        "weights.hex": beats,
        "sizes.hex": [f"{len(snapshots):08x}", f"{len(beats):08x}"],
    }


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases from the reference model.")
    parser.add_argument("--output", type=Path, default=CASES)
    arguments = parser.parse_args()
    for name, settings in CASE_SETTINGS.items():
        folder = arguments.output / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, lines in case_files(*settings).items():
            (folder / file_name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
