#!/usr/bin/env python3
"""Step vectors for the tc_step_pipe unit testbench."""

import argparse
import os
import random
import struct
import sys

EXACT_BITS = 4352
NAN = 0x7FF8000000000000
POSITIVE_INF = 0x7FF0000000000000
NEGATIVE_INF = 0xFFF0000000000000
NEGATIVE_ZERO = 0x8000000000000000
LARGEST = 0x7FEFFFFFFFFFFFFF
SMALLEST = 0x0000000000000001


def bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def pattern(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | fraction


def finite_term(word):
    """Return (sign, M, P) of a finite operand, or None for NaN and infinity."""
    sign = word >> 63
    exponent = (word >> 52) & 0x7FF
    fraction = word & ((1 << 52) - 1)
    if exponent == 0x7FF:
        return None
    if exponent == 0:
        return sign, fraction, 1074
    return sign, (1 << 52) | fraction, exponent + 1073


def exact_sum(c, a, b):
    """Sum of the finite terms in units of 2**-2148."""
    total = 0
    term = finite_term(c)
    if term is not None:
        sign, magnitude, position = term
        total += (-1) ** sign * (magnitude << position)
    for x, y in zip(a, b):
        left = finite_term(x)
        right = finite_term(y)
        if left is None or right is None:
            continue
        sign = left[0] ^ right[0]
        position = left[2] + right[2] - 2148
        total += (-1) ** sign * (left[1] * right[1] << position)
    return total


def worked_cases():
    one = bits(1.0)
    yield 0, [one, bits(2.0 ** -53), bits(-2.0 ** -300), 0], [one, one, one, 0]
    yield 0, [bits(12288.0), 0, 0, 0], [bits(12288.0), 0, 0, 0]
    yield 0, [bits(12288.0)] * 4, [bits(12288.0)] * 4


def special_cases():
    one = bits(1.0)
    two = bits(2.0)
    quiet = 0x7FF8000000000001
    signalling = 0x7FF0000000000001
    negative_nan = 0xFFF8000000000000
    zeros = [0, 0, 0, 0]
    ones = [one] * 4

    # NaN in every operand position
    for nan_word in (quiet, signalling, negative_nan):
        yield nan_word, ones, ones
        for k in range(4):
            a = list(ones)
            a[k] = nan_word
            yield one, a, ones
            b = list(ones)
            b[k] = nan_word
            yield one, ones, b

    # Infinity times zero, and infinities of both signs
    for k in range(4):
        a = list(ones)
        b = list(ones)
        a[k] = POSITIVE_INF
        b[k] = 0
        yield one, a, b
        a[k] = NEGATIVE_ZERO
        b[k] = NEGATIVE_INF
        yield one, a, b
    yield NEGATIVE_INF, [POSITIVE_INF, one, one, one], ones
    yield POSITIVE_INF, [POSITIVE_INF, one, one, one], [bits(-1.0), one, one, one]
    yield 0, [POSITIVE_INF, NEGATIVE_INF, 0, 0], [one, one, 0, 0]
    yield 0, [POSITIVE_INF, POSITIVE_INF, 0, 0], [one, bits(-3.0), 0, 0]

    # Infinities of one sign
    yield POSITIVE_INF, ones, ones
    yield NEGATIVE_INF, [LARGEST] * 4, [LARGEST] * 4
    yield one, [POSITIVE_INF, one, one, one], [two, one, one, one]
    yield one, [POSITIVE_INF, POSITIVE_INF, one, one], [bits(-2.0), bits(-1.0), one, one]
    yield POSITIVE_INF, [POSITIVE_INF, 0, 0, 0], [LARGEST, 0, 0, 0]
    yield bits(-5.0), [one, one, one, NEGATIVE_INF], [one, one, one, SMALLEST]

    # Signs of exact zeros
    negative_zero = NEGATIVE_ZERO
    yield negative_zero, [negative_zero] * 4, [0] * 4
    yield negative_zero, [0] * 4, [negative_zero] * 4
    yield negative_zero, [negative_zero, 0, 0, 0], [negative_zero, negative_zero, negative_zero, negative_zero]
    yield negative_zero, [negative_zero, negative_zero, 0, 0], [0, 0, negative_zero, negative_zero]
    yield 0, [negative_zero] * 4, [0] * 4
    yield negative_zero, zeros, zeros
    yield negative_zero, [one, bits(-1.0), 0, 0], [one, one, negative_zero, negative_zero]
    yield negative_zero, [SMALLEST, negative_zero, negative_zero, negative_zero], [pattern(1, 0, 1), 0, 0, 0]
    yield negative_zero, [pattern(1, 0, 5), 0, 0, 0], [0, 0, 0, 0]
    yield bits(-1.0), [one, 0, 0, 0], [one, 0, 0, 0]


def subnormal_cases():
    one = bits(1.0)
    half = bits(0.5)
    zeros = [0, 0, 0, 0]
    yield SMALLEST, zeros, zeros
    yield pattern(1, 0, (1 << 52) - 1), zeros, zeros
    yield pattern(0, 0, 12345), [SMALLEST, 0, 0, 0], [one, 0, 0, 0]
    yield 0, [SMALLEST] * 4, [SMALLEST] * 4
    yield SMALLEST, [SMALLEST, SMALLEST, 0, 0], [half, bits(0.25), 0, 0]
    yield 0, [SMALLEST, 0, 0, 0], [bits(0.5), 0, 0, 0]
    yield 0, [SMALLEST, 0, 0, 0], [bits(1.5), 0, 0, 0]
    yield 0, [SMALLEST, 0, 0, 0], [bits(2.5), 0, 0, 0]
    yield 0, [pattern(0, 0, 3), 0, 0, 0], [bits(0.5), 0, 0, 0]
    yield pattern(0, 0, (1 << 52) - 1), [SMALLEST, 0, 0, 0], [one, 0, 0, 0]
    yield pattern(0, 0, (1 << 52) - 1), [SMALLEST, 0, 0, 0], [half, 0, 0, 0]
    yield pattern(1, 1, 0), [SMALLEST, 0, 0, 0], [one, 0, 0, 0]
    yield 0, [bits(2.0 ** -600), bits(-(2.0 ** -600)), 0, 0], [bits(2.0 ** -480), bits(2.0 ** -480), 0, 0]
    yield 0, [bits(2.0 ** -540), 0, 0, 0], [bits(3.0 * 2.0 ** -540), 0, 0, 0]
    yield bits(2.0 ** -1000), [bits(-(2.0 ** -537)), 0, 0, 0], [bits(2.0 ** -463), 0, 0, 0]
    yield 0, [pattern(0, 0, (1 << 52) - 1)] * 4, [bits(1.0 - 2.0 ** -53)] * 4
    yield 0, [bits(2.0 ** -1022)] * 4, [bits(2.0 ** -30)] * 4


def overflow_cases():
    one = bits(1.0)
    zeros = [0, 0, 0, 0]
    largest = LARGEST
    yield largest, [largest, 0, 0, 0], [one, 0, 0, 0]
    yield largest, [bits(2.0 ** 970), 0, 0, 0], [one, 0, 0, 0]
    yield largest, [bits(2.0 ** 969), 0, 0, 0], [one, 0, 0, 0]
    yield largest, [bits(2.0 ** 969), bits(2.0 ** -1000), 0, 0], [one, one, 0, 0]
    yield largest | (1 << 63), [bits(-(2.0 ** 970)), 0, 0, 0], [one, 0, 0, 0]
    yield 0, [largest] * 4, [largest] * 4
    yield 0, [largest, largest, 0, 0], [largest, largest | (1 << 63), 0, 0]
    yield 0, [largest, 0, 0, 0], [bits(2.0), 0, 0, 0]
    yield largest, [largest, 0, 0, 0], [bits(-1.0), 0, 0, 0]
    yield 0, [bits(2.0 ** 600), bits(2.0 ** 600), 0, 0], [bits(2.0 ** 423), bits(-(2.0 ** 423)), 0, 0]
    yield 0, [bits(2.0 ** 1000), 0, 0, 0], [bits(2.0 ** 23.0), 0, 0, 0]
    yield 0, [bits(2.0 ** 1000), 0, 0, 0], [bits(2.0 ** 24.0), 0, 0, 0]
    yield bits(-(2.0 ** 1023)), [bits(2.0 ** 1000), 0, 0, 0], [bits(-(2.0 ** 23.0)), 0, 0, 0]
    yield pattern(0, 2046, 0), zeros, zeros


def cancellation_cases(rng):
    one = bits(1.0)
    # Products that cancel exactly, leaving far smaller terms
    for _ in range(40):
        x = pattern(0, rng.randint(900, 1150), rng.getrandbits(52))
        y = pattern(0, rng.randint(900, 1150), rng.getrandbits(52))
        small = pattern(rng.getrandbits(1), rng.randint(1, 700), rng.getrandbits(52))
        yield small, [x, x, pattern(1, 1023, 0), 0], [y, y | (1 << 63), small, 0]
        yield 0, [x, x, 0, 0], [y, y | (1 << 63), 0, 0]
    # c cancelled by a product that is exactly representable
    for _ in range(40):
        x = pattern(0, rng.randint(1000, 1040), rng.getrandbits(20) << 32)
        y = pattern(0, rng.randint(1000, 1040), rng.getrandbits(20) << 32)
        tiny = pattern(rng.getrandbits(1), rng.randint(1, 900), rng.getrandbits(52))
        product = struct.unpack("<d", struct.pack("<Q", x))[0] * struct.unpack("<d", struct.pack("<Q", y))[0]
        yield bits(-product), [x, tiny, 0, 0], [y, one, 0, 0]
        yield bits(-product), [x, 0, 0, 0], [y, 0, 0, 0]
    # Ties between large terms decided by far terms of either sign
    half_ulp = bits(2.0 ** -53)
    for far in (2.0 ** -300, -(2.0 ** -300), 2.0 ** -1074, -(2.0 ** -1074), 2.0 ** -1000):
        yield one, [half_ulp, bits(far), 0, 0], [one, one, 0, 0]
        yield bits(1.0 + 2.0 ** -52), [half_ulp, bits(far), 0, 0], [one, one, 0, 0]
        yield bits(-1.0), [bits(-(2.0 ** -53)), bits(far), 0, 0], [one, one, 0, 0]
    yield one, [half_ulp, bits(2.0 ** -300), bits(-(2.0 ** -300)), 0], [one, one, one, 0]
    # Large terms cancel down to a long tail of small ones
    yield bits(2.0 ** 100), [bits(-(2.0 ** 50)), bits(2.0 ** -20), bits(2.0 ** -80), bits(-(2.0 ** -140))], \
        [bits(2.0 ** 50), bits(2.0 ** -30), bits(2.0 ** -75), bits(2.0 ** -130)]


def c_offset_cases(rng):
    one = bits(1.0)
    for offset in range(64):
        # Pick exponents whose position c_exponent + 1073 has this offset
        exponents = [e for e in range(1, 2047) if (e + 1073) % 64 == offset]
        for exponent in (exponents[0], exponents[len(exponents) // 2], exponents[-1]):
            fraction = rng.getrandbits(52)
            sign = rng.getrandbits(1)
            yield pattern(sign, exponent, fraction), [0, 0, 0, 0], [0, 0, 0, 0]
            product_exponent = min(2046, max(1, exponent + rng.randint(-60, 60)))
            yield pattern(sign, exponent, fraction), [pattern(rng.getrandbits(1), product_exponent, rng.getrandbits(52)), one, 0, 0], \
                [one, pattern(rng.getrandbits(1), exponent, rng.getrandbits(52)), 0, 0]
        yield pattern(1, exponents[0], (1 << 52) - 1), [pattern(0, exponents[0], (1 << 52) - 1), 0, 0, 0], [one, 0, 0, 0]


def product_offset_cases(rng):
    full = (1 << 52) - 1
    for offset in range(64):
        # a_exponent + b_exponent - 2 has this offset when b is 1.0
        exponent = next(e for e in range(1, 2047) if (e + 1023 - 2) % 64 == offset)
        exponent += 64 * rng.randint(0, 10)
        a = [pattern(k & 1, min(exponent + 64 * k, 2046), full) for k in range(4)]
        b = [pattern(0, 1023, full)] * 4
        yield pattern(0, 1023, full), a, b
        yield pattern(1, min(exponent + 1, 2046), full), a, [pattern(k & 1, 1023, full) for k in range(4)]


def limb_overlap_cases(rng, count):
    # Terms whose limbs overlap in every arrangement the slot map can meet
    for _ in range(count):
        bottom = rng.randint(18, 44)
        a = []
        b = []
        for _ in range(4):
            position = 64 * (bottom + rng.randint(0, 6)) + rng.randint(0, 63)
            b_exponent = rng.randint(1000, 1046)
            a.append(pattern(rng.getrandbits(1), position + 2 - b_exponent, rng.getrandbits(52)))
            b.append(pattern(rng.getrandbits(1), b_exponent, rng.getrandbits(52)))
        position = 64 * (bottom + rng.randint(-1, 7)) + rng.randint(0, 63)
        c = pattern(rng.getrandbits(1), position - 1073, rng.getrandbits(52))
        yield c, a, b


def random_operand(rng):
    choice = rng.random()
    if choice < 0.05:
        return 0 if rng.random() < 0.5 else NEGATIVE_ZERO
    if choice < 0.12:
        return pattern(rng.getrandbits(1), 0, rng.getrandbits(52))
    if choice < 0.15:
        return pattern(rng.getrandbits(1), rng.choice([1, 2, 2045, 2046]), rng.getrandbits(52))
    return pattern(rng.getrandbits(1), rng.randint(1, 2046), rng.getrandbits(52))


def random_cases(rng, patterns, narrow, wide):
    for _ in range(patterns):
        yield rng.getrandbits(64), [rng.getrandbits(64) for _ in range(4)], [rng.getrandbits(64) for _ in range(4)]
    for _ in range(narrow):
        # Normal numbers whose products land close together
        centre = rng.randint(300, 1700)
        spread = rng.choice([0, 1, 2, 4, 8, 16])

        def near(base):
            return pattern(rng.getrandbits(1), min(2046, max(1, base + rng.randint(-spread, spread))), rng.getrandbits(52))

        a = [near(centre) for _ in range(4)]
        b = [near(1023) for _ in range(4)]
        c = near(centre) if rng.random() < 0.8 else 0
        yield c, a, b
    for _ in range(wide):
        yield random_operand(rng), [random_operand(rng) for _ in range(4)], [random_operand(rng) for _ in range(4)]


def rtl_position(x, y):
    """Position of a product on the absolute axis as the unpack stage forms it."""
    return max(1, (x >> 52) & 0x7FF) + max(1, (y >> 52) & 0x7FF) - 2


def live_product(x, y):
    left = finite_term(x)
    right = finite_term(y)
    return left is not None and right is not None and left[1] != 0 and right[1] != 0


def live_c(c):
    term = finite_term(c)
    return term is not None and term[1] != 0


def special_flags(c, a, b):
    """NaN, infinity, infinity sign and negative zero flags of a step."""

    def kind(word):
        exponent = (word >> 52) & 0x7FF
        fraction = word & ((1 << 52) - 1)
        if exponent == 0x7FF:
            return "nan" if fraction else "inf"
        return "zero" if exponent == 0 and fraction == 0 else "finite"

    positive_inf = negative_inf = any_nan = False
    all_negative_zero = kind(c) == "zero" and c >> 63 == 1
    for x, y in zip(a, b):
        kinds = {kind(x), kind(y)}
        sign = (x ^ y) >> 63
        nan = "nan" in kinds or kinds == {"inf", "zero"}
        any_nan |= nan
        if "inf" in kinds and not nan:
            positive_inf |= not sign
            negative_inf |= bool(sign)
        all_negative_zero &= "zero" in kinds and sign == 1
    if kind(c) == "nan":
        any_nan = True
    elif kind(c) == "inf":
        positive_inf |= not c >> 63
        negative_inf |= bool(c >> 63)
    any_nan |= positive_inf and negative_inf
    return any_nan, not any_nan and (positive_inf or negative_inf), negative_inf, all_negative_zero


def flagged_result(step, flags, model):
    """Result of a step whose sum is its own but whose special flags are given."""
    nan, infinite, negative, negative_zero = flags
    if nan:
        return NAN
    if infinite:
        return NEGATIVE_INF if negative else POSITIVE_INF
    total = exact_sum(*step)
    if total == 0:
        return NEGATIVE_ZERO if negative_zero else 0
    return model.round_exact(total, -2148)


def context_clash(step, other, model, late):
    """Name the first context field of other that step would not notice, or None."""
    c, a, b = step
    other_c, other_a, other_b = other
    if c == other_c:
        return "c"
    if exact_sum(other_c, a, b) == exact_sum(c, a, b):
        return "c value"
    if live_c(c):
        position = max(1, (c >> 52) & 0x7FF) + 1073
        other_position = max(1, (other_c >> 52) & 0x7FF) + 1073
        if position % 64 == other_position % 64 or position // 64 == other_position // 64:
            return "c offset or base"
    for k in range(4):
        if not live_product(a[k], b[k]):
            continue
        position = rtl_position(a[k], b[k])
        other_position = rtl_position(other_a[k], other_b[k])
        if position % 64 == other_position % 64:
            return "product %d offset" % k
        if position // 64 == other_position // 64:
            return "product %d base" % k
        if live_product(other_a[k], other_b[k]) and (a[k] ^ b[k]) >> 63 == (other_a[k] ^ other_b[k]) >> 63:
            return "product %d sign" % k

    # Check the flags only against the next step's flags
    # A negative zero flag taken from the previous step changes nothing in a
    # step whose sum is not zero, so the earlier direction cannot be required.
    flags = special_flags(c, a, b)
    other_flags = special_flags(other_c, other_a, other_b)
    if late and any(flags + other_flags) and flagged_result(step, other_flags, model) == model.step(c, a, b):
        return "special flags"
    return None


def product_factors(rng, exponent, sign, fraction_bits=52):
    """Normal a and b whose product has this unbiased exponent and sign."""
    a_exponent = rng.randint(max(-1022, exponent - 1023), min(1023, exponent + 1022))
    b_sign = rng.getrandbits(1)
    shift = 52 - fraction_bits
    a = pattern(sign ^ b_sign, a_exponent + 1023, rng.getrandbits(fraction_bits) << shift)
    b = pattern(b_sign, exponent - a_exponent + 1023, rng.getrandbits(fraction_bits) << shift)
    return a, b


def two_path_cases(rng, count, model):
    """Steps at the full rate whose neighbours differ in every context field."""
    high = (200, 900)
    low = (-1000, -200)

    def c_word(kind, sign, centre):
        if kind == "high":
            return pattern(sign, rng.randint(1500, 2046), rng.getrandbits(52))
        if kind == "low":
            return pattern(sign, rng.randint(1, 500), rng.getrandbits(52))
        if kind == "near":
            return pattern(sign, min(2046, max(1, centre + 1023 + rng.randint(-60, 60))), rng.getrandbits(52))
        if kind == "subnormal":
            return pattern(sign, 0, rng.getrandbits(52) | 1)
        return pattern(sign, 0, 0)

    # Build a finite step with its product signs flipped from the last step
    def finite_step(last, fraction_bits=52, spread=None):
        last_c, last_a, last_b = last
        region = low if rtl_position(last_a[0], last_b[0]) > 2044 else high
        centre = rng.randint(*region)
        if spread is None:
            spread = rng.choice([4, 40, 120, 400])
        a = []
        b = []
        for k in range(4):
            if live_product(last_a[k], last_b[k]):
                sign = 1 - ((last_a[k] ^ last_b[k]) >> 63)
            else:
                sign = rng.getrandbits(1)
            exponent = min(region[1], max(region[0], centre + rng.randint(-spread, spread)))
            x, y = product_factors(rng, exponent, sign, fraction_bits)
            a.append(x)
            b.append(y)
        kind = rng.choice(["high", "low", "near", "zero", "subnormal"])
        return c_word(kind, 1 - (last_c >> 63), centre), a, b

    # Turn one product or c of a finite step into NaN or infinity
    def special_step(last):
        c, a, b = finite_step(last)
        k = rng.randrange(4)
        sign = rng.getrandbits(1)
        choice = rng.randrange(6)
        if choice == 0:
            c = pattern(sign, 0x7FF, rng.getrandbits(52) | 1)
        elif choice == 1:
            a[k], b[k] = pattern(sign, 0x7FF, 0), pattern(rng.getrandbits(1), 0, 0)
        elif choice == 2:
            b[k] = pattern(sign, 0x7FF, rng.getrandbits(51) | (1 << 51))
        elif choice == 3:
            # Opposite infinities, one on each path
            even = rng.choice([0, 2])
            odd = rng.choice([1, 3])
            a[even] = pattern(b[even] >> 63, 0x7FF, 0)
            a[odd] = pattern(1 - (b[odd] >> 63), 0x7FF, 0)
        elif choice == 4:
            a[k] = pattern(sign, 0x7FF, 0)
        else:
            c = pattern(sign, 0x7FF, 0)
        return c, a, b

    # Cancel four short products with c to an exact zero
    def cancel_step(last):
        c, a, b = finite_step(last, fraction_bits=8, spread=8)
        return model.round_exact(-exact_sum(0, a, b), -2148), a, b

    # Negative zero products of positions away from the last step
    def negative_zero_step(last):
        a = []
        b = []
        for k in range(4):
            sign = rng.getrandbits(1)
            a.append(pattern(sign, 0, 0))
            b.append(pattern(1 - sign, rng.randint(1, 2046), rng.getrandbits(52)))
        return NEGATIVE_ZERO, a, b

    steps = []
    last = (0, [0] * 4, [0] * 4)
    while len(steps) < count:
        choice = rng.random()
        if choice < 0.6:
            builders = [finite_step]
        elif choice < 0.85:
            builders = [special_step]
        else:
            builders = [cancel_step, negative_zero_step]

        # Draw the unit again until every step in it clashes with its neighbours
        for _ in range(500):
            unit = []
            previous = last
            for build in builders:
                step = build(previous)
                assert flagged_result(step, special_flags(*step), model) == model.step(*step)
                unit.append(step)
                previous = step
            pairs = list(zip([last] + unit[:-1], unit))
            if not steps:
                pairs = pairs[1:]
            if all(context_clash(first, second, model, True) is None and context_clash(second, first, model, False) is None
                   for first, second in pairs):
                break
        else:
            raise RuntimeError("no two-path step clashes with its neighbours after 500 draws")
        steps.extend(unit)
        last = unit[-1]
    return steps[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="vector file to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=1500, help="steps of random bit patterns")
    parser.add_argument("--narrow", type=int, default=2500, help="steps of normal numbers with narrow exponent spread")
    parser.add_argument("--wide", type=int, default=1000, help="steps of mixed operands of any class")
    parser.add_argument("--overlap", type=int, default=600, help="steps with the limbs of all terms close together")
    parser.add_argument("--two-path", type=int, default=600,
                        help="steps at the full rate whose neighbours differ in every context field")
    parser.add_argument("--model-dir", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"),
                        help="folder holding tc_model.py")
    options = parser.parse_args()

    sys.path.insert(0, os.path.abspath(options.model_dir))
    import tc_model

    rng = random.Random(options.seed)
    groups = [
        ("worked", list(worked_cases())),
        ("special", list(special_cases())),
        ("subnormal", list(subnormal_cases())),
        ("overflow", list(overflow_cases())),
        ("cancellation", list(cancellation_cases(rng))),
        ("c offset", list(c_offset_cases(rng))),
        ("product offset", list(product_offset_cases(rng))),
        ("limb overlap", list(limb_overlap_cases(rng, options.overlap))),
        ("random", list(random_cases(rng, options.patterns, options.narrow, options.wide))),
    ]

    # Draw the full-rate group from its own generator, so the groups above and
    # their gaps stay exactly as before
    full_rate = {"two path"}
    groups.append(("two path", two_path_cases(random.Random("two path %d" % options.seed), options.two_path, tc_model)))

    # Write one step a line in hexadecimal: idle cycles after the step, c, a0..a3,
    # b0..b3, the model's result, and the exact sum of the finite terms in units
    # of 2**-2148 as two's complement, which the testbench compares with the slot file
    count = 0
    with open(options.out, "w") as handle:
        for name, cases in groups:
            for c, a, b in cases:
                # Most steps follow at the full rate, some after a gap
                if name in full_rate:
                    gap = 0
                else:
                    gap = 0 if rng.random() < 0.8 else rng.choice([1, 2, 3, 9, 20])
                expected = tc_model.step(c, list(a), list(b))
                exact = exact_sum(c, a, b) % (1 << EXACT_BITS)
                words = [c] + list(a) + list(b) + [expected]
                handle.write("%x %s %0*x\n" % (gap, " ".join("%016x" % word for word in words), EXACT_BITS // 4, exact))
            print("%-15s %5d steps" % (name, len(cases)))
            count += len(cases)
    print("wrote %d steps to %s" % (count, options.out))


if __name__ == "__main__":
    main()
