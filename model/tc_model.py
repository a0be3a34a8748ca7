# Soapberry-TC reference model

SIZE = 32
STEPS = 8
WIDTH = 4
BEATS = 256

CANONICAL_NAN = 0x7FF8000000000000
POSITIVE_INFINITY = 0x7FF0000000000000
NEGATIVE_INFINITY = 0xFFF0000000000000
SIGN_BIT = 1 << 63
MASK64 = (1 << 64) - 1

FRACTION_BITS = 52
FRACTION_MASK = (1 << FRACTION_BITS) - 1
EXPONENT_MASK = 0x7FF

# Absolute bit axis, P = q + 2148
AXIS_BIAS = 2148
SUBNORMAL_LSB = 1074

ZERO, FINITE, INFINITE, NAN = range(4)


def decode(bits):
    """Return (negative, class, M, q) for a binary64 pattern, value M * 2**q."""
    negative = (bits >> 63) & 1
    exponent = (bits >> FRACTION_BITS) & EXPONENT_MASK
    fraction = bits & FRACTION_MASK
    if exponent == EXPONENT_MASK:
        return negative, (NAN if fraction else INFINITE), 0, 0
    if exponent == 0:
        return negative, (FINITE if fraction else ZERO), fraction, -1074
    return negative, FINITE, (1 << FRACTION_BITS) | fraction, exponent - 1075


def position(bits):
    """Absolute position P of the lsb of a finite pattern."""
    return decode(bits)[3] + AXIS_BIAS


def round_exact(value, lsb_exponent):
    """Round value * 2**lsb_exponent (value a signed int) to a binary64 pattern."""
    if value == 0:
        return 0
    sign = SIGN_BIT if value < 0 else 0
    magnitude = -value if value < 0 else value

    # Shift onto the absolute axis
    shift = lsb_exponent + AXIS_BIAS
    if shift < 0:
        # Fold bits below P = 0 into one sticky bit. They lie far below any result lsb.
        sticky = magnitude & ((1 << -shift) - 1)
        magnitude = (magnitude >> -shift) | (1 if sticky else 0)
        shift = 0
    lead = magnitude.bit_length() - 1 + shift

    # Pick the result lsb
    lsb = max(lead - FRACTION_BITS, SUBNORMAL_LSB)
    drop = lsb - shift
    if drop <= 0:
        kept = magnitude << -drop
        remainder = 0
        half = 1
    else:
        kept = magnitude >> drop
        remainder = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)

    # Round to nearest even
    if remainder > half or (remainder == half and drop > 0 and kept & 1):
        kept += 1
    if kept >> (FRACTION_BITS + 1):
        kept >>= 1
        lsb += 1

    # Pack the pattern
    if kept < (1 << FRACTION_BITS):
        return sign | kept
    biased = lsb - 1073
    if biased >= EXPONENT_MASK:
        return sign | POSITIVE_INFINITY
    return sign | (biased << FRACTION_BITS) | (kept & FRACTION_MASK)


def step(d, a, b):
    """One step: round_RNE(d + a[0]*b[0] + ... + a[3]*b[3]) on 64-bit patterns."""
    terms = []
    negative, kind, mantissa, exponent = decode(d)
    terms.append((negative, kind, mantissa, exponent))
    for k in range(WIDTH):
        a_negative, a_kind, a_mantissa, a_exponent = decode(a[k])
        b_negative, b_kind, b_mantissa, b_exponent = decode(b[k])
        negative = a_negative ^ b_negative
        kinds = (a_kind, b_kind)
        if NAN in kinds:
            kind = NAN
        elif INFINITE in kinds:
            kind = NAN if ZERO in kinds else INFINITE
        elif ZERO in kinds:
            kind = ZERO
        else:
            kind = FINITE
        terms.append((negative, kind, a_mantissa * b_mantissa, a_exponent + b_exponent))

    # Resolve NaN and infinity
    if any(kind == NAN for _, kind, _, _ in terms):
        return CANONICAL_NAN
    infinity_signs = {negative for negative, kind, _, _ in terms if kind == INFINITE}
    if len(infinity_signs) == 2:
        return CANONICAL_NAN
    if infinity_signs:
        return NEGATIVE_INFINITY if infinity_signs.pop() else POSITIVE_INFINITY

    # Sum exactly on the absolute axis
    total = 0
    for negative, kind, mantissa, exponent in terms:
        if kind == FINITE:
            scaled = mantissa << (exponent + AXIS_BIAS)
            total += -scaled if negative else scaled

    if total == 0:
        all_negative_zeros = all(negative for negative, _, _, _ in terms)
        return SIGN_BIT if all_negative_zeros else 0
    return round_exact(total, -AXIS_BIAS)


def run_pass(A, B, C):
    """One pass of D = A x B + C on 32 x 32 matrices of patterns."""
    D = [list(row) for row in C]
    for s in range(STEPS):
        for i in range(SIZE):
            a = A[i][WIDTH * s:WIDTH * s + WIDTH]
            for j in range(SIZE):
                b = [B[WIDTH * s + k][j] for k in range(WIDTH)]
                D[i][j] = step(D[i][j], a, b)
    return D


def pack_beat(elements):
    """Four patterns into one 256-bit beat, element 0 in bits 63:0."""
    beat = 0
    for k, element in enumerate(elements):
        beat |= (element & MASK64) << (64 * k)
    return beat


def unpack_beat(beat):
    return [(beat >> (64 * k)) & MASK64 for k in range(WIDTH)]


def row_beats(M):
    """Beats 8i + m of A, C or a drained D: M[i][4m .. 4m+3]."""
    return [pack_beat(M[n // 8][WIDTH * (n % 8):WIDTH * (n % 8) + WIDTH]) for n in range(BEATS)]


def fill_beats(M, matrix):
    """Fill beats of matrix 'A', 'B' or 'C' in the order the tile takes them."""
    if matrix == 'B':
        # Take beat 32g + j down column j
        return [pack_beat([M[WIDTH * (n // 32) + k][n % 32] for k in range(WIDTH)]) for n in range(BEATS)]
    return row_beats(M)


def result_beats(D):
    return row_beats(D)


def from_result_beats(beats):
    """Rebuild D from its 256 drained beats."""
    D = [[0] * SIZE for _ in range(SIZE)]
    for n, beat in enumerate(beats):
        for k, element in enumerate(unpack_beat(beat)):
            D[n // 8][WIDTH * (n % 8) + k] = element
    return D
