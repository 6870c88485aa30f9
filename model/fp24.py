import math

import numpy as np

from model.rsqrt_table import rsqrt

BIAS = 63
EXPONENT_MAX = 127
FRACTION_BITS = 16
HIDDEN = 1 << FRACTION_BITS
SIGN = 1 << 23
MAGNITUDE_MAX = 0x7FFFFF
ONE = BIAS << FRACTION_BITS


# FIELDS

def sign_of(a):
    return (a >> 23) & 1


def exponent_of(a):
    return (a >> FRACTION_BITS) & 0x7F


def fraction_of(a):
    return a & 0xFFFF


def is_zero(a):
    return exponent_of(a) == 0


def pack(sign, exponent, significand):
    # 17-bit significand with the hidden one, range rules applied
    if exponent > EXPONENT_MAX:
        return (sign << 23) | MAGNITUDE_MAX
    if exponent < 1:
        return 0
    return (sign << 23) | (exponent << FRACTION_BITS) | (significand & 0xFFFF)


# FLOAT CONVERSION FOR TESTS

def encode(value):
    if value == 0.0:
        return 0
    sign = 1 if value < 0 else 0
    mantissa, exponent = math.frexp(abs(value))
    significand = round(mantissa * 2.0 * HIDDEN)
    exponent = exponent - 1
    if significand == 2 * HIDDEN:
        significand = HIDDEN
        exponent = exponent + 1
    return pack(sign, exponent + BIAS, significand)


def decode(a):
    if is_zero(a):
        return 0.0
    magnitude = math.ldexp(HIDDEN | fraction_of(a), exponent_of(a) - BIAS - FRACTION_BITS)
    return -magnitude if sign_of(a) else magnitude


# OPERATORS

def neg(a):
    if is_zero(a):
        return 0
    return a ^ SIGN


def round_even(keep, round_bit, sticky):
    if round_bit and (sticky or (keep & 1)):
        return keep + 1
    return keep


def mul(a, b):
    if is_zero(a) or is_zero(b):
        return 0
    sign = sign_of(a) ^ sign_of(b)
    exponent = exponent_of(a) + exponent_of(b) - BIAS
    product = (HIDDEN | fraction_of(a)) * (HIDDEN | fraction_of(b))
    if product >> 33:
        exponent = exponent + 1
    else:
        product = product << 1
    keep = round_even(product >> 17, (product >> 16) & 1, (product & 0xFFFF) != 0)
    if keep >> 17:
        keep = HIDDEN
        exponent = exponent + 1
    return pack(sign, exponent, keep)


def sum3(a, b, c):
    operands = [x for x in (a, b, c) if not is_zero(x)]
    if not operands:
        return 0
    exponent_max = max(exponent_of(x) for x in operands)

    total = 0
    for x in operands:
        field = (HIDDEN | fraction_of(x)) << 7
        shift = exponent_max - exponent_of(x)
        if shift >= 24:
            shifted = 1
        else:
            shifted = field >> shift
            if field & ((1 << shift) - 1):
                shifted = shifted | 1
        total = total - shifted if sign_of(x) else total + shifted

    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    lead = magnitude.bit_length() - 1
    exponent = exponent_max + lead - 23

    if lead >= 16:
        cut = lead - 16
        keep = magnitude >> cut
        round_bit = (magnitude >> (cut - 1)) & 1 if cut >= 1 else 0
        sticky = cut >= 2 and (magnitude & ((1 << (cut - 1)) - 1)) != 0
        keep = round_even(keep, round_bit, sticky)
    else:
        keep = magnitude << (16 - lead)
    if keep >> 17:
        keep = HIDDEN
        exponent = exponent + 1
    return pack(sign, exponent, keep)


def add(a, b):
    return sum3(a, b, 0)


# SAMPLE CONVERSION

def from_fixed(raw, width):
    # two's complement sample of the given width, scaled by 2^-(width-1)
    value = raw & ((1 << width) - 1)
    if value >> (width - 1):
        value = value - (1 << width)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    lead = magnitude.bit_length() - 1
    significand = magnitude << (FRACTION_BITS - lead)
    return pack(sign, BIAS + lead - (width - 1), significand)


def from_snapshot_sample(raw):
    return from_fixed(raw, 16)


def from_steering_sample(raw):
    return from_fixed(raw, 12)


# ARRAY OPERATORS

def _unpack_array(a):
    a = np.asarray(a, dtype=np.int64)
    return (a >> 23) & 1, (a >> FRACTION_BITS) & 0x7F, (a & 0xFFFF) | HIDDEN


def _pack_array(sign, exponent, significand):
    packed = (sign << 23) | (exponent << FRACTION_BITS) | (significand & 0xFFFF)
    packed = np.where(exponent > EXPONENT_MAX, (sign << 23) | MAGNITUDE_MAX, packed)
    packed = np.where(exponent < 1, 0, packed)
    return packed.astype(np.uint32)


def _round_even_array(keep, round_bit, sticky):
    return keep + (round_bit & (sticky | (keep & 1)))


def neg_array(a):
    a = np.asarray(a, dtype=np.uint32)
    return np.where(((a >> 16) & 0x7F) == 0, np.uint32(0), a ^ np.uint32(SIGN)).astype(np.uint32)


def mul_array(a, b):
    sign_a, exponent_a, significand_a = _unpack_array(a)
    sign_b, exponent_b, significand_b = _unpack_array(b)
    sign = sign_a ^ sign_b
    exponent = exponent_a + exponent_b - BIAS
    product = significand_a * significand_b
    top = (product >> 33) & 1
    exponent = exponent + top
    product = np.where(top == 1, product, product << 1)
    keep = _round_even_array(product >> 17, (product >> 16) & 1, ((product & 0xFFFF) != 0).astype(np.int64))
    carry = keep >> 17
    keep = np.where(carry == 1, HIDDEN, keep)
    exponent = exponent + carry
    zero = (exponent_a == 0) | (exponent_b == 0)
    exponent = np.where(zero, 0, exponent)
    return _pack_array(sign, exponent, keep)


def sum3_array(a, b, c):
    unpacked = [_unpack_array(x) for x in (a, b, c)]
    exponent_max = np.maximum(np.maximum(unpacked[0][1], unpacked[1][1]), unpacked[2][1])

    total = np.zeros(np.broadcast(a, b, c).shape, dtype=np.int64)
    for sign, exponent, significand in unpacked:
        field = significand << 7
        shift = np.minimum(exponent_max - exponent, 30)
        shifted = field >> shift
        lost = (field & ((np.int64(1) << shift) - 1)) != 0
        shifted = shifted | lost.astype(np.int64)
        shifted = np.where(exponent == 0, 0, shifted)
        total = total + np.where(sign == 1, -shifted, shifted)

    sign = (total < 0).astype(np.int64)
    magnitude = np.abs(total)
    lead = np.frexp(magnitude.astype(np.float64))[1].astype(np.int64) - 1
    exponent = exponent_max + lead - 23

    cut = np.maximum(lead - 16, 0)
    keep = magnitude >> cut
    round_bit = np.where(cut >= 1, (magnitude >> np.maximum(cut - 1, 0)) & 1, 0)
    sticky_mask = (np.int64(1) << np.maximum(cut - 1, 0)) - 1
    sticky = ((magnitude & sticky_mask) != 0).astype(np.int64)
    keep = _round_even_array(keep, round_bit, sticky)
    keep = np.where(lead < 16, magnitude << np.maximum(16 - lead, 0), keep)
    carry = keep >> 17
    keep = np.where(carry == 1, HIDDEN, keep)
    exponent = exponent + carry
    exponent = np.where(magnitude == 0, 0, exponent)
    return _pack_array(sign, exponent, keep)
