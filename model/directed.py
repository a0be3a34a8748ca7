# Directed step corners

import random

from tc_model import (AXIS_BIAS, CANONICAL_NAN, MASK64, NEGATIVE_INFINITY, POSITIVE_INFINITY,
                      SIGN_BIT, decode, position, step)

FOLLOW = None

POSITIVE_ZERO = 0
NEGATIVE_ZERO = SIGN_BIT
MIN_SUBNORMAL = 0x0000000000000001
MAX_SUBNORMAL = 0x000FFFFFFFFFFFFF
MIN_NORMAL = 0x0010000000000000
MAX_FINITE = 0x7FEFFFFFFFFFFFFF
SIGNALING_NAN = 0x7FF0000000000001
NEGATIVE_NAN = 0xFFF8000000000123


def number(mantissa, exponent=0):
    """Pattern of exactly mantissa * 2**exponent."""
    sign = SIGN_BIT if mantissa < 0 else 0
    magnitude = abs(mantissa)
    if magnitude == 0:
        return sign
    while magnitude % 2 == 0:
        magnitude //= 2
        exponent += 1
    width = magnitude.bit_length()
    top = exponent + width - 1
    assert width <= 53 and top <= 1023, (mantissa, exponent)
    if top >= -1022:
        return sign | ((top + 1023) << 52) | ((magnitude << (53 - width)) - (1 << 52))
    assert exponent >= -1074, (mantissa, exponent)
    return sign | (magnitude << (exponent + 1074))


def negate(bits):
    return bits ^ SIGN_BIT


ONE = number(1)
MINUS_ONE = number(-1)
TWO = number(2)
X = number(0x123456789ABCD, 400 - 48)
Y = number(0x1FEDCBA987654, 500 - 52)
X_NEXT = X + 1
MAX_MANTISSA = (1 << 53) - 1


def corner(name, d, a, b, expected=None, last=False):
    return {'name': name, 'd': d, 'a': list(a), 'b': list(b), 'expected': expected, 'last': last}


def pad(values, fill=POSITIVE_ZERO):
    return list(values) + [fill] * (4 - len(values))


# Window and carry findings
WINDOW = [
    [corner('window_counterexample', POSITIVE_ZERO,
            pad([ONE, number(1, -53), number(-1, -300)]), pad([ONE, ONE, ONE]),
            0x3FF0000000000000)],
    [corner('carry_above_run_one', POSITIVE_ZERO,
            pad([number(12288)]), pad([number(12288)]), 0x41A2000000000000)],
    [corner('carry_above_run_four', POSITIVE_ZERO,
            [number(12288)] * 4, [number(12288)] * 4, 0x41C2000000000000)],
    [corner('window_below_tie', POSITIVE_ZERO,
            pad([ONE, number(1, -53), negate(MIN_SUBNORMAL)]), pad([ONE, ONE, ONE]),
            0x3FF0000000000000)],
    [corner('window_above_tie', POSITIVE_ZERO,
            pad([ONE, number(1, -53), number(1, -1000)]), pad([ONE, ONE, ONE]),
            0x3FF0000000000001)],
    [corner('far_negative_sticky', POSITIVE_ZERO,
            pad([number(1, 100), number(-1, -600)]), pad([ONE, number(1, -400)]))],
]

# Massive cancellation
CANCELLATION = [
    [corner('cancel_products_leave_tiny', POSITIVE_ZERO,
            pad([X, X, number(1, -1000)]), pad([Y, negate(Y), ONE]),
            number(1, -1000))],
    [corner('cancel_near_equal_products', POSITIVE_ZERO,
            pad([X, X_NEXT]), pad([Y, negate(Y)]))],
    [corner('cancel_to_subnormal', POSITIVE_ZERO,
            pad([number((1 << 52) + 1, -552), number(1, -500)]),
            pad([number(1, -522), number(-1, -522)]), MIN_SUBNORMAL)],
    [corner('cancel_beyond_range', POSITIVE_ZERO,
            pad([number(1, 600), number(1, 600), ONE]),
            pad([number(1, 600), number(-1, 600), ONE]), ONE)],
    [corner('cancel_c_against_product', number(1, 900),
            pad([number(1, 450), number(3)]), pad([number(-1, 450), ONE]), number(3))],
    [corner('cancel_product_residual', negate(step(POSITIVE_ZERO, pad([X]), pad([Y]))),
            pad([X]), pad([Y]))],
    [corner('cancel_four_large', number(-7, -1060),
            [X, X_NEXT, Y, Y], [Y, negate(Y), X, negate(X)])],
]

# Ties with far terms of both signs
TIES = [
    [corner('tie_far_positive_wins', POSITIVE_ZERO,
            [ONE, number(1, -53), number(1, -600), number(-1, -700)], [ONE] * 4,
            0x3FF0000000000001)],
    [corner('tie_far_negative_wins', POSITIVE_ZERO,
            [ONE, number(1, -53), number(-1, -600), number(1, -700)], [ONE] * 4,
            0x3FF0000000000000)],
    [corner('tie_far_terms_cancel', POSITIVE_ZERO,
            [ONE, number(1, -53), number(1, -600), number(-1, -600)], [ONE] * 4,
            0x3FF0000000000000)],
    [corner('tie_odd_rounds_up', number((1 << 52) + 1, -52),
            pad([number(1, -53), number(1, -700), number(-1, -700)]), pad([ONE, ONE, ONE]),
            0x3FF0000000000002)],
    [corner('tie_with_c_far_positive', number(1, 53),
            pad([ONE, number(1, -100), number(-1, -200)]), pad([ONE, ONE, ONE]),
            number((1 << 52) + 1, 1))],
    [corner('tie_negative_far_negative', number(-1, 53),
            pad([ONE, number(1, -100), number(-1, -200)]), pad([MINUS_ONE, MINUS_ONE, ONE]),
            number(-((1 << 52) + 1), 1))],
    [corner('tie_large_far_mixed', POSITIVE_ZERO,
            [number(1, 400), number(1, 400), number(1, -300), number(-1, -400)],
            [number(1, 400), number(1, 347), number(1, -300), number(1, -400)],
            number((1 << 52) + 1, 748))],
]

# Runs whose top chunk is full
FULL_A = number(MAX_MANTISSA, -51)
FULL_B = number(MAX_MANTISSA, -50)
FULL_C = number(MAX_MANTISSA, 1038 - 1075)
RUNS = [
    [corner('top_chunk_full_products', POSITIVE_ZERO, [FULL_A] * 4, [FULL_B] * 4)],
    [corner('top_chunk_full_with_c', FULL_C, [FULL_A] * 4, [FULL_B] * 4)],
    [corner('top_chunk_full_borrow', negate(FULL_C),
            [FULL_A, negate(FULL_A), FULL_A, negate(FULL_A - 1)], [FULL_B] * 4)],
    [corner('top_chunk_full_negative_run', POSITIVE_ZERO,
            [negate(FULL_A)] * 3 + [number(1, -900)], [FULL_B] * 3 + [number(1, -900)])],
]

# Subnormal inputs and results
SUBNORMAL = [
    [corner('subnormal_input_scaled', POSITIVE_ZERO,
            pad([MIN_SUBNORMAL]), pad([number(1, 1000)]), number(1, -74))],
    [corner('subnormal_inputs_cancel', POSITIVE_ZERO,
            pad([MAX_SUBNORMAL, MIN_SUBNORMAL, number(3, -1074)]),
            pad([number(1, 600), number(-1, 600), number(1, 1)]))],
    [corner('subnormal_squared_to_zero', POSITIVE_ZERO,
            pad([MIN_SUBNORMAL]), pad([MIN_SUBNORMAL]), POSITIVE_ZERO)],
    [corner('subnormal_half_tie_to_zero', POSITIVE_ZERO,
            pad([number(1, -538)]), pad([number(1, -537)]), POSITIVE_ZERO)],
    [corner('subnormal_above_half', POSITIVE_ZERO,
            pad([number(1, -538), MIN_SUBNORMAL]), pad([number(1, -537), number(1, -1000)]),
            MIN_SUBNORMAL)],
    [corner('subnormal_result_rounded', POSITIVE_ZERO,
            pad([number(5, -540), number(3, -537), number(-1, -560)]),
            pad([number(7, -538), number(1, -537), number(1, -530)]))],
    [corner('subnormal_tie_up_to_normal', MAX_SUBNORMAL,
            pad([number(1, -538)]), pad([number(1, -537)]), MIN_NORMAL)],
    [corner('subnormal_round_up_to_normal', POSITIVE_ZERO,
            pad([MAX_SUBNORMAL, number(1, -538), number(1, -550)]),
            pad([ONE, number(1, -537), number(1, -550)]), MIN_NORMAL)],
    [corner('subnormal_sum_exact_normal', MAX_SUBNORMAL,
            pad([MIN_SUBNORMAL]), pad([ONE]), MIN_NORMAL)],
    [corner('normal_difference_subnormal', negate(MIN_NORMAL + 1),
            pad([MIN_NORMAL]), pad([ONE]), negate(MIN_SUBNORMAL))],
]

# Overflow and the largest finite result
OVERFLOW = [
    [corner('overflow_tie_to_infinity', MAX_FINITE,
            pad([number(1, 485)]), pad([number(1, 485)]), POSITIVE_INFINITY)],
    [corner('largest_finite_below_tie', MAX_FINITE,
            pad([number(1, 485), number(-1, -500)]), pad([number(1, 485), number(1, -500)]),
            MAX_FINITE)],
    [corner('largest_finite_from_products', POSITIVE_ZERO,
            pad([MAX_FINITE, number(1, 484)]), pad([ONE, number(1, 484)]), MAX_FINITE)],
    [corner('overflow_sum_of_largest', MAX_FINITE, pad([MAX_FINITE]), pad([ONE]),
            POSITIVE_INFINITY)],
    [corner('overflow_products_positive', POSITIVE_ZERO,
            pad([number(1, 600), number(1, 600)]), pad([number(1, 500), number(1, 500)]),
            POSITIVE_INFINITY),
     corner('infinity_c_minus_infinity', FOLLOW,
            pad([POSITIVE_INFINITY]), pad([number(-2)]), CANONICAL_NAN),
     corner('nan_c', FOLLOW, pad([ONE, TWO]), pad([TWO, ONE]), CANONICAL_NAN)],
    [corner('overflow_products_negative', POSITIVE_ZERO,
            pad([number(-1, 600), number(-1, 600)]), pad([number(1, 500), number(1, 500)]),
            NEGATIVE_INFINITY),
     corner('infinity_c_plus_finite', FOLLOW,
            pad([MAX_FINITE, number(1, 10)]), pad([MAX_FINITE, number(1, 10)]), NEGATIVE_INFINITY)],
]

# NaN and infinity inputs
SPECIALS = [
    [corner('nan_c_signaling', SIGNALING_NAN, pad([ONE]), pad([ONE]), CANONICAL_NAN)],
    [corner('nan_a_negative_payload', POSITIVE_ZERO, pad([NEGATIVE_NAN]), pad([ONE]),
            CANONICAL_NAN)],
    [corner('nan_b_times_zero', POSITIVE_ZERO, pad([ONE, POSITIVE_ZERO]),
            pad([ONE, SIGNALING_NAN]), CANONICAL_NAN)],
    [corner('nan_with_infinity', POSITIVE_ZERO, pad([POSITIVE_INFINITY, NEGATIVE_NAN]),
            pad([ONE, ONE]), CANONICAL_NAN)],
    [corner('infinity_times_zero', POSITIVE_ZERO, pad([POSITIVE_INFINITY]),
            pad([POSITIVE_ZERO]), CANONICAL_NAN)],
    [corner('zero_times_infinity', number(5), pad([ONE, NEGATIVE_ZERO]),
            pad([ONE, NEGATIVE_INFINITY]), CANONICAL_NAN)],
    [corner('infinity_minus_infinity', POSITIVE_ZERO,
            pad([POSITIVE_INFINITY, POSITIVE_INFINITY]), pad([ONE, MINUS_ONE]), CANONICAL_NAN)],
    [corner('infinity_plus_finite', number(5), pad([NEGATIVE_INFINITY, X]),
            pad([number(3), Y]), NEGATIVE_INFINITY)],
    [corner('infinities_same_sign', POSITIVE_ZERO,
            pad([POSITIVE_INFINITY, NEGATIVE_INFINITY, MAX_FINITE]),
            pad([ONE, MINUS_ONE, number(-1, 1000)]), POSITIVE_INFINITY)],
    [corner('infinity_times_infinity', MAX_FINITE, pad([NEGATIVE_INFINITY]),
            pad([POSITIVE_INFINITY]), NEGATIVE_INFINITY)],
    [corner('infinity_c_opposite_infinity_product', NEGATIVE_INFINITY,
            pad([POSITIVE_INFINITY]), pad([number(1, -1000)]), CANONICAL_NAN)],
]

# Signed zeros
ZEROS = [
    [corner('underflow_to_negative_zero', POSITIVE_ZERO,
            pad([negate(MIN_SUBNORMAL)]), pad([number(1, -100)]), NEGATIVE_ZERO),
     corner('zeros_all_negative', FOLLOW,
            [NEGATIVE_ZERO, POSITIVE_ZERO, NEGATIVE_ZERO, number(5)],
            [POSITIVE_ZERO, NEGATIVE_ZERO, number(3), NEGATIVE_ZERO], NEGATIVE_ZERO)],
    [corner('zeros_all_negative_c', NEGATIVE_ZERO,
            [NEGATIVE_ZERO] * 4, [POSITIVE_ZERO] * 4, NEGATIVE_ZERO)],
    [corner('zeros_mixed_negative_c', NEGATIVE_ZERO,
            [NEGATIVE_ZERO] * 4, [POSITIVE_ZERO] * 3 + [NEGATIVE_ZERO], POSITIVE_ZERO)],
    [corner('zeros_mixed_positive_c', POSITIVE_ZERO,
            [NEGATIVE_ZERO] * 4, [POSITIVE_ZERO] * 4, POSITIVE_ZERO)],
    [corner('zeros_negative_products_positive', NEGATIVE_ZERO,
            pad([NEGATIVE_ZERO, MINUS_ONE]), pad([MINUS_ONE, NEGATIVE_ZERO], NEGATIVE_ZERO),
            POSITIVE_ZERO)],
    [corner('cancel_to_zero', POSITIVE_ZERO, pad([X, X]), pad([Y, negate(Y)]), POSITIVE_ZERO)],
    [corner('cancel_to_zero_negative_c', NEGATIVE_ZERO, pad([X, X]), pad([Y, negate(Y)]),
            POSITIVE_ZERO)],
    [corner('cancel_c_to_zero', negate(X), pad([X]), pad([ONE]), POSITIVE_ZERO)],
]


def offset_value(offset, generator, negative=False):
    """A normal c whose absolute position P = q + 2148 has P mod 64 == offset."""
    biased = 1023 + (offset - 1023 - 1073) % 64 + 64 * generator.randint(-2, 1)
    value = (1 << 63 if negative else 0) | (biased << 52) | generator.getrandbits(52)
    assert position(value) % 64 == offset
    return value


def overlapping_products(c, offset, generator):
    """Four products near c: the first cancels most of c, the others fall below it."""
    negative, _, _, c_exponent = decode(c)
    a = [c ^ (1 << 63)]
    b = [number((1 << 52) - generator.randint(1, 1 << 20), -52)]
    shifts = [-20, -45, -80]
    if offset % 4 == 3:
        shifts[2] = 12
    for shift in shifts:
        shift += generator.randint(-3, 3)
        a_exponent = generator.randint(-40, 40)
        b_exponent = c_exponent + 52 + shift - a_exponent
        sign = generator.getrandbits(1) << 63
        a.append(sign | number((1 << 52) | generator.getrandbits(52), a_exponent - 52))
        b.append(number((1 << 52) | generator.getrandbits(52), b_exponent - 52))
    return a, b


def offset_corners():
    """One corner with a nonzero c at every offset 0 .. 63, products overlapping c."""
    generator = random.Random(64)
    chains = []
    for offset in range(64):
        c = offset_value(offset, generator, negative=bool(offset % 3 == 1))
        a, b = overlapping_products(c, offset, generator)
        if offset % 2:
            chains.append([corner('c_offset_%d' % offset, c, a, b)])
        else:
            # Build c in an earlier step so that it arrives as d.
            negative, _, mantissa, exponent = decode(c)
            far = number(1, exponent - 200 + generator.randint(-100, 100))
            build = corner('c_offset_%d_build' % offset, POSITIVE_ZERO,
                           pad([c, far]), pad([ONE, number(1 if negative else -1, -10)]), c)
            chains.append([build, corner('c_offset_%d' % offset, FOLLOW, a, b)])
    return chains


# Slot file corners
#
# A zero product still marks the three limbs from its position, which for
# 0 x 2^n is limb (n + 1022) div 64. Zero products over limbs 25 to 33 fill
# the top slots with zeros and push the real terms down the slot file, where
# their run is still the one selected.
ZERO_LIMBS_25 = number(1, 600)
ZERO_LIMBS_28 = number(1, 800)
ZERO_LIMBS_31 = number(1, 1000)


def product_at(limb, offset, generator):
    """Factors whose product has its lsb at bit offset of limb and a mid chunk of at least 2^60."""
    while True:
        a_mantissa = (1 << 52) | generator.getrandbits(52)
        b_mantissa = (1 << 52) | generator.getrandbits(52)
        shifted = (a_mantissa * b_mantissa) << offset
        if (shifted >> 64) & MASK64 >= 1 << 60:
            break
    a = number(a_mantissa, -152)
    b = number(b_mantissa, 64 * limb + offset - AXIS_BIAS + 152)
    return a, b, shifted


def c_topped_at(limb, high, low_bits):
    """c at offset 60, with the top chunk high in limb and low_bits at the top of the limb below."""
    return number((high << 4) | low_bits, 64 * limb - 4 - AXIS_BIAS)


def slot_corners():
    """Corners that end their element, so that no later clear step and tie can absorb a small error."""
    generator = random.Random(96)
    chains = []

    # Carry into slot 6 through twelve ones
    # c and a product share limbs 25 and 26. Their chunks overflow limb 25,
    # and the sum in limb 26 ends in twelve ones, so the carry ripples to bit 12.
    a, b, shifted = product_at(24, 40, generator)
    high = (1 << 48) | generator.getrandbits(36) << 12
    high |= (0xFFF - (shifted >> 128)) & 0xFFF
    chains.append([corner('slot_six_carry_through_ones', c_topped_at(26, high, 15),
                          [POSITIVE_ZERO, POSITIVE_ZERO, a, POSITIVE_ZERO],
                          [ZERO_LIMBS_28, ZERO_LIMBS_31, b, ZERO_LIMBS_31], last=True)])

    # Carry into slot 9 that stops at bit 47
    # Slot 9 holds 2^48 + 2^47 - 1 before the carry from the overflowing
    # slot 10, so the carry must set bit 47 and leave bit 48 alone.
    a, b, shifted = product_at(21, 50, generator)
    high = (1 << 48) + (1 << 47) - 1 - (shifted >> 128)
    chains.append([corner('slot_nine_carry_stops', c_topped_at(23, high, 15),
                          [POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, a],
                          [ZERO_LIMBS_25, ZERO_LIMBS_28, ZERO_LIMBS_31, b], last=True)])

    # Negative zero product far above slot 9
    # Its negation must reach only the three slots of its own limbs.
    a, b, shifted = product_at(21, 40, generator)
    chains.append([corner('slot_nine_below_negative_zero', POSITIVE_ZERO,
                          [NEGATIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, a],
                          [ZERO_LIMBS_25, ZERO_LIMBS_28, ZERO_LIMBS_31, b], last=True)])
    return chains


GROUPS = WINDOW + CANCELLATION + TIES + RUNS + SUBNORMAL + OVERFLOW + SPECIALS + ZEROS
CHAINS = GROUPS + offset_corners() + slot_corners()


def resolve(chains):
    """Fill in every FOLLOW c with the result of the corner before it."""
    for chain in chains:
        previous = None
        for entry in chain:
            if entry['d'] is FOLLOW:
                entry['d'] = previous
            previous = step(entry['d'], entry['a'], entry['b'])
    return chains


resolve(CHAINS)
CORNERS = [entry for chain in CHAINS for entry in chain]
