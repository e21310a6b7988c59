#!/usr/bin/env python3
"""Vector generator for the rounder and checker unit benches.

Writes one hex line per vector (the packed layout of FIELDS below, first field
most significant) and a small include file with the vector count and width.
The expected results come from Python's decimal module in the contexts of the
specification. The s8 bundle is built with the window rules of the add path
(left operand shifted left by min(difference, leading zeros) plus two guard
digits, right operand shifted right, sticky and borrow below the window).
"""

import argparse
import decimal
import os
import random

OP_ADD, OP_SUB, OP_CMP, OP_MUL = 0, 1, 2, 3
KIND_FINITE, KIND_INF, KIND_NAN = 0, 1, 2
CLASS_FINITE, CLASS_INF, CLASS_QNAN, CLASS_SNAN = 0, 1, 2, 3

FORMATS = {
    0: dict(p=16, bias=398, emax_biased=767, payload=15,
            ctx=dict(prec=16, Emax=384, Emin=-383)),
    1: dict(p=34, bias=6176, emax_biased=12287, payload=33,
            ctx=dict(prec=34, Emax=6144, Emin=-6143)),
}
ROUNDINGS = [decimal.ROUND_HALF_EVEN, decimal.ROUND_DOWN, decimal.ROUND_CEILING,
             decimal.ROUND_FLOOR, decimal.ROUND_HALF_UP]

# name, width; the bench's packed struct lists the same fields in the same order
FIELDS = [
    ("op", 2), ("fmt", 1), ("rm", 3), ("kind", 2), ("sign", 1), ("invalid", 1),
    ("coef", 148), ("exp", 16), ("pref", 16), ("sticky", 1), ("cmp", 4), ("prod", 128),
    ("swap", 1), ("sub", 1), ("neg", 1), ("borrow", 1), ("drop_r9", 4), ("exp_off_r3", 2), ("zero", 1),
    ("a_sign", 1), ("a_class", 2), ("a_coef", 136), ("a_exp", 14),
    ("b_sign", 1), ("b_class", 2), ("b_coef", 136), ("b_exp", 14),
    ("a_r9", 4), ("a_r3", 2), ("b_r9", 4), ("b_r3", 2),
    ("x_kind", 2), ("x_sign", 1), ("x_coef", 136), ("x_exp", 14), ("x_flags", 5), ("x_cmp", 4),
    ("x_r9", 4), ("x_r3", 2), ("x_exp_r3", 2), ("x_w_r9", 4), ("x_w_r3", 2), ("x_max", 1),
]
VECTOR_BITS = sum(width for _, width in FIELDS)


def bcd(value):
    result = 0
    shift = 0
    while value:
        result |= (value % 10) << shift
        value //= 10
        shift += 4
    return result


def digit_sum(value):
    return sum(int(c) for c in str(value))


def residue3(exp, sign, cls):
    """r3 of a value: biased exponent (0 for an infinity or NaN), sign and class code, mod 3."""
    return ((exp if cls == CLASS_FINITE else 0) + sign + cls) % 3


def context(fmt, rm):
    ctx = decimal.Context(rounding=ROUNDINGS[rm], clamp=1, traps=[], **FORMATS[fmt]["ctx"])
    return ctx


class Operand:
    def __init__(self, fmt, cls, sign, coef, exp):
        self.fmt = fmt
        self.cls = cls
        self.sign = sign
        self.coef = coef
        self.exp = exp

    def to_decimal(self):
        bias = FORMATS[self.fmt]["bias"]
        if self.cls == CLASS_INF:
            return decimal.Decimal((self.sign, (0,), "F"))
        if self.cls == CLASS_QNAN:
            return decimal.Decimal((self.sign, tuple(int(c) for c in str(self.coef)), "n"))
        if self.cls == CLASS_SNAN:
            return decimal.Decimal((self.sign, tuple(int(c) for c in str(self.coef)), "N"))
        return decimal.Decimal((self.sign, tuple(int(c) for c in str(self.coef)), self.exp - bias))


def window(a, b, op):
    """The add path's s8 bundle for finite operands."""
    sign_b = b.sign ^ (op != OP_ADD)
    swap = 1 if b.exp > a.exp else 0
    left, right = (b, a) if swap else (a, b)
    sign_l = sign_b if swap else a.sign
    sign_r = a.sign if swap else sign_b
    diff = left.exp - right.exp
    if left.coef == 0:
        shift_left = diff
    else:
        shift_left = min(diff, 34 - len(str(left.coef)))
    shift_right = diff - shift_left
    left_w = left.coef * 10 ** (shift_left + 2)
    if shift_right <= 2:
        right_kept = right.coef * 10 ** (2 - shift_right)
        dropped = 0
    else:
        right_kept = right.coef // 10 ** (shift_right - 2)
        dropped = right.coef % 10 ** (shift_right - 2)
    sticky = 1 if dropped else 0
    sub = 1 if sign_l != sign_r else 0
    neg = 0
    borrow = 0
    if not sub:
        w = left_w + right_kept
        sign = sign_l
    elif left_w > right_kept or (left_w == right_kept and sticky):
        borrow = sticky
        w = left_w - right_kept - borrow
        sign = sign_l
    elif left_w < right_kept:
        assert not sticky
        neg = 1
        w = right_kept - left_w
        sign = sign_r
    else:
        w = 0
        sign = None
    exp_w = left.exp - shift_left - 2
    assert w < 10 ** 37
    return dict(w=w, exp=exp_w, sticky=sticky, swap=swap, sub=sub, neg=neg, borrow=borrow,
                drop_r9=digit_sum(dropped) % 9, exp_off_r3=(exp_w - right.exp) % 3, sign=sign)


def zero_sign(a, b, op, rm):
    sign_b = b.sign ^ (op != OP_ADD)
    if a.sign == sign_b:
        return a.sign
    return 1 if rm == 3 else 0


def build(a, b, op, rm, fmt):
    spec = FORMATS[fmt]
    ctx = context(fmt, rm)
    da = a.to_decimal()
    db = b.to_decimal()
    if op == OP_ADD:
        result = ctx.add(da, db)
    elif op == OP_MUL:
        result = ctx.multiply(da, db)
    else:
        result = ctx.subtract(da, db)
    flags = ctx.flags
    vec = {name: 0 for name, _ in FIELDS}
    vec.update(op=op, fmt=fmt, rm=rm)
    vec.update(a_sign=a.sign, a_class=a.cls, a_coef=bcd(a.coef), a_exp=a.exp,
               b_sign=b.sign, b_class=b.cls, b_coef=bcd(b.coef), b_exp=b.exp)
    vec.update(a_r9=digit_sum(a.coef) % 9, a_r3=residue3(a.exp, a.sign, a.cls),
               b_r9=digit_sum(b.coef) % 9, b_r3=residue3(b.exp, b.sign, b.cls))

    # compare outcome
    if op == OP_CMP:
        if da.is_nan() or db.is_nan():
            vec["cmp"] = 8
        else:
            order = (da > db) - (da < db)
            vec["cmp"] = {-1: 1, 0: 2, 1: 4}[order]
        vec["x_cmp"] = vec["cmp"]

    specials = a.cls != CLASS_FINITE or b.cls != CLASS_FINITE
    if specials:
        if result.is_nan():
            vec["kind"] = KIND_NAN
            digits = result.as_tuple().digits
            payload = int("".join(str(d) for d in digits)) if digits else 0
            vec["coef"] = bcd(payload)
            vec["x_coef"] = bcd(payload)
            vec["x_kind"] = KIND_NAN
        else:
            assert result.is_infinite()
            vec["kind"] = KIND_INF
            vec["x_kind"] = KIND_INF
        vec["sign"] = result.as_tuple().sign
        vec["x_sign"] = vec["sign"]
        vec["x_r3"] = residue3(0, vec["x_sign"], vec["x_kind"])
        vec["invalid"] = 1 if flags[decimal.InvalidOperation] else 0
        vec["x_flags"] = vec["invalid"] << 4
        return vec

    if op == OP_MUL:
        w = a.coef * b.coef
        exp_w = a.exp + b.exp - spec["bias"]
        vec.update(prod=bcd(w), exp=exp_w, pref=exp_w, sign=a.sign ^ b.sign)
        sticky = 0
    else:
        win = window(a, b, op)
        w = win["w"]
        exp_w = win["exp"]
        sticky = win["sticky"]
        sign = win["sign"] if win["sign"] is not None else zero_sign(a, b, op, rm)
        vec.update(coef=bcd(w), exp=exp_w, pref=min(a.exp, b.exp), sticky=sticky, sign=sign,
                   swap=win["swap"], sub=win["sub"], neg=win["neg"], borrow=win["borrow"],
                   drop_r9=win["drop_r9"], exp_off_r3=win["exp_off_r3"], zero=int(w == 0 and not sticky))
        # the window brackets the exact value
        # exact magnitude in units of the lower operand exponent
        base = min(a.exp, b.exp, exp_w)
        value_a = (-1) ** a.sign * a.coef * 10 ** (a.exp - base)
        value_b = (-1) ** (b.sign ^ (op != OP_ADD)) * b.coef * 10 ** (b.exp - base)
        exact = abs(value_a + value_b)
        if sticky:
            assert w * 10 ** (exp_w - base) < exact < (w + 1) * 10 ** (exp_w - base)
        else:
            assert w * 10 ** (exp_w - base) == exact
    vec["exp"] &= 0xFFFF
    vec["pref"] &= 0xFFFF
    vec["x_w_r9"] = digit_sum(w) % 9
    vec["x_w_r3"] = exp_w % 3

    sign, digits, exponent = result.as_tuple()
    vec["x_sign"] = sign
    if result.is_infinite():
        vec["x_kind"] = KIND_INF
        vec["x_r3"] = residue3(0, sign, KIND_INF)
    else:
        coef = int("".join(str(d) for d in digits))
        biased = exponent + spec["bias"]
        assert 0 <= biased <= spec["emax_biased"]
        vec["x_coef"] = bcd(coef)
        vec["x_exp"] = biased
        vec["x_r9"] = digit_sum(coef) % 9
        vec["x_exp_r3"] = biased % 3
        vec["x_r3"] = residue3(biased, sign, KIND_FINITE)
        vec["x_max"] = 1 if flags[decimal.Overflow] else 0
    if op != OP_CMP:
        vec["x_flags"] = ((1 if flags[decimal.Inexact] else 0)
                          | (1 if flags[decimal.Underflow] else 0) << 1
                          | (1 if flags[decimal.Overflow] else 0) << 2)
    return vec


def random_coef(rng, fmt, style):
    p = FORMATS[fmt]["p"]
    if style == "zero":
        return 0
    if style == "nines":
        return 10 ** rng.randint(1, p) - 1
    if style == "power":
        return 10 ** rng.randint(0, p - 1)
    if style == "half":
        n = rng.randint(1, p - 1)
        return 5 * 10 ** n
    if style == "full":
        return rng.randint(10 ** (p - 1), 10 ** p - 1)
    length = rng.randint(1, p)
    return rng.randint(10 ** (length - 1) if length > 1 else 1, 10 ** length - 1)


def random_exp(rng, fmt, style, other=None):
    top = FORMATS[fmt]["emax_biased"]
    if style == "top":
        return rng.randint(top - 40, top)
    if style == "bottom":
        return rng.randint(0, 40)
    if style == "near" and other is not None:
        return max(0, min(top, other + rng.randint(-40, 40)))
    if style == "mid":
        return FORMATS[fmt]["bias"] + rng.randint(-40, 40)
    return rng.randint(0, top)


def random_finite(rng, fmt, other=None, exp_style=None, coef_style=None):
    coef_style = coef_style or rng.choice(["any", "any", "any", "full", "full", "nines", "power", "half", "zero"])
    exp_style = exp_style or rng.choice(["near", "near", "near", "mid", "any", "top", "bottom"])
    return Operand(fmt, CLASS_FINITE, rng.randint(0, 1), random_coef(rng, fmt, coef_style),
                   random_exp(rng, fmt, exp_style, other))


def random_special(rng, fmt):
    cls = rng.choice([CLASS_INF, CLASS_QNAN, CLASS_SNAN])
    payload = rng.choice([0, rng.randint(0, 10 ** FORMATS[fmt]["payload"] - 1)])
    # the decoded exponent of a special is not defined, so it is random here
    exp = rng.choice([0, rng.randint(0, FORMATS[fmt]["emax_biased"])])
    return Operand(fmt, cls, rng.randint(0, 1), payload if cls != CLASS_INF else 0, exp)


def named_cases():
    cases = []
    # subtraction with dropped digits and a borrow, ties to even (result residue 3)
    a = Operand(1, CLASS_FINITE, 0, 9876543210987654321098765432109876, 5 + 6176)
    b = Operand(1, CLASS_FINITE, 0, 1234567890123456789012345678901235, 0 + 6176)
    cases.append((a, b, OP_SUB, 0, 1))
    # overflow toward zero gives the largest finite number (residues 0 and 2)
    a = Operand(0, CLASS_FINITE, 0, 9999999999999999, 369 + 398)
    cases.append((a, a, OP_ADD, 1, 0))
    for rm in range(5):
        for sign in (0, 1):
            a = Operand(0, CLASS_FINITE, sign, 9999999999999999, 767)
            cases.append((a, a, OP_ADD, rm, 0))
            a = Operand(1, CLASS_FINITE, sign, 10 ** 34 - 1, 12287)
            cases.append((a, a, OP_ADD, rm, 1))
            a = Operand(0, CLASS_FINITE, sign, 9999999999999999, 600)
            b = Operand(0, CLASS_FINITE, 0, 9999999999999999, 600)
            cases.append((a, b, OP_MUL, rm, 0))
    # clamped zeros of multiply
    for ea, eb in ((0, 0), (767, 767), (100, 100), (767, 400)):
        a = Operand(0, CLASS_FINITE, 0, 0, ea)
        b = Operand(0, CLASS_FINITE, 1, 1234, eb)
        cases.append((a, b, OP_MUL, 0, 0))
    # fold-down of multiply
    a = Operand(0, CLASS_FINITE, 0, 12, 767)
    b = Operand(0, CLASS_FINITE, 0, 3, 398 + 5)
    cases.append((a, b, OP_MUL, 0, 0))
    # rounding carry into a new digit
    a = Operand(0, CLASS_FINITE, 0, 9999999999999999, 398)
    b = Operand(0, CLASS_FINITE, 0, 5, 397)
    for rm in range(5):
        cases.append((a, b, OP_ADD, rm, 0))
    # a rounding carry out of the last digit at the top exponent
    for rm in range(5):
        for fmt, coef, top in ((0, 10 ** 16 - 1, 767), (1, 10 ** 34 - 1, 12287)):
            a = Operand(fmt, CLASS_FINITE, rm % 2, coef, top)
            b = Operand(fmt, CLASS_FINITE, rm % 2, 5, top - 1)
            cases.append((a, b, OP_ADD, rm, fmt))
    # a tiny result that rounds to the smallest normal number
    a = Operand(0, CLASS_FINITE, 0, 999999999999999, 0)
    b = Operand(0, CLASS_FINITE, 0, 9, 0)
    cases.append((a, b, OP_ADD, 0, 0))
    # every pair of operand classes and signs, zeros included, for the predicted sign and class
    rng = random.Random(7)
    for fmt in (0, 1):
        for op in (OP_ADD, OP_SUB, OP_CMP, OP_MUL):
            if op == OP_MUL and fmt == 1:
                continue
            for kind_a in ("finite", "zero", CLASS_INF, CLASS_QNAN, CLASS_SNAN):
                for kind_b in ("finite", "zero", CLASS_INF, CLASS_QNAN, CLASS_SNAN):
                    for sign_a in (0, 1):
                        for sign_b in (0, 1):
                            pair = []
                            for kind, sign in ((kind_a, sign_a), (kind_b, sign_b)):
                                if kind == "finite":
                                    operand = random_finite(rng, fmt, exp_style="mid", coef_style="any")
                                elif kind == "zero":
                                    operand = random_finite(rng, fmt, exp_style="mid", coef_style="zero")
                                else:
                                    operand = random_special(rng, fmt)
                                    operand.cls = kind
                                    operand.coef = 0 if kind == CLASS_INF else operand.coef
                                operand.sign = sign
                                pair.append(operand)
                            cases.append((pair[0], pair[1], op, rng.randint(0, 4), fmt))
    # exact zeros of an effective subtraction and of two zeros, in every rounding direction
    for fmt in (0, 1):
        for rm in range(5):
            for sign_a in (0, 1):
                for sign_b in (0, 1):
                    for op in (OP_ADD, OP_SUB, OP_CMP):
                        a = random_finite(rng, fmt, exp_style="mid", coef_style="full")
                        a.sign = sign_a
                        b = Operand(fmt, CLASS_FINITE, sign_b, a.coef, a.exp)
                        cases.append((a, b, op, rm, fmt))
                        a = Operand(fmt, CLASS_FINITE, sign_a, 0, rng.randint(0, FORMATS[fmt]["emax_biased"]))
                        b = Operand(fmt, CLASS_FINITE, sign_b, 0, rng.randint(0, FORMATS[fmt]["emax_biased"]))
                        cases.append((a, b, op, rm, fmt))
    return cases


def random_case(rng):
    fmt = rng.choice([0, 1])
    op = rng.choice([OP_ADD, OP_SUB, OP_CMP, OP_MUL, OP_MUL])
    if op == OP_MUL:
        fmt = 0
    rm = rng.randint(0, 4)
    if rng.random() < 0.04:
        a = random_special(rng, fmt) if rng.random() < 0.7 else random_finite(rng, fmt)
        b = random_special(rng, fmt) if rng.random() < 0.7 else random_finite(rng, fmt)
        return a, b, op, rm, fmt
    a = random_finite(rng, fmt)
    if op == OP_MUL:
        style = rng.choice(["mid", "any", "top", "bottom", "near"])
        target = 2 * FORMATS[0]["bias"] - a.exp + rng.randint(-60, 60)
        b = random_finite(rng, fmt, other=max(0, min(767, target)), exp_style=style)
        if rng.random() < 0.5:
            b.exp = max(0, min(767, target))
        return a, b, op, rm, fmt
    b = random_finite(rng, fmt, other=a.exp)
    if rng.random() < 0.15:
        # near cancellation
        b.coef = a.coef + rng.randint(-3, 3) if a.coef > 3 else a.coef
        b.exp = a.exp
        b.sign = a.sign ^ (op == OP_ADD)
    if rng.random() < 0.1:
        # ties: the right operand's top dropped digit is 5
        b.exp = max(0, a.exp - rng.randint(1, FORMATS[fmt]["p"] + 3))
        b.coef = 5 * 10 ** rng.randint(0, FORMATS[fmt]["p"] - 1)
    return a, b, op, rm, fmt


def pack(vec):
    value = 0
    for name, width in FIELDS:
        field = vec[name]
        assert 0 <= field < (1 << width), (name, field)
        value = (value << width) | field
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    cases = named_cases()
    while len(cases) < args.count:
        cases.append(random_case(rng))
    lines = []
    for a, b, op, rm, fmt in cases:
        lines.append("%0*x" % ((VECTOR_BITS + 3) // 4, pack(build(a, b, op, rm, fmt))))
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "round_vectors.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "round_vectors.svh"), "w") as out:
        out.write("// written by tests/unit/round_vectors.py\n")
        out.write("localparam int VECTOR_BITS = %d;\n" % VECTOR_BITS)
        out.write("localparam int VECTOR_COUNT = %d;\n" % len(lines))
    print("wrote %d vectors of %d bits" % (len(lines), VECTOR_BITS))


if __name__ == "__main__":
    main()
