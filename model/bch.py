# =============================================================================
# bch.py   extended BCH(256,239) code, kernel and Chase pass
# =============================================================================

from collections import namedtuple

import gf256

POSITIONS     = 256
PARITY_BIT    = 255
INFO_BITS     = 239
NUM_PATTERNS  = 4

# -----------------------------------------------------------------------------
# Generator polynomial
# -----------------------------------------------------------------------------


def _poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] ^= gf256.mul(x, y)
    return product


def _minimal_poly(exponent):
    conjugates = []
    power = exponent % gf256.ORDER
    while power not in conjugates:
        conjugates.append(power)
        power = (2 * power) % gf256.ORDER
    poly = [1]
    for power in conjugates:
        poly = _poly_mul(poly, [gf256.alpha_power(power), 1])
    if any(coef not in (0, 1) for coef in poly):
        raise ArithmeticError("minimal polynomial is not binary")
    return poly


def _poly_to_int(poly):
    return sum(coef << degree for degree, coef in enumerate(poly))


GENERATOR = _poly_to_int(_poly_mul(_minimal_poly(1), _minimal_poly(3)))
GENERATOR_DEGREE = GENERATOR.bit_length() - 1

# -----------------------------------------------------------------------------
# Syndrome columns
# -----------------------------------------------------------------------------

# Bits 7:0 hold S1, bits 15:8 hold S3 and bit 16 holds P.


def _column(position):
    if position == PARITY_BIT:
        return 1 << 16
    degree = 254 - position
    s1 = gf256.alpha_power(degree)
    s3 = gf256.alpha_power(3 * degree)
    return s1 | (s3 << 8) | (1 << 16)


COLUMN = [_column(p) for p in range(POSITIONS)]

_SYNDROME_TABLE = []
for _byte in range(POSITIONS // 8):
    _table = [0] * 256
    for _value in range(1, 256):
        _low = _value & -_value
        _bit = _low.bit_length() - 1
        _table[_value] = _table[_value ^ _low] ^ COLUMN[8 * _byte + _bit]
    _SYNDROME_TABLE.append(_table)


def syndrome(word):
    """Syndrome of a 256-bit word with position p in bit p."""
    total = 0
    for byte, value in enumerate(word.to_bytes(32, "little")):
        if value:
            total ^= _SYNDROME_TABLE[byte][value]
    return total


def syndrome_of(positions):
    total = 0
    for p in positions:
        total ^= COLUMN[p]
    return total


def split_syndrome(value):
    return value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 1


# -----------------------------------------------------------------------------
# Systematic encoder
# -----------------------------------------------------------------------------

# Position p has degree 254 - p, so the parity of degree e lands in
# position 254 - e, which is row column 126 - e.


def _remainder(degree):
    value = 1 << degree
    for shift in range(degree - GENERATOR_DEGREE, -1, -1):
        if value >> (shift + GENERATOR_DEGREE) & 1:
            value ^= GENERATOR << shift
    return value


def _parity_positions(remainder):
    word = 0
    for degree in range(GENERATOR_DEGREE):
        if remainder >> degree & 1:
            word |= 1 << (254 - degree)
    return word


_ENCODE_TABLE = []
for _byte in range(30):
    _table = [0] * 256
    for _value in range(1, 256):
        _low = _value & -_value
        _position = 8 * _byte + _low.bit_length() - 1
        _contribution = 0
        if _position < INFO_BITS:
            _contribution = _parity_positions(_remainder(254 - _position))
        _table[_value] = _table[_value ^ _low] ^ _contribution
    _ENCODE_TABLE.append(_table)

INFO_MASK = (1 << INFO_BITS) - 1


def encode(info):
    """Codeword for the information bits in positions 0 to 238 of info."""
    info &= INFO_MASK
    word = info
    for byte, value in enumerate(info.to_bytes(30, "little")):
        if value:
            word ^= _ENCODE_TABLE[byte][value]
    if word.bit_count() & 1:
        word |= 1 << PARITY_BIT
    return word


# -----------------------------------------------------------------------------
# Bounded-distance kernel
# -----------------------------------------------------------------------------

# Kernel outcome names, one per row of the kernel table
CASE_ZERO        = "zero"
CASE_PARITY      = "p255"
CASE_SINGLE      = "single"
CASE_SINGLE_255  = "single+255"
CASE_DOUBLE      = "double"
CASE_S1_ZERO     = "fail:s1=0"
CASE_DOUBLE_ODD  = "fail:double-odd"
CASE_TRACE_ONE   = "fail:trace=1"

KERNEL_CASES = (CASE_ZERO, CASE_PARITY, CASE_SINGLE, CASE_SINGLE_255,
                CASE_DOUBLE, CASE_DOUBLE_ODD, CASE_TRACE_ONE, CASE_S1_ZERO)


def _locator_position(locator):
    return (254 - gf256.LOG[locator]) % gf256.ORDER


def kernel(value):
    """Decode one 17-bit syndrome. Returns (flips or None, case name)."""
    s1, s3, parity = split_syndrome(value)

    if s1 == 0:
        if s3 != 0:
            return None, CASE_S1_ZERO
        if parity:
            return (PARITY_BIT,), CASE_PARITY
        return (), CASE_ZERO

    s1_cubed = gf256.cube(s1)
    if s3 == s1_cubed:
        q = _locator_position(s1)
        if parity:
            return (q,), CASE_SINGLE
        return (q, PARITY_BIT), CASE_SINGLE_255

    c = gf256.mul(s3, gf256.inv(s1_cubed)) ^ 1
    if gf256.trace(c):
        return None, CASE_TRACE_ONE
    if parity:
        return None, CASE_DOUBLE_ODD
    y0 = gf256.QUADRATIC_ROOT[c]
    first = _locator_position(gf256.mul(s1, y0))
    second = _locator_position(gf256.mul(s1, y0 ^ 1))
    return tuple(sorted((first, second))), CASE_DOUBLE


# -----------------------------------------------------------------------------
# Chase pass
# -----------------------------------------------------------------------------

PatternResult = namedtuple("PatternResult", "index test flips case final metric")
ChaseResult = namedtuple("ChaseResult",
                         "success flips metric winner syndrome lrp patterns")


def pattern_depth(patterns):
    return max(1, (patterns - 1).bit_length())


def least_reliable(magnitudes, depth):
    keys = sorted((m << 8) | p for p, m in enumerate(magnitudes))
    return tuple(key & 0xFF for key in keys[:depth])


def chase(llrs, patterns=NUM_PATTERNS):
    """Chase pass over 256 four-bit LLRs (bit 3 sign, bits 2:0 magnitude)."""
    hard = 0
    for p, llr in enumerate(llrs):
        if llr & 8:
            hard |= 1 << p
    magnitudes = [llr & 7 for llr in llrs]
    received = syndrome(hard)
    lrp = least_reliable(magnitudes, pattern_depth(patterns))

    results = []
    best = None
    for k in range(patterns):
        test = tuple(lrp[m] for m in range(len(lrp)) if k >> m & 1)
        value = received
        for p in test:
            value ^= COLUMN[p]
        flips, case = kernel(value)
        if flips is None:
            results.append(PatternResult(k, test, None, case, None, None))
            continue
        final = tuple(sorted(set(test) ^ set(flips)))
        metric = sum(magnitudes[p] for p in final)
        results.append(PatternResult(k, test, flips, case, final, metric))
        if best is None or metric < best.metric:
            best = results[-1]

    if best is None:
        return ChaseResult(False, (), None, None, received, lrp, results)
    return ChaseResult(True, best.final, best.metric, best.index, received,
                       lrp, results)
