#!/usr/bin/env python3
# Reference model check

import argparse
import os
import random
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tc_model
import directed
import gen_cases

NAN_BITS = 0x7FF8000000000000
TWO = Fraction(2)
SMALLEST_NORMAL = TWO ** -1022
OVERFLOW = TWO ** 1024


class Tally:
    def __init__(self, limit=10):
        self.passed = 0
        self.failed = 0
        self.limit = limit

    def check(self, good, message):
        if good:
            self.passed += 1
            return
        self.failed += 1
        if self.failed <= self.limit:
            print('  FAIL %s' % message)


# Fraction reference
def value_of(bits):
    """('nan',), ('inf', negative), or ('num', negative, Fraction)."""
    negative = bits >> 63
    exponent = (bits >> 52) & 0x7FF
    fraction = bits & ((1 << 52) - 1)
    if exponent == 0x7FF:
        return ('nan',) if fraction else ('inf', negative)
    if exponent == 0:
        magnitude = Fraction(fraction, 2 ** 1074)
    else:
        magnitude = (1 + Fraction(fraction, 2 ** 52)) * TWO ** (exponent - 1023)
    return ('num', negative, -magnitude if negative else magnitude)


def encode(value):
    """Round a nonzero Fraction to nearest even and return its pattern."""
    sign = 1 << 63 if value < 0 else 0
    magnitude = abs(value)

    # Find floor(log2(magnitude))
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while TWO ** exponent > magnitude:
        exponent -= 1
    while TWO ** (exponent + 1) <= magnitude:
        exponent += 1

    # Round to the quantum of that binade
    quantum = TWO ** (max(exponent, -1022) - 52)
    scaled = magnitude / quantum
    count = scaled.numerator // scaled.denominator
    remainder = scaled - count
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and count % 2 == 1):
        count += 1
    rounded = count * quantum

    if rounded >= OVERFLOW:
        return sign | 0x7FF0000000000000
    if rounded < SMALLEST_NORMAL:
        return sign | int(rounded / TWO ** -1074)
    exponent = rounded.numerator.bit_length() - rounded.denominator.bit_length()
    while TWO ** exponent > rounded:
        exponent -= 1
    significand = rounded / TWO ** (exponent - 52)
    assert significand.denominator == 1
    return sign | ((exponent + 1023) << 52) | (int(significand) - 2 ** 52)


def reference_step(d, a, b):
    terms = [value_of(d)]
    for x, y in zip(a, b):
        left, right = value_of(x), value_of(y)
        if left[0] == 'nan' or right[0] == 'nan':
            terms.append(('nan',))
        elif left[0] == 'inf' or right[0] == 'inf':
            zero = (left[0] == 'num' and left[2] == 0) or (right[0] == 'num' and right[2] == 0)
            terms.append(('nan',) if zero else ('inf', left[1] ^ right[1]))
        else:
            terms.append(('num', left[1] ^ right[1], left[2] * right[2]))

    if any(term[0] == 'nan' for term in terms):
        return NAN_BITS
    infinities = {term[1] for term in terms if term[0] == 'inf'}
    if len(infinities) > 1:
        return NAN_BITS
    if infinities:
        return (infinities.pop() << 63) | 0x7FF0000000000000

    total = sum(term[2] for term in terms)
    if total == 0:
        negative_zeros = all(term[2] == 0 and term[1] for term in terms)
        return 1 << 63 if negative_zeros else 0
    return encode(total)


# Random operands
def pattern(negative, biased, fraction):
    return (negative << 63) | (biased << 52) | fraction


def normal_near(generator, biased, spread):
    biased = min(max(biased + generator.randint(-spread, spread), 1), 2046)
    return pattern(generator.getrandbits(1), biased, generator.getrandbits(52))


SPECIAL_POOL = [0, 1 << 63, 0x7FF0000000000000, 0xFFF0000000000000, 0x7FF8000000000000,
                0x7FF0000000000001, 0xFFF8000000000123, 0x0000000000000001, 0x800FFFFFFFFFFFFF,
                0x0010000000000000, 0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF, 0x3FF0000000000000,
                0xBFF0000000000000]


def family_wide(generator):
    return (generator.getrandbits(64), [generator.getrandbits(64) for _ in range(4)],
            [generator.getrandbits(64) for _ in range(4)])


def family_narrow(generator):
    center = generator.randint(700, 1300)
    return (normal_near(generator, 2 * center - 1023, 6),
            [normal_near(generator, center, 3) for _ in range(4)],
            [normal_near(generator, center, 3) for _ in range(4)])


def family_spread(generator):
    center = generator.randint(200, 1800)
    return (normal_near(generator, 2 * center - 1023, 300),
            [normal_near(generator, center, 200) for _ in range(4)],
            [normal_near(generator, center, 200) for _ in range(4)])


def family_subnormal(generator):
    def small():
        if generator.random() < 0.4:
            return (generator.getrandbits(1) << 63) | generator.getrandbits(generator.randint(1, 52))
        return normal_near(generator, 490, 30)
    d = small() if generator.random() < 0.7 else normal_near(generator, 20, 20)
    return d, [small() for _ in range(4)], [normal_near(generator, 490, 30) for _ in range(4)]


def family_cancellation(generator):
    center = generator.randint(500, 1500)
    a = [normal_near(generator, center, 2) for _ in range(4)]
    b = [normal_near(generator, center, 2) for _ in range(4)]
    a[1] = a[0] + generator.randint(-3, 3)
    b[1] = b[0] ^ (1 << 63)
    if generator.random() < 0.5:
        a[3] = a[2]
        b[3] = (b[2] ^ (1 << 63)) + generator.randint(-2, 2)
    choice = generator.random()
    if choice < 0.3:
        d = generator.getrandbits(1) << 63
    elif choice < 0.6:
        d = tc_model.step(0, a[:1] + [0, 0, 0], b[:1] + [0, 0, 0]) ^ (1 << 63)
    else:
        d = normal_near(generator, center + center - 1023 - generator.randint(40, 120), 5)
    return d, a, b


def family_ties(generator):
    d = normal_near(generator, 1023, 200)
    biased = (d >> 52) & 0x7FF
    half = pattern(generator.getrandbits(1), biased - 53, 0)
    far = [pattern(generator.getrandbits(1), max(biased - generator.randint(60, 400), 1), 0)
           for _ in range(2)]
    if generator.random() < 0.3:
        far[1] = far[0] ^ (1 << 63)
    one = 0x3FF0000000000000
    return d, [half, far[0], far[1], 0], [one, one, one, generator.getrandbits(64) & (1 << 63)]


def family_overflow(generator):
    d = normal_near(generator, 2045, 1)
    a = [normal_near(generator, 1533, 2) for _ in range(4)]
    b = [normal_near(generator, 1533, 2) for _ in range(4)]
    return d, a, b


def family_specials(generator):
    def pick():
        if generator.random() < 0.6:
            return generator.choice(SPECIAL_POOL)
        return normal_near(generator, 1023, 100)
    return pick(), [pick() for _ in range(4)], [pick() for _ in range(4)]


FAMILIES = [family_wide, family_narrow, family_spread, family_subnormal, family_cancellation,
            family_ties, family_overflow, family_specials]


def check_random(step, count, tally):
    for family in FAMILIES:
        generator = random.Random(family.__name__)
        before = tally.failed
        for _ in range(count):
            d, a, b = family(generator)
            model = step(d, a, b)
            reference = reference_step(d, a, b)
            tally.check(model == reference, '%s d=%016x a=%s b=%s model %016x reference %016x' % (
                family.__name__, d, [hex(x) for x in a], [hex(x) for x in b], model, reference))
        print('random %-20s %d cases, %d failed' % (family.__name__[7:], count,
                                                     tally.failed - before))


def check_directed(step, tally):
    before = tally.failed
    for entry in directed.CORNERS:
        model = step(entry['d'], entry['a'], entry['b'])
        reference = reference_step(entry['d'], entry['a'], entry['b'])
        tally.check(model == reference, '%s model %016x reference %016x' % (
            entry['name'], model, reference))
        if entry['expected'] is not None:
            tally.check(reference == entry['expected'], '%s reference %016x listed %016x' % (
                entry['name'], reference, entry['expected']))
    print('directed %d corners, %d failed' % (len(directed.CORNERS), tally.failed - before))


def check_beats(tally):
    generator = random.Random(5)
    M = [[generator.getrandbits(64) for _ in range(32)] for _ in range(32)]
    mask = (1 << 64) - 1
    before = tally.failed

    # Check rows of A, C and D
    for beats in (tc_model.fill_beats(M, 'A'), tc_model.fill_beats(M, 'C'),
                  tc_model.result_beats(M)):
        for i in range(32):
            for m in range(8):
                for e in range(4):
                    tally.check((beats[8 * i + m] >> (64 * e)) & mask == M[i][4 * m + e],
                                'row beat %d element %d' % (8 * i + m, e))

    # Check columns of B
    beats = tc_model.fill_beats(M, 'B')
    for g in range(8):
        for j in range(32):
            for e in range(4):
                tally.check((beats[32 * g + j] >> (64 * e)) & mask == M[4 * g + e][j],
                            'B beat %d element %d' % (32 * g + j, e))
    tally.check(tc_model.from_result_beats(tc_model.result_beats(M)) == M, 'result beat round trip')
    print('beat packing, %d failed' % (tally.failed - before))


def read_hex(text):
    return [int(line, 16) for line in text.splitlines() if line and not line.startswith('//')]


def check_files(files, tally):
    """Compare the cases on disk with a fresh build, then spot-check them with the reference."""
    before = tally.failed
    on_disk = {}
    for folder, _, names in os.walk(gen_cases.CASES):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), gen_cases.CASES)
            if path != 'README.rst':
                with open(os.path.join(folder, name)) as handle:
                    on_disk[path] = handle.read()
    for path in sorted(set(files) | set(on_disk)):
        if path not in on_disk:
            tally.check(False, 'tests/cases/%s is missing' % path)
        elif path not in files:
            tally.check(False, 'tests/cases/%s is not generated' % path)
        else:
            tally.check(on_disk[path] == files[path], 'tests/cases/%s is stale' % path)
    print('case files %d compared, %d failed' % (len(files), tally.failed - before))
    return on_disk


def check_expected(on_disk, tally, samples=48):
    """Recompute sampled D elements, every diagonal one included, with the reference."""
    before = tally.failed
    generator = random.Random(6)
    for case in sorted({path.split(os.sep)[0] for path in on_disk}):
        def matrix(name):
            text = on_disk.get(os.path.join(case, name))
            if text is None:
                return None
            values = read_hex(text)
            return [values[32 * i:32 * i + 32] for i in range(32)]
        incoming = matrix('p0_c.hex')
        K = 0
        while matrix('p%d_a.hex' % K) is not None:
            A, B, D = matrix('p%d_a.hex' % K), matrix('p%d_b.hex' % K), matrix('p%d_d.hex' % K)
            C = matrix('p%d_c.hex' % K) or incoming
            if C is None or D is None:
                tally.check(False, '%s pass %d has no C or D' % (case, K))
                break
            elements = [(i, i) for i in range(32)]
            elements += [(generator.randrange(32), generator.randrange(32)) for _ in range(samples)]
            for i, j in elements:
                d = C[i][j]
                for s in range(8):
                    d = reference_step(d, A[i][4 * s:4 * s + 4], [B[4 * s + k][j] for k in range(4)])
                tally.check(d == D[i][j], '%s pass %d D[%d][%d] file %016x reference %016x' % (
                    case, K, i, j, D[i][j], d))
            incoming = D
            K += 1
        print('expected %-10s %d passes spot-checked' % (case, K))
    print('expected results, %d failed' % (tally.failed - before))


def self_test():
    """Corrupt one result and one case line, and require that both are reported."""
    victim = directed.CORNERS[0]

    def corrupted_step(d, a, b):
        result = tc_model.step(d, a, b)
        if d == victim['d'] and a == victim['a'] and b == victim['b']:
            result ^= 1
        return result

    print('self-test: flipping the last bit of %s' % victim['name'])
    tally = Tally()
    check_directed(corrupted_step, tally)
    result_caught = tally.failed == 1

    print('self-test: changing one line of workload/p0_d.hex')
    files = gen_cases.build(report=lambda message: None)
    path = os.path.join('workload', 'p0_d.hex')
    lines = files[path].splitlines(keepends=True)
    lines[5] = '%016x\n' % (int(lines[5], 16) ^ 1)
    files[path] = ''.join(lines)
    tally = Tally()
    check_files(files, tally)
    stale_caught = tally.failed == 1

    if result_caught and stale_caught:
        print('self-test: both corruptions reported, the check works')
        return 0
    print('self-test: FAILED, corrupted result reported %s, stale file reported %s' % (
        result_caught, stale_caught))
    return 1


def main():
    parser = argparse.ArgumentParser(description='Check the reference model against fractions.')
    parser.add_argument('--count', type=int, default=2500, help='random cases per family')
    parser.add_argument('--self-test', action='store_true',
                        help='corrupt one result and require that the check reports it')
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()

    start = time.time()
    tally = Tally()
    check_directed(tc_model.step, tally)
    check_random(tc_model.step, arguments.count, tally)
    check_beats(tally)
    print('rebuilding the cases')
    on_disk = check_files(gen_cases.build(report=lambda message: None), tally)
    check_expected(on_disk, tally)
    print('%.1f s' % (time.time() - start))
    print('%d passed, %d failed' % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == '__main__':
    sys.exit(main())
