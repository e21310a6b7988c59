import copy
import dataclasses
import random
import sys
import traceback

import dfu_model as model
import gen_vectors
from dfu_model import DECIMAL64, DECIMAL128, Operand

OPERATION_NAMES = ("add", "subtract", "compare", "multiply")

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name} {detail}")


def run(name, function):
    # a crash counts as a failure of its group
    global failed
    try:
        function()
    except Exception:
        failed += 1
        print(f"FAIL {name} raised")
        traceback.print_exc()


# encodings typed in from the standard's definition
KNOWN_ENCODINGS = [
    (DECIMAL64, 0x2238000000000001, Operand(0, "finite", 1, 398)),
    (DECIMAL64, 0xA238000000000000, Operand(1, "finite", 0, 398)),
    (DECIMAL64, 0x2238000000000010, Operand(0, "finite", 10, 398)),
    (DECIMAL64, 0x77FCFF3FCFF3FCFF, Operand(0, "finite", 9999999999999999, 767)),
    (DECIMAL64, 0x0000000000000001, Operand(0, "finite", 1, 0)),
    (DECIMAL64, 0x7800000000000000, Operand(0, "infinity")),
    (DECIMAL64, 0xF800000000000000, Operand(1, "infinity")),
    (DECIMAL64, 0x7C00000000000000, Operand(0, "quiet", 0)),
    (DECIMAL64, 0x7C000000000000A3, Operand(0, "quiet", 123)),
    (DECIMAL64, 0xFE000000000000A3, Operand(1, "signaling", 123)),
    (DECIMAL128, 0x22080000000000000000000000000001, Operand(0, "finite", 1, 6176)),
    (DECIMAL128, 0xA2080000000000000000000000000000, Operand(1, "finite", 0, 6176)),
    (DECIMAL128, 0x77FFCFF3FCFF3FCFF3FCFF3FCFF3FCFF, Operand(0, "finite", 10 ** 34 - 1, 12287)),
    (DECIMAL128, 0x78000000000000000000000000000000, Operand(0, "infinity")),
    (DECIMAL128, 0xFC0000000000000000000000000000A3, Operand(1, "quiet", 123)),
]

KNOWN_DECLETS = [(0x000, 0), (0x009, 9), (0x080, 100), (0x2D5, 555), (0x3CF, 789), (0x06E, 888), (0x0FF, 999)]
NONCANONICAL_EXAMPLES = [(0x16E, 888), (0x26E, 888), (0x36E, 888), (0x3FF, 999), (0x17F, 899), (0x2FF, 999)]


def test_codec():
    for fmt, bits, operand in KNOWN_ENCODINGS:
        check(f"decode {bits:x}", model.decode(bits, fmt) == operand, model.decode(bits, fmt))
        check(f"encode {bits:x}", model.encode(operand, fmt) == bits, hex(model.encode(operand, fmt)))
    for declet, value in KNOWN_DECLETS:
        check(f"declet {value:03d}", model.declet_value(declet) == value and model.declet_from_value(value) == declet)
    for declet, value in NONCANONICAL_EXAMPLES:
        check(f"noncanonical declet {declet:x}", model.declet_value(declet) == value
              and not model.is_canonical_declet(declet))
    check("infinity ignores trailing bits", model.decode(0x78FFFFFFFFFFFFFF, DECIMAL64) == Operand(0, "infinity"))
    check("nan ignores continuation bits", model.decode(0x7D80000000000001, DECIMAL64) == Operand(0, "quiet", 1))


def test_declets():
    canonical = [declet for declet in range(1024) if model.is_canonical_declet(declet)]
    check("1000 canonical declets", len(canonical) == 1000, len(canonical))
    check("every value once among canonical declets",
          sorted(model.declet_value(declet) for declet in canonical) == list(range(1000)))
    for declet in range(1024):
        value = model.declet_value(declet)
        again = model.declet_from_value(value)
        if model.is_canonical_declet(declet):
            check(f"declet round trip {declet:x}", again == declet)
        else:
            # the 24 redundant codes: v w x s t all 1, p q not both 0
            check(f"redundant declet {declet:x}", declet & 0x6E == 0x6E and declet & 0x300 != 0
                  and again == declet & 0xFF, hex(again))
    check("24 redundant declets", len(model.NONCANONICAL_DECLETS) == 24)
    silent = model.silent_declet_flips()
    check("single-bit declet flips to a canonical declet of equal value mod 9", silent == 640, silent)


def test_operand_round_trip():
    generator = random.Random(11)
    for fmt in (DECIMAL64, DECIMAL128):
        for _ in range(2000):
            operand = Operand(generator.randint(0, 1), "finite", gen_vectors.draw_coefficient(generator, fmt),
                              generator.randint(0, fmt.exponent_max))
            bits = model.encode(operand, fmt)
            check("operand round trip", model.decode(bits, fmt) == operand, operand)
            value = model.to_decimal(operand, fmt)
            check("decimal round trip", model.from_decimal(value, fmt) == operand, operand)


def test_prediction_random():
    # the hardware-style prediction and datapath against the reference, drawn and raw random operands
    generator = random.Random(12)
    for fmt in (DECIMAL64, DECIMAL128):
        operations = list(gen_vectors.OPCODES[fmt])
        for index in range(6000):
            operation = generator.choice(operations)
            if index % 4 == 3:
                a, b = generator.getrandbits(fmt.width), generator.getrandbits(fmt.width)
            else:
                a, b = gen_vectors.draw_pair(generator, fmt, operation)
            opcode = gen_vectors.opcode(fmt, operation)
            rounding = generator.randint(0, 4)
            try:
                model.check_vector(opcode, rounding, a, b)
                check("prediction", True)
            except AssertionError as error:
                check("prediction", False, str(error))


def wrong_sign_predictor(alignment, residues_left, residues_right):
    # the rule that subtracts the subtrahend's dropped digits and ignores the borrow
    return (residues_left - residues_right - alignment.drop_r9) % 9


def test_review_cases():
    fmt = DECIMAL128
    a = model.finite(0, 9876543210987654321098765432109876, 5, fmt)
    b = model.finite(0, 1234567890123456789012345678901235, 0, fmt)
    result = model.check_vector(model.SUB128, model.RM_NEAREST_EVEN, model.encode(a, fmt), model.encode(b, fmt))
    check("dropped digits: result residue 3", result.r9 == 3, result.r9)
    alignment, rounded = model.datapath(model.SUB128, model.RM_NEAREST_EVEN, a, b)
    window = wrong_sign_predictor(alignment, model.coefficient_residue(a.coefficient),
                                  model.coefficient_residue(b.coefficient))
    wrong = (window - rounded.drop_r9 + rounded.increment) % 9
    check("dropped digits: the wrong-sign rule predicts 2", wrong == 2, wrong)

    fmt = DECIMAL64
    top = model.finite(0, 9999999999999999, 369, fmt)
    bits = model.encode(top, fmt)
    result = model.check_vector(model.ADD64, model.RM_TOWARD_ZERO, bits, bits)
    check("overflow toward zero gives the largest finite", result.data == bits and result.r9 == 0 and result.r3 == 2)
    alignment, rounded = model.datapath(model.ADD64, model.RM_TOWARD_ZERO, top, top)
    residues = model.coefficient_residue(top.coefficient), model.exponent_residue(top)
    window = model.predict_window(model.OP_ADD, fmt, residues, residues, alignment)
    ordinary = ((window[0] - rounded.drop_r9 + rounded.increment) % 9,
                (window[1] + rounded.shift + rounded.carry - rounded.fold) % 3)
    check("overflow: an ordinary rounding prediction gives 1 and 0", ordinary == (1, 0), ordinary)
    for rounding in range(5):
        for sign in (0, 1):
            for fmt, opcode in ((DECIMAL64, model.ADD64), (DECIMAL128, model.ADD128), (DECIMAL64, model.MUL64)):
                largest = model.finite(sign, 10 ** fmt.digits - 1, fmt.exponent_max - fmt.bias, fmt)
                other = model.finite(0, 2, 0, fmt) if opcode == model.MUL64 else largest
                result = model.check_vector(opcode, rounding, model.encode(largest, fmt), model.encode(other, fmt))
                substituted = model.overflow_to_largest(rounding, sign)
                expected = (0, (2 + sign) % 3) if substituted else (model.RESIDUE_SKIPPED, (sign + 1) % 3)
                check(f"overflow residues {opcode:x} {rounding} {sign}", (result.r9, result.r3) == expected
                      and result.flags == model.FLAG_OVERFLOW | model.FLAG_INEXACT)


def test_register_file():
    # a decimal128 written in two halves has no usable stored residue
    fmt = DECIMAL128
    value = model.encode(model.finite(0, 10 ** 15, 0, fmt), fmt)
    registers = model.RegisterFile()
    registers.write(2, 10, value)
    registers.write(1, 10, value)
    check("half residues are 0", registers.residues[10][0] == 0 and registers.residues[11][0] == 0)
    bits, residues, usable = registers.read(10, fmt)
    check("halves read as decimal128", bits == value and not usable and residues == (1, fmt.bias % 3))
    registers.write(3, 21, value)
    bits, residues, usable = registers.read(21, fmt)
    check("whole pair read as decimal128", bits == value and usable and residues == (1, fmt.bias % 3))
    bits, residues, usable = registers.read(20, DECIMAL64)
    check("half of a pair read as decimal64", bits == value >> 64 and not usable
          and residues == model.operand_residues(model.decode(value >> 64, DECIMAL64)))
    registers.write(1, 20, 0x2238000000000007)
    bits, residues, usable = registers.read(21, DECIMAL64)
    check("decimal64 write read back", bits == 0x2238000000000007 and usable and residues == (7, 398 % 3))
    bits, residues, usable = registers.read(20, fmt)
    check("pair with a rewritten half", not usable)
    registers.write(2, 30, 0xF800000000000000 << 64)
    registers.write(1, 30, 0xFE000000000000A3)
    check("stored residues of an infinity and a NaN", registers.residues[30] == (0, 2)
          and registers.residues[31] == (0, 1))
    negative = model.encode(model.finite(1, 7, 0, fmt), fmt)
    registers.write(3, 40, negative)
    check("stored r3 of a negative decimal128", registers.read(40, fmt)[1] == (7, (fmt.bias + 1) % 3))


def result_flag(opcode, rounding, operands, stored):
    # the check flag of the result computed from the operands read, predicted from the residues taken (None when
    # the operand's residues are regenerated)
    fmt = model.opcode_format(opcode)
    x, y = (model.decode(model.operand_bits(bits, fmt), fmt) for bits in operands)
    result = model.execute(opcode, rounding, *operands)
    value = result.difference if model.opcode_operation(opcode) == model.OP_CMP else result.value
    regenerated = model.register_residues(*model.result_register(value, fmt))
    return model.check_flag(model.predict(opcode, rounding, x, y, *stored), regenerated)


def storage_error(opcode, rounding, a, b, corrupt, bits):
    # the operands listed in corrupt read as bits from storage, with the residues stored for the value written
    fmt = model.opcode_format(opcode)
    stored = [model.operand_residues(model.decode(a, fmt)), model.operand_residues(model.decode(b, fmt))]
    operands = [a, b]
    for index in corrupt:
        operands[index] = bits
    x, y = (model.decode(value, fmt) for value in operands)
    return result_flag(opcode, rounding, operands, stored), x, y


def exponent_flip(bits, fmt, index):
    # the operand with bit index of its biased exponent inverted, or None when that leaves the exponent range
    operand = model.decode(bits, fmt)
    exponent = operand.exponent ^ 1 << index
    if exponent > fmt.exponent_max:
        return None
    return model.encode(dataclasses.replace(operand, exponent=exponent), fmt)


def stored_flip(generator, bits, fmt, error):
    # the sign or a random exponent bit inverted, or None when the exponent leaves its range
    if error == "sign":
        return bits ^ 1 << (fmt.width - 1)
    return exponent_flip(bits, fmt, generator.randrange(fmt.continuation_bits + 2))


def turned_special(bits, fmt, kind):
    # a finite operand whose combination field (and signaling bit) now reads as an infinity or a NaN
    field = fmt.width - 6
    bits = bits & ~(0x1F << field)
    if kind == "infinity":
        return bits | 0b11110 << field
    bits |= 0b11111 << field
    signaling = 1 << (field - 1)
    return bits | signaling if kind == "signaling" else bits & ~signaling


def operand_role(opcode, rounding, x, y, corrupt):
    alignment, rounded = model.datapath(opcode, rounding, x, y)
    if alignment is None:
        role = "multiply"
    else:
        role = "right" if corrupt != alignment.swap else "left"
    return role, rounded.kind != "finite" or bool(rounded.largest)


def operation_draws(generator, count):
    # count random operations with a rounding direction in each format
    for fmt in (DECIMAL64, DECIMAL128):
        operations = list(gen_vectors.OPCODES[fmt])
        for _ in range(count):
            operation = generator.choice(operations)
            yield fmt, operation, gen_vectors.opcode(fmt, operation), generator.randint(0, 4)


def finite_draws(seed, count):
    # random finite operand pairs of every operation, count draws in each format
    generator = random.Random(seed)
    for fmt, operation, opcode, rounding in operation_draws(generator, count):
        a, b = gen_vectors.draw_pair(generator, fmt, operation)
        x, y = model.decode(a, fmt), model.decode(b, fmt)
        if x.is_finite and y.is_finite:
            yield generator, fmt, opcode, rounding, a, b, x, y


def test_storage_errors():
    # sign and exponent flips of a stored finite operand, read with the residues of the value written; the storage
    # term flags L as well as R and the multiply operands, whatever the result
    for error, seed in (("sign", 13), ("exponent", 15)):
        counts = {group: [0, 0] for group in ("left", "right", "multiply", "largest or infinity")}
        for generator, fmt, opcode, rounding, a, b, _, _ in finite_draws(seed, 3000):
            corrupt = generator.randint(0, 1)
            original = (a, b)[corrupt]
            bits = stored_flip(generator, original, fmt, error)
            if bits is None:
                continue
            check(f"{error} flip is one stored bit", bin(bits ^ original).count("1") == 1, hex(original))
            flag, x, y = storage_error(opcode, rounding, a, b, [corrupt], bits)
            role, substituted = operand_role(opcode, rounding, x, y, corrupt)
            check(f"{error} storage error flagged, {role}", flag == 1, (opcode, rounding, hex(a), hex(b), corrupt))
            for group in (role, "largest or infinity") if substituted else (role,):
                counts[group][0] += 1
                counts[group][1] += flag
        for group, (total, _) in counts.items():
            check(f"{error} storage errors of {group} exercised", total >= (20 if "or" in group else 200), counts)
        print(f"{error} storage errors flagged: " + ", ".join(f"{group} {flagged} of {total}"
                                                              for group, (total, flagged) in counts.items()))

    # sign flips of a stored infinity or NaN, against a finite or special other operand
    generator = random.Random(16)
    counts = {kind: [0, 0] for kind in ("infinity", "quiet", "signaling")}
    for fmt, operation, opcode, rounding in operation_draws(generator, 600):
        kind = generator.choice(list(counts))
        value = gen_vectors.special(generator.randint(0, 1), kind, fmt, generator.randint(0, 999))
        pair = list(gen_vectors.draw_pair(generator, fmt, operation))
        corrupt = generator.randint(0, 1)
        pair[corrupt] = value
        flag, _, _ = storage_error(opcode, rounding, *pair, [corrupt], value ^ 1 << (fmt.width - 1))
        counts[kind][0] += 1
        counts[kind][1] += flag
        check(f"sign storage error of {kind} flagged", flag == 1, (opcode, rounding, *map(hex, pair), corrupt))
    for kind, (total, _) in counts.items():
        check(f"sign storage errors of {kind} exercised", total >= 200, counts)
    print("sign storage errors of infinities and NaNs flagged: "
          + ", ".join(f"{kind} {flagged} of {total}" for kind, (total, flagged) in counts.items()))

    # a finite operand that reads as an infinity or NaN passes only when its exponent matches the class code mod 3
    counts = {kind: [0, 0, 0] for kind in ("infinity", "quiet", "signaling")}
    for generator, fmt, opcode, rounding, a, b, x, y in finite_draws(18, 1500):
        corrupt = generator.randint(0, 1)
        kind = generator.choice(list(counts))
        flag, _, _ = storage_error(opcode, rounding, a, b, [corrupt], turned_special((a, b)[corrupt], fmt, kind))
        congruent = int((x, y)[corrupt].exponent % 3 == model.CLASS_CODES[kind] % 3)
        check(f"finite operand turned {kind}", flag != congruent, (opcode, rounding, hex(a), hex(b), corrupt))
        counts[kind][0] += 1
        counts[kind][1] += flag
        counts[kind][2] += congruent
    for kind, (total, _, congruent) in counts.items():
        check(f"finite operand turned {kind}, both outcomes exercised", congruent >= 50 and total - congruent >= 100,
              counts)
    print("finite operands turned special flagged: " + ", ".join(
        f"{kind} {flagged} of {total} ({congruent} with the exponent congruent to the class code)"
        for kind, (total, flagged, congruent) in counts.items()))

    # one register read as both operands carries its error into both storage terms, 2 x error in all, which a sum
    # and a difference must not cancel through the exponent residues
    generator = random.Random(19)
    counts = {}
    for fmt, operation, opcode, rounding in operation_draws(generator, 1500):
        if generator.random() < 0.2:
            value = gen_vectors.draw_special(generator, fmt)
        else:
            value = gen_vectors.draw_pair(generator, fmt, operation)[0]
        operand = model.decode(value, fmt)
        error = generator.choice(("sign", "exponent") if operand.is_finite else ("sign",))
        bits = stored_flip(generator, value, fmt, error)
        if bits is None:
            continue
        flag, _, _ = storage_error(opcode, rounding, value, value, [0, 1], bits)
        group = (OPERATION_NAMES[operation], error, "finite" if operand.is_finite else "infinity or NaN")
        counts.setdefault(group, [0, 0])
        counts[group][0] += 1
        counts[group][1] += flag
        check(f"{error} storage error of a register read as both operands flagged, {OPERATION_NAMES[operation]}",
              flag == 1, (opcode, rounding, hex(value), hex(bits)))
    for operation in OPERATION_NAMES:
        for error, kind, least in (("sign", "finite", 100), ("exponent", "finite", 100),
                                   ("sign", "infinity or NaN", 20)):
            total = counts.get((operation, error, kind), [0])[0]
            check(f"{error} storage errors of a register read as both operands, {operation}, {kind}, exercised",
                  total >= least, total)
    print("storage errors of a register read as both operands flagged: " + ", ".join(
        f"{' '.join(group)} {flagged} of {total}" for group, (total, flagged) in sorted(counts.items())))


def hazard_read(old, new, tag, fmt):
    # an issue 1 or 2 cycles after the writeback reads the new value with the old residues and format flags
    view = copy.deepcopy(old)
    view.data = list(new.data)
    return view.read(tag, fmt)


def hazard_rule(opcode, rounding, operands, stored, same):
    # the specification's rule for such an issue, from the old residues taken and the new operands; same is set when
    # one register is read as both operands
    fmt = model.opcode_format(opcode)
    operation = model.opcode_operation(opcode)
    x, y = (model.decode(model.operand_bits(bits, fmt), fmt) for bits in operands)
    new = model.operand_residues(x), model.operand_residues(y)
    taken = [index for index in (0, 1) if stored[index] is not None]

    # r3: every change is flagged unless two different registers cancel
    differs = [index for index in taken if stored[index][1] != new[index][1]]
    cancel = not same and len(differs) == 2 and sum(stored[index][1] - new[index][1] for index in differs) % 3 == 0
    if differs and not cancel:
        return 1

    # r9: a finite result is flagged unless the prediction absorbs the difference
    if model.predict_outcome(opcode, rounding, x, y)[3] != model.CLASS_FINITE:
        return 0
    if model.datapath(opcode, rounding, x, y)[1].largest:
        return 0
    changed = [index for index in taken if stored[index][0] != new[index][0]]
    if not changed:
        return 0
    old_r9 = [stored[index][0] if index in taken else new[index][0] for index in (0, 1)]
    new_r9 = [new[index][0] for index in (0, 1)]
    difference = [old_r9[index] - new_r9[index] for index in (0, 1)]
    if operation == model.OP_MUL:
        if same:
            return int((old_r9[0] ** 2 - new_r9[0] ** 2) % 9 != 0)
        if len(changed) == 2:
            return int((old_r9[0] * old_r9[1] - new_r9[0] * new_r9[1]) % 9 != 0)
        return int(difference[changed[0]] * new_r9[1 - changed[0]] % 9 != 0)
    if same:
        return int(operation == model.OP_ADD)
    if len(changed) == 2:
        effective_subtraction = x.sign != y.sign ^ int(operation != model.OP_ADD)
        if effective_subtraction:
            return int((difference[0] - difference[1]) % 9 != 0)
        return int((difference[0] + difference[1]) % 9 != 0)
    return 1


def hazard_case(opcode, rounding, old, new, tags):
    # the check flag and the rule's flag of an issue that reads registers tags just after old became new, with the
    # residues that the reads take
    fmt = model.opcode_format(opcode)
    reads = [hazard_read(old, new, tag, fmt) for tag in tags]
    operands = [bits for bits, _, _ in reads]
    stored = [residues if usable else None for _, residues, usable in reads]
    rule = hazard_rule(opcode, rounding, operands, stored, tags[0] == tags[1])
    return result_flag(opcode, rounding, operands, stored), rule, stored


def write_value(registers, fmt, tag, value, other_format=False):
    # a decimal64 goes to odd register tag + 1 and a decimal128 to pair tag; other_format writes the same bits so
    # that the format flags do not match a read in fmt
    if fmt is DECIMAL64:
        if other_format:
            registers.write(3, tag, 0x2238000000000001 << 64 | value)
        else:
            registers.write(1, tag + 1, value)
    elif other_format:
        registers.write(2, tag, value)
        registers.write(1, tag, value)
    else:
        registers.write(3, tag, value)


def read_tag(fmt, tag):
    return tag + 1 if fmt is DECIMAL64 else tag


def hazard_directed():
    # (label, opcode, rounding, settled A or None, old, new, B, old format of the hazard register) with the flag
    # expected; a None settled A makes the hazard register operand A, otherwise B
    number = gen_vectors.number
    fmt = DECIMAL64
    largest = gen_vectors.largest(fmt)
    below_largest = number(0, 10 ** 16 - 2, 369, fmt)
    largest_368 = number(0, 10 ** 16 - 1, 368, fmt)
    infinity = gen_vectors.special(0, "infinity", fmt)

    def product(label, old, new, other, expected, rounding=0):
        # the rewritten register as A of a decimal64 product, values as (sign, coefficient, exponent)
        return (label, model.MUL64, rounding, None, number(*old, fmt), number(*new, fmt), number(*other, fmt), False,
                expected)

    return [
        ("finite sum, r3 changed", model.ADD64, 0, None, number(0, 5, 1, fmt), number(0, 5, 0, fmt),
         number(0, 3, 0, fmt), False, 1),
        ("finite sum, only r9 changed", model.ADD64, 0, None, number(0, 7, 0, fmt), number(0, 5, 0, fmt),
         number(0, 3, 0, fmt), False, 1),
        ("finite sum with L hazarded, r3 changed", model.SUB64, 2, None, number(0, 5, 7, fmt), number(0, 5, 9, fmt),
         number(0, 3, 0, fmt), False, 1),
        ("substituted largest, r3 changed", model.ADD64, 1, None, largest_368, largest, largest, False, 1),
        ("substituted largest, only r9 changed", model.ADD64, 1, None, below_largest, largest, largest, False, 0),
        ("infinity on overflow, r3 changed", model.ADD64, 0, None, largest_368, largest, largest, False, 1),
        ("infinity on overflow, only r9 changed", model.ADD64, 0, None, below_largest, largest, largest, False, 0),
        ("clamped zero product, r3 changed", model.MUL64, 0, number(0, 0, 300, fmt), number(0, 1, 301, fmt),
         number(0, 1, 300, fmt), None, False, 1),
        ("clamped zero product by a zero, only r9 changed", model.MUL64, 0, number(0, 0, 300, fmt),
         number(0, 2, 300, fmt), number(0, 1, 300, fmt), None, False, 0),
        product("clamped zero product of a rewritten zero, only r9 changed", (0, 5, 300), (0, 0, 300), (0, 1, 300), 1),
        product("clamped zero product of a rewritten zero, other r9 0", (0, 5, 300), (0, 0, 300), (0, 9, 300), 0),
        product("product with other r9 0, only r9 changed", (0, 7, 0), (0, 5, 0), (1, 18, 3), 0),
        product("product with a zero operand, only r9 changed", (0, 7, 0), (0, 5, 0), (1, 0, 3), 0, rounding=3),
        product("product with other r9 0, r3 changed", (0, 7, 1), (0, 5, 0), (1, 18, 3), 1),
        product("product with other r9 4, only r9 changed", (0, 7, 0), (0, 5, 0), (1, 13, 3), 1),
        product("product with other r9 3, r9 changed by 3", (0, 7, 0), (0, 4, 0), (0, 3, 0), 0),
        product("product with other r9 6, r9 changed by 6", (0, 7, 0), (0, 1, 0), (0, 15, 0), 0),
        product("product with other r9 3, r9 changed by 1", (0, 7, 0), (0, 6, 0), (0, 3, 0), 1),
        product("product with other r9 6, r9 changed by 3, r3 changed", (0, 7, 1), (0, 4, 0), (0, 15, 0), 1),
        ("infinity operand, r3 changed", model.ADD64, 0, None, number(0, 5, 0, fmt), infinity,
         number(0, 3, 0, fmt), False, 1),
        ("infinity operand with its sign changed", model.MUL64, 0, None, infinity | 1 << 63, infinity,
         number(0, 3, 0, fmt), False, 1),
        ("quiet NaN that was signaling", model.SUB64, 4, None, gen_vectors.special(0, "signaling", fmt, 5),
         gen_vectors.special(0, "quiet", fmt, 5), number(0, 3, 0, fmt), False, 1),
        ("old infinity, finite with its r3, r9 changed", model.ADD64, 0, None, infinity, number(0, 5, 2, fmt),
         number(0, 3, 0, fmt), False, 1),
        ("old infinity, finite with its r3, r9 changed, compare", model.CMP64, 3, None, infinity | 1 << 63,
         number(0, 4, 0, fmt), number(1, 3, 0, fmt), False, 1),
        ("old NaN, finite with its r3 and r9 0", model.SUB64, 0, None, gen_vectors.special(1, "quiet", fmt, 5),
         number(1, 18, 0, fmt), number(0, 3, 0, fmt), False, 0),
        ("old signaling NaN, finite with its r3, product with other r9 0", model.MUL64, 0, None,
         gen_vectors.special(0, "signaling", fmt, 7), number(0, 5, 1, fmt), number(1, 18, 3, fmt), False, 0),
        ("old infinity, finite with its r3, product with other r9 4", model.MUL64, 0, None, infinity,
         number(0, 5, 2, fmt), number(1, 13, 3, fmt), False, 1),
        ("old infinity, finite with its r3, substituted largest", model.ADD64, 1, None,
         gen_vectors.special(1, "infinity", fmt), below_largest, largest, False, 0),
        ("decimal64 read of a pair written whole, r3 changed", model.ADD64, 0, None, number(0, 5, 1, fmt),
         number(0, 5, 0, fmt), number(0, 3, 0, fmt), True, 0),
        ("decimal128 read of a pair written in halves, r3 changed", model.ADD128, 0, None,
         number(0, 5, 1, DECIMAL128), number(0, 5, 0, DECIMAL128), number(0, 3, 0, DECIMAL128), True, 0),
    ]


def hazard_itself():
    # (label, opcode, old, new) of one register read as both operands, with the flag expected
    fmt = DECIMAL64
    number = gen_vectors.number
    infinity = gen_vectors.special(0, "infinity", fmt)
    return [
        ("sum, r3 changed", model.ADD64, number(0, 5, 1, fmt), number(0, 5, 0, fmt), 1),
        ("sum, sign changed", model.ADD64, number(1, 5, 0, fmt), number(0, 5, 0, fmt), 1),
        ("sum, only r9 changed", model.ADD64, number(0, 7, 0, fmt), number(0, 5, 0, fmt), 1),
        ("sum of infinities, sign changed", model.ADD64, infinity | 1 << 63, infinity, 1),
        ("difference, r3 changed", model.SUB64, number(0, 5, 1, fmt), number(0, 5, 0, fmt), 1),
        ("difference, only r9 changed", model.SUB64, number(0, 7, 0, fmt), number(0, 5, 0, fmt), 0),
        ("compare, sign changed", model.CMP64, number(1, 5, 0, fmt), number(0, 5, 0, fmt), 1),
        ("compare, only r9 changed", model.CMP64, number(0, 7, 0, fmt), number(0, 5, 0, fmt), 0),
        ("product, r3 changed", model.MUL64, number(0, 5, 1, fmt), number(0, 5, 0, fmt), 1),
        ("product, only r9 changed from 7 to 5", model.MUL64, number(0, 7, 0, fmt), number(0, 5, 0, fmt), 1),
        ("product, only r9 changed from 3 to 6", model.MUL64, number(0, 3, 0, fmt), number(0, 6, 0, fmt), 0),
        ("product, only r9 changed from 1 to 8", model.MUL64, number(0, 1, 0, fmt), number(0, 8, 0, fmt), 0),
        ("product, only r9 changed from 2 to 7", model.MUL64, number(0, 2, 0, fmt), number(0, 7, 0, fmt), 0),
        ("product, only r9 changed from 1 to 0", model.MUL64, number(0, 1, 0, fmt), number(0, 9, 0, fmt), 1),
        ("product, only r9 changed from 0 to 1", model.MUL64, number(0, 9, 0, fmt), number(0, 1, 0, fmt), 1),
    ]


def hazard_two_registers():
    # (label, opcode, old A, new A, old B, new B) of two different registers, both read within their window
    fmt = DECIMAL64
    number = gen_vectors.number
    return [
        ("r3 terms cancel", model.ADD64, number(0, 5, 1, fmt), number(0, 5, 0, fmt), number(0, 3, 0, fmt),
         number(0, 3, 1, fmt), 0),
        ("r3 terms add up", model.ADD64, number(0, 5, 1, fmt), number(0, 5, 0, fmt), number(0, 3, 2, fmt),
         number(0, 3, 1, fmt), 1),
        ("r3 terms cancel, product", model.MUL64, number(1, 5, 0, fmt), number(0, 5, 0, fmt), number(0, 3, 0, fmt),
         number(1, 3, 0, fmt), 0),
        ("r3 terms cancel, infinity result", model.ADD64, number(0, 5, 1, fmt), gen_vectors.special(0, "infinity", fmt),
         number(0, 3, 0, fmt), number(0, 3, 2, fmt), 0),
        ("r3 terms cancel, r9 changed", model.ADD64, number(0, 7, 1, fmt), number(0, 5, 0, fmt), number(0, 3, 0, fmt),
         number(0, 3, 1, fmt), 1),
        ("only r9 changed, differences cancel in a sum", model.ADD64, number(0, 1, 0, fmt), number(0, 2, 0, fmt),
         number(0, 5, 0, fmt), number(0, 4, 0, fmt), 0),
        ("only r9 changed, differences add up in a sum", model.ADD64, number(0, 1, 0, fmt), number(0, 2, 0, fmt),
         number(0, 5, 0, fmt), number(0, 6, 0, fmt), 1),
        ("only r9 changed, equal differences in a difference", model.SUB64, number(0, 1, 0, fmt),
         number(0, 2, 0, fmt), number(0, 5, 0, fmt), number(0, 6, 0, fmt), 0),
        ("only r9 changed, equal differences in a sum of opposite signs", model.ADD64, number(0, 1, 0, fmt),
         number(0, 2, 0, fmt), number(1, 5, 0, fmt), number(1, 6, 0, fmt), 0),
        ("only r9 changed, differences cancel in a difference", model.SUB64, number(0, 1, 0, fmt),
         number(0, 2, 0, fmt), number(0, 5, 0, fmt), number(0, 4, 0, fmt), 1),
        ("only r9 changed, equal products", model.MUL64, number(0, 2, 0, fmt), number(0, 4, 0, fmt),
         number(0, 4, 0, fmt), number(0, 2, 0, fmt), 0),
        ("only r9 changed, unequal products", model.MUL64, number(0, 2, 0, fmt), number(0, 4, 0, fmt),
         number(0, 4, 0, fmt), number(0, 5, 0, fmt), 1),
    ]


def test_writeback_hazard():
    # directed cases of one register in its window, the other settled
    for label, opcode, rounding, settled, old_value, new_value, other, other_format, expected in hazard_directed():
        fmt = model.opcode_format(opcode)
        old = model.RegisterFile()
        write_value(old, fmt, 20, settled if settled is not None else other)
        write_value(old, fmt, 40, old_value, other_format)
        new = copy.deepcopy(old)
        write_value(new, fmt, 40, new_value)
        tags = [read_tag(fmt, 20), read_tag(fmt, 40)]
        if settled is None:
            tags.reverse()
        flag, rule, _ = hazard_case(opcode, rounding, old, new, tags)
        check(f"hazard, {label}: rule gives {expected}", rule == expected, rule)
        check(f"hazard, {label}: flag {expected}", flag == expected, flag)
    clamp = model.datapath(model.MUL64, 0, model.decode(gen_vectors.number(0, 0, 300, DECIMAL64), DECIMAL64),
                           model.decode(gen_vectors.number(0, 1, 300, DECIMAL64), DECIMAL64))[1]
    check("hazard, the zero product is clamped", clamp.zero_clamp == 1)

    # a decimal128 pair written whole, then one half rewritten, read whole with the pair's residues
    fmt = DECIMAL128
    old = model.RegisterFile()
    write_value(old, fmt, 20, gen_vectors.number(0, 3, 0, fmt))
    write_value(old, fmt, 40, gen_vectors.number(0, 10 ** 20 + 5, -3, fmt))
    new = copy.deepcopy(old)
    new.write(1, 41, gen_vectors.number(0, 7, 0, DECIMAL64))
    flag, rule, _ = hazard_case(model.ADD128, 0, old, new, [40, 20])
    check("hazard, decimal128 pair with a half rewritten, only r9 changed", flag == rule == 1, (flag, rule))

    # one register read as both operands
    for label, opcode, old_value, new_value, expected in hazard_itself():
        old = model.RegisterFile()
        write_value(old, DECIMAL64, 40, old_value)
        new = copy.deepcopy(old)
        write_value(new, DECIMAL64, 40, new_value)
        flag, rule, _ = hazard_case(opcode, 0, old, new, [41, 41])
        check(f"hazard, register as both operands, {label}: rule gives {expected}", rule == expected, rule)
        check(f"hazard, register as both operands, {label}: flag {expected}", flag == expected, flag)

    # two registers rewritten in consecutive cycles and read by one issue
    for label, opcode, old_a, new_a, old_b, new_b, expected in hazard_two_registers():
        old = model.RegisterFile()
        write_value(old, DECIMAL64, 20, old_a)
        write_value(old, DECIMAL64, 40, old_b)
        new = copy.deepcopy(old)
        write_value(new, DECIMAL64, 20, new_a)
        write_value(new, DECIMAL64, 40, new_b)
        flag, rule, _ = hazard_case(opcode, 0, old, new, [21, 41])
        check(f"hazard, two registers, {label}: rule gives {expected}", rule == expected, rule)
        check(f"hazard, two registers, {label}: flag {expected}", flag == expected, flag)

    # random old and new values of one register read as one operand or as both, or of two registers
    generator = random.Random(17)
    clauses = {}
    for fmt, operation, opcode, rounding in operation_draws(generator, 4000):
        pair = gen_vectors.draw_pair(generator, fmt, operation)
        hazard = generator.randint(0, 1)
        old_value = related_value(generator, fmt, operation, pair[hazard])
        other_format = generator.random() < 0.15
        shape = generator.choice(("one", "one", "same", "two"))
        other_old = pair[1 - hazard]
        if shape == "two":
            other_old = related_value(generator, fmt, operation, other_old)
        old = model.RegisterFile()
        write_value(old, fmt, 20, other_old)
        write_value(old, fmt, 40, old_value, other_format)
        new = copy.deepcopy(old)
        write_value(new, fmt, 20, pair[1 - hazard])
        write_value(new, fmt, 40, pair[hazard])
        tags = [read_tag(fmt, 20), read_tag(fmt, 40)]
        if hazard == 0:
            tags.reverse()
        operands = [model.decode(bits, fmt) for bits in pair]
        if shape == "same":
            tags = [read_tag(fmt, 40)] * 2
            operands[1 - hazard] = operands[hazard]
        flag, rule, stored = hazard_case(opcode, rounding, old, new, tags)
        clause = hazard_clause(opcode, rounding, model.decode(old_value, fmt), operands, stored, hazard, shape)
        entry = clauses.setdefault(clause, [0, 0, 0, None])
        entry[0] += 1
        entry[1] += flag
        if flag != rule:
            entry[2] += 1
            entry[3] = entry[3] or (opcode, rounding, hex(old_value), hex(other_old), *map(hex, pair), shape)
    for clause, (total, flagged, misses, example) in sorted(clauses.items()):
        print(f"hazard {clause}: {flagged} of {total} flagged")
        check(f"hazard rule, {clause}", misses == 0, f"{misses} of {total} differ from the rule, first {example}")
    for clause, least in (("r3 changed", 200), ("only r9 changed, finite result", 200),
                          ("only r9 changed, product absorbing the difference", 10),
                          ("only r9 changed, infinity or NaN result", 10), ("regenerated", 100), ("unchanged", 100),
                          ("old infinity or NaN with the new r3, r9 changed", 20),
                          ("register as both operands, r3 changed", 200),
                          ("register as both operands, only r9 changed, finite result", 20),
                          ("register as both operands, only r9 changed, subtraction or compare", 20),
                          ("register as both operands, only r9 changed, square", 10),
                          ("two registers, r3 changed", 200), ("two registers, r3 terms cancel", 20),
                          ("two registers, only r9 changed, both registers", 20)):
        check(f"hazard clause {clause} exercised", clauses.get(clause, [0])[0] >= least, clauses.get(clause))


def related_value(generator, fmt, operation, value):
    # an old register value: unrelated, or differing from value in its coefficient, exponent or sign only
    operand = model.decode(value, fmt)
    shape = generator.randrange(6 if operand.is_finite else 4)
    if shape == 0:
        return gen_vectors.draw_pair(generator, fmt, operation)[0]
    if shape == 1:
        return value
    if shape == 2:
        return value ^ 1 << (fmt.width - 1)
    if shape == 3:
        return gen_vectors.draw_special(generator, fmt)
    if shape == 4:
        coefficient = gen_vectors.draw_coefficient(generator, fmt)
        return model.encode(dataclasses.replace(operand, coefficient=coefficient), fmt)
    exponent = gen_vectors.clamp_exponent(operand.exponent + generator.choice([-2, -1, 1, 2]), fmt)
    return model.encode(dataclasses.replace(operand, exponent=exponent), fmt)


def hazard_clause(opcode, rounding, old, operands, stored, hazard, shape):
    # which part of the rule decides the case; old is the rewritten register's old value
    prefix = {"one": "", "same": "register as both operands, ", "two": "two registers, "}[shape]
    if stored[hazard] is None:
        return prefix + "regenerated"
    new = [model.operand_residues(operand) for operand in operands]
    taken = [index for index in (0, 1) if stored[index] is not None]
    terms = [(stored[index][1] - new[index][1]) % 3 for index in taken]
    if any(terms):
        if shape == "two" and all(terms) and sum(terms) % 3 == 0:
            return prefix + "r3 terms cancel"
        return prefix + "r3 changed"
    changed = [index for index in taken if stored[index][0] != new[index][0]]
    if not old.is_finite and operands[hazard].is_finite:
        return prefix + "old infinity or NaN with the new r3, " + ("r9 changed" if hazard in changed else "r9 0")
    if not changed:
        return prefix + "unchanged"
    prefix += "only r9 changed, "
    if not (operands[0].is_finite and operands[1].is_finite):
        return prefix + "infinity or NaN result"
    _, rounded = model.datapath(opcode, rounding, *operands)
    if rounded.kind != "finite":
        return prefix + "infinity or NaN result"
    if rounded.largest:
        return prefix + "substituted largest"
    operation = model.opcode_operation(opcode)
    if shape == "same":
        if operation == model.OP_MUL:
            return prefix + "square"
        return prefix + ("subtraction or compare" if operation != model.OP_ADD else "finite result")
    if len(changed) == 2:
        return prefix + "both registers"
    index = changed[0]
    if operation == model.OP_MUL and (stored[index][0] - new[index][0]) * new[1 - index][0] % 9 == 0:
        return prefix + "product absorbing the difference"
    return prefix + "finite result"


def test_injection_detected():
    # every single-bit flip of a finite result's BCD register changes a residue
    for opcode, rounding, a, b in gen_vectors.inject_vectors():
        fmt = model.opcode_format(opcode)
        result = model.execute(opcode, rounding, a, b)
        for field, width in ((0, 4 * fmt.digits), (1, fmt.continuation_bits + 2)):
            for index in range(width + 2):
                data, regenerated = model.inject(result.value, fmt, field, index)
                if index >= width:
                    check("flip beyond the field", data == result.data and regenerated == (result.r9, result.r3))
                else:
                    check(f"flip {fmt.name} {field} {index}", regenerated != (result.r9, result.r3))
    try:
        model.inject(Operand(0, "infinity"), DECIMAL64, 0, 3)
        check("coefficient flip of an infinity refused", False)
    except ValueError:
        check("coefficient flip of an infinity refused", True)


# control flips typed in from the port encoding: class 2 and 3 leave as a NaN with a zero continuation field
CONTROL_FLIPS = [
    (DECIMAL64, 0x2238000000000001, 0, 0xA238000000000001, 0),
    (DECIMAL64, 0x2238000000000001, 1, 0x7800000000000000, 0),
    (DECIMAL64, 0x2238000000000001, 2, 0x7C00000000000001, 1),
    (DECIMAL64, 0xF800000000000000, 0, 0x7800000000000000, 1),
    (DECIMAL64, 0xF800000000000000, 1, 0x8000000000000000, 1),
    (DECIMAL64, 0xF800000000000000, 2, 0xFC00000000000000, 1),
    (DECIMAL64, 0x7C000000000000A3, 0, 0xFC000000000000A3, 0),
    (DECIMAL64, 0x7C000000000000A3, 1, 0x7C000000000000A3, 0),
    (DECIMAL64, 0x7C000000000000A3, 2, 0x00000000000000A3, 0),
    (DECIMAL128, 0x22080000000000000000000000000001, 1, 0x78000000000000000000000000000000, 0),
    (DECIMAL128, 0x22080000000000000000000000000001, 2, 0x7C000000000000000000000000000001, 1),
]


def control_results():
    # finite results at every exponent residue and both signs, zeros, the largest finite, infinities and NaNs
    vectors = []
    for fmt in (DECIMAL64, DECIMAL128):
        add, sub = gen_vectors.opcode(fmt, model.OP_ADD), gen_vectors.opcode(fmt, model.OP_SUB)
        zero = gen_vectors.number(0, 0, 0, fmt)
        for sign in (0, 1):
            for exponent in (-5, -4, -3, 0, 1, 2):
                vectors.append((add, 0, gen_vectors.number(sign, 123456789, exponent, fmt), zero))
            vectors.append((add, 0, gen_vectors.number(sign, 0, 3, fmt), gen_vectors.number(sign, 0, 5, fmt)))
            vectors.append((add, 1, gen_vectors.largest(fmt, sign), gen_vectors.largest(fmt, sign)))
            vectors.append((add, 0, gen_vectors.largest(fmt, sign), gen_vectors.largest(fmt, sign)))
            vectors.append((sub, 0, gen_vectors.special(sign, "infinity", fmt), zero))
            vectors.append((add, 0, gen_vectors.special(sign, "quiet", fmt, 77), zero))
            vectors.append((sub, 3, zero, gen_vectors.special(sign, "signaling", fmt, 5)))
        vectors.append((sub, 0, gen_vectors.special(0, "infinity", fmt), gen_vectors.special(0, "infinity", fmt)))
        vectors.append((add, 3, gen_vectors.number(0, 4, 1, fmt), gen_vectors.number(1, 40, 0, fmt)))
        vectors.append((add, 0, gen_vectors.number(0, 9 * 10 ** (fmt.digits - 1) + 7, 0, fmt), zero))
    for sign in (0, 1):
        vectors.append((model.MUL64, 0, gen_vectors.number(sign, 25, -3, DECIMAL64),
                        gen_vectors.number(1, 4, 2, DECIMAL64)))
        vectors.append((model.MUL64, 0, gen_vectors.special(sign, "infinity", DECIMAL64),
                        gen_vectors.number(0, 0, 0, DECIMAL64)))
        vectors.append((model.MUL64, 4, gen_vectors.largest(DECIMAL64, sign), gen_vectors.number(0, 10, 0, DECIMAL64)))
    return vectors


def test_control_injection():
    for fmt, bits, index, data, expected_r3 in CONTROL_FLIPS:
        value = model.decode(bits, fmt)
        flipped, regenerated = model.inject(value, fmt, 0, index, control=1)
        check(f"control flip {bits:x} {index}", flipped == data and regenerated[1] == expected_r3,
              (hex(flipped), regenerated))

    # every sign or class flip changes r3 and is flagged, whatever the result's class; index 3 and up inverts nothing
    kinds = set()
    for opcode, rounding, a, b in control_results():
        fmt = model.opcode_format(opcode)
        result = model.execute(opcode, rounding, a, b)
        value = result.value
        kinds.add((value.kind, value.sign, value.is_finite and value.exponent % 3))
        predicted = model.predict(opcode, rounding, model.decode(a, fmt), model.decode(b, fmt))
        label = f"{fmt.name} {value}"
        for field in (0, 1):
            data, regenerated = model.inject(value, fmt, field, 3, control=1)
            check(f"control index 3 inverts nothing, {label}", data == result.data and regenerated[1] == result.r3
                  and model.check_flag(predicted, regenerated) == 0)
        data, regenerated = model.inject(value, fmt, 0, 255, control=1)
        check(f"control index 255 inverts nothing, {label}", data == result.data
              and model.check_flag(predicted, regenerated) == 0)
        for index in range(3):
            data, regenerated = model.inject(value, fmt, 1, index, control=1)
            check(f"control flip {index} changes r3, {label}", regenerated[1] != result.r3)
            check(f"control flip {index} flagged, {label}", model.check_flag(predicted, regenerated) == 1)
            changed = data ^ result.data
            if index == 0:
                check(f"sign flip on the port, {label}", changed == 1 << (fmt.width - 1))
            port = model.decode(data, fmt)
            code = value.class_code ^ (1 << (index - 1)) if index else value.class_code
            if code == model.CLASS_SIGNALING:
                check(f"class 3 leaves as a NaN, {label}",
                      port.kind == "quiet" and data >> (fmt.width - 6) & 0x1F == 0x1F)
    for kind in ("finite", "infinity", "quiet"):
        for sign in (0, 1):
            check(f"control flips of {kind} results with sign {sign}",
                  any(entry[0] == kind and entry[1] == sign for entry in kinds))
    for residue in range(3):
        check(f"control flips of finite results with exponent residue {residue}",
              any(entry[0] == "finite" and entry[2] == residue for entry in kinds))


# port parity check
def register_of(fmt, codes, exponent=0, sign=0, code=model.CLASS_FINITE):
    return codes + [0] * (fmt.digits - len(codes)), exponent, sign, code


def test_declet_parity():
    # every 12-bit digit code, codes above 9 included, against the encoder
    wrong = [codes for codes in range(4096)
             if model.declet_parity(codes >> 8, codes >> 4 & 15, codes & 15)
             != model.parity(model.declet_encode(codes >> 8, codes >> 4 & 15, codes & 15))]
    check("declet parity of every digit code", not wrong, [hex(codes) for codes in wrong[:4]])


def test_parity_fields():
    # exponent continuation, combination and sign of every leading digit code and exponent high bits, and specials
    generator = random.Random(31)
    for fmt in (DECIMAL64, DECIMAL128):
        step = 1 if fmt is DECIMAL64 else 37
        exponent_width = fmt.continuation_bits + 2
        for exponent in list(range(0, 1 << exponent_width, step)) + [(1 << exponent_width) - 1]:
            for leading in range(16):
                codes = [generator.randint(0, 15) for _ in range(3 * fmt.declets)] + [leading]
                register = register_of(fmt, codes, exponent, exponent & 1)
                data = model.pack_register(*register, fmt)
                check(f"{fmt.name} finite fields, exponent {exponent} leading {leading}",
                      model.predict_parities(*register, fmt) == model.port_parities(data, fmt))
        for sign in (0, 1):
            for code in (model.CLASS_INFINITY, model.CLASS_QUIET, model.CLASS_SIGNALING):
                for _ in range(50):
                    codes = [generator.randint(0, 9) for _ in range(3 * fmt.declets)]
                    register = register_of(fmt, codes, generator.randint(0, fmt.exponent_max), sign, code)
                    data = model.pack_register(*register, fmt)
                    predicted = model.predict_parities(*register, fmt)
                    check(f"{fmt.name} class {code} sign {sign}", predicted == model.port_parities(data, fmt)
                          and predicted[-1 if fmt is DECIMAL128 else -2] == sign)
        for outcome in range(16):
            check(f"{fmt.name} compare outcome {outcome}", model.predict_compare_parities(outcome, fmt)
                  == model.port_parities(outcome, fmt))
    check("infinity parities", model.predict_parities(*register_of(DECIMAL128, [9] * 34, 100, 1,
                                                                   model.CLASS_INFINITY), DECIMAL128)
          == (0,) * 13 + (1,))
    check("nan combination parity", model.predict_parities(*register_of(DECIMAL64, [], 5, 0, model.CLASS_QUIET),
                                                           DECIMAL64) == (0,) * 6 + (1, 0, 0))


def parity_results():
    # every vector file, more random draws, and the control injection results
    vectors = []
    for name, (seed, make) in gen_vectors.FILES.items():
        vectors += make(seed)
    for fmt in (DECIMAL64, DECIMAL128):
        vectors += gen_vectors.random_vectors(41, fmt, 3000)
    vectors += control_results()
    for opcode, rounding, a, b in vectors:
        fmt = model.opcode_format(opcode)
        result = model.execute(opcode, rounding, a, b)
        yield opcode, rounding, a, b, fmt, result


def result_kind(result):
    return "compare" if result.value is None else result.value.kind


def test_clean_parity():
    kinds = {}
    for opcode, rounding, a, b, fmt, result in parity_results():
        kind = (fmt.name, result_kind(result))
        kinds[kind] = kinds.get(kind, 0) + 1
        predicted = model.result_parities(result, fmt)
        residues = model.predict(opcode, rounding, model.decode(a, fmt), model.decode(b, fmt))
        regenerated = (result.r9, result.r3) if result.value is None else \
            model.register_residues(*model.result_register(result.value, fmt))
        outcome = model.check_result(residues, regenerated, predicted, result.data, fmt)
        check(f"clean result {opcode:x} {rounding} {a:x} {b:x}", outcome == (0, 0, 0), outcome)
    for fmt in (DECIMAL64, DECIMAL128):
        for kind in ("finite", "infinity", "quiet", "compare"):
            check(f"clean {fmt.name} {kind} results checked", kinds.get((fmt.name, kind), 0) >= 20, kinds)


def test_port_flips():
    # every port bit of finite, infinite, nan and compare results; indices at or beyond the width flip nothing
    generator = random.Random(32)
    kinds = set()
    for opcode, rounding, a, b, fmt, result in parity_results():
        if generator.random() > (0.03 if result_kind(result) in ("finite", "compare") else 0.3):
            continue
        kinds.add((fmt.name, result_kind(result)))
        predicted = model.result_parities(result, fmt)
        residues = model.predict(opcode, rounding, model.decode(a, fmt), model.decode(b, fmt))
        label = f"{opcode:x} {rounding} {a:x} {b:x}"
        for index in range(128):
            data = result.data ^ (1 << index)
            check(f"port bit {index} of {label}", model.parity_mismatch(predicted, data, fmt) == 1)
        if result.value is None:
            continue
        for index in range(256):
            data, regenerated, mismatch = model.inject_checked(result.value, fmt, index & 1, index,
                                                               control=index >> 1 & 1, port=1)
            outcome = model.check_result(residues, regenerated, predicted, data, fmt)
            if index < fmt.width:
                check(f"port injection {index} of {label}", data == result.data ^ (1 << index) and mismatch
                      and outcome == (1, 0, 1), outcome)
                check(f"port injection {index} unflagged when disabled, {label}",
                      model.check_result(residues, regenerated, predicted, data, fmt, enabled=0)[0] == 0)
            else:
                check(f"port index {index} flips nothing, {label}", data == result.data and outcome == (0, 0, 0))
    for fmt in (DECIMAL64, DECIMAL128):
        for kind in ("finite", "infinity", "quiet", "compare"):
            check(f"port flips of {fmt.name} {kind} results", (fmt.name, kind) in kinds)


def test_register_injection_log():
    # a coefficient, exponent or control flip is seen by the residue comparison alone
    for opcode, rounding, a, b in gen_vectors.inject_vectors():
        fmt = model.opcode_format(opcode)
        result = model.execute(opcode, rounding, a, b)
        predicted = model.predict(opcode, rounding, model.decode(a, fmt), model.decode(b, fmt))
        for field, width in ((0, 4 * fmt.digits), (1, fmt.continuation_bits + 2)):
            for index in range(width):
                data, regenerated, mismatch = model.inject_checked(result.value, fmt, field, index)
                register = model.flip_register(result.value, fmt, field, index)
                outcome = model.check_result(predicted, regenerated, model.predict_parities(*register, fmt), data,
                                             fmt)
                check(f"{fmt.name} field {field} flip {index} log", outcome == (1, 1, 0) and not mismatch, outcome)
    for opcode, rounding, a, b in control_results():
        fmt = model.opcode_format(opcode)
        result = model.execute(opcode, rounding, a, b)
        predicted = model.predict(opcode, rounding, model.decode(a, fmt), model.decode(b, fmt))
        for index in range(3):
            data, regenerated, mismatch = model.inject_checked(result.value, fmt, 0, index, control=1)
            register = model.flip_register(result.value, fmt, 0, index, control=1)
            outcome = model.check_result(predicted, regenerated, model.predict_parities(*register, fmt), data, fmt)
            check(f"{fmt.name} control flip {index} of {result.value} log", outcome == (1, 1, 0), outcome)


def broken_declet_parity(high, middle, low):
    # without the constant of the large-digit combination
    return model.declet_parity(high, middle, low) ^ model.declet_parity(high & 8, middle & 8, low & 8)


def test_parity_check_fails():
    # a predictor without K and an encoder with a stuck output bit are both seen; two flips in one group are not
    missed = sum(broken_declet_parity(codes >> 8, codes >> 4 & 15, codes & 15)
                 != model.parity(model.declet_encode(codes >> 8, codes >> 4 & 15, codes & 15)) for codes in range(4096))
    check("a predictor without the large-digit constant is caught", missed > 0, missed)
    for bit in range(10):
        flagged = sum(model.parity(model.declet_encode(*model.DECLET_DIGITS[declet]) | 1 << bit)
                      != model.declet_parity(*model.DECLET_DIGITS[declet]) for declet in range(1024)
                      if model.is_canonical_declet(declet))
        check(f"declet bit {bit} stuck at 1 caught on the declets that hold 0 there", flagged > 0, flagged)
    value = model.decode(0x2238000000000123, DECIMAL64)
    predicted = model.predict_parities(*model.result_register(value, DECIMAL64), DECIMAL64)
    data = model.encode(value, DECIMAL64)
    check("two flips in one declet keep its parity", model.parity_mismatch(predicted, data ^ 0x3, DECIMAL64) == 0)
    regenerated = model.register_residues(*model.result_register(value, DECIMAL64))
    wrong = ((regenerated[0] + 1) % 9, regenerated[1])
    check("both checks differ on one result", model.check_result(wrong, regenerated, predicted, data ^ 0x1, DECIMAL64)
          == (1, 1, 1))
    check("two flips in two declets are caught", model.parity_mismatch(predicted, data ^ 0x401, DECIMAL64) == 1)


def test_sign_not_from_result():
    # a datapath that gets the sign wrong, with its swap, complement and zero decisions right, is flagged
    flagged = total = 0
    for _, fmt, opcode, rounding, _, _, x, y in finite_draws(14, 1000):
        alignment, rounded = model.datapath(opcode, rounding, x, y)
        if alignment is not None:
            alignment = dataclasses.replace(alignment, sign=1 - alignment.sign)
        rounded = dataclasses.replace(rounded, sign=1 - rounded.sign)
        predicted = model.predict_from(opcode, rounding, x, y, alignment, rounded)
        faulty = Operand(rounded.sign, rounded.kind, rounded.coefficient,
                         rounded.exponent if rounded.kind == "finite" else 0)
        regenerated = model.register_residues(*model.result_register(faulty, fmt))
        total += 1
        flagged += model.check_flag(predicted, regenerated)
    check("wrong datapath sign flagged", flagged == total and total >= 1000, (flagged, total))


def expected_zero_sign(sign_a, sign_b, operation, rounding):
    # IEEE 754-2008 section 6.3: x + (-x) is +0 except under roundTowardNegative
    effective_b = sign_b ^ int(operation != model.OP_ADD)
    if sign_a == effective_b:
        return sign_a
    return int(rounding == model.RM_DOWNWARD)


def test_zero_signs():
    for fmt in (DECIMAL64, DECIMAL128):
        for operation in (model.OP_ADD, model.OP_SUB, model.OP_CMP):
            opcode = gen_vectors.opcode(fmt, operation)
            for rounding in range(5):
                for sign_a in (0, 1):
                    for sign_b in (0, 1):
                        pairs = [((0, 3), (0, -2)), ((0, -2), (0, 3)), ((0, 4), (0, 4))]
                        if sign_a != sign_b ^ int(operation != model.OP_ADD):
                            # x - x in an effective subtraction, at equal and at different quanta
                            pairs += [((42, 3), (4200, 1)), ((4200, 1), (42, 3)), ((7, 0), (7, 0))]
                        for (coefficient_a, exponent_a), (coefficient_b, exponent_b) in pairs:
                            a = gen_vectors.number(sign_a, coefficient_a, exponent_a, fmt)
                            b = gen_vectors.number(sign_b, coefficient_b, exponent_b, fmt)
                            result = model.execute(opcode, rounding, a, b)
                            value = result.difference if operation == model.OP_CMP else result.value
                            sign = expected_zero_sign(sign_a, sign_b, operation, rounding)
                            outcome = model.predict_outcome(opcode, rounding, model.decode(a, fmt),
                                                            model.decode(b, fmt))
                            exponent = min(exponent_a, exponent_b) + fmt.bias
                            label = f"zero sign {opcode:x} {model.ROUNDING_NAMES[rounding]} {sign_a}{sign_b} {value}"
                            check(label, value.is_zero and value.sign == sign and outcome[2:] == (sign, 0)
                                  and outcome[:2] == (0, (exponent + sign) % 3) == (result.r9, result.r3))
        if fmt is DECIMAL64:
            for rounding in range(5):
                for sign_a in (0, 1):
                    for sign_b in (0, 1):
                        a = gen_vectors.number(sign_a, 0, 5, fmt)
                        b = gen_vectors.number(sign_b, 31, -2, fmt)
                        result = model.execute(model.MUL64, rounding, a, b)
                        outcome = model.predict_outcome(model.MUL64, rounding, model.decode(a, fmt),
                                                        model.decode(b, fmt))
                        check(f"zero product sign {rounding} {sign_a}{sign_b}", result.value.is_zero
                              and result.value.sign == sign_a ^ sign_b and outcome[2] == sign_a ^ sign_b
                              and outcome[:2] == (result.r9, result.r3))


def test_nan_signs():
    # the first NaN in the order A signaling, B signaling, A quiet, B quiet, told apart by its payload
    for fmt in (DECIMAL64, DECIMAL128):
        values = [Operand(0, "finite", 3, fmt.bias), Operand(1, "finite", 0, fmt.bias), Operand(0, "infinity"),
                  Operand(1, "infinity"), Operand(0, "quiet", 11), Operand(1, "quiet", 12),
                  Operand(0, "signaling", 13), Operand(1, "signaling", 14)]
        for operation in gen_vectors.OPCODES[fmt]:
            opcode = gen_vectors.opcode(fmt, operation)
            for a in values:
                for b in values:
                    if not (a.is_nan or b.is_nan):
                        continue
                    if a.kind == "signaling":
                        first = a
                    elif b.kind == "signaling":
                        first = b
                    else:
                        first = a if a.is_nan else b
                    for rounding in (model.RM_NEAREST_EVEN, model.RM_DOWNWARD):
                        result = model.execute(opcode, rounding, model.encode(a, fmt), model.encode(b, fmt))
                        value = result.difference if operation == model.OP_CMP else result.value
                        outcome = model.predict_outcome(opcode, rounding, a, b)
                        label = f"nan sign {opcode:x} {a} {b}"
                        check(label, value == Operand(first.sign, "quiet", first.coefficient)
                              and outcome == (model.RESIDUE_SKIPPED, (first.sign + 2) % 3, first.sign, 2)
                              and result.r3 == outcome[1], (value, outcome))


def test_overflow_signs():
    # overflow to infinity keeps the sign of the finite result; substitution gives the largest finite
    for fmt in (DECIMAL64, DECIMAL128):
        for operation in gen_vectors.OPCODES[fmt]:
            if operation == model.OP_CMP:
                continue
            opcode = gen_vectors.opcode(fmt, operation)
            for rounding in range(5):
                for sign_a in (0, 1):
                    for sign_b in (0, 1):
                        a = gen_vectors.largest(fmt, sign_a)
                        if operation == model.OP_MUL:
                            b = gen_vectors.number(sign_b, 10, 0, fmt)
                            sign = sign_a ^ sign_b
                        else:
                            # B of the sign that makes the operation an effective addition
                            b = gen_vectors.largest(fmt, sign_a ^ int(operation == model.OP_SUB))
                            sign = sign_a
                            if sign_b:
                                b = gen_vectors.number(sign_a ^ int(operation == model.OP_SUB), 5,
                                                       fmt.exponent_max - fmt.bias, fmt)
                        result = model.execute(opcode, rounding, a, b)
                        outcome = model.predict_outcome(opcode, rounding, model.decode(a, fmt), model.decode(b, fmt))
                        label = f"overflow sign {opcode:x} {model.ROUNDING_NAMES[rounding]} {sign_a}{sign_b}"
                        check(f"{label} overflows", result.flags & model.FLAG_OVERFLOW and result.value.sign == sign)
                        if model.overflow_to_largest(rounding, sign):
                            check(label, result.value.is_finite and outcome == (0, (2 + sign) % 3, sign, 0)
                                  and outcome[:2] == (result.r9, result.r3))
                        else:
                            check(label, result.value.kind == "infinity"
                                  and outcome == (model.RESIDUE_SKIPPED, (sign + 1) % 3, sign, 1)
                                  and outcome[:2] == (result.r9, result.r3))


def parse_file(name, text):
    lines = text.splitlines()
    seed = gen_vectors.FILES[name][0]
    check(f"{name} header", lines and lines[0] == f"// generated by model/gen_vectors.py, seed {seed}", lines[:1])
    vectors = []
    terminated = False
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("//"):
            continue
        if terminated:
            check(f"{name}:{number} after terminator", False, line)
            continue
        if line == gen_vectors.TERMINATOR:
            terminated = True
            continue
        if len(line) != 104 or any(character not in "0123456789abcdef" for character in line):
            check(f"{name}:{number} unparsed line", False, line)
            continue
        vectors.append(int(line, 16))
    check(f"{name} terminator", terminated)
    check(f"{name} size", 0 < len(vectors) <= gen_vectors.MAX_VECTORS, len(vectors))
    return vectors


def fields(vector):
    return {
        "opcode": vector >> 412 & 0xF, "rounding": vector >> 408 & 0xF,
        "a": vector >> 280 & (2 ** 128 - 1), "b": vector >> 152 & (2 ** 128 - 1),
        "data": vector >> 24 & (2 ** 128 - 1), "flags": vector >> 16 & 0xFF,
        "r9": vector >> 8 & 0xFF, "r3": vector & 0xFF,
    }


def test_files():
    built = gen_vectors.build_files()
    parsed = {}
    for name in gen_vectors.FILES:
        path = gen_vectors.CASES / name
        if not path.exists():
            check(f"{name} exists", False)
            continue
        text = path.read_text()
        check(f"{name} matches its generator", text == built[name])
        parsed[name] = [fields(vector) for vector in parse_file(name, text)]
        for entry in parsed[name]:
            label = f"{name} vector {entry['opcode']:x} {entry['rounding']}"
            try:
                result = model.check_vector(entry["opcode"], entry["rounding"], entry["a"], entry["b"])
            except (AssertionError, ValueError) as error:
                check(label, False, str(error))
                continue
            fmt = model.opcode_format(entry["opcode"])
            narrow = fmt is DECIMAL128 or (entry["a"] >> 64 == 0 and entry["b"] >> 64 == 0)
            check(label, narrow and (entry["data"], entry["flags"], entry["r9"], entry["r3"])
                  == (result.data, result.flags, result.r9, result.r3))
            value = result.difference if model.opcode_operation(entry["opcode"]) == model.OP_CMP else result.value
            check(f"{label} residue fields", entry["r3"] < 3
                  and (entry["r9"] == model.RESIDUE_SKIPPED) == (not value.is_finite)
                  and (entry["r9"] < 9 or entry["r9"] == model.RESIDUE_SKIPPED))
            entry["value"] = value
    if len(parsed) == len(gen_vectors.FILES):
        check_file_contents(parsed)
        check_sign_class_coverage(parsed)


def has(entries, **wanted):
    return any(all(entry[key] == value for key, value in wanted.items()) for entry in entries)


def check_file_contents(parsed):
    review_a = model.encode(model.finite(0, 9876543210987654321098765432109876, 5, DECIMAL128), DECIMAL128)
    review_b = model.encode(model.finite(0, 1234567890123456789012345678901235, 0, DECIMAL128), DECIMAL128)
    check("dropped-digit review case present", has(parsed["effsub.vec"], opcode=model.SUB128, rounding=0,
                                                   a=review_a, b=review_b, r9=3))
    top = model.encode(model.finite(0, 9999999999999999, 369, DECIMAL64), DECIMAL64)
    check("overflow review case present", has(parsed["overflow.vec"], opcode=model.ADD64, rounding=1,
                                              a=top, b=top, r9=0, r3=2))
    for opcode in (model.ADD64, model.ADD128, model.MUL64):
        fmt = model.opcode_format(opcode)
        for rounding in range(5):
            for sign in (0, 1):
                present = any(entry["opcode"] == opcode and entry["rounding"] == rounding
                              and entry["flags"] & model.FLAG_OVERFLOW and entry["data"] >> (fmt.width - 1) == sign
                              for entry in parsed["overflow.vec"])
                check(f"overflow {opcode:x} {rounding} {sign}", present)
    clamp = [model.datapath(entry["opcode"], entry["rounding"],
                            model.decode(entry["a"], DECIMAL64), model.decode(entry["b"], DECIMAL64))[1]
             for entry in parsed["clamp.vec"] if entry["opcode"] == model.MUL64]
    check("folded products present", sum(rounded.fold > 0 for rounded in clamp) >= 50)
    check("clamped zero products present", sum(rounded.zero_clamp for rounded in clamp) >= 50)
    underflows = sum(entry["flags"] & model.FLAG_UNDERFLOW > 0 for entry in parsed["subnormal.vec"])
    check("underflow present", underflows >= 50, underflows)
    inject = parsed["inject.vec"]
    check("inject has 20 vectors", len(inject) == 20)
    for entry in inject:
        check("inject result equals its operand", entry["data"] == entry["a"] and entry["flags"] == 0)
    drops = [dropped_digits(entry) for entry in parsed["dropped.vec"]]
    deep = sum(len(digits) >= 30 for digits in drops)
    check("rounding drops 30 or more digits", deep >= 200, deep)
    # every pairing of the base-3 digits (high and low) of two neighbouring dropped digits, 16 to 31
    for first in range(16, 32, 2):
        pairs = [(digits[first] % 9, digits[first + 1] % 9) for digits in drops if len(digits) > first + 1]
        highs = {(one // 3, two // 3) for one, two in pairs}
        lows = {(one % 3, two % 3) for one, two in pairs}
        check(f"dropped digits {first} and {first + 1}", len(highs) == 9 and len(lows) == 9, (highs, lows))


def sign_class_case(entry):
    # which row of the prediction table decides the sign, with the facts that choose it
    fmt = model.opcode_format(entry["opcode"])
    operation = model.opcode_operation(entry["opcode"])
    a = model.decode(model.operand_bits(entry["a"], fmt), fmt)
    b = model.decode(model.operand_bits(entry["b"], fmt), fmt)
    value = entry["value"]
    if a.is_nan or b.is_nan:
        order = [a.kind == "signaling", b.kind == "signaling", a.kind == "quiet", b.kind == "quiet"]
        return "nan", operation, order.index(True), value.sign
    if not (a.is_finite and b.is_finite):
        return "special", operation, value.kind, value.sign
    if value.is_zero and operation != model.OP_MUL:
        effective = a.sign != b.sign ^ int(operation != model.OP_ADD)
        return "zero", operation, effective, entry["rounding"], value.sign
    return "finite", operation, value.kind, value.sign


def check_sign_class_coverage(parsed):
    cases = {sign_class_case(entry) for entries in parsed.values() for entry in entries}
    operations = (model.OP_ADD, model.OP_SUB, model.OP_CMP, model.OP_MUL)
    for operation in operations:
        for sign in (0, 1):
            for order in range(4):
                check(f"vectors: nan {operation} order {order} sign {sign}", ("nan", operation, order, sign) in cases)
            for kind in ("infinity", "quiet"):
                check(f"vectors: special {operation} {kind} sign {sign}", ("special", operation, kind, sign) in cases
                      or (kind == "quiet" and sign == 1))
            for kind in ("finite", "infinity"):
                check(f"vectors: finite {operation} {kind} sign {sign}", ("finite", operation, kind, sign) in cases)
    for operation in operations[:3]:
        for rounding in range(5):
            for sign in (0, 1):
                check(f"vectors: zero sum {operation} {rounding} sign {sign}",
                      ("zero", operation, True, rounding, int(rounding == model.RM_DOWNWARD)) in cases
                      and ("zero", operation, False, rounding, sign) in cases)


def dropped_digits(entry):
    # digits of the window or product that rounding drops, least significant first
    fmt = model.opcode_format(entry["opcode"])
    a = model.decode(model.operand_bits(entry["a"], fmt), fmt)
    b = model.decode(model.operand_bits(entry["b"], fmt), fmt)
    if not (a.is_finite and b.is_finite):
        return []
    alignment, rounded = model.datapath(entry["opcode"], entry["rounding"], a, b)
    if rounded.kind != "finite" or rounded.largest or rounded.zero_clamp:
        return []
    window = a.coefficient * b.coefficient if alignment is None else alignment.window
    return [window // 10 ** position % 10 for position in range(min(rounded.shift, model.WINDOW_DIGITS))]


def main():
    for name, function in (("codec", test_codec), ("declets", test_declets),
                           ("operand round trip", test_operand_round_trip),
                           ("random prediction", test_prediction_random), ("review cases", test_review_cases),
                           ("register file", test_register_file), ("storage errors", test_storage_errors),
                           ("writeback hazard", test_writeback_hazard),
                           ("injection", test_injection_detected), ("control injection", test_control_injection),
                           ("declet parity", test_declet_parity), ("parity fields", test_parity_fields),
                           ("clean parity", test_clean_parity), ("port flips", test_port_flips),
                           ("register injection log", test_register_injection_log),
                           ("parity check fails", test_parity_check_fails),
                           ("sign not from the result", test_sign_not_from_result), ("zero signs", test_zero_signs),
                           ("nan signs", test_nan_signs), ("overflow signs", test_overflow_signs),
                           ("vector files", test_files)):
        run(name, function)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
