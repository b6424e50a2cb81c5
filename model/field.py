# ============================================================================
# field.py : GF(2^10) arithmetic
# ============================================================================

import numpy as np

POLYNOMIAL = 0x409
ORDER = 1023
BITS = 10

# ---------------------------------------------------------------- tables
EXP = [0] * (2 * ORDER)
LOG = [-1] * (ORDER + 1)

_element = 1
for _exponent in range(ORDER):
    EXP[_exponent] = _element
    LOG[_element] = _exponent
    _element <<= 1
    if _element & (1 << BITS):
        _element ^= POLYNOMIAL
for _exponent in range(ORDER, 2 * ORDER):
    EXP[_exponent] = EXP[_exponent - ORDER]

if sorted(EXP[:ORDER]) != list(range(1, ORDER + 1)):
    raise RuntimeError("x^10 + x^3 + 1 is not primitive")

EXP_ARRAY = np.array(EXP, dtype=np.int64)
LOG_ARRAY = np.array(LOG, dtype=np.int64)


# ---------------------------------------------------------------- scalar operations
def alpha(exponent):
    return EXP[exponent % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    return div(1, a)


def power(a, n):
    if a == 0:
        return 0 if n > 0 else 1
    return EXP[(LOG[a] * n) % ORDER]


def trace(a):
    total = 0
    square = a
    for _ in range(BITS):
        total ^= square
        square = mul(square, square)
    return total


# ---------------------------------------------------------------- quadratic z^2 + z = c
# QUADRATIC_ROOT[c] is one root z (the other is z + 1), or -1 when the trace of c is 1.
QUADRATIC_ROOT = [-1] * (ORDER + 1)
for _z in range(ORDER + 1):
    _c = mul(_z, _z) ^ _z
    if QUADRATIC_ROOT[_c] < 0 or _z < QUADRATIC_ROOT[_c]:
        QUADRATIC_ROOT[_c] = _z
