import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp24  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "rotate" / "fp24_ops.hex"
SEED = 24
MUL_CASES = 3000
SUM3_CASES = 5000


def operand(generator, low=1, high=127):
    if generator.random() < 0.05:
        return 0
    return (generator.getrandbits(1) << 23) | (generator.randint(low, high) << 16) | generator.getrandbits(16)


def near(generator, value):
    # an operand within a few units of value, of either sign, to force cancellation
    if fp24.is_zero(value):
        return operand(generator)
    fraction = (fp24.fraction_of(value) + generator.randint(-3, 3)) & 0xFFFF
    return (generator.getrandbits(1) << 23) | (fp24.exponent_of(value) << 16) | fraction


def mul_cases(generator):
    cases = []
    for _ in range(MUL_CASES):
        kind = generator.random()
        if kind < 0.1:
            a = operand(generator, 100, 127)
            b = operand(generator, 60, 127)
        elif kind < 0.2:
            a = operand(generator, 1, 30)
            b = operand(generator, 1, 60)
        elif kind < 0.3:
            # low fraction bits only, so that rounding ties occur
            a = (generator.getrandbits(1) << 23) | (generator.randint(40, 80) << 16) | (generator.getrandbits(4) << 12)
            b = (generator.getrandbits(1) << 23) | (generator.randint(40, 80) << 16) | generator.getrandbits(5)
        else:
            a = operand(generator, 40, 90)
            b = operand(generator, 40, 90)
        cases.append((1, a, b, 0, fp24.mul(a, b)))
    return cases


def sum3_cases(generator):
    cases = []
    for _ in range(SUM3_CASES):
        kind = generator.random()
        if kind < 0.2:
            a = operand(generator, 50, 70)
            b = near(generator, a)
            c = operand(generator, 20, 70)
        elif kind < 0.3:
            a = operand(generator, 100, 127)
            b = operand(generator, 120, 127)
            c = operand(generator, 120, 127)
        elif kind < 0.4:
            a = operand(generator, 1, 4)
            b = near(generator, a)
            c = operand(generator, 1, 3)
        elif kind < 0.5:
            a = operand(generator, 60, 64)
            b = operand(generator, 20, 40)
            c = operand(generator, 30, 64)
        else:
            a = operand(generator, 40, 90)
            b = operand(generator, 40, 90)
            c = operand(generator, 40, 90)
        cases.append((2, a, b, c, fp24.sum3(a, b, c)))
    return cases


# Each line is one case of 100 bits, {op[3:0], a[23:0], b[23:0], c[23:0], result[23:0]}, op 1 for mul(a, b)
# and 2 for sum3(a, b, c). The rotate_cell testbench checks its own arithmetic against them.
def main():
    generator = random.Random(SEED)
    cases = mul_cases(generator) + sum3_cases(generator)
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    with OUTPUT.open("w") as handle:
        for op, a, b, c, result in cases:
            handle.write(f"{op:01x}{a:06x}{b:06x}{c:06x}{result:06x}\n")


if __name__ == "__main__":
    main()
