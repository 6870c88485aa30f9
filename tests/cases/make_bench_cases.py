import copy
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import abf_model, fp24, scenario  # noqa: E402
from model.abf_model import CHANNELS, SUBBANDS  # noqa: E402

CASES = ROOT / "tests" / "cases"
LAMBDA = 0.99
DELTA = 2.0 ** -8
WORKLOAD_ROUNDS = 106
WORKLOAD_SEED = 7
RESET_ROUNDS = 8
RESET_LOST = 3
RESET_SECOND = 5
RESET_SEED = 11
STEER_CHANNELS = [2, 7, 12, 1, 6, 11, 0, 5]


def new_engine():
    lam = fp24.encode(LAMBDA)
    lam_inverse = fp24.encode(1.0 / fp24.decode(lam))
    delta = fp24.encode(DELTA)
    engine = abf_model.Engine(lam, lam_inverse, delta)
    for address, word in enumerate(scenario.steering_table()):
        engine.load_steering(address, word)
    engine.reset()
    return engine, (lam, lam_inverse, delta)


def snapshot_rounds(seed, rounds):
    generator = np.random.default_rng(seed)
    samples = [scenario.snapshot_samples(generator, subband, rounds) for subband in range(SUBBANDS)]
    return [[scenario.snapshot_word(samples[subband][index]) for subband in range(SUBBANDS)]
            for index in range(rounds)]


def beat_lines(engine, subbands):
    lines = []
    for subband in subbands:
        for beat_subband, channel, data in engine.flush(subband):
            lines.append(f"{beat_subband:x}{channel:x}{data:039x}")
    return lines


def common_files(settings, snapshots, weights):
    return {
        "settings.hex": [f"{value:06x}" for value in settings],
        "steering.hex": [f"{word:06x}" for word in scenario.steering_table()],
        "snapshots.hex": snapshots,
        "weights.hex": weights,
        "sizes.hex": [f"{len(snapshots):08x}", f"{len(weights):08x}"],
    }


# held.hex: the 16 beats of subband 0 from a flush that runs before the last snapshot of subband 0, which
# the engine parks during that flush.
def workload_case():
    engine, settings = new_engine()
    rounds = snapshot_rounds(WORKLOAD_SEED, WORKLOAD_ROUNDS)
    snapshots = []
    held = None
    for index, words in enumerate(rounds):
        for subband, snap_data in enumerate(words):
            if index == WORKLOAD_ROUNDS - 1 and subband == 0:
                held = beat_lines(copy.deepcopy(engine), [0])
            engine.update(subband, snap_data)
            snapshots.append(f"{subband:x}{snap_data:0128x}")
    files = common_files(settings, snapshots, beat_lines(engine, range(SUBBANDS)))
    files["held.hex"] = held
    return files


# weights_lost.hex, weights_lost_5.hex and weights_lost_3_5.hex: the beats of a flush where snapshot 3, snapshot 5
# or both of every subband were lost to sample resets.
def sample_reset_case():
    engine, settings = new_engine()
    lost_sets = {"weights_lost.hex": {RESET_LOST}, "weights_lost_5.hex": {RESET_SECOND},
                 "weights_lost_3_5.hex": {RESET_LOST, RESET_SECOND}}
    lost_engines = {name: copy.deepcopy(engine) for name in lost_sets}
    snapshots = []
    for index, words in enumerate(snapshot_rounds(RESET_SEED, RESET_ROUNDS)):
        for subband, snap_data in enumerate(words):
            engine.update(subband, snap_data)
            for name, lost in lost_sets.items():
                if index not in lost:
                    lost_engines[name].update(subband, snap_data)
            snapshots.append(f"{subband:x}{snap_data:0128x}")
    files = common_files(settings, snapshots, beat_lines(engine, range(SUBBANDS)))
    for name, lost_engine in lost_engines.items():
        files[name] = beat_lines(lost_engine, range(SUBBANDS))
    return files


def signed12(value):
    return value - 0x1000 if value & 0x800 else value


# weights.hex: the flush of every subband at R = DELTA x I, with no snapshots. steer_words.hex: one new word
# in beam s mod 4 of each subband s, the stored word negated, and weights_steer.hex: the flush with them.
def identity_case():
    engine, settings = new_engine()
    table = scenario.steering_table()
    files = common_files(settings, [], beat_lines(copy.deepcopy(engine), range(SUBBANDS)))
    del files["snapshots.hex"]
    steered, _ = new_engine()
    words = []
    for subband, channel in enumerate(STEER_CHANNELS):
        address = (subband << 6) | ((subband % 4) << 4) | channel
        old = table[address]
        new = abf_model.steering_word(-signed12(old & 0xFFF), -signed12(old >> 12))
        assert new != old
        steered.load_steering(address, new)
        words.append(f"{address:03x}{new:06x}")
    steered.reset()
    files["steer_words.hex"] = words
    files["weights_steer.hex"] = beat_lines(steered, range(SUBBANDS))
    for subband in range(SUBBANDS):
        beats = slice(subband * CHANNELS, (subband + 1) * CHANNELS)
        assert files["weights_steer.hex"][beats] != files["weights.hex"][beats]
    return files


def write_case(name, files):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, lines in files.items():
        (folder / file_name).write_text("\n".join(lines) + "\n")


def main():
    write_case("workload", workload_case())
    write_case("sample_reset", sample_reset_case())
    write_case("identity", identity_case())


if __name__ == "__main__":
    main()
