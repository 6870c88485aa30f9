from collections import namedtuple

from model import fp24

SUBBANDS = 8
CHANNELS = 16
BEAMS = 4
COLUMNS = CHANNELS + BEAMS
ZERO = (0, 0)

Angle = namedtuple("Angle", "c lambda_s lambda_c s c_inverse s_inverse")


# COMPLEX HELPERS

def scale(a, z):
    return (fp24.mul(a, z[0]), fp24.mul(a, z[1]))


def conjugate(z):
    return (z[0], fp24.neg(z[1]))


# PORT FORMATS

def snapshot_samples(snap_data):
    samples = []
    for channel in range(CHANNELS):
        word = (snap_data >> (32 * channel)) & 0xFFFFFFFF
        samples.append((word & 0xFFFF, word >> 16))
    return samples


def snapshot_word(samples):
    snap_data = 0
    for channel, (i, q) in enumerate(samples):
        snap_data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * channel)
    return snap_data


def snapshot_entry(snap_data):
    # the feed conjugates every snapshot
    return [conjugate((fp24.from_snapshot_sample(i), fp24.from_snapshot_sample(q)))
            for i, q in snapshot_samples(snap_data)]


def steering_word(i, q):
    return (i & 0xFFF) | ((q & 0xFFF) << 12)


def steering_value(word):
    return (fp24.from_steering_sample(word & 0xFFF), fp24.from_steering_sample(word >> 12))


def weight_part(value, exponent):
    if fp24.is_zero(value):
        return 0
    significand = fp24.HIDDEN | fp24.fraction_of(value)
    shift = exponent - fp24.exponent_of(value) + 2
    magnitude = fp24.round_even(significand >> shift, (significand >> (shift - 1)) & 1,
                                (significand & ((1 << (shift - 1)) - 1)) != 0)
    if fp24.sign_of(value):
        return max(-magnitude, -0x8000) & 0xFFFF
    return min(magnitude, 0x7FFF)


def weight_field(weight):
    exponent = max(fp24.exponent_of(weight[0]), fp24.exponent_of(weight[1]))
    if exponent == 0:
        return 0
    return weight_part(weight[0], exponent) | (weight_part(weight[1], exponent) << 16) | (exponent << 32)


def weight_data(weights):
    data = 0
    for beam, weight in enumerate(weights):
        data |= weight_field(weight) << (39 * beam)
    return data


def weight_field_value(field):
    exponent = (field >> 32) & 0x7F
    i = field & 0xFFFF
    q = (field >> 16) & 0xFFFF
    i = i - 0x10000 if i >> 15 else i
    q = q - 0x10000 if q >> 15 else q
    return complex(i, q) * 2.0 ** (exponent - 77)


# ANGLES

def update_angle(lam, lam_inverse, r, p):
    lr = fp24.mul(lam, r)
    llr = fp24.mul(lam, lr)
    t = fp24.sum3(fp24.mul(lr, lr), fp24.mul(p[0], p[0]), fp24.mul(p[1], p[1]))
    if t == 0:
        return 0, Angle(fp24.ONE, ZERO, fp24.ONE, ZERO, fp24.ONE, ZERO)
    y = fp24.rsqrt(t)
    rho = fp24.mul(t, y)
    angle = Angle(
        c=fp24.mul(lr, y),
        lambda_s=scale(y, scale(lam, p)),
        lambda_c=fp24.mul(llr, y),
        s=scale(y, p),
        c_inverse=fp24.mul(r, y),
        s_inverse=scale(y, scale(lam_inverse, p)),
    )
    return rho, angle


def frozen_angle(r, p):
    y = fp24.rsqrt(fp24.mul(r, r))
    s = scale(y, p)
    return Angle(fp24.ONE, s, fp24.ONE, s, fp24.ONE, s)


# ELEMENT

def rotate(angle, r, x, beam):
    c = angle.c
    lambda_s = angle.s_inverse if beam else angle.lambda_s
    lambda_c = angle.c_inverse if beam else angle.lambda_c
    s = angle.s
    mul = fp24.mul
    neg = fp24.neg
    x_new = (
        fp24.sum3(mul(c, x[0]), neg(mul(lambda_s[0], r[0])), mul(lambda_s[1], r[1])),
        fp24.sum3(mul(c, x[1]), neg(mul(lambda_s[0], r[1])), neg(mul(lambda_s[1], r[0]))),
    )
    r_new = (
        fp24.sum3(mul(lambda_c, r[0]), mul(s[0], x[0]), mul(s[1], x[1])),
        fp24.sum3(mul(lambda_c, r[1]), mul(s[0], x[1]), neg(mul(s[1], x[0]))),
    )
    return r_new, x_new


# ENGINE

class Subband:

    def __init__(self):
        self.diagonal = [0] * CHANNELS
        self.entries = [[ZERO] * COLUMNS for _ in range(CHANNELS)]

    def beam_column(self, beam):
        return [self.entries[row][CHANNELS + beam] for row in range(CHANNELS)]


class Engine:

    def __init__(self, lam, lam_inverse, delta):
        self.lam = lam
        self.lam_inverse = lam_inverse
        self.delta = delta
        self.steering = [[[0] * CHANNELS for _ in range(BEAMS)] for _ in range(SUBBANDS)]
        self.subbands = [Subband() for _ in range(SUBBANDS)]

    def load_steering(self, address, word):
        subband, beam, channel = address >> 6, (address >> 4) & 3, address & 15
        self.steering[subband][beam][channel] = word & 0xFFFFFF

    def steering_vector(self, subband, beam):
        return [steering_value(word) for word in self.steering[subband][beam]]

    def reset(self):
        for subband in range(SUBBANDS):
            self.restart(subband)

    def restart(self, subband):
        state = self.subbands[subband]
        state.entries = [[ZERO] * COLUMNS for _ in range(CHANNELS)]
        state.diagonal = [self.delta] * CHANNELS
        for beam in range(BEAMS):
            self.steer_pass(subband, beam)

    def update(self, subband, snap_data):
        self.update_entry(subband, snapshot_entry(snap_data))

    def update_entry(self, subband, x):
        state = self.subbands[subband]
        x = list(x) + [ZERO] * BEAMS
        for row in range(CHANNELS):
            rho, angle = update_angle(self.lam, self.lam_inverse, state.diagonal[row], x[row])
            state.diagonal[row] = rho
            entries = state.entries[row]
            for column in range(row + 1, COLUMNS):
                entries[column], x[column] = rotate(angle, entries[column], x[column], column >= CHANNELS)

    def steer_pass(self, subband, beam):
        state = self.subbands[subband]
        x = [conjugate(a) for a in self.steering_vector(subband, beam)]
        norm = 0
        for row in range(CHANNELS):
            angle = frozen_angle(state.diagonal[row], x[row])
            s = angle.s
            state.entries[row][CHANNELS + beam] = conjugate(s)
            norm = fp24.sum3(norm, fp24.mul(s[0], s[0]), fp24.mul(s[1], s[1]))
            for column in range(row + 1, CHANNELS):
                x[column] = rotate(angle, state.entries[row][column], x[column], False)[1]
        return norm

    def unit_pass(self, subband, channel):
        state = self.subbands[subband]
        x = [ZERO] * COLUMNS
        x[channel] = (fp24.ONE, 0)
        for row in range(channel, CHANNELS):
            angle = frozen_angle(state.diagonal[row], x[row])
            for column in range(row + 1, COLUMNS):
                x[column] = rotate(angle, state.entries[row][column], x[column], column >= CHANNELS)[1]
        return x[CHANNELS:]

    def flush_weights(self, subband):
        norms = [self.steer_pass(subband, beam) for beam in range(BEAMS)]
        inverse_norms = []
        for norm in norms:
            y = fp24.rsqrt(norm)
            inverse_norms.append(fp24.mul(y, y))
        weights = []
        for channel in range(CHANNELS):
            outputs = self.unit_pass(subband, channel)
            weights.append([scale(inverse, (fp24.neg(output[0]), fp24.neg(output[1])))
                            for inverse, output in zip(inverse_norms, outputs)])
        return weights

    def flush(self, subband):
        weights = self.flush_weights(subband)
        return [(subband, channel, weight_data(weights[channel])) for channel in range(CHANNELS)]
