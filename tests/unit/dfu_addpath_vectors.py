#!/usr/bin/env python3
"""Vectors for the add path bench (dfu_align and dfu_bcd_add).

Each line holds one s2 operand bundle and the s8 bundle that the add path must
produce for it. Before a line is written, the s8 bundle is rounded here with
Python's decimal module at the format's precision and preferred exponent, and
the outcome must equal Python's own add, subtract, compare or multiply result
with the same flags. Usage: dfu_addpath_vectors.py OUTPUT [COUNT] [SEED]
"""

import decimal
import random
import sys

OP_ADD, OP_SUB, OP_CMP, OP_MUL = 0, 1, 2, 3
CLASS_FINITE, CLASS_INF, CLASS_QNAN, CLASS_SNAN = 0, 1, 2, 3
KIND_FINITE, KIND_INF, KIND_NAN = 0, 1, 2
CMP_LESS, CMP_EQUAL, CMP_GREATER, CMP_UNORDERED = 1, 2, 4, 8
RM_DOWNWARD = 3

DIGITS = (16, 34)
BIAS = (398, 6176)
EXP_MAX = (767, 12287)
EMAX = (384, 6144)
PAYLOAD_DIGITS = (15, 33)
ROUNDING = (decimal.ROUND_HALF_EVEN, decimal.ROUND_DOWN, decimal.ROUND_CEILING,
            decimal.ROUND_FLOOR, decimal.ROUND_HALF_UP)

FIELD_DIGITS = 34
GUARD_DIGITS = 2
WINDOW_DIGITS = 37


def context(fmt, rm):
    return decimal.Context(prec=DIGITS[fmt], Emax=EMAX[fmt], Emin=1 - EMAX[fmt], clamp=1,
                           traps=[], rounding=ROUNDING[rm])


def digit_count(value):
    return len(str(value)) if value else 0


def digit_sum(value):
    return sum(int(character) for character in str(value))


def to_decimal(operand, fmt):
    sign, cls, exp, coef = operand
    if cls == CLASS_INF:
        return decimal.Decimal((sign, (0,), "F"))
    if cls == CLASS_QNAN:
        return decimal.Decimal((sign, tuple(map(int, str(coef))), "n"))
    if cls == CLASS_SNAN:
        return decimal.Decimal((sign, tuple(map(int, str(coef))), "N"))
    return decimal.Decimal((sign, tuple(map(int, str(coef))), exp - BIAS[fmt]))


def flags_of(ctx):
    return (int(ctx.flags[decimal.Inexact]), int(ctx.flags[decimal.Underflow]),
            int(ctx.flags[decimal.Overflow]), int(ctx.flags[decimal.InvalidOperation]))


# add path model: the s8 bundle
def add_path(op, fmt, rm, a, b):
    a_sign, a_cls, a_exp, a_coef = a
    b_sign, b_cls, b_exp, b_coef = b
    b_sign_eff = b_sign ^ int(op in (OP_SUB, OP_CMP))
    a_nan = a_cls in (CLASS_QNAN, CLASS_SNAN)
    b_nan = b_cls in (CLASS_QNAN, CLASS_SNAN)
    bundle = dict(kind=KIND_FINITE, sign=0, invalid=0, coef=0, exp=0, pref=0, sticky=0,
                  cmp=0, swap=0, sub=0, neg=0, borrow=0, drop_r9=0, off_r3=0)

    # specials
    if a_nan or b_nan:
        take_a = a_cls == CLASS_SNAN or (a_cls == CLASS_QNAN and b_cls != CLASS_SNAN)
        bundle.update(kind=KIND_NAN, sign=a_sign if take_a else b_sign,
                      coef=a_coef if take_a else b_coef,
                      invalid=int(CLASS_SNAN in (a_cls, b_cls)))
        if op == OP_CMP:
            bundle["cmp"] = CMP_UNORDERED
    elif op == OP_MUL and CLASS_INF in (a_cls, b_cls):
        zero = (a_cls == CLASS_FINITE and a_coef == 0) or (b_cls == CLASS_FINITE and b_coef == 0)
        if zero:
            bundle.update(kind=KIND_NAN, invalid=1)
        else:
            bundle.update(kind=KIND_INF, sign=a_sign ^ b_sign)
    elif op != OP_MUL and CLASS_INF in (a_cls, b_cls):
        inf_sign = a_sign if a_cls == CLASS_INF else b_sign_eff
        if a_cls == CLASS_INF and b_cls == CLASS_INF and a_sign != b_sign_eff:
            bundle.update(kind=KIND_NAN, invalid=int(op != OP_CMP))
            if op == OP_CMP:
                bundle["cmp"] = CMP_EQUAL
        else:
            bundle.update(kind=KIND_INF, sign=inf_sign)
            if op == OP_CMP:
                bundle["cmp"] = CMP_LESS if inf_sign else CMP_GREATER
    elif op == OP_MUL:
        exp = a_exp + b_exp - BIAS[fmt]
        bundle.update(sign=a_sign ^ b_sign, exp=exp, pref=exp)
    else:
        bundle.update(window(rm, a_sign, a_exp, a_coef, b_sign_eff, b_exp, b_coef))
        if op == OP_CMP:
            zero = bundle["coef"] == 0 and not bundle["sticky"]
            bundle["cmp"] = CMP_EQUAL if zero else (CMP_LESS if bundle["sign"] else CMP_GREATER)
    bundle["digits"] = digit_count(bundle["coef"])
    return bundle


def window(rm, a_sign, a_exp, a_coef, b_sign, b_exp, b_coef):
    swap = int(b_exp > a_exp)
    if swap:
        left, left_exp, left_sign, right, right_exp, right_sign = (
            b_coef, b_exp, b_sign, a_coef, a_exp, a_sign)
    else:
        left, left_exp, left_sign, right, right_exp, right_sign = (
            a_coef, a_exp, a_sign, b_coef, b_exp, b_sign)
    sub = int(left_sign != right_sign)
    difference = left_exp - right_exp

    # a zero left operand takes any shift, so the right operand keeps every digit
    leading_zeros = FIELD_DIGITS - digit_count(left)
    if left == 0 or difference <= leading_zeros:
        left_shift, right_shift = (difference if left else 0), 0
    else:
        left_shift, right_shift = leading_zeros, difference - leading_zeros
    left_value = left * 10 ** (left_shift + GUARD_DIGITS)
    right_ext = right * 10 ** GUARD_DIGITS
    kept, dropped = divmod(right_ext, 10 ** right_shift)
    sticky = int(dropped != 0)

    neg = borrow = 0
    if not sub:
        coef = left_value + kept
    elif sticky:
        assert left_value > kept
        borrow = 1
        coef = left_value - kept - 1
    elif left_value >= kept:
        coef = left_value - kept
    else:
        neg = 1
        coef = kept - left_value
    assert 0 <= coef < 10 ** WINDOW_DIGITS

    exp = right_exp + right_shift - GUARD_DIGITS
    if coef == 0 and not sticky:
        sign = int(rm == RM_DOWNWARD) if sub else left_sign
    else:
        sign = left_sign ^ neg
    return dict(sign=sign, coef=coef, exp=exp, pref=min(a_exp, b_exp), sticky=sticky,
                swap=swap, sub=sub, neg=neg, borrow=borrow, drop_r9=digit_sum(dropped) % 9,
                off_r3=(exp - right_exp) % 3)


# what the rounder makes of the bundle, through Python
def round_bundle(bundle, fmt, rm):
    coef, exp, pref = bundle["coef"], bundle["exp"], bundle["pref"]
    if bundle["sticky"]:
        assert digit_count(coef) >= FIELD_DIGITS + 1
        coef, exp = coef * 10 + 5, exp - 1
    elif exp <= pref:
        assert coef % 10 ** (pref - exp) == 0
        coef, exp = coef // 10 ** (pref - exp), pref
    else:
        assert digit_count(coef) >= FIELD_DIGITS + 1
    ctx = context(fmt, rm)
    value = ctx.create_decimal(decimal.Decimal((bundle["sign"], tuple(map(int, str(coef))),
                                                exp - BIAS[fmt])))
    return value, flags_of(ctx)


def same(x, y):
    return x.as_tuple() == y.as_tuple()


def kind_of(value):
    if value.is_nan():
        return KIND_NAN
    if value.is_infinite():
        return KIND_INF
    return KIND_FINITE


def validate(op, fmt, rm, a, b, bundle):
    x, y = to_decimal(a, fmt), to_decimal(b, fmt)
    ctx = context(fmt, rm)
    if op == OP_ADD:
        want = ctx.add(x, y)
    elif op == OP_MUL:
        want = ctx.multiply(x, y)
    else:
        want = ctx.subtract(x, y)
    want_flags = flags_of(ctx)
    where = f"op {op} fmt {fmt} rm {rm} {x} {y}: {bundle}"

    # a finite bundle may still overflow to infinity in the rounder
    assert bundle["kind"] == kind_of(want) or bundle["kind"] == KIND_FINITE, where
    if op == OP_CMP:
        compare_ctx = context(fmt, rm)
        order = compare_ctx.compare(x, y)
        outcome = CMP_UNORDERED if order.is_nan() else {-1: CMP_LESS, 0: CMP_EQUAL,
                                                         1: CMP_GREATER}[int(order)]
        assert bundle["cmp"] == outcome, where
        assert bundle["invalid"] == flags_of(compare_ctx)[3], where
    else:
        assert bundle["invalid"] == want_flags[3], where

    if bundle["kind"] == KIND_NAN:
        assert bundle["sign"] == want.as_tuple().sign, where
        payload = int("".join(map(str, want.as_tuple().digits)) or "0")
        assert bundle["coef"] == payload, where
    elif bundle["kind"] == KIND_INF:
        assert bundle["sign"] == want.as_tuple().sign, where
    elif op == OP_MUL:
        ctx = context(fmt, rm)
        product = a[3] * b[3]
        got = ctx.create_decimal(decimal.Decimal((bundle["sign"], tuple(map(int, str(product))),
                                                  bundle["exp"] - BIAS[fmt])))
        assert same(got, want) and flags_of(ctx) == want_flags, where
    else:
        got, got_flags = round_bundle(bundle, fmt, rm)
        assert same(got, want), f"{where} got {got} want {want}"
        assert got_flags[:3] == want_flags[:3], f"{where} flags {got_flags} {want_flags}"


# operands
def random_coef(rng, fmt, digits=None):
    if digits is None:
        digits = rng.choice([0, 1, 2, rng.randint(1, DIGITS[fmt]), DIGITS[fmt], DIGITS[fmt]])
    if digits == 0:
        return 0
    style = rng.random()
    if style < 0.1:
        return 10 ** digits - 1
    if style < 0.2:
        return 10 ** (digits - 1)
    return rng.randint(10 ** (digits - 1), 10 ** digits - 1)


def random_exp(rng, fmt):
    style = rng.random()
    if style < 0.1:
        return rng.randint(0, 40)
    if style < 0.2:
        return rng.randint(EXP_MAX[fmt] - 40, EXP_MAX[fmt])
    if style < 0.6:
        return BIAS[fmt] + rng.randint(-40, 40)
    return rng.randint(0, EXP_MAX[fmt])


def finite(rng, fmt, coef=None, exp=None, sign=None):
    return (rng.randint(0, 1) if sign is None else sign, CLASS_FINITE,
            random_exp(rng, fmt) if exp is None else exp,
            random_coef(rng, fmt) if coef is None else coef)


def special(rng, fmt):
    cls = rng.choice([CLASS_INF, CLASS_QNAN, CLASS_SNAN])
    payload = 0
    if cls != CLASS_INF and rng.random() < 0.8:
        payload = rng.randint(0, 10 ** rng.randint(1, PAYLOAD_DIGITS[fmt]) - 1)
    # the exponent of a special is not defined, so it is random here
    return (rng.randint(0, 1), cls, rng.randint(0, EXP_MAX[fmt]), payload)


def operand(rng, fmt):
    style = rng.random()
    if style < 0.12:
        return special(rng, fmt)
    if style < 0.22:
        return finite(rng, fmt, coef=0)
    return finite(rng, fmt)


def cases(rng, count):
    # effective subtractions with exponent differences 0 to 40
    for fmt in (0, 1):
        for difference in range(41):
            for _ in range(12):
                op = rng.choice([OP_ADD, OP_SUB, OP_CMP])
                a = finite(rng, fmt)
                exp_b = a[2] - difference if rng.random() < 0.5 else a[2] + difference
                exp_b = min(max(exp_b, 0), EXP_MAX[fmt])
                b = finite(rng, fmt, exp=exp_b)
                b_sign = a[0] ^ int(op == OP_ADD)
                if rng.random() < 0.5:
                    b = (b_sign, CLASS_FINITE, b[2], b[3])
                yield op, fmt, rng.randint(0, 4), a, b

    # cancellation: equal values and near neighbours, in several representations
    for fmt in (0, 1):
        for _ in range(400):
            op = rng.choice([OP_ADD, OP_SUB, OP_CMP])
            a = finite(rng, fmt, coef=random_coef(rng, fmt, DIGITS[fmt]))
            scale = rng.randint(0, DIGITS[fmt] - digit_count(a[3]) + 3)
            coef_b = a[3] * 10 ** scale if digit_count(a[3] * 10 ** scale) <= DIGITS[fmt] else a[3]
            if coef_b == a[3]:
                scale = 0
            coef_b += rng.choice([0, 0, 1, -1, 10, -10, rng.randint(-999, 999)])
            coef_b = min(max(coef_b, 0), 10 ** DIGITS[fmt] - 1)
            exp_b = max(a[2] - scale, 0)
            b_sign = a[0] ^ int(op == OP_ADD)
            b = (b_sign, CLASS_FINITE, exp_b, coef_b)
            if rng.random() < 0.5:
                a, b = b, a
            yield op, fmt, rng.randint(0, 4), a, b

    # zeros of both signs
    for fmt in (0, 1):
        for op in (OP_ADD, OP_SUB, OP_CMP, OP_MUL):
            if op == OP_MUL and fmt == 1:
                continue
            for rm in range(5):
                for a_sign in (0, 1):
                    for b_sign in (0, 1):
                        for _ in range(3):
                            a = finite(rng, fmt, coef=0, sign=a_sign)
                            b = finite(rng, fmt, coef=0 if rng.random() < 0.6 else None,
                                       sign=b_sign)
                            yield op, fmt, rm, a, b
                            yield op, fmt, rm, b, a

    # a zero against a number far away in exponent
    for fmt in (0, 1):
        for _ in range(200):
            op = rng.choice([OP_ADD, OP_SUB, OP_CMP])
            z = finite(rng, fmt, coef=0)
            n = finite(rng, fmt, coef=random_coef(rng, fmt, rng.randint(1, DIGITS[fmt])))
            yield (op, fmt, rng.randint(0, 4), z, n) if rng.random() < 0.5 else (
                op, fmt, rng.randint(0, 4), n, z)

    # specials against everything
    for fmt in (0, 1):
        for _ in range(400):
            op = rng.choice([OP_ADD, OP_SUB, OP_CMP] + ([OP_MUL] if fmt == 0 else []))
            a, b = special(rng, fmt), operand(rng, fmt)
            if rng.random() < 0.5:
                a, b = b, a
            yield op, fmt, rng.randint(0, 4), a, b
        for cls_a in range(4):
            for cls_b in range(4):
                for op in (OP_ADD, OP_SUB, OP_CMP, OP_MUL):
                    if op == OP_MUL and fmt == 1:
                        continue
                    for a_sign in (0, 1):
                        for b_sign in (0, 1):
                            a = special(rng, fmt) if cls_a else finite(rng, fmt)
                            b = special(rng, fmt) if cls_b else finite(rng, fmt)
                            a = (a_sign, cls_a, a[2], a[3] if cls_a != CLASS_INF else 0)
                            b = (b_sign, cls_b, b[2], b[3] if cls_b != CLASS_INF else 0)
                            yield op, fmt, rng.randint(0, 4), a, b

    # multiply
    for _ in range(600):
        yield OP_MUL, 0, rng.randint(0, 4), operand(rng, 0), operand(rng, 0)

    # random
    for _ in range(count):
        fmt = rng.randint(0, 1)
        op = rng.choice([OP_ADD, OP_SUB, OP_CMP] + ([OP_MUL] if fmt == 0 else []))
        yield op, fmt, rng.randint(0, 4), operand(rng, fmt), operand(rng, fmt)


def line(op, fmt, rm, a, b, bundle):
    def digits_hex(value, digits):
        return f"{int(str(value)):0{digits}d}"

    fields = [f"{op:x}", f"{fmt:x}", f"{rm:x}"]
    for sign, cls, exp, coef in (a, b):
        fields += [f"{sign:x}", f"{cls:x}", f"{exp:04x}", digits_hex(coef, 34)]
    fields += [f"{bundle['kind']:x}", f"{bundle['sign']:x}", f"{bundle['invalid']:x}",
               digits_hex(bundle["coef"], 37), f"{bundle['exp'] & 0xFFFF:04x}",
               f"{bundle['pref'] & 0xFFFF:04x}", f"{bundle['sticky']:x}", f"{bundle['cmp']:x}",
               f"{bundle['swap']:x}", f"{bundle['sub']:x}", f"{bundle['neg']:x}",
               f"{bundle['borrow']:x}", f"{bundle['drop_r9']:x}", f"{bundle['off_r3']:x}",
               f"{bundle['digits']:02x}"]
    return " ".join(fields)


def main():
    output = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20000
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rng = random.Random(seed)
    lines = []
    for op, fmt, rm, a, b in cases(rng, count):
        bundle = add_path(op, fmt, rm, a, b)
        validate(op, fmt, rm, a, b, bundle)
        lines.append(line(op, fmt, rm, a, b, bundle))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors written to {output}")


if __name__ == "__main__":
    main()
