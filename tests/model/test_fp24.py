import random

import numpy as np
import pytest

from model import fp24

# CONSTANTS BY HAND
ONE = 0x3F0000
TWO = 0x400000
HALF = 0x3E0000
ONE_HALF = 0x3F8000
LARGEST = 0x7FFFFF


def test_encode_decode():
    assert fp24.encode(1.0) == ONE
    assert fp24.encode(-0.5) == 0xBE0000
    assert fp24.encode(2.75) == 0x406000
    assert fp24.encode(0.0) == 0
    assert fp24.decode(0x406000) == 2.75
    assert fp24.decode(0x00ABCD) == 0.0
    assert fp24.decode(LARGEST) == (2.0 - 2.0 ** -16) * 2.0 ** 64
    assert fp24.encode(1.0 + 2.0 ** -17) == ONE
    assert fp24.encode(1.0 + 3 * 2.0 ** -17) == 0x3F0002
    assert fp24.encode(2.0 ** 70) == LARGEST
    assert fp24.encode(2.0 ** -70) == 0


def test_neg():
    assert fp24.neg(0) == 0
    assert fp24.neg(ONE) == 0xBF0000
    assert fp24.neg(0xBF0000) == ONE


@pytest.mark.parametrize("a, b, product", [
    # 0x18000 * 0x18000 = 0x240000000 has bit 33 set, so e = 64 and the top bits are 0x12000
    (ONE_HALF, ONE_HALF, 0x402000),
    # 0x10001 * 0x18000 = 0x180018000, shifted 0x300030000: keep 0x18001, round 1, sticky 0, odd so up
    (0x3F0001, ONE_HALF, 0x3F8002),
    # 0x10003 * 0x18000 shifted is 0x300090000: keep 0x18004, an exact tie, even so kept
    (0x3F0003, ONE_HALF, 0x3F8004),
    # 0x10001 * 0x1FFFE = 0x1FFFFFFFE, shifted 0x3FFFFFFFC: keep 0x1FFFF rounds up and carries out
    (0x3F0001, 0x3FFFFE, TWO),
    # signs
    (0xBF8000, ONE_HALF, 0xC02000),
    (0xBF8000, 0xBF8000, 0x402000),
    # exponent 127 + 64 - 63 = 128 saturates
    (0x7F0000, TWO, LARGEST),
    (0xFF0000, TWO, 0xFFFFFF),
    # exponent 1 + 62 - 63 = 0 is +0, also for a negative product
    (0x018000, HALF, 0),
    (0x810000, HALF, 0),
    # zero operands, including one with a nonzero fraction
    (0, TWO, 0),
    (0x80ABCD, 0x7F0000, 0),
])
def test_mul(a, b, product):
    assert fp24.mul(a, b) == product
    assert fp24.mul(b, a) == product


@pytest.mark.parametrize("a, b, c, total", [
    # fields 0x400000 + 0x800000 - 0x100000 = 0xB00000, lead at 23, significand 0x16000
    (ONE, TWO, 0xBD0000, 0x406000),
    # full cancellation leaves the field 8 of 2^-20, lead at 3, exponent 63 + 3 - 23
    (ONE, 0xBF0000, 0x2B0000, 0x2B0000),
    # 2^-30 is 30 places down, so its field is 1: 0x800001 rounds to 1.0
    (ONE, 0x210000, 0, ONE),
    # 0x800000 - 1 = 0x7FFFFF, keep 0x1FFFF, round 1 and sticky 1 carry to 1.0
    (ONE, 0xA10000, 0, ONE),
    # 2^-18 (1 + 2^-16) is 18 places down: 0x20 and a lost bit give 0x21, 0x800000 - 0x21 = 0x7FFFDF
    # has round bit 0, where 0x7FFFE0 without the lost bit would be a tie rounded up to 1.0
    (ONE, 0xAD0001, 0, 0x3EFFFF),
    # 1 + 2^-17 is 0x800040: an exact tie with an even keep, kept
    (ONE, 0x2E0000, 0, ONE),
    # 1 + 2^-16 + 2^-17 is 0x8000C0: a tie with keep 0x10001, rounded up
    (0x3F0001, 0x2E0000, 0, 0x3F0002),
    (ONE, 0xBF0000, 0, 0),
    (0, 0, 0, 0),
    (0x00FFFF, ONE, 0x80FFFF, ONE),
    # 3 x 0xFFFF80 has its lead at 25, exponent 129 saturates
    (LARGEST, LARGEST, LARGEST, LARGEST),
    (0xFFFFFF, 0xFFFFFF, 0, 0xFFFFFF),
    # 1.5 x 2^-62 - 2^-62 = 2^-63 falls below exponent 1
    (0x018000, 0x810000, 0, 0),
])
def test_sum3(a, b, c, total):
    for order in ((a, b, c), (b, c, a), (c, a, b), (b, a, c)):
        assert fp24.sum3(*order) == total


def test_add():
    assert fp24.add(ONE, ONE) == TWO
    assert fp24.add(ONE, 0xBE0000) == HALF


@pytest.mark.parametrize("raw, value", [
    (0x8000, 0xBF0000),
    (0x7FFF, 0x3EFFFC),
    (0x0001, 0x300000),
    (0xFFFF, 0xB00000),
    (0x4000, HALF),
    (0x0000, 0),
])
def test_snapshot_sample(raw, value):
    assert fp24.from_snapshot_sample(raw) == value


@pytest.mark.parametrize("raw, value", [
    (0x800, 0xBF0000),
    (0x7FF, 0x3EFFC0),
    (0x001, 0x340000),
    (0xFFF, 0xB40000),
    (0x000, 0),
])
def test_steering_sample(raw, value):
    assert fp24.from_steering_sample(raw) == value


def test_sample_conversion_exact():
    for raw in range(1 << 16):
        signed = raw - (1 << 16) if raw >> 15 else raw
        assert fp24.decode(fp24.from_snapshot_sample(raw)) == signed / 32768.0
    for raw in range(1 << 12):
        signed = raw - (1 << 12) if raw >> 11 else raw
        assert fp24.decode(fp24.from_steering_sample(raw)) == signed / 2048.0


def random_operand(generator, exponent_center):
    pick = generator.random()
    if pick < 0.04:
        return 0
    if pick < 0.06:
        return generator.getrandbits(16) | (generator.getrandbits(1) << 23)
    if pick < 0.12:
        exponent = generator.choice((1, 2, 126, 127))
    else:
        exponent = min(max(exponent_center + generator.randint(-26, 26), 1), 127)
    return (generator.getrandbits(1) << 23) | (exponent << 16) | generator.getrandbits(16)


def test_mul_correctly_rounded():
    generator = random.Random(11)
    for _ in range(20000):
        a = random_operand(generator, 63)
        b = random_operand(generator, 63)
        product = fp24.decode(a) * fp24.decode(b)
        assert fp24.mul(a, b) == fp24.encode(product)


def test_array_operators_match_scalar():
    generator = random.Random(5)
    count = 60000
    operands = [[random_operand(generator, 63) for _ in range(count)] for _ in range(3)]
    # close exponents make cancellation and rounding ties common
    for index in range(0, count, 3):
        operands[1][index] = ((operands[0][index] ^ 0x800000) + generator.randint(-3, 3)) & 0xFFFFFF
    a, b, c = (np.array(x, dtype=np.uint32) for x in operands)
    products = fp24.mul_array(a, b)
    sums = fp24.sum3_array(a, b, c)
    negated = fp24.neg_array(a)
    for index in range(count):
        x, y, z = operands[0][index], operands[1][index], operands[2][index]
        assert products[index] == fp24.mul(x, y)
        assert sums[index] == fp24.sum3(x, y, z)
        assert negated[index] == fp24.neg(x)
