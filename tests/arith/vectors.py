import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from fp24 import mul, sum3  # noqa: E402
from rsqrt_table import rsqrt  # noqa: E402

MASK24 = (1 << 24) - 1
HARD_FRACTIONS = (0x0000, 0x0001, 0x7FFF, 0x8000, 0x8001, 0xFFFE, 0xFFFF, 0x5555, 0xAAAA)


def fp24(sign, exponent, fraction):
    return (sign << 23) | (exponent << 16) | fraction


def negate(x):
    return x ^ (1 << 23)


def exponent_of(x):
    return (x >> 16) & 0x7F


def random_fraction(rng):
    pick = rng.random()
    if pick < 0.3:
        return rng.choice(HARD_FRACTIONS)
    if pick < 0.4:
        return (1 << rng.randrange(16)) ^ rng.choice((0, 0xFFFF))
    return rng.getrandbits(16)


def random_operand(rng, low=0, high=127):
    return fp24(rng.getrandbits(1), rng.randint(low, high), random_fraction(rng))


def fraction_with_trailing_zeros(rng, zeros):
    """Fraction whose significand (hidden one included) has exactly this many trailing zeros."""
    if zeros == 16:
        return 0
    return ((rng.getrandbits(16) << (zeros + 1)) | (1 << zeros)) & 0xFFFF


# MULTIPLY
def mul_operands(rng, count):
    pairs = []
    for a in (0, 1 << 23, 0x00FFFF, 0x80FFFF):
        for b in (0, fp24(0, 63, 0), fp24(1, 127, 0xFFFF), fp24(0, 1, 0)):
            pairs.append((a, b))
            pairs.append((b, a))
    while len(pairs) < count:
        kind = rng.randrange(6)
        if kind == 0:
            a = rng.getrandbits(24)
            b = rng.getrandbits(24)
        elif kind == 1:
            # Around saturation, ea + eb - 63 near 127
            total = rng.randint(186, 194)
            ea = rng.randint(total - 127, 127)
            a = fp24(rng.getrandbits(1), ea, random_fraction(rng))
            b = fp24(rng.getrandbits(1), total - ea, random_fraction(rng))
        elif kind == 2:
            # Around underflow, ea + eb - 63 near 0
            total = rng.randint(59, 66)
            ea = rng.randint(1, total - 1)
            a = fp24(rng.getrandbits(1), ea, random_fraction(rng))
            b = fp24(rng.getrandbits(1), total - ea, random_fraction(rng))
        elif kind == 3:
            # Exact ties: trailing zeros of the product put the round bit alone at P[16] or P[15]
            zeros = rng.choice((15, 16))
            za = rng.randint(max(0, zeros - 16), min(16, zeros))
            a = fp24(rng.getrandbits(1), rng.randint(40, 86), fraction_with_trailing_zeros(rng, za))
            b = fp24(rng.getrandbits(1), rng.randint(40, 86), fraction_with_trailing_zeros(rng, zeros - za))
        elif kind == 4:
            # Zero operands with any sign and fraction
            a = fp24(rng.getrandbits(1), 0, rng.getrandbits(16))
            b = random_operand(rng)
            if rng.getrandbits(1):
                a, b = b, a
        else:
            a = random_operand(rng)
            b = random_operand(rng)
        pairs.append((a, b))
    return pairs[:count]


# SUM OF THREE
def sum3_operands(rng, count):
    triples = [(0, 0, 0), (1 << 23, 1 << 23, 1 << 23), (0x00FFFF, 0x80FFFF, 0)]
    while len(triples) < count:
        kind = rng.randrange(9)
        if kind == 0:
            ops = [rng.getrandbits(24) for _ in range(3)]
        elif kind == 1:
            # Cancellation: b is nearly -a
            a = random_operand(rng, 1, 127)
            b = negate(a) ^ rng.choice((0, 1, 2, 3, 0x10, 0x100, 0x8000, rng.getrandbits(16)))
            c = rng.choice((0, random_operand(rng, 1, 127), random_operand(rng, max(1, exponent_of(a) - 30), exponent_of(a))))
            ops = [a, b, c]
        elif kind == 2:
            # Exact cancellation of two or three terms
            a = random_operand(rng, 2, 127)
            if rng.getrandbits(1):
                ops = [a, negate(a), fp24(rng.getrandbits(1), 0, rng.getrandbits(16))]
            else:
                double = fp24((a >> 23) ^ 1, exponent_of(a) + 1 if exponent_of(a) < 127 else 127, a & 0xFFFF)
                ops = [a, a, double]
        elif kind == 3:
            # Large and boundary exponent differences
            a = random_operand(rng, 1, 127)
            d1 = rng.choice((1, 7, 8, 16, 17, 18, 22, 23, 24, 25, 26, 40, 126, rng.randint(0, 126)))
            d2 = rng.choice((0, 1, 23, 24, 25, rng.randint(0, 126)))
            b = fp24(rng.getrandbits(1), max(1, exponent_of(a) - d1), random_fraction(rng))
            c = fp24(rng.getrandbits(1), max(1, exponent_of(a) - d2), random_fraction(rng))
            ops = [a, b, c]
        elif kind == 4:
            # Ties: b is 1.0 at 17 places below a, which sets the round bit alone, or at 18, which sets the sticky bit alone
            a = fp24(rng.getrandbits(1), rng.randint(20, 120), random_fraction(rng))
            b = fp24(rng.getrandbits(1), exponent_of(a) - rng.choice((17, 18)), 0)
            c = rng.choice((0, fp24(rng.getrandbits(1), 0, rng.getrandbits(16))))
            ops = [a, b, c]
        elif kind == 5:
            # Saturation
            ops = [fp24(s, rng.randint(124, 127), random_fraction(rng)) for s in (rng.getrandbits(1),) * 3]
            if rng.getrandbits(1):
                ops[2] = random_operand(rng)
        elif kind == 6:
            # Underflow after cancellation near the smallest exponent
            a = random_operand(rng, 1, 24)
            b = negate(a) ^ rng.getrandbits(rng.randint(1, 16))
            c = rng.choice((0, random_operand(rng, 1, 8)))
            ops = [a, b, c]
        elif kind == 7:
            # Zeros with any sign and fraction
            ops = [random_operand(rng) for _ in range(3)]
            for i in rng.sample(range(3), rng.randint(1, 3)):
                ops[i] = fp24(rng.getrandbits(1), 0, rng.getrandbits(16))
        else:
            e = rng.randint(1, 127)
            ops = [random_operand(rng, max(1, e - 3), e) for _ in range(3)]
        rng.shuffle(ops)
        triples.append(tuple(ops))
    return triples[:count]


# RECIPROCAL SQUARE ROOT
def rsqrt_operands(rng, count):
    # Every fraction under an odd and under an even exponent, so every segment and offset is reached
    operands = [fp24(rng.getrandbits(1), 2 * rng.randrange(64) + 1, fraction) for fraction in range(1 << 16)]
    operands += [fp24(rng.getrandbits(1), 2 * rng.randrange(1, 64), fraction) for fraction in range(1 << 16)]
    for exponent in range(128):
        for fraction in HARD_FRACTIONS:
            operands.append(fp24(rng.getrandbits(1), exponent, fraction))
    while len(operands) < count:
        operands.append(rng.getrandbits(24))
    return operands


# SEC-DED REFERENCE
DATA_POSITIONS = [position for position in range(1, 30) if position & (position - 1)]


def secded_encode(data):
    check = 0
    for k in range(5):
        bit = 0
        for i, position in enumerate(DATA_POSITIONS):
            if position >> k & 1:
                bit ^= data >> i & 1
        check |= bit << k
    parity = bin(data).count("1") + bin(check).count("1")
    return ((parity & 1) << 29) | (check << 24) | data


def secded_decode(word):
    data = word & MASK24
    syndrome = (secded_encode(data) >> 24 ^ word >> 24) & 0x1F
    odd = bin(word).count("1") & 1
    if not odd:
        return data, 0, int(syndrome != 0)
    if syndrome > 29:
        return data, 0, 1
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return data, 1, 0


def secded_words(rng, count):
    datas = [0, MASK24, 0x555555, 0xAAAAAA] + [1 << i for i in range(24)]
    while len(datas) < count:
        datas.append(rng.getrandbits(24))
    words = []
    for index, data in enumerate(datas):
        word = secded_encode(data)
        words.append(word)
        flips = 30 if index < 64 else 2
        for bit in rng.sample(range(30), flips):
            words.append(word ^ (1 << bit))
        for _ in range(2 if index >= 64 else 30):
            first, second = rng.sample(range(30), 2)
            words.append(word ^ (1 << first) ^ (1 << second))
        first, second, third = rng.sample(range(30), 3)
        words.append(word ^ (1 << first) ^ (1 << second) ^ (1 << third))
    return datas, words


def write_vectors(path, rows):
    """First line is the count, then one hex word per vector."""
    with open(path, "w") as handle:
        handle.write(f"{len(rows):x}\n")
        for row in rows:
            handle.write(f"{row:x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write arithmetic test vectors with expected results.")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200000, help="random vectors of mul and sum3")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    arguments.directory.mkdir(parents=True, exist_ok=True)

    rows = {
        "mul": [(a << 48) | (b << 24) | mul(a, b) for a, b in mul_operands(rng, arguments.count)],
        "sum3": [(a << 72) | (b << 48) | (c << 24) | sum3(a, b, c) for a, b, c in sum3_operands(rng, arguments.count)],
        "rsqrt": [(t << 24) | rsqrt(t) for t in rsqrt_operands(rng, 140000)],
    }
    datas, words = secded_words(rng, 4000)
    rows["enc"] = [(data << 30) | secded_encode(data) for data in datas]
    rows["dec"] = []
    for word in words:
        data, corrected, uncorrectable = secded_decode(word)
        rows["dec"].append((word << 26) | (data << 2) | (corrected << 1) | uncorrectable)

    for name, table in rows.items():
        write_vectors(arguments.directory / f"{name}.hex", table)
        print(f"{name}: {len(table)} vectors")


if __name__ == "__main__":
    main()
