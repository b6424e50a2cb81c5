# ============================================================================
# channel.py : bit flips and reliability flags on codewords
# ============================================================================

from dataclasses import dataclass, field as dataclass_field

import numpy as np

from model import outercode, rowcode
from model.outercode import ROWS
from model.rowcode import ROW_BITS


@dataclass
class RowNoise:
    weak: set = dataclass_field(default_factory=set)
    flips: set = dataclass_field(default_factory=set)

    @property
    def weak_errors(self):
        return self.flips & self.weak

    @property
    def strong_errors(self):
        return self.flips - self.weak


# ---------------------------------------------------------------- encoder
def encode(rng, symbols=None, zero=False):
    """Codeword bits (64 x 576) whose rows carry the given outer symbols."""
    if zero:
        return np.zeros((ROWS, ROW_BITS), dtype=np.uint8)
    if symbols is None:
        symbols = outercode.random_symbols(rng)
    rows = [rowcode.encode_row(rng.integers(0, 2, ROW_BITS), symbols[row])
            for row in range(ROWS)]
    return np.array(rows, dtype=np.uint8)


# ---------------------------------------------------------------- channel
def transmit(codeword, noise):
    """Hard bits and flags after applying a {row: RowNoise} map."""
    hard = np.array(codeword, dtype=np.uint8)
    flags = np.zeros_like(hard)
    for row, row_noise in noise.items():
        for j in row_noise.weak:
            flags[row, j] = 1
        for j in row_noise.flips:
            hard[row, j] ^= 1
    return hard, flags


def random_noise(rng, weak_count, weak_errors=0, strong_errors=0, test_errors=None):
    """Noise of one row; test_errors picks which of the first three weak bits flip."""
    positions = [int(j) for j in rng.choice(ROW_BITS, weak_count + strong_errors,
                                            replace=False)]
    weak = sorted(positions[:weak_count])
    strong = positions[weak_count:]
    if test_errors is None:
        flipped = []
        pool = weak
    else:
        flipped = [weak[i] for i in test_errors]
        pool = weak[3:]
    count = min(weak_errors, len(pool))
    flipped += [int(j) for j in rng.choice(pool, count, replace=False)] if count else []
    return RowNoise(set(weak), set(flipped) | set(strong))
