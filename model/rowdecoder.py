# ============================================================================
# rowdecoder.py : Chase row decoding, candidate lists and records
# ============================================================================

from dataclasses import dataclass

import numpy as np

from model import rowcode
from model.rowcode import ABSENT_POSITION

LIST_SIZE = 8
INVALID_COST = 63
MAX_COST = 62
INVALID_ENTRY = (0, INVALID_COST)


@dataclass(frozen=True)
class Record:
    mask: int
    positions: tuple
    cost: int

    def flips(self, test_positions):
        flipped = [p for i, p in enumerate(test_positions) if self.mask >> i & 1]
        flipped += [p for p in self.positions if p != ABSENT_POSITION]
        return sorted(flipped)


EMPTY_RECORD = Record(0, (ABSENT_POSITION,) * 3, INVALID_COST)


@dataclass
class RowState:
    syndromes: tuple
    test_positions: tuple
    candidates: list
    flip_sets: list
    record: Record


# ---------------------------------------------------------------- cost and records
def flip_cost(flip_set, flags, strong_cost):
    total = sum(1 if flags[j] else strong_cost for j in flip_set)
    return min(MAX_COST, total)


def make_record(flip_set, test_positions, cost):
    mask = 0
    stored = []
    for j in sorted(flip_set):
        if j in test_positions:
            mask |= 1 << test_positions.index(j)
        else:
            stored.append(j)
    if len(stored) > 3:
        raise ValueError("flip set has more than three stored positions")
    stored += [ABSENT_POSITION] * (3 - len(stored))
    return Record(mask, tuple(stored), cost)


# ---------------------------------------------------------------- test patterns
def test_positions(flags):
    return tuple(int(j) for j in np.flatnonzero(flags)[:3])


def patterns(weak_count):
    return [t for t in range(8) if t >> weak_count == 0]


def pattern_flips(t, positions):
    return frozenset(p for i, p in enumerate(positions) if t >> i & 1)


# ---------------------------------------------------------------- row decoding
def decode_row(bits, flags, strong_cost):
    s1, s3, s5 = rowcode.syndromes(bits)
    positions = test_positions(flags)
    found = []
    for t in patterns(len(positions)):
        flipped = pattern_flips(t, positions)
        d1, d3, _ = rowcode.flip_syndromes(flipped)
        outcome = rowcode.decode_two(s1 ^ d1, s3 ^ d3)
        if outcome is None:
            continue
        flip_set = flipped.symmetric_difference(outcome)
        symbol = s5 ^ rowcode.flip_syndromes(flip_set)[2]
        found.append((flip_cost(flip_set, flags, strong_cost), t, symbol, flip_set))

    # sort and drop repeated symbols
    found.sort(key=lambda item: (item[0], item[1]))
    candidates = []
    flip_sets = []
    for cost, _, symbol, flip_set in found:
        if any(symbol == kept for kept, _ in candidates):
            continue
        candidates.append((symbol, cost))
        flip_sets.append(flip_set)
    candidates = candidates[:LIST_SIZE]
    flip_sets = flip_sets[:LIST_SIZE]

    if candidates:
        record = make_record(flip_sets[0], positions, candidates[0][1])
    else:
        record = EMPTY_RECORD
    candidates += [INVALID_ENTRY] * (LIST_SIZE - len(candidates))
    return RowState((s1, s3, s5), positions, candidates, flip_sets, record)


def first_candidate(state):
    symbol, cost = state.candidates[0]
    return None if cost == INVALID_COST else symbol


# ---------------------------------------------------------------- re-decoding
def redecode_row(state, flags, target, strong_cost):
    """Record of the cheapest three-error solution with S5 = target, or None."""
    s1, s3, s5 = state.syndromes
    best = None
    for t in patterns(len(state.test_positions)):
        flipped = pattern_flips(t, state.test_positions)
        d1, d3, d5 = rowcode.flip_syndromes(flipped)
        outcome = rowcode.decode_three(s1 ^ d1, s3 ^ d3, s5 ^ d5 ^ target)
        if outcome is None:
            continue
        flip_set = flipped.symmetric_difference(outcome)
        cost = flip_cost(flip_set, flags, strong_cost)
        if best is None or cost < best[0]:
            best = (cost, flip_set)
    if best is None:
        return None
    return make_record(best[1], state.test_positions, best[0])
