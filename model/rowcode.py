# ============================================================================
# rowcode.py : shortened BCH row code, syndromes and decoders
# ============================================================================

import numpy as np

from model import field
from model.field import EXP_ARRAY, ORDER

ROW_BITS = 576
BEATS_PER_ROW = 9
ABSENT_POSITION = 1023

POSITIONS = np.arange(ROW_BITS)
POWER1 = EXP_ARRAY[POSITIONS % ORDER]
POWER3 = EXP_ARRAY[(3 * POSITIONS) % ORDER]
POWER5 = EXP_ARRAY[(5 * POSITIONS) % ORDER]


# ---------------------------------------------------------------- syndromes
def syndromes(bits):
    ones = np.flatnonzero(bits)
    return (int(np.bitwise_xor.reduce(POWER1[ones], initial=0)),
            int(np.bitwise_xor.reduce(POWER3[ones], initial=0)),
            int(np.bitwise_xor.reduce(POWER5[ones], initial=0)))


def flip_syndromes(positions):
    s1 = s3 = s5 = 0
    for j in positions:
        s1 ^= int(POWER1[j])
        s3 ^= int(POWER3[j])
        s5 ^= int(POWER5[j])
    return s1, s3, s5


# ---------------------------------------------------------------- two-error decoding
def decode_two(s1, s3):
    """Positions of at most two flips that clear S1 and S3, or None."""
    if s1 == 0:
        return () if s3 == 0 else None
    s1_cubed = field.power(s1, 3)
    if s3 == s1_cubed:
        position = field.LOG[s1]
        return (position,) if position < ROW_BITS else None
    c = 1 ^ field.div(s3, s1_cubed)
    z = field.QUADRATIC_ROOT[c]
    if z < 0:
        return None
    first = field.LOG[field.mul(s1, z)]
    second = field.LOG[field.mul(s1, z ^ 1)]
    if first >= ROW_BITS or second >= ROW_BITS:
        return None
    return tuple(sorted((first, second)))


# ---------------------------------------------------------------- three-error decoding
_EXPONENTS = np.arange(ORDER)


def _term(coefficient, degree):
    if coefficient == 0:
        return np.zeros(ORDER, dtype=np.int64)
    return EXP_ARRAY[(field.LOG[coefficient] + degree * _EXPONENTS) % ORDER]


def decode_three(s1, s3, s5):
    """Positions of at most three flips that give syndromes (s1, s3, s5), or None."""
    s1_cubed = field.power(s1, 3)
    if s3 == s1_cubed:
        # Weight two or three would make S3 differ from S1^3.
        if s1 == 0:
            return () if s5 == 0 else None
        position = field.LOG[s1]
        if position < ROW_BITS and s5 == field.power(s1, 5):
            return (position,)
        return None

    # Peterson solution of the locator x^3 + sigma1 x^2 + sigma2 x + sigma3
    sigma1 = s1
    sigma2 = field.div(s5 ^ field.mul(field.mul(s1, s1), s3), s3 ^ s1_cubed)
    sigma3 = s3 ^ s1_cubed ^ field.mul(sigma2, s1)
    values = _term(1, 3) ^ _term(sigma1, 2) ^ _term(sigma2, 1) ^ _term(sigma3, 0)
    roots = tuple(int(j) for j in np.flatnonzero(values == 0))
    if len(roots) != (3 if sigma3 else 2):
        return None
    if any(j >= ROW_BITS for j in roots):
        return None
    if flip_syndromes(roots) != (s1, s3, s5):
        return None
    return roots


# ---------------------------------------------------------------- row encoder
def _build_parity_basis():
    basis = {}
    for j in range(ROW_BITS):
        vector = int(POWER1[j]) | int(POWER3[j]) << 10 | int(POWER5[j]) << 20
        combination = 1 << j
        while vector:
            top = vector.bit_length() - 1
            if top not in basis:
                basis[top] = (vector, combination)
                break
            vector ^= basis[top][0]
            combination ^= basis[top][1]
        if len(basis) == 30:
            return basis
    raise RuntimeError("row syndrome map has rank below 30")


_PARITY_BASIS = _build_parity_basis()


def positions_for_syndromes(s1, s3, s5):
    """A set of positions whose flips add exactly (s1, s3, s5)."""
    vector = s1 | s3 << 10 | s5 << 20
    combination = 0
    while vector:
        top = vector.bit_length() - 1
        vector ^= _PARITY_BASIS[top][0]
        combination ^= _PARITY_BASIS[top][1]
    return [j for j in range(ROW_BITS) if combination >> j & 1]


def encode_row(bits, symbol):
    """Copy of bits changed so that S1 = S3 = 0 and S5 = symbol."""
    row = np.array(bits, dtype=np.uint8)
    s1, s3, s5 = syndromes(row)
    for j in positions_for_syndromes(s1, s3, s5 ^ symbol):
        row[j] ^= 1
    return row
