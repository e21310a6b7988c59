import decimal
from dataclasses import dataclass


@dataclass(frozen=True)
class Format:
    name: str
    width: int
    digits: int
    bias: int
    declets: int
    continuation_bits: int

    @property
    def exponent_max(self):
        return (3 << self.continuation_bits) - 1

    @property
    def exponent_min_normal(self):
        return self.digits - 1

    @property
    def adjusted_max(self):
        return self.exponent_max + self.digits - 1


DECIMAL64 = Format("decimal64", 64, 16, 398, 5, 8)
DECIMAL128 = Format("decimal128", 128, 34, 6176, 11, 12)
FORMATS = (DECIMAL64, DECIMAL128)

# port opcodes and rounding directions
OP_ADD, OP_SUB, OP_CMP, OP_MUL = 0, 1, 2, 3
ADD64, SUB64, CMP64, MUL64 = 0x0, 0x1, 0x2, 0x3
ADD128, SUB128, CMP128 = 0x8, 0x9, 0xA
LEGAL_OPCODES = (ADD64, SUB64, CMP64, MUL64, ADD128, SUB128, CMP128)
RM_NEAREST_EVEN, RM_TOWARD_ZERO, RM_UPWARD, RM_DOWNWARD, RM_NEAREST_AWAY = range(5)
ROUNDING_NAMES = ("RNE", "RTZ", "RUP", "RDN", "RNA")
PYTHON_ROUNDING = (decimal.ROUND_HALF_EVEN, decimal.ROUND_DOWN, decimal.ROUND_CEILING,
                   decimal.ROUND_FLOOR, decimal.ROUND_HALF_UP)

# res_flags bits
FLAG_INEXACT, FLAG_UNDERFLOW, FLAG_OVERFLOW, FLAG_DIVIDE, FLAG_INVALID = 1, 2, 4, 8, 16

# compare outcome bits of res_data
COMPARE_LESS, COMPARE_EQUAL, COMPARE_GREATER, COMPARE_UNORDERED = 1, 2, 4, 8

RESIDUE_SKIPPED = 0xFF

# class codes of the r3 residue and of the result register
CLASS_FINITE, CLASS_INFINITY, CLASS_QUIET, CLASS_SIGNALING = range(4)
CLASS_CODES = {"finite": CLASS_FINITE, "infinity": CLASS_INFINITY, "quiet": CLASS_QUIET,
               "signaling": CLASS_SIGNALING}

# injector fields; control is INJECT.control, which overrides field
FIELD_COEFFICIENT, FIELD_EXPONENT = 0, 1
CONTROL_SIGN, CONTROL_CLASS_LOW, CONTROL_CLASS_HIGH = 0, 1, 2

# datapath sizes
FIELD_DIGITS = 34
GUARD_DIGITS = 2
WINDOW_DIGITS = 37


def opcode_format(opcode):
    return DECIMAL128 if opcode & 8 else DECIMAL64


def opcode_operation(opcode):
    return opcode & 3


# declet codec (bits p q r s t u v w x y, p the most significant)
def declet_decode(declet):
    p, q, r, s, t, u, v, w, x, y = ((declet >> (9 - position)) & 1 for position in range(10))
    if not v:
        return (p << 2 | q << 1 | r, s << 2 | t << 1 | u, w << 2 | x << 1 | y)
    if (w, x) == (0, 0):
        return (p << 2 | q << 1 | r, s << 2 | t << 1 | u, 8 | y)
    if (w, x) == (0, 1):
        return (p << 2 | q << 1 | r, 8 | u, s << 2 | t << 1 | y)
    if (w, x) == (1, 0):
        return (8 | r, s << 2 | t << 1 | u, p << 2 | q << 1 | y)
    if (s, t) == (0, 0):
        return (8 | r, 8 | u, p << 2 | q << 1 | y)
    if (s, t) == (0, 1):
        return (8 | r, p << 2 | q << 1 | u, 8 | y)
    if (s, t) == (1, 0):
        return (p << 2 | q << 1 | r, 8 | u, 8 | y)
    return (8 | r, 8 | u, 8 | y)


def declet_encode(high, middle, low):
    # any 4-bit codes are accepted: a digit with bit 3 set is taken as 8 plus its bit 0, as the logic does
    a, b, c, d = (high >> 3) & 1, (high >> 2) & 1, (high >> 1) & 1, high & 1
    e, f, g, h = (middle >> 3) & 1, (middle >> 2) & 1, (middle >> 1) & 1, middle & 1
    i, j, k, m = (low >> 3) & 1, (low >> 2) & 1, (low >> 1) & 1, low & 1
    r, u, y = d, h, m
    large = (a, e, i)
    if large == (0, 0, 0):
        p, q, s, t, v, w, x = b, c, f, g, 0, j, k
    elif large == (0, 0, 1):
        p, q, s, t, v, w, x = b, c, f, g, 1, 0, 0
    elif large == (0, 1, 0):
        p, q, s, t, v, w, x = b, c, j, k, 1, 0, 1
    elif large == (1, 0, 0):
        p, q, s, t, v, w, x = j, k, f, g, 1, 1, 0
    elif large == (1, 1, 0):
        p, q, s, t, v, w, x = j, k, 0, 0, 1, 1, 1
    elif large == (1, 0, 1):
        p, q, s, t, v, w, x = f, g, 0, 1, 1, 1, 1
    elif large == (0, 1, 1):
        p, q, s, t, v, w, x = b, c, 1, 0, 1, 1, 1
    else:
        p, q, s, t, v, w, x = 0, 0, 1, 1, 1, 1, 1
    declet = 0
    for bit in (p, q, r, s, t, u, v, w, x, y):
        declet = declet << 1 | bit
    return declet


DECLET_DIGITS = [declet_decode(declet) for declet in range(1024)]


def declet_value(declet):
    high, middle, low = DECLET_DIGITS[declet]
    return 100 * high + 10 * middle + low


def declet_from_value(value):
    return declet_encode(value // 100, value // 10 % 10, value % 10)


def is_canonical_declet(declet):
    return declet_from_value(declet_value(declet)) == declet


NONCANONICAL_DECLETS = [declet for declet in range(1024) if not is_canonical_declet(declet)]


# operands and results
@dataclass(frozen=True)
class Operand:
    sign: int
    kind: str
    coefficient: int = 0
    exponent: int = 0

    @property
    def is_nan(self):
        return self.kind in ("quiet", "signaling")

    @property
    def is_finite(self):
        return self.kind == "finite"

    @property
    def class_code(self):
        return CLASS_CODES[self.kind]

    @property
    def is_zero(self):
        return self.is_finite and self.coefficient == 0


def trailing_value(trailing, fmt):
    value = 0
    for index in reversed(range(fmt.declets)):
        value = value * 1000 + declet_value((trailing >> (10 * index)) & 0x3FF)
    return value


def trailing_bits(value, fmt):
    bits = 0
    for index in range(fmt.declets):
        bits |= declet_from_value(value // 1000 ** index % 1000) << (10 * index)
    return bits


def decode(bits, fmt):
    trailing_width = 10 * fmt.declets
    sign = (bits >> (fmt.width - 1)) & 1
    combination = (bits >> (fmt.width - 6)) & 0x1F
    continuation = (bits >> trailing_width) & ((1 << fmt.continuation_bits) - 1)
    trailing = trailing_value(bits & ((1 << trailing_width) - 1), fmt)
    if combination == 0b11110:
        return Operand(sign, "infinity")
    if combination == 0b11111:
        signaling = (continuation >> (fmt.continuation_bits - 1)) & 1
        return Operand(sign, "signaling" if signaling else "quiet", trailing)
    if combination >> 3 == 0b11:
        exponent_high, leading = (combination >> 1) & 3, 8 | (combination & 1)
    else:
        exponent_high, leading = combination >> 3, combination & 7
    exponent = exponent_high << fmt.continuation_bits | continuation
    return Operand(sign, "finite", leading * 10 ** (3 * fmt.declets) + trailing, exponent)


def encode(operand, fmt):
    trailing_width = 10 * fmt.declets
    top = operand.sign << (fmt.width - 1)
    if operand.kind == "infinity":
        return top | 0b11110 << (fmt.width - 6)
    if operand.is_nan:
        assert 0 <= operand.coefficient < 10 ** (3 * fmt.declets)
        signaling = 1 << (fmt.continuation_bits - 1) if operand.kind == "signaling" else 0
        return (top | 0b11111 << (fmt.width - 6) | signaling << trailing_width
                | trailing_bits(operand.coefficient, fmt))
    assert 0 <= operand.coefficient < 10 ** fmt.digits, operand
    assert 0 <= operand.exponent <= fmt.exponent_max, operand
    leading, trailing = divmod(operand.coefficient, 10 ** (3 * fmt.declets))
    exponent_high = operand.exponent >> fmt.continuation_bits
    if leading < 8:
        combination = exponent_high << 3 | leading
    else:
        combination = 0b11000 | exponent_high << 1 | (leading & 1)
    continuation = operand.exponent & ((1 << fmt.continuation_bits) - 1)
    return (top | combination << (fmt.width - 6) | continuation << trailing_width
            | trailing_bits(trailing, fmt))


def finite(sign, coefficient, exponent, fmt):
    # exponent given unbiased (quantum exponent)
    return Operand(sign, "finite", coefficient, exponent + fmt.bias)


def context(fmt, rounding):
    emax = fmt.adjusted_max - fmt.bias
    return decimal.Context(prec=fmt.digits, Emax=emax, Emin=1 - emax, clamp=1, traps=[],
                           rounding=PYTHON_ROUNDING[rounding])


def to_decimal(operand, fmt):
    sign = "-" if operand.sign else ""
    if operand.kind == "infinity":
        return decimal.Decimal(sign + "Infinity")
    if operand.kind == "quiet":
        return decimal.Decimal(f"{sign}NaN{operand.coefficient}")
    if operand.kind == "signaling":
        return decimal.Decimal(f"{sign}sNaN{operand.coefficient}")
    return decimal.Decimal(f"{sign}{operand.coefficient}E{operand.exponent - fmt.bias}")


def from_decimal(value, fmt):
    sign, digits, exponent = value.as_tuple()
    coefficient = int("".join(map(str, digits)) or "0")
    if exponent == "F":
        return Operand(sign, "infinity")
    if exponent == "n":
        return Operand(sign, "quiet", coefficient)
    if exponent == "N":
        return Operand(sign, "signaling", coefficient)
    return Operand(sign, "finite", coefficient, exponent + fmt.bias)


# residues
def digit_sum(value):
    return sum(int(character) for character in str(value))


def coefficient_residue(value):
    return digit_sum(value) % 9


def control_residue(sign, code):
    return (sign + code) % 3


def operand_residues(operand):
    # (r9, r3) as stored for a register; an infinity or NaN counts its exponent and its r9 as 0
    if not operand.is_finite:
        return 0, control_residue(operand.sign, operand.class_code)
    return (coefficient_residue(operand.coefficient),
            (operand.exponent + control_residue(operand.sign, CLASS_FINITE)) % 3)


def result_residues(operand):
    # (r9, r3) of a result; r9 is skipped for an infinity or NaN
    r9, r3 = operand_residues(operand)
    return (r9 if operand.is_finite else RESIDUE_SKIPPED), r3


def exponent_residue(operand):
    # always the decoded exponent, so that a stored r3 enters only through the storage term
    return operand.exponent % 3 if operand.is_finite else 0


def storage_term(operand, stored=None):
    # stored r3 less the r3 of the decoded operand; 0 for a correct or a regenerated operand
    if stored is None:
        return 0
    return (stored[1] - operand_residues(operand)[1]) % 3


def coefficient_part(operand, stored=None):
    return stored[0] if stored is not None else coefficient_residue(operand.coefficient)


def bcd_code_residue(codes):
    # digit codes above 9 count at their binary weight
    return sum(codes) % 9


# reference arithmetic
@dataclass(frozen=True)
class Result:
    data: int
    flags: int
    r9: int
    r3: int
    value: Operand = None
    outcome: int = 0
    difference: Operand = None


def port_flags(flags):
    value = 0
    if flags[decimal.Inexact]:
        value |= FLAG_INEXACT
    if flags[decimal.Underflow]:
        value |= FLAG_UNDERFLOW
    if flags[decimal.Overflow]:
        value |= FLAG_OVERFLOW
    if flags[decimal.InvalidOperation]:
        value |= FLAG_INVALID
    return value


def check_opcode(opcode, rounding):
    if opcode not in LEGAL_OPCODES or not 0 <= rounding <= 4:
        raise ValueError(f"reserved opcode {opcode:x} or rounding direction {rounding}")


def operand_bits(bits, fmt):
    return bits & ((1 << fmt.width) - 1)


def execute(opcode, rounding, a_bits, b_bits):
    check_opcode(opcode, rounding)
    fmt = opcode_format(opcode)
    operation = opcode_operation(opcode)
    a = decode(operand_bits(a_bits, fmt), fmt)
    b = decode(operand_bits(b_bits, fmt), fmt)
    x, y = to_decimal(a, fmt), to_decimal(b, fmt)
    arithmetic = context(fmt, rounding)

    if operation == OP_CMP:
        order = arithmetic.compare(x, y)
        if order.is_nan():
            outcome = COMPARE_UNORDERED
        else:
            outcome = {-1: COMPARE_LESS, 0: COMPARE_EQUAL, 1: COMPARE_GREATER}[int(order)]
        flags = FLAG_INVALID if arithmetic.flags[decimal.InvalidOperation] else 0
        # the check covers the rounded difference A - B, specials included
        difference = from_decimal(context(fmt, rounding).subtract(x, y), fmt)
        r9, r3 = result_residues(difference)
        return Result(outcome, flags, r9, r3, None, outcome, difference)

    if operation == OP_ADD:
        value = arithmetic.add(x, y)
    elif operation == OP_SUB:
        value = arithmetic.subtract(x, y)
    else:
        if fmt is not DECIMAL64:
            raise ValueError("multiply is decimal64 only")
        value = arithmetic.multiply(x, y)
    result = from_decimal(value, fmt)
    r9, r3 = result_residues(result)
    return Result(encode(result, fmt), port_flags(arithmetic.flags), r9, r3, result)


# register file with residues and format flags
class RegisterFile:
    def __init__(self):
        self.data = [None] * 128
        self.residues = [None] * 128
        self.whole = [None] * 128

    def write(self, enables, tag, data):
        even = tag & 0x7E
        if enables == 3:
            self.data[even] = data >> 64
            self.data[even + 1] = data & (2 ** 64 - 1)
            self.residues[even] = operand_residues(decode(data, DECIMAL128))
            self.residues[even + 1] = None
            self.whole[even] = self.whole[even + 1] = True
            return
        for enable, register, half in ((2, even, data >> 64), (1, even + 1, data & (2 ** 64 - 1))):
            if enables & enable:
                self.data[register] = half
                self.residues[register] = operand_residues(decode(half, DECIMAL64))
                self.whole[register] = False

    def read(self, tag, fmt):
        # returns the operand bits, its residues and whether the stored residues were usable
        if fmt is DECIMAL64:
            bits = self.data[tag]
            usable = self.whole[tag] is False
            stored = self.residues[tag]
        else:
            even = tag & 0x7E
            bits = self.data[even] << 64 | self.data[even + 1]
            usable = self.whole[even] is True and self.whole[even + 1] is True
            stored = self.residues[even]
        residues = stored if usable else operand_residues(decode(bits, fmt))
        return bits, residues, usable


# hardware-style datapath: window, rounding and the checker's information
@dataclass(frozen=True)
class Alignment:
    swap: int
    subtract: int
    negative: int
    borrow: int
    sticky: int
    drop_r9: int
    exponent_offset_r3: int
    left_shift: int
    right_shift: int
    window: int
    exponent: int
    preferred: int
    sign: int


@dataclass(frozen=True)
class Rounding:
    kind: str
    sign: int
    coefficient: int
    exponent: int
    shift: int
    drop_r9: int
    increment: int
    carry: int
    fold: int
    largest: int
    zero_clamp: int
    flags: int


def digit_count(value):
    return len(str(value)) if value else 0


def align(a, b, negate_b, rounding):
    sign_b = b.sign ^ negate_b
    swap = int(b.exponent > a.exponent)
    left, right = (b, a) if swap else (a, b)
    left_sign, right_sign = (sign_b, a.sign) if swap else (a.sign, sign_b)
    subtract = int(left_sign != right_sign)

    # a zero left operand counts as all leading zeros, so the right operand is never shifted out
    difference = left.exponent - right.exponent
    if left.coefficient == 0:
        left_shift = difference
    else:
        left_shift = min(difference, FIELD_DIGITS - digit_count(left.coefficient))
    right_shift = difference - left_shift
    left_value = left.coefficient * 10 ** (left_shift + GUARD_DIGITS)
    if right_shift <= GUARD_DIGITS:
        kept, dropped = right.coefficient * 10 ** (GUARD_DIGITS - right_shift), 0
    else:
        kept, dropped = divmod(right.coefficient, 10 ** (right_shift - GUARD_DIGITS))
    sticky = int(dropped != 0)

    negative = borrow = 0
    if not subtract:
        window = left_value + kept
        sign = left_sign
    elif left_value >= kept:
        borrow = sticky
        window = left_value - kept - borrow
        sign = left_sign
    else:
        assert not sticky
        negative = 1
        window = kept - left_value
        sign = right_sign
    if window == 0 and not sticky and subtract:
        sign = int(rounding == RM_DOWNWARD)
    assert 0 <= window < 10 ** WINDOW_DIGITS
    exponent = left.exponent - left_shift - GUARD_DIGITS
    return Alignment(swap, subtract, negative, borrow, sticky, coefficient_residue(dropped),
                     (exponent - right.exponent) % 3, left_shift, right_shift, window, exponent,
                     right.exponent, sign)


def round_increment(rounding, sign, last_digit, position, inexact):
    # position: 0 below half, 1 exactly half, 2 above half
    if not inexact:
        return 0
    if rounding == RM_NEAREST_EVEN:
        return int(position == 2 or (position == 1 and last_digit % 2 == 1))
    if rounding == RM_TOWARD_ZERO:
        return 0
    if rounding == RM_UPWARD:
        return int(not sign)
    if rounding == RM_DOWNWARD:
        return int(sign)
    return int(position >= 1)


def overflow_to_largest(rounding, sign):
    return (rounding == RM_TOWARD_ZERO or (rounding == RM_UPWARD and sign)
            or (rounding == RM_DOWNWARD and not sign))


def round_window(window, exponent, sticky, sign, preferred, rounding, fmt):
    if window == 0 and not sticky:
        result_exponent = min(max(preferred, 0), fmt.exponent_max)
        zero_clamp = int(result_exponent != preferred)
        return Rounding("finite", sign, 0, result_exponent, result_exponent - exponent, 0, 0, 0,
                        0, 0, zero_clamp, 0)

    digits = digit_count(window)
    adjusted = exponent + digits - 1
    result_exponent = max(preferred, exponent + digits - fmt.digits, 0)
    shift = result_exponent - exponent
    assert shift >= 0
    kept, dropped = divmod(window, 10 ** shift)
    inexact = int(dropped != 0 or sticky)
    if shift == 0:
        position = 0
    else:
        half = 5 * 10 ** (shift - 1)
        if dropped > half or (dropped == half and sticky):
            position = 2
        elif dropped == half:
            position = 1
        else:
            position = 0
    increment = round_increment(rounding, sign, kept % 10, position, inexact)
    coefficient = kept + increment
    carry = int(coefficient == 10 ** fmt.digits)
    if carry:
        coefficient //= 10
        result_exponent += 1

    flags = 0
    if inexact:
        flags |= FLAG_INEXACT
    if inexact and adjusted < fmt.exponent_min_normal:
        flags |= FLAG_UNDERFLOW
    if result_exponent + digit_count(coefficient) - 1 > fmt.adjusted_max:
        flags = FLAG_OVERFLOW | FLAG_INEXACT
        if overflow_to_largest(rounding, sign):
            return Rounding("finite", sign, 10 ** fmt.digits - 1, fmt.exponent_max, shift,
                            coefficient_residue(dropped), increment, carry, 0, 1, 0, flags)
        return Rounding("infinity", sign, 0, 0, shift, coefficient_residue(dropped), increment,
                        carry, 0, 0, 0, flags)
    fold = max(0, result_exponent - fmt.exponent_max)
    return Rounding("finite", sign, coefficient * 10 ** fold, result_exponent - fold, shift,
                    coefficient_residue(dropped), increment, carry, fold, 0, 0, flags)


def datapath(opcode, rounding, a, b):
    # finite operands only; returns the alignment (None for multiply) and the rounding
    fmt = opcode_format(opcode)
    operation = opcode_operation(opcode)
    if operation == OP_MUL:
        window = a.coefficient * b.coefficient
        exponent = a.exponent + b.exponent - fmt.bias
        rounded = round_window(window, exponent, 0, a.sign ^ b.sign, exponent, rounding, fmt)
        return None, rounded
    alignment = align(a, b, int(operation != OP_ADD), rounding)
    rounded = round_window(alignment.window, alignment.exponent, alignment.sticky, alignment.sign,
                           alignment.preferred, rounding, fmt)
    return alignment, rounded


# residue prediction from the operand residues and the datapath's counts
def predict_window(operation, fmt, residues_a, residues_b, alignment):
    # residues are (r9, exponent residue) here
    r9_a, r3_a = residues_a
    r9_b, r3_b = residues_b
    if operation == OP_MUL:
        return (r9_a * r9_b) % 9, (r3_a + r3_b - fmt.bias) % 3
    r9_left, r9_right = (r9_b, r9_a) if alignment.swap else (r9_a, r9_b)
    r3_right = r3_a if alignment.swap else r3_b
    r3 = (r3_right + alignment.exponent_offset_r3) % 3
    if not alignment.subtract:
        return (r9_left + r9_right - alignment.drop_r9) % 9, r3
    if alignment.negative:
        return (r9_right - r9_left) % 9, r3
    return (r9_left - r9_right + alignment.drop_r9 - alignment.borrow) % 9, r3


def predict_result(window_residues, rounded, fmt):
    # r9 and exponent residue of a finite result; a clamped zero is not substituted, and its shift holds the clamp
    if rounded.largest:
        return 0, fmt.exponent_max % 3
    r9 = (window_residues[0] - rounded.drop_r9 + rounded.increment) % 9
    r3 = (window_residues[1] + rounded.shift + rounded.carry - rounded.fold) % 3
    return r9, r3


def predict_special(operation, a, b):
    # sign and class code of a result with an infinity or NaN operand
    for operand, kind in ((a, "signaling"), (b, "signaling"), (a, "quiet"), (b, "quiet")):
        if operand.kind == kind:
            return operand.sign, CLASS_QUIET
    if operation == OP_MUL:
        if a.is_zero or b.is_zero:
            return 0, CLASS_QUIET
        return a.sign ^ b.sign, CLASS_INFINITY
    sign_b = b.sign ^ int(operation != OP_ADD)
    if a.kind == "infinity" and b.kind == "infinity" and a.sign != sign_b:
        return 0, CLASS_QUIET
    return (a.sign if a.kind == "infinity" else sign_b), CLASS_INFINITY


def predict_sign(operation, rounding, a, b, alignment):
    # sign of a finite result from the operand signs and the datapath's swap, complement and zero decisions
    if operation == OP_MUL:
        return a.sign ^ b.sign
    sign_b = b.sign ^ int(operation != OP_ADD)
    left_sign, right_sign = (sign_b, a.sign) if alignment.swap else (a.sign, sign_b)
    if alignment.window == 0 and not alignment.sticky:
        return int(rounding == RM_DOWNWARD) if left_sign != right_sign else left_sign
    return left_sign ^ alignment.negative


def predict_from(opcode, rounding, a, b, alignment, rounded, residues_a=None, residues_b=None):
    # the checker's view: operands, stored residues and the datapath's decisions, never the result register
    fmt = opcode_format(opcode)
    operation = opcode_operation(opcode)
    storage = storage_term(a, residues_a) + storage_term(b, residues_b)
    if not (a.is_finite and b.is_finite):
        sign, code = predict_special(operation, a, b)
        return RESIDUE_SKIPPED, (control_residue(sign, code) + storage) % 3, sign, code
    sign = predict_sign(operation, rounding, a, b, alignment)
    if rounded.kind == "infinity":
        return RESIDUE_SKIPPED, (control_residue(sign, CLASS_INFINITY) + storage) % 3, sign, CLASS_INFINITY
    window_residues = predict_window(operation, fmt,
                                     (coefficient_part(a, residues_a), exponent_residue(a)),
                                     (coefficient_part(b, residues_b), exponent_residue(b)),
                                     alignment)
    r9, exponent = predict_result(window_residues, rounded, fmt)
    return r9, (exponent + control_residue(sign, CLASS_FINITE) + storage) % 3, sign, CLASS_FINITE


def predict_outcome(opcode, rounding, a, b, residues_a=None, residues_b=None):
    # predicted (r9, r3, sign, class code) of the result, or of the compare's rounded difference
    alignment = rounded = None
    if a.is_finite and b.is_finite:
        alignment, rounded = datapath(opcode, rounding, a, b)
    return predict_from(opcode, rounding, a, b, alignment, rounded, residues_a, residues_b)


def predict(opcode, rounding, a, b, residues_a=None, residues_b=None):
    # predicted (r9, r3); r9 is skipped for a predicted infinity or NaN
    return predict_outcome(opcode, rounding, a, b, residues_a, residues_b)[:2]


def check_flag(predicted, regenerated):
    # the comparison: r3 always, r9 only for a predicted finite result
    if predicted[1] != regenerated[1]:
        return 1
    return int(predicted[0] != RESIDUE_SKIPPED and predicted[0] != regenerated[0])


def check_vector(opcode, rounding, a_bits, b_bits):
    # reference result, with the datapath model and the residue prediction held against it
    result = execute(opcode, rounding, a_bits, b_bits)
    fmt = opcode_format(opcode)
    a = decode(operand_bits(a_bits, fmt), fmt)
    b = decode(operand_bits(b_bits, fmt), fmt)
    r9, r3, sign, code = predict_outcome(opcode, rounding, a, b)
    assert (r9, r3) == (result.r9, result.r3), \
        f"prediction {(r9, r3)} against {(result.r9, result.r3)} for {opcode:x} {rounding} {a} {b}"
    expected = result.difference if opcode_operation(opcode) == OP_CMP else result.value
    # sign and class on their own, because r3 alone can alias them
    assert (sign, code) == (expected.sign, expected.class_code), \
        f"predicted sign and class {(sign, code)} against {expected} for {opcode:x} {rounding} {a} {b}"
    regenerated = register_residues(*result_register(expected, fmt))
    assert not check_flag((r9, r3), regenerated), \
        f"prediction {(r9, r3)} against the register's {regenerated} for {opcode:x} {rounding} {a} {b}"
    if a.is_finite and b.is_finite:
        _, rounded = datapath(opcode, rounding, a, b)
        if rounded.kind == "infinity":
            model = Operand(rounded.sign, "infinity")
        else:
            model = Operand(rounded.sign, "finite", rounded.coefficient, rounded.exponent)
        assert model == expected, f"datapath {model} against {expected} for {opcode:x} {rounding} {a} {b}"
        if opcode_operation(opcode) != OP_CMP:
            assert rounded.flags == result.flags, \
                f"datapath flags {rounded.flags:x} against {result.flags:x} for {opcode:x} {rounding} {a} {b}"
    return result


# injector view: the BCD result register with one bit inverted
def result_register(result, fmt):
    # digit codes, exponent, sign and class flops of a result; an infinity holds zeros and a NaN its payload
    coefficient = result.coefficient if result.kind != "infinity" else 0
    codes = [coefficient // 10 ** position % 10 for position in range(fmt.digits)]
    exponent = result.exponent if result.is_finite else 0
    return codes, exponent, result.sign, result.class_code


def register_residues(codes, exponent, sign, code):
    # the regenerated r3 takes the exponent flops as they are, whatever the class flops say
    return bcd_code_residue(codes), (exponent + control_residue(sign, code)) % 3


def pack_register(codes, exponent, sign, code, fmt):
    # the port encoding of the register; class codes 2 and 3 both leave as a NaN with a zero continuation field
    top = sign << (fmt.width - 1)
    if code == CLASS_INFINITY:
        return top | 0b11110 << (fmt.width - 6)
    trailing = 0
    for declet in range(fmt.declets):
        low, middle, high = codes[3 * declet: 3 * declet + 3]
        trailing |= declet_encode(high, middle, low) << (10 * declet)
    if code != CLASS_FINITE:
        return top | 0b11111 << (fmt.width - 6) | trailing
    leading = codes[3 * fmt.declets]
    exponent_high = exponent >> fmt.continuation_bits
    if leading & 8:
        combination = 0b11000 | exponent_high << 1 | (leading & 1)
    else:
        combination = exponent_high << 3 | leading
    continuation = exponent & ((1 << fmt.continuation_bits) - 1)
    return top | (combination & 0x1F) << (fmt.width - 6) | continuation << (10 * fmt.declets) | trailing


def flip_register(result, fmt, field, index, control=0):
    # the result register after one coefficient, exponent or control flip
    codes, exponent, sign, code = result_register(result, fmt)
    if control:
        if index == CONTROL_SIGN:
            sign ^= 1
        elif index == CONTROL_CLASS_LOW:
            code ^= 1
        elif index == CONTROL_CLASS_HIGH:
            code ^= 2
    else:
        if not result.is_finite:
            raise ValueError("a coefficient or exponent injection takes a finite result only")
        if field == FIELD_COEFFICIENT and index < 4 * fmt.digits:
            codes[index // 4] ^= 1 << (index % 4)
        elif field == FIELD_EXPONENT and index < fmt.continuation_bits + 2:
            exponent ^= 1 << index
    return codes, exponent, sign, code


def inject(result, fmt, field, index, control=0):
    # returns the port data and the regenerated (r9, r3) of the result register after the flip
    register = flip_register(result, fmt, field, index, control)
    return pack_register(*register, fmt), register_residues(*register)


def inject_port(data, fmt, index):
    # the port register bit res_data[index], after the encoder; an index at or beyond the width flips nothing
    return data ^ (1 << index) if index < fmt.width else data


# port parity check
def parity(value):
    return bin(value).count("1") & 1


def parity_groups(fmt):
    # (lowest bit, width) of every group: declets, exponent continuation, combination, sign, decimal64 upper half
    trailing = 10 * fmt.declets
    groups = [(10 * declet, 10) for declet in range(fmt.declets)]
    groups += [(trailing, fmt.continuation_bits), (fmt.width - 6, 5), (fmt.width - 1, 1)]
    if fmt is DECIMAL64:
        groups.append((64, 64))
    return groups


def port_parities(data, fmt):
    return tuple(parity(data >> low & ((1 << width) - 1)) for low, width in parity_groups(fmt))


def declet_parity(high, middle, low):
    # a digit with bit 3 set is large; its bits 1 and 2 never reach the declet
    bits = 0
    for digit in (high, middle, low):
        bits ^= digit & 1
        if not digit & 8:
            bits ^= (digit >> 1 ^ digit >> 2) & 1
    large = (high >> 3 & 1, middle >> 3 & 1, low >> 3 & 1)
    return bits ^ int(large == (0, 0, 1) or large[:2] == (1, 1))


def predict_parities(codes, exponent, sign, code, fmt):
    # from the BCD result register alone, never from the encoder
    declets = [0] * fmt.declets
    continuation = combination = 0
    if code != CLASS_INFINITY:
        declets = [declet_parity(codes[3 * declet + 2], codes[3 * declet + 1], codes[3 * declet])
                   for declet in range(fmt.declets)]
    if code == CLASS_FINITE:
        leading = codes[3 * fmt.declets]
        continuation = parity(exponent & ((1 << fmt.continuation_bits) - 1))
        combination = parity(exponent >> fmt.continuation_bits & 3)
        combination ^= leading & 1 if leading & 8 else parity(leading & 7)
    elif code != CLASS_INFINITY:
        combination = 1
    groups = declets + [continuation, combination, sign]
    if fmt is DECIMAL64:
        groups.append(0)
    return tuple(groups)


def predict_compare_parities(outcome, fmt):
    # the outcome sits in declet 0 whatever the format
    return (parity(outcome & 15),) + (0,) * (len(parity_groups(fmt)) - 1)


def result_parities(result, fmt):
    # predicted parities of a clean result of execute
    if result.value is None:
        return predict_compare_parities(result.outcome, fmt)
    return predict_parities(*result_register(result.value, fmt), fmt)


def parity_mismatch(predicted, data, fmt):
    return int(predicted != port_parities(data, fmt))


def check_result(predicted, regenerated, predicted_parities, data, fmt, enabled=1):
    # (chk_err, ERROR_LOG.residue, ERROR_LOG.parity); the log fields are those of a flagged result
    residue = check_flag(predicted, regenerated)
    port = parity_mismatch(predicted_parities, data, fmt)
    return int(enabled and (residue or port)), residue, port


def inject_checked(result, fmt, field, index, control=0, port=0):
    # port data, regenerated (r9, r3) and port parity mismatch of a result after one flip; port overrides control,
    # which overrides field
    if port:
        register = result_register(result, fmt)
        data = inject_port(pack_register(*register, fmt), fmt, index)
    else:
        register = flip_register(result, fmt, field, index, control)
        data = pack_register(*register, fmt)
    return data, register_residues(*register), parity_mismatch(predict_parities(*register, fmt), data, fmt)


# declet single-bit flips that stay canonical and keep the value mod 9
def silent_declet_flips():
    count = 0
    for value in range(1000):
        declet = declet_from_value(value)
        for bit in range(10):
            flipped = declet ^ (1 << bit)
            if is_canonical_declet(flipped) and declet_value(flipped) % 9 == value % 9:
                count += 1
    return count
