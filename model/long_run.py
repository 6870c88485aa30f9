import argparse
import time

import numpy as np

from model import abf_model, fp24, rsqrt_table, scenario
from model.abf_model import BEAMS, CHANNELS, SUBBANDS


RSQRT_TABLE = np.array(rsqrt_table.table(), dtype=np.int64)


def rsqrt_array(t):
    # the integer steps of rsqrt_table.rsqrt on arrays
    t = np.asarray(t, dtype=np.int64)
    exponent = (t >> 16) & 0x7F
    fraction = t & 0xFFFF
    index = ((1 - (exponent & 1)) << rsqrt_table.SEGMENT_BITS) | (fraction >> rsqrt_table.OFFSET_BITS)
    offset = fraction & ((1 << rsqrt_table.OFFSET_BITS) - 1)
    result = rsqrt_table.evaluate(tuple(RSQRT_TABLE[index, field] for field in range(3)), offset)
    exponent_out = (188 - exponent) >> 1
    scale = rsqrt_table.RESULT_SCALE
    bits = np.where(result >> (scale + 1), (exponent_out + 1) << 16,
                    (exponent_out << 16) | ((result >> (scale - 16)) & 0xFFFF))
    return np.where(exponent == 0, 0, bits).astype(np.uint32)


class ArrayEngine:
    """Updates of several subbands in lockstep, with row i of update n in the same step as row 0 of update n + i.

    Every element depends only on its own entry, its x and its row's angle, so the results are those of
    the row-by-row order. Beam columns past the fourth are extra copies that no flush rewrites.
    """

    def __init__(self, lam, lam_inverse, batch, beam_columns):
        self.lam = lam
        self.lam_inverse = lam_inverse
        self.columns = CHANNELS + beam_columns
        self.diagonal = np.zeros((batch, CHANNELS), dtype=np.uint32)
        self.entries = np.zeros((2, batch, CHANNELS, self.columns), dtype=np.uint32)
        self.pending = np.zeros((2, batch, CHANNELS, self.columns), dtype=np.uint32)
        self.active = np.zeros(CHANNELS, dtype=bool)
        self.element_row, self.element_column = np.nonzero(
            np.arange(self.columns)[None, :] > np.arange(CHANNELS)[:, None])
        self.beam = np.arange(self.columns) >= CHANNELS

    # STATE EXCHANGE

    def load(self, index, subband, copies):
        self.diagonal[index] = subband.diagonal
        for row in range(CHANNELS):
            for column in range(CHANNELS + BEAMS):
                self.entries[:, index, row, column] = subband.entries[row][column]
            for copy in range(1, copies):
                for beam in range(BEAMS):
                    self.entries[:, index, row, CHANNELS + copy * BEAMS + beam] = subband.entries[row][CHANNELS + beam]

    def store(self, index, subband):
        subband.diagonal = [int(r) for r in self.diagonal[index]]
        subband.entries = [[(int(self.entries[0, index, row, column]), int(self.entries[1, index, row, column]))
                            for column in range(CHANNELS + BEAMS)] for row in range(CHANNELS)]

    def complex_state(self, index, copy):
        decode = np.vectorize(fp24.decode, otypes=[float])
        values = decode(self.entries[0, index]) + 1j * decode(self.entries[1, index])
        r = np.triu(values[:, :CHANNELS], 1) + np.diag(decode(self.diagonal[index]))
        z = values[:, CHANNELS + copy * BEAMS:CHANNELS + (copy + 1) * BEAMS]
        return r, z

    # UPDATE

    def step(self, entry):
        active = self.active.copy()
        if entry is not None:
            self.pending[:, :, 0, :CHANNELS] = entry
            self.pending[:, :, 0, CHANNELS:] = 0
            active[0] = True

        rows = np.arange(CHANNELS)
        r = self.diagonal
        p_re = self.pending[0][:, rows, rows]
        p_im = self.pending[1][:, rows, rows]
        lam = np.broadcast_to(np.uint32(self.lam), r.shape)
        lam_inverse = np.broadcast_to(np.uint32(self.lam_inverse), r.shape)

        first = fp24.mul_array(np.stack([lam, p_re, p_im, lam, lam, lam_inverse, lam_inverse]),
                               np.stack([r, p_re, p_im, p_re, p_im, p_re, p_im]))
        lr = first[0]
        second = fp24.mul_array(np.stack([lam, lr]), np.stack([lr, lr]))
        llr = second[0]
        t = fp24.sum3_array(second[1], first[1], first[2])
        y = rsqrt_array(t)
        angle = fp24.mul_array(np.stack([t, lr, p_re, p_im, llr, first[3], first[4], r, first[5], first[6]]),
                               np.broadcast_to(y, (10,) + y.shape))
        rho = angle[0]
        zero = t == 0
        c = np.where(zero, fp24.ONE, angle[1]).astype(np.uint32)
        lambda_c = np.where(zero, fp24.ONE, angle[4]).astype(np.uint32)
        c_inverse = np.where(zero, fp24.ONE, angle[7]).astype(np.uint32)

        # upper-triangle elements only, gathered by row
        row, column = self.element_row, self.element_column
        beam = self.beam[column][None, :]
        c = c[:, row]
        s_re = angle[2][:, row]
        s_im = angle[3][:, row]
        ls_re = np.where(beam, angle[8][:, row], angle[5][:, row])
        ls_im = np.where(beam, angle[9][:, row], angle[6][:, row])
        lc = np.where(beam, c_inverse[:, row], lambda_c[:, row])
        r_re = self.entries[0][:, row, column]
        r_im = self.entries[1][:, row, column]
        x_re = self.pending[0][:, row, column]
        x_im = self.pending[1][:, row, column]

        products = fp24.mul_array(
            np.stack([c, c, ls_re, ls_im, ls_re, ls_im, lc, s_re, s_im, lc, s_re, s_im]),
            np.stack([x_re, x_im, r_re, r_im, r_im, r_re, r_re, x_re, x_im, r_im, x_im, x_re]))
        negated = fp24.neg_array(products[[2, 4, 5, 11]])
        sums = fp24.sum3_array(
            np.stack([products[0], products[1], products[6], products[9]]),
            np.stack([negated[0], negated[1], products[7], products[10]]),
            np.stack([products[3], negated[2], products[8], negated[3]]))

        write = active[row][None, :]
        self.entries[0][:, row, column] = np.where(write, sums[2], r_re)
        self.entries[1][:, row, column] = np.where(write, sums[3], r_im)
        self.diagonal = np.where(active[None, :], rho, self.diagonal).astype(np.uint32)

        passed = row < CHANNELS - 1
        self.pending[0][:, row[passed] + 1, column[passed]] = sums[0][:, passed]
        self.pending[1][:, row[passed] + 1, column[passed]] = sums[1][:, passed]
        self.active[1:] = active[:-1]
        self.active[0] = False

    def drain(self):
        while self.active.any():
            self.step(None)


# SNAPSHOT ENTRY

SNAPSHOT_TABLE = np.array([fp24.from_snapshot_sample(raw) for raw in range(1 << 16)], dtype=np.uint32)


def entry_values(samples):
    # the feed conjugates every snapshot
    i = SNAPSHOT_TABLE[samples.real.astype(np.int64) & 0xFFFF]
    q = SNAPSHOT_TABLE[samples.imag.astype(np.int64) & 0xFFFF]
    return i, fp24.neg_array(q)


# GAIN MEASUREMENT

def drift_figures(array, index, steering):
    # beam columns that no flush rewrote: weights R^-1 z / |z|^2 and the steering vector R^H z they stand for
    r, z = array.complex_state(index, 1)
    gains = []
    errors = []
    for beam in range(BEAMS):
        column = z[:, beam]
        weight = np.linalg.solve(r, column) / np.vdot(column, column).real
        gains.append(abs(np.vdot(weight, steering[beam])))
        errors.append(np.linalg.norm(r.conj().T @ column - steering[beam]) / np.linalg.norm(steering[beam]))
    return gains, errors


def flush_gains(engine, subband, steering):
    weights = engine.flush_weights(subband)
    gains = []
    for beam in range(BEAMS):
        weight = np.array([complex(fp24.decode(weights[k][beam][0]), fp24.decode(weights[k][beam][1]))
                           for k in range(CHANNELS)])
        gains.append(abs(np.vdot(weight, steering[beam])))
    return gains


def run(lam_value, updates, flush_every, subbands, seed, report):
    lam = fp24.encode(lam_value)
    lam_inverse = fp24.encode(1.0 / fp24.decode(lam))
    delta = fp24.encode(2.0 ** -8)
    engine = abf_model.Engine(lam, lam_inverse, delta)
    for address, word in enumerate(scenario.steering_table()):
        engine.load_steering(address, word)
    array = ArrayEngine(lam, lam_inverse, len(subbands), 2 * BEAMS)
    steering = []
    for index, subband in enumerate(subbands):
        engine.restart(subband)
        array.load(index, engine.subbands[subband], 2)
        steering.append([np.array([complex(fp24.decode(a[0]), fp24.decode(a[1]))
                                   for a in engine.steering_vector(subband, beam)]) for beam in range(BEAMS)])

    generator = np.random.default_rng(seed)
    history = []
    done = 0
    while done < updates:
        block = min(flush_every, updates - done)
        samples = np.stack([scenario.snapshot_samples(generator, subband, block) for subband in subbands])
        entry_re, entry_im = entry_values(samples)
        for n in range(block):
            array.step(np.stack([entry_re[:, n], entry_im[:, n]]))
        array.drain()
        done += block

        flushed = []
        drifted = []
        errors = []
        for index, subband in enumerate(subbands):
            array.store(index, engine.subbands[subband])
            flushed.extend(flush_gains(engine, subband, steering[index]))
            array.load(index, engine.subbands[subband], 1)
            gains, steering_errors = drift_figures(array, index, steering[index])
            drifted.extend(gains)
            errors.extend(steering_errors)
        record = (done, max(abs(g - 1) for g in flushed), max(abs(g - 1) for g in drifted), max(errors))
        history.append(record)
        report(record)
    return history


def main():
    parser = argparse.ArgumentParser(description="Beam-column drift over a long run of updates.")
    parser.add_argument("--lambda", dest="lam", type=float, default=0.995)
    parser.add_argument("--updates", type=int, default=1000000, help="updates per subband")
    parser.add_argument("--flush-every", type=int, default=50000)
    parser.add_argument("--subbands", type=int, default=SUBBANDS)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = time.time()
    print(f"{'updates':>9} {'flushed |g-1|':>14} {'kept |g-1|':>12} {'kept steering error':>20}")

    def report(record):
        print(f"{record[0]:>9} {record[1]:>14.3e} {record[2]:>12.3e} {record[3]:>20.3e}", flush=True)

    run(arguments.lam, arguments.updates, arguments.flush_every, list(range(arguments.subbands)),
        arguments.seed, report)
    print(f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
