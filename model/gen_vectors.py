import random
import sys
from pathlib import Path

import dfu_model as model
from dfu_model import DECIMAL64, DECIMAL128, Operand

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
MAX_VECTORS = 4095
TERMINATOR = "f" * 104

OPCODES = {
    DECIMAL64: {model.OP_ADD: model.ADD64, model.OP_SUB: model.SUB64, model.OP_CMP: model.CMP64,
                model.OP_MUL: model.MUL64},
    DECIMAL128: {model.OP_ADD: model.ADD128, model.OP_SUB: model.SUB128, model.OP_CMP: model.CMP128},
}


def opcode(fmt, operation):
    return OPCODES[fmt][operation]


def encode(operand, fmt):
    return model.encode(operand, fmt)


def number(sign, coefficient, exponent, fmt):
    # exponent unbiased
    return encode(model.finite(sign, coefficient, exponent, fmt), fmt)


def special(sign, kind, fmt, payload=0):
    return encode(Operand(sign, kind, payload), fmt)


def largest(fmt, sign=0):
    return number(sign, 10 ** fmt.digits - 1, fmt.exponent_max - fmt.bias, fmt)


# operand drawing
def draw_coefficient(generator, fmt, digits=None):
    if digits is None:
        digits = generator.choice([fmt.digits] * 4 + list(range(0, fmt.digits + 1)))
    if digits == 0:
        return 0
    pattern = generator.random()
    if pattern < 0.08:
        return 10 ** digits - 1
    if pattern < 0.14:
        return 10 ** (digits - 1)
    if pattern < 0.24:
        trailing = generator.randint(0, digits - 1)
        return generator.randint(10 ** (digits - 1), 10 ** digits - 1) // 10 ** trailing * 10 ** trailing
    return generator.randint(10 ** (digits - 1), 10 ** digits - 1)


def draw_exponent(generator, fmt):
    choice = generator.random()
    if choice < 0.4:
        return generator.randint(0, fmt.exponent_max)
    if choice < 0.7:
        return fmt.bias + generator.randint(-40, 40)
    if choice < 0.85:
        return generator.randint(0, 3 * fmt.digits)
    return fmt.exponent_max - generator.randint(0, 3 * fmt.digits)


def draw_special(generator, fmt):
    kind = generator.choice(["zero", "zero", "infinity", "quiet", "signaling"])
    sign = generator.randint(0, 1)
    if kind == "zero":
        return encode(Operand(sign, "finite", 0, draw_exponent(generator, fmt)), fmt)
    payload = generator.choice([0, generator.randint(0, 10 ** (3 * fmt.declets) - 1), generator.randint(0, 999)])
    return special(sign, kind, fmt, payload)


def clamp_exponent(exponent, fmt):
    return min(max(exponent, 0), fmt.exponent_max)


def draw_pair(generator, fmt, operation):
    # returns two encoded operands
    shape = generator.random()
    if shape < 0.05:
        first = draw_special(generator, fmt)
        second = encode(Operand(generator.randint(0, 1), "finite", draw_coefficient(generator, fmt),
                                draw_exponent(generator, fmt)), fmt)
        return (first, second) if generator.randint(0, 1) else (second, first)
    sign_a, sign_b = generator.randint(0, 1), generator.randint(0, 1)
    exponent_a = draw_exponent(generator, fmt)
    if operation == model.OP_MUL:
        target = generator.choice([
            generator.randint(-2 * fmt.digits, fmt.exponent_max + 2 * fmt.digits),
            fmt.bias + generator.randint(-20, 20),
            generator.randint(-2 * fmt.digits, 2 * fmt.digits),
            fmt.exponent_max + generator.randint(-2 * fmt.digits, 2 * fmt.digits),
        ])
        exponent_b = clamp_exponent(target - exponent_a + fmt.bias, fmt)
        coefficient_a, coefficient_b = draw_coefficient(generator, fmt), draw_coefficient(generator, fmt)
        if shape < 0.2:
            coefficient_a = 5 * 10 ** generator.randint(0, 3)
            coefficient_b = draw_coefficient(generator, fmt, fmt.digits) | 1
        return (encode(Operand(sign_a, "finite", coefficient_a, exponent_a), fmt),
                encode(Operand(sign_b, "finite", coefficient_b, exponent_b), fmt))

    if shape < 0.25:
        exponent_b = generator.randint(0, fmt.exponent_max)
    elif shape < 0.75:
        exponent_b = exponent_a + generator.randint(-40, 40)
    else:
        exponent_b = exponent_a
    exponent_b = clamp_exponent(exponent_b, fmt)
    coefficient_a, coefficient_b = draw_coefficient(generator, fmt), draw_coefficient(generator, fmt)
    if 0.75 <= shape < 0.87:
        # near-halfway: B around half a unit in the last place of a full A
        coefficient_a = draw_coefficient(generator, fmt, fmt.digits)
        tail = generator.randint(0, 6)
        coefficient_b = generator.choice([5 * 10 ** tail, 5 * 10 ** tail - 1, 5 * 10 ** tail + 1])
        exponent_b = clamp_exponent(exponent_a - 1 - tail, fmt)
    elif shape >= 0.87:
        # cancellation: B close to A
        coefficient_b = max(0, coefficient_a + generator.randint(-1000, 1000))
        coefficient_b = min(coefficient_b, 10 ** fmt.digits - 1)
        exponent_b = exponent_a
    return (encode(Operand(sign_a, "finite", coefficient_a, exponent_a), fmt),
            encode(Operand(sign_b, "finite", coefficient_b, exponent_b), fmt))


def random_vectors(seed, fmt, count):
    generator = random.Random(seed)
    operations = [model.OP_ADD, model.OP_SUB, model.OP_CMP]
    if fmt is DECIMAL64:
        operations.append(model.OP_MUL)
    vectors = []
    for _ in range(count):
        operation = generator.choice(operations)
        a, b = draw_pair(generator, fmt, operation)
        vectors.append((opcode(fmt, operation), generator.randint(0, 4), a, b))
    return vectors


# directed files
def specials_vectors(seed):
    generator = random.Random(seed)
    vectors = []
    for fmt in (DECIMAL64, DECIMAL128):
        top = 10 ** (3 * fmt.declets) - 1
        values = [
            number(0, 0, 0, fmt), number(1, 0, 0, fmt),
            number(0, 15, -1, fmt), number(1, 25, -1, fmt),
            special(0, "infinity", fmt), special(1, "infinity", fmt),
            special(0, "quiet", fmt, 123), special(1, "quiet", fmt, top),
            special(0, "signaling", fmt, 456), special(1, "signaling", fmt, 0),
        ]
        operations = [model.OP_ADD, model.OP_SUB, model.OP_CMP]
        if fmt is DECIMAL64:
            operations.append(model.OP_MUL)
        for operation in operations:
            for a in values:
                for b in values:
                    vectors.append((opcode(fmt, operation), generator.randint(0, 4), a, b))
        # zero sums and products in every rounding direction
        zeros = [number(0, 0, 7, fmt), number(1, 0, -3, fmt), number(0, 0, 0, fmt), number(1, 0, 0, fmt)]
        for operation in operations:
            for rounding in range(5):
                for a in zeros:
                    for b in zeros[:2]:
                        vectors.append((opcode(fmt, operation), rounding, a, b))
            for rounding in range(5):
                vectors.append((opcode(fmt, operation), rounding, number(0, 42, 1, fmt), number(0, 42, 1, fmt)))
                vectors.append((opcode(fmt, operation), rounding, number(1, 42, 1, fmt), number(1, 420, 0, fmt)))
    return vectors


def subnormal_vectors(seed):
    generator = random.Random(seed)
    vectors = []
    for fmt in (DECIMAL64, DECIMAL128):
        tiny = -fmt.bias
        emin = tiny + fmt.digits - 1
        for rounding in range(5):
            for sign in (0, 1):
                pairs = [
                    (number(sign, 5, tiny, fmt), number(sign, 7, tiny, fmt), model.OP_ADD),
                    (number(sign, 10 ** (fmt.digits - 1) + 1, emin - fmt.digits + 1, fmt),
                     number(sign, 10 ** (fmt.digits - 1), emin - fmt.digits + 1, fmt), model.OP_SUB),
                    (number(sign, 10 ** fmt.digits - 1, tiny, fmt), number(sign, 1, tiny, fmt), model.OP_ADD),
                    (number(sign, 10 ** (fmt.digits - 1) - 1, tiny, fmt), number(sign, 1, tiny, fmt), model.OP_ADD),
                    (number(sign, 10 ** (fmt.digits - 1), tiny, fmt), number(sign, 1, tiny, fmt), model.OP_SUB),
                    (number(sign, 123, tiny + 5, fmt), number(1 - sign, 4567, tiny, fmt), model.OP_ADD),
                    (number(sign, 1, emin, fmt), number(sign, 1, tiny, fmt), model.OP_SUB),
                    (number(sign, 3, tiny, fmt), number(sign, 3, tiny, fmt), model.OP_SUB),
                    (number(sign, 77, tiny + 1, fmt), number(1 - sign, 770, tiny, fmt), model.OP_CMP),
                    (number(sign, 77, tiny + 1, fmt), number(sign, 771, tiny, fmt), model.OP_CMP),
                ]
                for a, b, operation in pairs:
                    vectors.append((opcode(fmt, operation), rounding, a, b))
            for _ in range(12):
                exponent_a = generator.randint(tiny, tiny + fmt.digits)
                exponent_b = generator.randint(tiny, tiny + fmt.digits)
                a = number(generator.randint(0, 1), draw_coefficient(generator, fmt), exponent_a, fmt)
                b = number(generator.randint(0, 1), draw_coefficient(generator, fmt), exponent_b, fmt)
                operation = generator.choice([model.OP_ADD, model.OP_SUB, model.OP_CMP])
                vectors.append((opcode(fmt, operation), rounding, a, b))

    # decimal64 multiply into and below the subnormal range
    fmt = DECIMAL64
    tiny = -fmt.bias
    for rounding in range(5):
        for sign in (0, 1):
            products = [
                (1, -200, 1, -190),
                (123456789, -200, 1, -205),
                (1, -300, 1, -300),
                (5, -200, 1, -199),
                (15, -200, 1, -200),
                (25, -200, 1, -200),
                (5, tiny, 1, -1),
                (9999999999999999, -207, 1, -207),
                (9999999999999999, -200, 9999999999999999, -213),
                (9999999999999995, -200, 1, -214),
                (1234567890123456, -100, 1234567890123456, -313),
                (1, tiny, 1, 0),
                (7, tiny, 3, -15),
                (0, tiny, 5, -100),
            ]
            for coefficient_a, exponent_a, coefficient_b, exponent_b in products:
                vectors.append((model.MUL64, rounding, number(sign, coefficient_a, exponent_a, fmt),
                                number(0, coefficient_b, exponent_b, fmt)))
        for _ in range(20):
            target = generator.randint(tiny - 40, tiny + 20)
            exponent_a = generator.randint(-200, 0)
            a = number(generator.randint(0, 1), draw_coefficient(generator, fmt), exponent_a, fmt)
            b = number(generator.randint(0, 1), draw_coefficient(generator, fmt),
                       max(tiny, min(369, target - exponent_a)), fmt)
            vectors.append((model.MUL64, rounding, a, b))
    return vectors


def overflow_vectors(seed):
    generator = random.Random(seed)
    vectors = []
    for fmt in (DECIMAL64, DECIMAL128):
        top = fmt.exponent_max - fmt.bias
        full = 10 ** fmt.digits - 1
        for rounding in range(5):
            for sign in (0, 1):
                pairs = [
                    (number(sign, full, top, fmt), number(sign, full, top, fmt), model.OP_ADD),
                    (number(sign, full, top, fmt), number(1 - sign, full, top, fmt), model.OP_SUB),
                    (number(sign, full, top, fmt), number(sign, 5, top - 1, fmt), model.OP_ADD),
                    (number(sign, full, top, fmt), number(sign, 49, top - 2, fmt), model.OP_ADD),
                    (number(sign, full, top, fmt), number(sign, 1, 0, fmt), model.OP_ADD),
                    (number(sign, full, top, fmt), number(1 - sign, 1, 0, fmt), model.OP_ADD),
                    (number(sign, full - 1, top, fmt), number(sign, 1, top, fmt), model.OP_ADD),
                    (number(sign, 10 ** (fmt.digits - 1), top, fmt), number(sign, full, top, fmt), model.OP_ADD),
                    (number(sign, full, top, fmt), number(1 - sign, full, top, fmt), model.OP_CMP),
                    (number(sign, 5 * 10 ** (fmt.digits - 1), top, fmt),
                     number(1 - sign, 5 * 10 ** (fmt.digits - 1), top, fmt), model.OP_CMP),
                ]
                for a, b, operation in pairs:
                    vectors.append((opcode(fmt, operation), rounding, a, b))

    fmt = DECIMAL64
    top = fmt.exponent_max - fmt.bias
    full = 10 ** fmt.digits - 1
    for rounding in range(5):
        for sign in (0, 1):
            products = [
                (1, 200, 1, 200),
                (full, 300, 2, 69),
                (full, 300, 1, 69),
                (full, 184, full, 185),
                (3162277660168379, 176, 3162277660168379, 177),
                (5, 369, 2, 14),
                (5, 369, 2, 15),
                (1, 369, 1, 16),
                (1, 369, 1, 15),
            ]
            for coefficient_a, exponent_a, coefficient_b, exponent_b in products:
                vectors.append((model.MUL64, rounding, number(sign, coefficient_a, exponent_a, fmt),
                                number(0, coefficient_b, exponent_b, fmt)))
            for _ in range(4):
                exponent_a = generator.randint(150, top)
                exponent_b = generator.randint(370, 400) - exponent_a
                vectors.append((model.MUL64, rounding,
                                number(sign, draw_coefficient(generator, fmt), exponent_a, fmt),
                                number(0, draw_coefficient(generator, fmt), exponent_b, fmt)))
    return vectors


def clamp_vectors(seed):
    generator = random.Random(seed)
    vectors = []
    fmt = DECIMAL64
    tiny = -fmt.bias
    top = fmt.exponent_max - fmt.bias
    for rounding in range(5):
        for sign in (0, 1):
            products = [
                (1, 200, 1, 180),
                (12, 200, 3, 170),
                (123456789, 300, 1, 76),
                (1, 369, 1, 1),
                (1, 369, 1, 15),
                (99, 369, 1, 14),
                (999999999999999, 300, 1, 70),
                (2, 190, 5, 190),
                (0, 300, 1, 300),
                (0, 369, 0, 369),
                (0, 100, 7, 269),
                (0, 100, 7, 270),
                (0, -300, 1, -300),
                (0, tiny, 0, tiny),
                (0, -1, 5, tiny),
                (0, 0, 5, tiny),
            ]
            for coefficient_a, exponent_a, coefficient_b, exponent_b in products:
                vectors.append((model.MUL64, rounding, number(sign, coefficient_a, exponent_a, fmt),
                                number(generator.randint(0, 1), coefficient_b, exponent_b, fmt)))
        for _ in range(10):
            digits = generator.randint(1, 15)
            exponent_a = generator.randint(180, 369)
            exponent_b = generator.randint(370, 384 - digits + 1) - exponent_a
            vectors.append((model.MUL64, rounding,
                            number(generator.randint(0, 1), draw_coefficient(generator, fmt, digits), exponent_a, fmt),
                            number(generator.randint(0, 1), 1, exponent_b, fmt)))
            exponent_a = generator.choice([generator.randint(tiny, 369), generator.randint(300, 369)])
            exponent_b = generator.choice([generator.randint(tiny, 0), generator.randint(0, 369)])
            vectors.append((model.MUL64, rounding, number(generator.randint(0, 1), 0, exponent_a, fmt),
                            number(generator.randint(0, 1), draw_coefficient(generator, fmt), exponent_b, fmt)))

    # zero and near-zero sums at the ends of the exponent range
    for fmt in (DECIMAL64, DECIMAL128):
        tiny = -fmt.bias
        top = fmt.exponent_max - fmt.bias
        for rounding in range(5):
            for operation in (model.OP_ADD, model.OP_SUB):
                vectors.append((opcode(fmt, operation), rounding, number(0, 0, top, fmt), number(1, 0, top, fmt)))
                vectors.append((opcode(fmt, operation), rounding, number(1, 0, tiny, fmt), number(0, 0, top, fmt)))
                vectors.append((opcode(fmt, operation), rounding, number(0, 7, top, fmt), number(0, 7, top, fmt)))
                vectors.append((opcode(fmt, operation), rounding, number(1, 3, top, fmt), number(0, 0, tiny, fmt)))
    return vectors


def effsub_vectors(seed):
    generator = random.Random(seed)
    vectors = []
    # review case: dropped digits of the subtrahend and the borrow
    review = (model.SUB128, model.RM_NEAREST_EVEN,
              number(0, 9876543210987654321098765432109876, 5, DECIMAL128),
              number(0, 1234567890123456789012345678901235, 0, DECIMAL128))
    vectors.append(review)
    for fmt in (DECIMAL64, DECIMAL128):
        center = 0
        for difference in range(41):
            for variant in range(6):
                rounding = generator.randint(0, 4)
                sign = generator.randint(0, 1)
                full = fmt.digits
                if variant == 0:
                    # full left operand, sticky digits
                    left = draw_coefficient(generator, fmt, full)
                    right = draw_coefficient(generator, fmt, full)
                elif variant == 1:
                    # short left operand: partly absorbed by its leading zeros
                    left = draw_coefficient(generator, fmt, generator.randint(1, full))
                    right = draw_coefficient(generator, fmt, generator.randint(1, full))
                elif variant == 2:
                    # dropped digits all zero
                    left = draw_coefficient(generator, fmt, full)
                    scale = 10 ** min(difference, full)
                    right = draw_coefficient(generator, fmt, full) // scale * scale
                elif variant == 3:
                    # leading one against nines: deep cancellation
                    left = 10 ** (full - 1)
                    right = 10 ** full - 1
                elif variant == 4:
                    # dropped digits just below and above a half
                    left = draw_coefficient(generator, fmt, full)
                    right = draw_coefficient(generator, fmt, full) // 1000 * 1000
                    right += generator.choice([499, 500, 501])
                else:
                    left = draw_coefficient(generator, fmt)
                    right = draw_coefficient(generator, fmt)
                left_operand = number(sign, left, center + difference, fmt)
                if generator.randint(0, 1):
                    pair = (left_operand, number(sign, right, center, fmt), model.OP_SUB)
                else:
                    pair = (left_operand, number(1 - sign, right, center, fmt), model.OP_ADD)
                a, b, operation = pair
                if generator.randint(0, 1):
                    a, b = b, a
                vectors.append((opcode(fmt, operation), rounding, a, b))
            # compares of the same shapes
            for _ in range(2):
                left = draw_coefficient(generator, fmt)
                right = draw_coefficient(generator, fmt)
                sign = generator.randint(0, 1)
                a = number(sign, left, center + difference, fmt)
                b = number(generator.choice([sign, sign, 1 - sign]), right, center, fmt)
                if generator.randint(0, 1):
                    a, b = b, a
                vectors.append((opcode(fmt, model.OP_CMP), generator.randint(0, 4), a, b))
        # zero left operand far above the other one
        for difference in (1, 3, 35, 40, 300):
            for sign in (0, 1):
                for operation in (model.OP_ADD, model.OP_SUB, model.OP_CMP):
                    a = number(sign, 0, difference - 10, fmt)
                    b = number(generator.randint(0, 1), draw_coefficient(generator, fmt), -10, fmt)
                    vectors.append((opcode(fmt, operation), generator.randint(0, 4), a, b))
                    vectors.append((opcode(fmt, operation), generator.randint(0, 4), b, a))
        # equal values under different quanta
        for difference in range(0, fmt.digits):
            value = draw_coefficient(generator, fmt, fmt.digits - difference)
            a = number(0, value, difference, fmt)
            b = number(0, value * 10 ** difference, 0, fmt)
            vectors.append((opcode(fmt, model.OP_CMP), generator.randint(0, 4), a, b))
            vectors.append((opcode(fmt, model.OP_SUB), generator.randint(0, 4), a, b))
    return vectors


def dropped_vectors(seed):
    generator = random.Random(seed)
    vectors = []

    # decimal64 products of full coefficients far below the subnormal range, so that rounding drops 16 to 34 of
    # their 31 or 32 digits; every third product has large coefficients, to vary its leading digits
    fmt = DECIMAL64
    for rounding in range(5):
        for sign in (0, 1):
            for index in range(80):
                dropped = generator.randint(16, 34)
                exponent_a = generator.randint(-fmt.bias, -dropped)
                exponent_b = -fmt.bias - dropped - exponent_a
                if index % 3:
                    coefficient_a = draw_coefficient(generator, fmt, fmt.digits)
                    coefficient_b = draw_coefficient(generator, fmt, fmt.digits)
                else:
                    coefficient_a = generator.randint(7 * 10 ** 15, 10 ** 16 - 1)
                    coefficient_b = generator.randint(7 * 10 ** 15, 10 ** 16 - 1)
                a = number(sign, coefficient_a, exponent_a, fmt)
                b = number(generator.randint(0, 1), coefficient_b, exponent_b, fmt)
                vectors.append((model.MUL64, rounding, a, b))

    # sums of full coefficients far apart, in the normal range and at the bottom of the subnormal range; rounding
    # drops up to 21 digits of a decimal64 window and 3 of a decimal128 one, and alignment drops the rest
    for fmt, count, largest_difference in ((DECIMAL64, 60, 40), (DECIMAL128, 40, 72)):
        for rounding in range(5):
            for sign in (0, 1):
                for index in range(count):
                    difference = generator.randint(fmt.digits - 3, largest_difference)
                    low = -fmt.bias if index % 2 else generator.randint(-fmt.bias, 0)
                    left = number(sign, draw_coefficient(generator, fmt, fmt.digits), low + difference, fmt)
                    right = number(generator.randint(0, 1), draw_coefficient(generator, fmt, fmt.digits), low, fmt)
                    operation = generator.choice([model.OP_ADD, model.OP_SUB, model.OP_ADD, model.OP_SUB,
                                                  model.OP_CMP])
                    a, b = (left, right) if generator.randint(0, 1) else (right, left)
                    vectors.append((opcode(fmt, operation), rounding, a, b))

    # decimal64 products wholly below the subnormal range, which round to zero or the smallest subnormal; the
    # exponent rises by 338 to 398, far beyond the product's digits
    fmt = DECIMAL64
    tiny = -fmt.bias
    for rounding in range(5):
        for sign in (0, 1):
            vectors.append((model.MUL64, rounding, number(sign, 1, tiny, fmt), number(0, 1, tiny + 1, fmt)))
            vectors.append((model.MUL64, rounding, number(sign, 1, tiny, fmt), number(0, 1, tiny, fmt)))
            for _ in range(8):
                a = number(sign, draw_coefficient(generator, fmt, generator.randint(1, fmt.digits)),
                           generator.randint(tiny, tiny + 30), fmt)
                b = number(generator.randint(0, 1), draw_coefficient(generator, fmt, generator.randint(1, fmt.digits)),
                           generator.randint(tiny, tiny + 30), fmt)
                if generator.randint(0, 1):
                    a, b = b, a
                vectors.append((model.MUL64, rounding, a, b))

    # decimal128 sums at the bottom of the range
    fmt = DECIMAL128
    tiny = -fmt.bias
    full = 10 ** fmt.digits - 1
    for rounding in range(5):
        sign = rounding % 2
        vectors.append((model.ADD128, rounding, number(sign, 1, tiny, fmt), number(sign, 1, tiny, fmt)))
        vectors.append((model.SUB128, rounding, number(sign, full, tiny, fmt), number(sign, 1, tiny, fmt)))
        vectors.append((model.ADD128, rounding, number(sign, 1, tiny + fmt.digits + 2, fmt),
                        number(1 - sign, draw_coefficient(generator, fmt, fmt.digits), tiny, fmt)))
        vectors.append((model.SUB128, rounding, number(sign, draw_coefficient(generator, fmt), tiny + 1, fmt),
                        number(generator.randint(0, 1), draw_coefficient(generator, fmt), tiny, fmt)))
    return vectors


def noncanonical_vectors(seed):
    generator = random.Random(seed)
    vectors = []
    for fmt in (DECIMAL64, DECIMAL128):
        operations = [model.OP_ADD, model.OP_SUB, model.OP_CMP]
        if fmt is DECIMAL64:
            operations.append(model.OP_MUL)
        trailing_width = 10 * fmt.declets
        for code in model.NONCANONICAL_DECLETS:
            for _ in range(3):
                position = generator.randrange(fmt.declets)
                base = number(generator.randint(0, 1), draw_coefficient(generator, fmt, fmt.digits),
                              generator.randint(-20, 20), fmt)
                a = base & ~(0x3FF << (10 * position)) | code << (10 * position)
                b = number(generator.randint(0, 1), draw_coefficient(generator, fmt),
                           generator.randint(-20, 20), fmt)
                if generator.randint(0, 1):
                    a, b = b, a
                vectors.append((opcode(fmt, generator.choice(operations)), generator.randint(0, 4), a, b))
        # every trailing declet non-canonical, as a residue stress
        for _ in range(8):
            trailing = 0
            for position in range(fmt.declets):
                trailing |= generator.choice(model.NONCANONICAL_DECLETS) << (10 * position)
            base = number(0, 9 * 10 ** (fmt.digits - 1), generator.randint(-10, 10), fmt)
            a = base & ~((1 << trailing_width) - 1) | trailing
            b = number(0, 0, 0, fmt)
            vectors.append((opcode(fmt, model.OP_ADD), generator.randint(0, 4), a, b))
            vectors.append((opcode(fmt, generator.choice(operations)), generator.randint(0, 4), a,
                            number(1, draw_coefficient(generator, fmt), generator.randint(-10, 10), fmt)))
        # infinities and NaNs with nonzero trailing and continuation bits
        below_combination = (1 << (fmt.width - 6)) - 1
        for _ in range(16):
            sign = generator.randint(0, 1)
            noise = generator.getrandbits(fmt.width - 6) & below_combination
            infinity = sign << (fmt.width - 1) | 0b11110 << (fmt.width - 6) | noise
            quiet_noise = noise & ~(1 << (fmt.width - 7))
            quiet = sign << (fmt.width - 1) | 0b11111 << (fmt.width - 6) | quiet_noise
            signaling = quiet | 1 << (fmt.width - 7)
            finite_sign = generator.randint(0, 1)
            finite_value = number(finite_sign, draw_coefficient(generator, fmt), generator.randint(-20, 20), fmt)
            for value in (infinity, quiet, signaling):
                operation = generator.choice(operations)
                pair = (value, finite_value) if generator.randint(0, 1) else (finite_value, value)
                vectors.append((opcode(fmt, operation), generator.randint(0, 4)) + pair)
            vectors.append((opcode(fmt, generator.choice(operations)), generator.randint(0, 4), infinity,
                            special(generator.randint(0, 1), "infinity", fmt)))
        # leading digits 8 and 9 of the combination field next to non-canonical declets
        for leading in (8, 9):
            for rounding in range(5):
                sign = generator.randint(0, 1)
                rest = generator.randint(0, 10 ** (fmt.digits - 1) - 1)
                base = number(sign, leading * 10 ** (fmt.digits - 1) + rest, generator.randint(-10, 10), fmt)
                a = base & ~0x3FF | generator.choice(model.NONCANONICAL_DECLETS)
                operation = generator.choice(operations)
                sign = generator.randint(0, 1)
                other = number(sign, draw_coefficient(generator, fmt), generator.randint(-12, 12), fmt)
                vectors.append((opcode(fmt, operation), rounding, a, other))
    return vectors


def inject_vectors():
    vectors = []
    for fmt in (DECIMAL64, DECIMAL128):
        for value in range(10):
            coefficient = int(str(value) * fmt.digits)
            operand = number(0, coefficient, 0, fmt)
            vectors.append((opcode(fmt, model.OP_ADD), model.RM_NEAREST_EVEN, operand, number(0, 0, 0, fmt)))
    return vectors


# writing
def vector_line(opcode_value, rounding, a, b, result):
    return (f"{opcode_value:01x}{rounding:01x}{a:032x}{b:032x}{result.data:032x}"
            f"{result.flags:02x}{result.r9:02x}{result.r3:02x}")


def render(seed, vectors):
    assert 0 < len(vectors) <= MAX_VECTORS, len(vectors)
    lines = [f"// generated by model/gen_vectors.py, seed {seed}"]
    for opcode_value, rounding, a, b in vectors:
        result = model.check_vector(opcode_value, rounding, a, b)
        lines.append(vector_line(opcode_value, rounding, a, b, result))
    lines.append(TERMINATOR)
    return "\n".join(lines) + "\n"


FILES = {
    "d64_random.vec": (1, lambda seed: random_vectors(seed, DECIMAL64, 1500)),
    "d128_random.vec": (2, lambda seed: random_vectors(seed, DECIMAL128, 1500)),
    "specials.vec": (3, specials_vectors),
    "subnormal.vec": (4, subnormal_vectors),
    "overflow.vec": (5, overflow_vectors),
    "clamp.vec": (6, clamp_vectors),
    "effsub.vec": (7, effsub_vectors),
    "noncanonical.vec": (8, noncanonical_vectors),
    "inject.vec": (9, lambda seed: inject_vectors()),
    "dropped.vec": (10, dropped_vectors),
}


def build_files():
    return {name: render(seed, make(seed)) for name, (seed, make) in FILES.items()}


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, text in build_files().items():
        (CASES / name).write_text(text)
        print(f"{name}: {text.count(chr(10)) - 2} vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
