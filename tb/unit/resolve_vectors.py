#!/usr/bin/env python3
# Resolve and round vectors

import argparse
import importlib.util
import random
import sys
from pathlib import Path

SLOTS = 14
SLOT_BITS = 68
LIMB_BITS = 7
AXIS_BIAS = 2148
MASK64 = (1 << 64) - 1
SIGN_BIT = 1 << 63
MAX_FINITE = 0x7FEFFFFFFFFFFFFF
MAX_SUBNORMAL = 0x000FFFFFFFFFFFFF
MIN_NORMAL = 0x0010000000000000
POSITIVE_INFINITY = 0x7FF0000000000000
QUIET_NAN = 0x7FF8000000000000

# Lay out one vector line from the lsb up
VALUE_WIDTH = SLOTS * SLOT_BITS
LIMB_FIELD = 100
MASK_FIELD = 16
LINE_BITS = VALUE_WIDTH + LIMB_FIELD + 2 * MASK_FIELD + 4 + 64 + 4
LINE_MARKER = 0xA


def load_step(path):
    spec = importlib.util.spec_from_file_location('reference_model', path)
    module = importlib.util.module_from_spec(spec)
    sys.path.insert(0, str(Path(path).parent))
    spec.loader.exec_module(module)
    return module.step


def decode(bits):
    """Return (negative, kind, M, q) with kind one of zero, finite, inf, nan."""
    negative = bits >> 63
    exponent = (bits >> 52) & 0x7FF
    fraction = bits & ((1 << 52) - 1)
    if exponent == 0x7FF:
        return negative, ('nan' if fraction else 'inf'), 0, 972
    if exponent == 0:
        return negative, ('finite' if fraction else 'zero'), fraction, -1074
    return negative, 'finite', (1 << 52) | fraction, exponent - 1075


def number(mantissa, exponent=0):
    """Pattern of exactly mantissa * 2**exponent, which must be representable."""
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


def slot_file(c, a, b):
    """Build the slot file of one step from its nine operands."""
    terms = [decode(c) + (2,)]
    for k in range(4):
        a_negative, a_kind, a_mantissa, a_exponent = decode(a[k])
        b_negative, b_kind, b_mantissa, b_exponent = decode(b[k])
        kinds = (a_kind, b_kind)
        if 'nan' in kinds:
            kind = 'nan'
        elif 'inf' in kinds:
            kind = 'nan' if 'zero' in kinds else 'inf'
        elif 'zero' in kinds:
            kind = 'zero'
        else:
            kind = 'finite'
        terms.append((a_negative ^ b_negative, kind, a_mantissa * b_mantissa, a_exponent + b_exponent, 3))

    # Classify the step
    infinity_signs = {t[0] for t in terms if t[1] == 'inf'}
    nan = any(t[1] == 'nan' for t in terms) or len(infinity_signs) == 2
    infinite = bool(infinity_signs) and not nan
    infinity_sign = infinite and infinity_signs.pop()
    zero_negative = all(t[1] == 'zero' and t[0] for t in terms)

    # Split every term into chunks, zero when not finite
    chunks = {}
    for negative, kind, mantissa, exponent, limbs in terms:
        position = exponent + AXIS_BIAS
        limb, offset = divmod(position, 64)
        shifted = (mantissa << offset) if kind == 'finite' else 0
        for j in range(limbs):
            chunk = (shifted >> (64 * j)) & MASK64
            chunks[limb + j] = chunks.get(limb + j, 0) + (-chunk if negative else chunk)

    # Give the touched limbs slots in descending order
    touched = sorted(chunks, reverse=True)
    assert len(touched) <= SLOTS and max(touched) < 66
    value = 0
    limbs = 0
    used = 0
    link = 0
    for s, limb in enumerate(touched):
        value |= (chunks[limb] & ((1 << SLOT_BITS) - 1)) << (SLOT_BITS * s)
        limbs |= limb << (LIMB_BITS * s)
        used |= 1 << s
        if s + 1 < len(touched) and touched[s + 1] == limb - 1:
            link |= 1 << s
    return {
        'value': value, 'limb': limbs, 'used': used, 'link': link,
        'nan': int(nan), 'inf': int(infinite), 'sign': int(infinity_sign),
        'zero_negative': int(zero_negative), 'slots': len(touched),
    }


def vector_line(slots, expected):
    flags = slots['nan'] | slots['inf'] << 1 | slots['sign'] << 2 | slots['zero_negative'] << 3
    word = slots['value']
    shift = VALUE_WIDTH
    for field, width in ((slots['limb'], LIMB_FIELD), (slots['used'], MASK_FIELD),
                         (slots['link'], MASK_FIELD), (flags, 4), (expected, 64), (LINE_MARKER, 4)):
        word |= field << shift
        shift += width
    return '%0*x' % (LINE_BITS // 4, word)


# Draw random operands

def random_double(rng, low=-1074, high=1023, kinds=True):
    """A random pattern whose exponent lies in [low, high], with some edge fractions."""
    if kinds:
        pick = rng.random()
        if pick < 0.02:
            return rng.choice([0, SIGN_BIT])
        if pick < 0.03:
            return rng.choice([MAX_FINITE, MAX_SUBNORMAL, MIN_NORMAL, 1]) | rng.choice([0, SIGN_BIT])
    low = max(-1074, min(low, 1023))
    high = max(low, min(high, 1023))
    exponent = rng.randint(low, high)
    style = rng.random()
    if style < 0.15:
        fraction = (1 << 52) - 1
    elif style < 0.3:
        fraction = 0
    elif style < 0.4:
        fraction = 1 << rng.randrange(52)
    else:
        fraction = rng.getrandbits(52)
    sign = rng.choice([0, SIGN_BIT])
    if exponent < -1022:
        # Subnormal with its leading bit at 2**exponent
        top = exponent + 1074
        return sign | (1 << top) | (fraction >> (52 - top))
    return sign | (exponent + 1023) << 52 | fraction


def product_near(rng, target):
    """Factors whose product has a binary exponent near target."""
    a_exponent = rng.randint(max(-1022, target - 1023), min(1023, target + 1022))
    b_exponent = max(-1074, min(1023, target - a_exponent))
    return (random_double(rng, a_exponent, a_exponent, kinds=False),
            random_double(rng, b_exponent, b_exponent, kinds=False))


def case_random_bits(rng):
    """Nine random patterns, NaNs and infinities included."""
    return rng.getrandbits(64), [rng.getrandbits(64) for _ in range(4)], [rng.getrandbits(64) for _ in range(4)]


def case_clustered(rng):
    """Terms within a few limbs of each other, so runs merge and cancel."""
    center = rng.randint(-1100, 1000)
    spread = rng.choice([4, 40, 130, 300])
    c = random_double(rng, center - spread, center + spread)
    a, b = [], []
    for _ in range(4):
        if rng.random() < 0.15:
            a.append(rng.choice([0, SIGN_BIT]))
            b.append(random_double(rng))
            continue
        x, y = product_near(rng, center + rng.randint(-spread, spread))
        a.append(x)
        b.append(y)
    return c, a, b


def case_cancel(rng, step):
    """c cancels the rounded first product, leaving the rounding error and small terms."""
    center = rng.randint(-1500, 1000)
    x, y = product_near(rng, center)
    rounded = step(0, [x, 0, 0, 0], [y, 0, 0, 0])
    c = rounded ^ SIGN_BIT
    a, b = [x], [y]
    for _ in range(3):
        pick = rng.random()
        if pick < 0.3:
            a.append(0)
            b.append(0)
        elif pick < 0.5:
            # Cancel most of the first product with a neighbour of it
            fraction = y & ((1 << 52) - 1)
            a.append(x ^ SIGN_BIT)
            b.append(y + rng.randint(-3, 3) if 8 < fraction < (1 << 52) - 8 else y)
        else:
            u, v = product_near(rng, center - rng.randint(40, 400))
            a.append(u)
            b.append(v)
    return c, a, b


def random_product(rng, position, sign):
    """Factors of 53-bit significands whose product has its lsb at position."""
    q = position - AXIS_BIAS
    low = max(-1074, q - 971)
    high = min(971, q + 1074)
    qa = max(low, min(high, q // 2 + rng.randint(-200, 200)))
    ma = (1 << 52) | rng.getrandbits(52)
    mb = (1 << 52) | rng.getrandbits(52)
    if rng.random() < 0.3:
        ma = mb = (1 << 53) - 1
    return number(sign * ma, qa), number(mb, q - qa)


def case_one_run(rng):
    """c at limb L and products three limbs apart around it, so all 14 slots form one run."""
    c_limb = rng.randint(17, 47)
    below = rng.randint(0, 4)
    limbs = [c_limb - 3 * (j + 1) for j in range(below)] + [c_limb + 2 + 3 * j for j in range(4 - below)]
    a, b = [], []
    for limb in limbs:
        x, y = random_product(rng, 64 * limb + rng.randrange(64), rng.choice([1, -1]))
        a.append(x)
        b.append(y)
    c_position = 64 * c_limb + rng.randrange(64)
    c = number(rng.choice([1, -1]) * ((1 << 52) | rng.getrandbits(52)), c_position - AXIS_BIAS)
    return c, a, b


def case_borrow(rng):
    """A run of few bits with a far rest of either sign, often of the opposite one."""
    exponent = rng.randint(-1074, 960)
    mantissa = rng.choice([1, 3, 5, (1 << 53) - 1, 1 << rng.randrange(53), rng.getrandbits(53) | 1])
    sign = rng.choice([1, -1])
    if exponent > -1000:
        c = number(sign * mantissa, exponent - (mantissa.bit_length() - 1) + rng.randint(0, 52))
    else:
        c = number(sign * (mantissa & ((1 << 40) - 1) or 1), -1074)
    rest_sign = -sign if rng.random() < 0.7 else sign
    a, b = [], []
    for _ in range(4):
        pick = rng.random()
        if pick < 0.4:
            x, y = product_near(rng, exponent - rng.randint(70, 700))
            a.append(x if rest_sign > 0 else x ^ SIGN_BIT)
            b.append(y & ~SIGN_BIT)
        elif pick < 0.6:
            x, y = product_near(rng, exponent + rng.randint(-60, 0))
            a.append(x)
            b.append(y)
        else:
            a.append(0)
            b.append(0)
    return c, a, b


def case_subnormal(rng):
    """Products and c around the subnormal range, with cancellation."""
    center = rng.randint(-1140, -1000)
    c = random_double(rng, -1074, center + 60)
    a, b = [], []
    for k in range(4):
        x, y = product_near(rng, center + rng.randint(-70, 70))
        if k == 1 and rng.random() < 0.5:
            x, y = a[0] ^ SIGN_BIT, b[0]
        a.append(x)
        b.append(y)
    return c, a, b


def power_product(sign, exponent):
    """Factors whose product is exactly sign * 2**exponent, exponent >= -2148."""
    a_exponent = max(exponent, -1074) if exponent < 0 else min(exponent, 1023)
    return number(sign, a_exponent), number(1, exponent - a_exponent)


def case_tie(rng):
    """c plus half its ulp, with a far term of either sign or none."""
    if rng.random() < 0.3:
        c = rng.choice([0, SIGN_BIT]) | rng.randrange(1, 1 << rng.choice([3, 14, 30, 52]))
    else:
        c = random_double(rng, -1022, 1000, kinds=False)
    biased = (c >> 52) & 0x7FF
    ulp = max(biased, 1) - 1075
    sign = rng.choice([1, -1])
    x, y = power_product(sign, ulp - 1)
    a, b = [x], [y]
    for _ in range(3):
        if rng.random() < 0.5:
            x, y = power_product(rng.choice([1, -1]), max(-2148, ulp - 1 - rng.randint(1, 300)))
        else:
            x, y = 0, 0
        a.append(x)
        b.append(y)
    return c, a, b


WORKED_RESULTS = {
    'window sticky trap': 0x3FF0000000000000,
    '12288 squared': number(150994944),
    'four 12288 squares': number(603979776),
}


def directed_cases():
    """Named corners as (name, c, a, b)."""
    one = number(1)
    cases = []
    add = cases.append

    # Worked check cases
    add(('window sticky trap', 0, [one, number(1, -53), number(-1, -300), 0], [one, one, one, 0]))
    add(('12288 squared', 0, [number(12288), 0, 0, 0], [number(12288), 0, 0, 0]))
    add(('four 12288 squares', 0, [number(12288)] * 4, [number(12288)] * 4))

    # Zeros and their signs
    add(('all positive zeros', 0, [0] * 4, [0] * 4))
    add(('all negative zeros', SIGN_BIT, [SIGN_BIT] * 4, [0] * 4))
    add(('one positive zero product', SIGN_BIT, [SIGN_BIT] * 3 + [0], [0] * 4))
    add(('exact cancellation', one, [number(-1), 0, 0, 0], [one, 0, 0, 0]))
    add(('negative cancellation', number(-3), [number(3), 0, 0, 0], [one, 0, 0, 0]))
    add(('tiny negative to minus zero', 0, [1, 0, 0, 0], [number(-1, -10), 0, 0, 0]))
    add(('tiny positive to plus zero', 0, [1, 0, 0, 0], [number(1, -3), 0, 0, 0]))

    # Cancellation to a low run
    add(('cancel to low run', number(1, 100), [number(-1, 100), number(3, -500), 0, 0],
         [one, number(5, -100), 0, 0]))
    add(('cancel to low negative run', number(1, 100), [number(-1, 100), number(-3, -500), 0, 0],
         [one, number(5, -100), 0, 0]))
    add(('cancel inside run', number((1 << 53) - 1, -52),
         [number(-((1 << 53) - 1), -52), number(1, -60), 0, 0], [one, one, 0, 0]))

    # Borrow from a negative rest
    add(('power of two minus far', one, [number(-1, -200), 0, 0, 0], [one, 0, 0, 0]))
    add(('minus power of two plus far', number(-1), [number(1, -200), 0, 0, 0], [one, 0, 0, 0]))
    add(('power of two minus far, big', number(1, 900), [number(-1, 700), 0, 0, 0], [number(1, 100), 0, 0, 0]))
    add(('two minus far with odd', number(2), [number(-1, -300), number(1, -51), 0, 0], [one, one, 0, 0]))
    # Run value of one unit of its bottom limb, (2^50 - 1)(2^50 + 1) = 2^100 - 1
    low = number((1 << 50) - 1, -50)
    high = number((1 << 50) + 1, -50)
    add(('unit run, rest negative', one, [low ^ SIGN_BIT, number(-1, -300), 0, 0], [high, one, 0, 0]))
    add(('unit run, rest positive', one, [low ^ SIGN_BIT, number(1, -300), 0, 0], [high, one, 0, 0]))
    add(('minus unit run, rest positive', number(-1), [low, number(1, -300), 0, 0], [high, one, 0, 0]))
    add(('minus unit run, rest negative', number(-1), [low, number(-1, -300), 0, 0], [high, one, 0, 0]))
    add(('minus unit run alone', number(-1), [low, 0, 0, 0], [high, 0, 0, 0]))
    add(('unit run alone', one, [low ^ SIGN_BIT, 0, 0, 0], [high, 0, 0, 0]))
    add(('two units, rest negative', number(1, 1), [low ^ SIGN_BIT, low ^ SIGN_BIT, number(-1, -300), 0],
         [high, high, one, 0]))

    # Ties and far terms
    odd = number((1 << 52) + 1, -52)
    even = number((1 << 52) + 2, -52)
    add(('tie to even up', odd, [number(1, -53), 0, 0, 0], [one, 0, 0, 0]))
    add(('tie to even down', even, [number(1, -53), 0, 0, 0], [one, 0, 0, 0]))
    add(('tie broken up by far term', even, [number(1, -53), number(1, -400), 0, 0], [one, one, 0, 0]))
    add(('tie broken down by far term', odd, [number(1, -53), number(-1, -400), 0, 0], [one, one, 0, 0]))
    add(('negative tie', odd ^ SIGN_BIT, [number(-1, -53), 0, 0, 0], [one, 0, 0, 0]))
    add(('negative tie broken by far term', even ^ SIGN_BIT, [number(-1, -53), number(-1, -400), 0, 0],
         [one, one, 0, 0]))
    add(('round up to next binade', number((1 << 53) - 1, -52), [number(1, -53), 0, 0, 0], [one, 0, 0, 0]))

    # Subnormal results and the carry into the smallest normal
    add(('subnormal sum', 1, [3, 0, 0, 0], [one, 0, 0, 0]))
    add(('subnormal tie to even', MAX_SUBNORMAL, [1, 0, 0, 0], [number(1, -1), 0, 0, 0]))
    add(('carry into smallest normal', MAX_SUBNORMAL, [1, 1, 0, 0], [number(1, -1), number(1, -60), 0, 0]))
    add(('smallest normal minus half', MIN_NORMAL, [1, 0, 0, 0], [number(-1, -1), 0, 0, 0]))
    add(('smallest normal minus quarter', MIN_NORMAL, [1, 0, 0, 0], [number(-1, -2), 0, 0, 0]))
    add(('subnormal from products', 0, [number(1, -600), number(3, -600), 0, 0],
         [number(1, -480), number(-1, -490), 0, 0]))
    add(('half smallest subnormal', 0, [1, 0, 0, 0], [number(1, -1), 0, 0, 0]))
    add(('half smallest subnormal and far', 0, [1, 1, 0, 0], [number(1, -1), number(1, -200), 0, 0]))
    add(('minus half smallest subnormal and far', 0, [1, 1, 0, 0], [number(-1, -1), number(-1, -200), 0, 0]))
    add(('tiny products only', 0, [1, 1, 1, 1], [1, 1, number(-1), 1]))

    # Overflow and the largest finite
    add(('largest finite', MAX_FINITE, [0] * 4, [0] * 4))
    add(('largest finite from product', 0, [MAX_FINITE, 0, 0, 0], [one, 0, 0, 0]))
    add(('overflow by tie', MAX_FINITE, [number(1, 970), 0, 0, 0], [one, 0, 0, 0]))
    add(('no overflow below tie', MAX_FINITE, [number(1, 970), number(-1, 800), 0, 0], [one, one, 0, 0]))
    add(('overflow by product', 0, [MAX_FINITE, 0, 0, 0], [number(2), 0, 0, 0]))
    add(('negative overflow', MAX_FINITE ^ SIGN_BIT, [MAX_FINITE, 0, 0, 0], [number(-1), 0, 0, 0]))
    add(('overflow cancelled', MAX_FINITE, [MAX_FINITE, MAX_FINITE, 0, 0], [number(2), number(-2), 0, 0]))
    add(('huge products', 0, [MAX_FINITE] * 4, [MAX_FINITE, MAX_FINITE ^ SIGN_BIT, MAX_FINITE, 0]))

    # Specials
    add(('nan input', QUIET_NAN, [one] * 4, [one] * 4))
    add(('signalling nan factor', one, [0x7FF0000000000001, 0, 0, 0], [one, 0, 0, 0]))
    add(('infinity times zero', one, [POSITIVE_INFINITY, 0, 0, 0], [0, 0, 0, 0]))
    add(('opposite infinities', POSITIVE_INFINITY, [POSITIVE_INFINITY, 0, 0, 0], [number(-1), 0, 0, 0]))
    add(('negative infinity', one, [POSITIVE_INFINITY, MAX_FINITE, 0, 0], [number(-1), number(2), 0, 0]))
    add(('two infinities alike', POSITIVE_INFINITY, [POSITIVE_INFINITY, 0, 0, 0], [one, 0, 0, 0]))

    # Carry and borrow chains through a whole run
    all_ones = number((1 << 53) - 1, -52)
    add(('long carry chain', number(1, 60), [all_ones, all_ones, all_ones, all_ones],
         [number((1 << 53) - 1, -10), number((1 << 53) - 1, 50), number(-((1 << 53) - 1), 110), number(1, 2)]))
    return cases


def main():
    parser = argparse.ArgumentParser(description='Write slot-file vectors with their expected results.')
    parser.add_argument('--count', type=int, default=7000, help='random cases')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--model', default=str(Path(__file__).resolve().parents[2] / 'model' / 'tc_model.py'),
                        help='file that defines step(d, a, b)')
    parser.add_argument('--out', required=True, help='vector file')
    parser.add_argument('--names', help='file for the case names, one a line')
    parser.add_argument('--corrupt', type=int, default=-1,
                        help='flip the lsb of this case\'s expected result (a bench self-check)')
    args = parser.parse_args()

    step = load_step(args.model)

    # Hold the model to the worked results before trusting it
    for name, c, a, b in directed_cases():
        if name in WORKED_RESULTS and step(c, a, b) != WORKED_RESULTS[name]:
            sys.exit('resolve_vectors: the model gives %016x for %s, not %016x'
                     % (step(c, a, b), name, WORKED_RESULTS[name]))

    rng = random.Random(args.seed)
    cases = directed_cases()
    generators = [
        ('random bits', lambda: case_random_bits(rng)),
        ('clustered', lambda: case_clustered(rng)),
        ('cancel', lambda: case_cancel(rng, step)),
        ('one run', lambda: case_one_run(rng)),
        ('borrow', lambda: case_borrow(rng)),
        ('subnormal', lambda: case_subnormal(rng)),
        ('tie', lambda: case_tie(rng)),
    ]
    for n in range(args.count):
        name, generate = generators[n % len(generators)]
        c, a, b = generate()
        cases.append(('%s %d' % (name, n), c, a, b))

    lines = []
    names = []
    full_runs = 0
    for index, (name, c, a, b) in enumerate(cases):
        slots = slot_file(c, a, b)
        expected = step(c, a, b)
        if index == args.corrupt:
            expected ^= 1
        if slots['slots'] == SLOTS and slots['link'] == (1 << (SLOTS - 1)) - 1:
            full_runs += 1
        lines.append(vector_line(slots, expected))
        names.append('%d %s' % (index, name))
        if (index + 1) % 1000 == 0:
            print('resolve_vectors: %d cases written' % (index + 1), flush=True)

    Path(args.out).write_text('\n'.join(lines) + '\n')
    if args.names:
        Path(args.names).write_text('\n'.join(names) + '\n')
    print('resolve_vectors: %d cases (%d directed, %d with all 14 slots in one run) in %s'
          % (len(cases), len(directed_cases()), full_runs, args.out))


if __name__ == '__main__':
    main()
