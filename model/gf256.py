# =============================================================================
# gf256.py   GF(2^8) arithmetic on 0x11D
# =============================================================================

FIELD_POLY = 0x11D
ORDER      = 255

# -----------------------------------------------------------------------------
# Exponent and logarithm tables
# -----------------------------------------------------------------------------

EXP = [0] * (2 * ORDER)
LOG = [-1] * 256

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(256)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def alpha_power(n):
    return EXP[n % ORDER]


def cube(a):
    return mul(a, mul(a, a))


def trace(c):
    total = 0
    term = c
    for _ in range(8):
        total ^= term
        term = mul(term, term)
    return total


# -----------------------------------------------------------------------------
# Roots of y^2 + y + c
# -----------------------------------------------------------------------------

# The smaller of the two roots is kept. The kernel takes either root, because
# swapping y0 and y0 + 1 swaps the two locators.
QUADRATIC_ROOT = [None] * 256
for _root in range(255, -1, -1):
    QUADRATIC_ROOT[mul(_root, _root) ^ _root] = _root
