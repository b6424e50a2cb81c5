# ============================================================================
# gen_cases.py : test cases for the top and check-node benches
# ============================================================================

import argparse
import sys
import textwrap
from dataclasses import dataclass
from pathlib import Path
from unittest import mock

import numpy as np

from model import channel, decoder, field, outercode, rowcode, rowdecoder, schedule, vectors
from model.decoder import (BEATS_PER_CODEWORD, STATUS_OUTER_USED, STATUS_UNCORRECTABLE,
                           Config)
from model.ems import INTERMEDIATE_ENTRIES, MESSAGE_ENTRIES, ecs, ecs_steps
from model.rowdecoder import INVALID_COST, INVALID_ENTRY, LIST_SIZE

DEFAULT = Config()
CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


# ---------------------------------------------------------------- row recipes
@dataclass(frozen=True)
class Recipe:
    name: str
    make: object
    accept: object


def true_first(state, noise, true):
    return rowdecoder.first_candidate(state) == true and state.flip_sets[0] == noise.flips


def empty_list(state, noise, true):
    return rowdecoder.first_candidate(state) is None


def true_second(state, noise, true):
    return (state.candidates[0][0] != true and state.candidates[1][1] != INVALID_COST
            and state.candidates[1][0] == true)


def true_missing(state, noise, true):
    return all(symbol != true for symbol, cost in state.candidates if cost != INVALID_COST)


def wrong_first(state, noise, true):
    return rowdecoder.first_candidate(state) is not None and true_missing(state, noise, true)


def any_outcome(state, noise, true):
    return True


def light_noise(rng):
    weak = int(rng.integers(2, 7))
    return channel.random_noise(rng, weak, weak_errors=int(rng.integers(0, 3)))


def strong_noise(rng):
    weak = int(rng.integers(1, 5))
    return channel.random_noise(rng, weak, weak_errors=int(rng.integers(0, 2)), strong_errors=1)


def quiet_noise(rng):
    return channel.random_noise(rng, int(rng.integers(1, 6)))


def two_test_errors(rng):
    return sorted(int(i) for i in rng.choice(3, 2, replace=False))


LIGHT = Recipe("light", light_noise, true_first)
STRONG = Recipe("one strong error", strong_noise, true_first)
QUIET = Recipe("weak flags only", quiet_noise, true_first)
EMPTY = Recipe("three strong errors, empty list",
               lambda rng: channel.random_noise(rng, 0, strong_errors=3), empty_list)
MISCORRECTED = Recipe("three strong errors, wrong first candidate",
                      lambda rng: channel.random_noise(rng, int(rng.integers(0, 3)),
                                                       strong_errors=3), wrong_first)
SECOND = Recipe("four flips, true candidate second",
                lambda rng: channel.random_noise(rng, int(rng.integers(3, 6)), strong_errors=2,
                                                 test_errors=two_test_errors(rng)), true_second)
TWELVE = Recipe("twelve weak bits, true candidate first",
                lambda rng: channel.random_noise(rng, 12, weak_errors=2, test_errors=[1]),
                true_first)
FOUR_STRONG = Recipe("four strong errors, no weak bits",
                     lambda rng: channel.random_noise(rng, 0, strong_errors=4), any_outcome)
FIVE = Recipe("two test-position and three strong errors",
              lambda rng: channel.random_noise(rng, 4, strong_errors=3,
                                               test_errors=two_test_errors(rng)), true_missing)
SIX = Recipe("three test-position and three strong errors",
             lambda rng: channel.random_noise(rng, int(rng.integers(3, 6)), strong_errors=3,
                                              test_errors=[0, 1, 2]), true_missing)


def search_row(rng, row_bits, recipe, strong_cost, tries=20000):
    true = rowcode.syndromes(row_bits)[2]
    for _ in range(tries):
        noise = recipe.make(rng)
        hard, flags = channel.transmit(row_bits[None, :], {0: noise})
        state = rowdecoder.decode_row(hard[0], flags[0], strong_cost)
        if recipe.accept(state, noise, true):
            return noise
    raise RuntimeError(f"no row found for recipe '{recipe.name}'")


# ---------------------------------------------------------------- codewords
@dataclass
class Drawn:
    codeword: np.ndarray
    hard: np.ndarray
    flags: np.ndarray


@dataclass
class Segment:
    tag: int
    hard: np.ndarray
    flags: np.ndarray
    config: Config = DEFAULT
    note: str = ""
    marked: bool = True
    dropped_beat: int = None
    length: int = BEATS_PER_CODEWORD


def draw_codeword(rng, special, base, zero, strong_cost):
    codeword = channel.encode(rng, zero=zero)
    noise = {}
    for row in range(outercode.ROWS):
        noise[row] = search_row(rng, codeword[row], special.get(row, base), strong_cost)
    hard, flags = channel.transmit(codeword, noise)
    return Drawn(codeword, hard, flags)


def corrected(result, drawn):
    return (not result.status & STATUS_UNCORRECTABLE
            and np.array_equal(result.data, drawn.codeword))


def clean(result, drawn):
    return not result.status & STATUS_OUTER_USED and corrected(result, drawn)


def outer_corrected(result, drawn):
    return bool(result.status & STATUS_OUTER_USED) and corrected(result, drawn)


def not_converged(result, drawn):
    return bool(result.status & STATUS_OUTER_USED) and result.chosen is None


def iterations_at_least(count):
    def want(result, drawn):
        return outer_corrected(result, drawn) and result.iterations >= count
    return want


def redecode_fails_at(row):
    def want(result, drawn):
        return result.chosen is not None and result.failed_row == row
    return want


def flips_at(row, count):
    def want(result, drawn):
        if not outer_corrected(result, drawn) or row not in result.redecoded:
            return False
        record = result.records[row]
        return len(record.flips(result.row_states[row].test_positions)) == count
    return want


def differs_under(other):
    def want(result, drawn):
        if not corrected(result, drawn):
            return False
        second = decoder.decode_codeword(drawn.hard, drawn.flags, other)
        return outcome(second) != outcome(result)
    return want


def outcome(result):
    return result.status, result.data.tobytes()


def make_segment(rng, tag, note, special=None, base=LIGHT, zero=False, config=DEFAULT,
                 want=clean, tries=400):
    special = special or {}
    for _ in range(tries):
        drawn = draw_codeword(rng, special, base, zero, config.strong_cost)
        result = decoder.decode_codeword(drawn.hard, drawn.flags, config)
        if want(result, drawn):
            return Segment(tag, drawn.hard, drawn.flags, config, note)
    raise RuntimeError(f"no codeword found for '{note}'")


def rows_with(recipe, *rows):
    return {row: recipe for row in rows}


def segment_beats(segment):
    hard_words = decoder.bits_to_words(segment.hard)
    flag_words = decoder.bits_to_words(segment.flags)
    offered = [b for b in range(BEATS_PER_CODEWORD) if b != segment.dropped_beat]
    beats = []
    for n, b in enumerate(offered[:segment.length]):
        # in_id is sampled at the first beat only, so later beats carry its complement
        tag = segment.tag if n == 0 else segment.tag ^ 0xFF
        beats.append((segment.marked and n == 0, tag, hard_words[b], flag_words[b]))
    return beats


# ---------------------------------------------------------------- case assembly
@dataclass
class Summary:
    tag: int
    ctrl: int
    status: int
    iterations: int
    weak_flips: int
    strong_flips: int
    beats: int
    note: str
    redecoded: str


def assemble(segments):
    """Files and per-codeword summaries of one top-level case."""
    beats = [beat for segment in segments for beat in segment_beats(segment)]
    received = decoder.frame(beats)
    if len(received) != len(segments):
        raise RuntimeError("framing split the stream differently from its segments")
    expect_lines = []
    codeword_lines = []
    summaries = []
    for segment, item in zip(segments, received):
        words, result = decoder.decode_received(item, segment.config)
        expect_lines += [vectors.expect_line(result.status, item.tag, word) for word in words]
        codeword_lines.append(vectors.codeword_line(
            segment.config.word(), result.status, item.tag, result.weak_flips,
            result.strong_flips, len(item.hard_words)))
        summaries.append(Summary(item.tag, segment.config.word(), result.status,
                                 result.iterations, result.weak_flips, result.strong_flips,
                                 len(item.hard_words), segment.note, redecoded(result)))
    counts = [f"{len(beats):x}", f"{len(expect_lines):x}", f"{len(segments):x}"]
    files = {"counts.hex": counts,
             "beats.hex": [vectors.beat_line(*beat) for beat in beats],
             "expect.hex": expect_lines,
             "codewords.hex": codeword_lines}
    return files, summaries


def redecoded(result):
    rows = [str(row) for row in result.redecoded]
    if result.failed_row is not None:
        rows.append(f"{result.failed_row} fails")
    return ", ".join(rows) or "none"


# ---------------------------------------------------------------- top-level cases
def stream_case(rng):
    return [make_segment(rng, 0x00 + n, "clean, row decoder corrects") for n in range(8)]


def workload_case(rng):
    return [
        make_segment(rng, 0x20, "clean, row decoder corrects"),
        make_segment(rng, 0x21, "clean, one strong error in every row", base=STRONG),
        make_segment(rng, 0x22, "row 13 has an empty list", rows_with(EMPTY, 13),
                     want=outer_corrected),
        make_segment(rng, 0x23, "clean, row decoder corrects"),
        make_segment(rng, 0x24, "rows 9, 14, 49 and 54 have empty lists",
                     rows_with(EMPTY, 9, 14, 49, 54), want=not_converged),
        make_segment(rng, 0x25, "row 30 has its true candidate second",
                     rows_with(SECOND, 30), want=outer_corrected),
        make_segment(rng, 0x26, "no errors, weak flags only", base=QUIET),
        make_segment(rng, 0x27, "clean, row decoder corrects"),
        make_segment(rng, 0x28, "rows 40 and 43 have empty lists", rows_with(EMPTY, 40, 43),
                     want=outer_corrected),
        make_segment(rng, 0x29, "clean, one strong error in every row", base=STRONG),
        make_segment(rng, 0x2A, "row 7 is miscorrected", rows_with(MISCORRECTED, 7),
                     want=outer_corrected),
        make_segment(rng, 0x2B, "clean, row decoder corrects"),
    ]


# Six rows with three strong errors and no weak bit leave empty lists, and
# how they share checks sets the iteration count. Every codeword then
# re-decodes the same six one-pattern rows, so the re-decode time is equal.
OUTER_EMPTY_ROWS = (
    (1, (0, 9, 18, 27, 36, 45)),
    (1, (7, 14, 21, 28, 35, 42)),
    (2, (16, 17, 34, 43, 52, 61)),
    (2, (2, 11, 20, 29, 38, 39)),
    (3, (0, 1, 9, 10, 36, 45)),
    (3, (2, 11, 36, 37, 45, 46)),
    (4, (0, 1, 9, 10, 18, 19)),
    (4, (0, 8, 9, 17, 18, 26)),
)


def converged_after(count, rows):
    def want(result, drawn):
        return (outer_corrected(result, drawn) and result.iterations == count
                and list(result.redecoded) == sorted(rows)
                and all(not result.row_states[row].test_positions for row in rows))
    return want


def outer_case(rng):
    segments = []
    for n, (count, rows) in enumerate(OUTER_EMPTY_ROWS):
        note = (f"rows {', '.join(str(row) for row in rows[:-1])} and {rows[-1]} have empty "
                f"lists, {count} iteration{'s' if count > 1 else ''}")
        segments.append(make_segment(rng, 0x50 + n, note, rows_with(EMPTY, *rows),
                                     want=converged_after(count, rows)))
    return segments


def redecode_case(rng):
    return [
        make_segment(rng, 0x40, "row 21 has three strong errors and an empty list",
                     rows_with(EMPTY, 21), want=outer_corrected),
        make_segment(rng, 0x41, "row 34 has four flips and its true candidate second",
                     rows_with(SECOND, 34), want=outer_corrected),
        make_segment(rng, 0x42, "row 12 has twelve weak bits and its true candidate first, "
                     "row 50 has an empty list", {12: TWELVE, 50: EMPTY},
                     want=outer_corrected),
        make_segment(rng, 0x43, "rows 5 and 40 have empty lists, row 20 has four strong "
                     "errors", {5: EMPTY, 20: FOUR_STRONG, 40: EMPTY},
                     want=redecode_fails_at(20)),
        make_segment(rng, 0x44, "all-zero codeword, row 27 has an empty list",
                     rows_with(EMPTY, 27), base=QUIET, zero=True, want=outer_corrected),
        make_segment(rng, 0x45, "row 11 has two test-position and three strong errors",
                     rows_with(FIVE, 11), want=flips_at(11, 5)),
        make_segment(rng, 0x46, "row 52 has three test-position and three strong errors",
                     rows_with(SIX, 52), want=flips_at(52, 6)),
        make_segment(rng, 0x47, "rows 16 and 17 have empty lists",
                     rows_with(EMPTY, 16, 17), want=iterations_at_least(2)),
        make_segment(rng, 0x48, "rows 3, 6, 26, 33 and 59 are miscorrected",
                     rows_with(MISCORRECTED, 3, 6, 26, 33, 59),
                     want=iterations_at_least(3)),
    ]


def uncorrectable_case(rng):
    return [
        make_segment(rng, 0x60, "rows 9, 14, 49 and 54 have empty lists",
                     rows_with(EMPTY, 9, 14, 49, 54), want=not_converged),
        make_segment(rng, 0x61, "every third row is miscorrected",
                     rows_with(MISCORRECTED, *range(0, 64, 3)), want=not_converged),
        make_segment(rng, 0x62, "rows 0, 1, 8 and 9 have empty lists, rows 36 and 45 are "
                     "miscorrected", {0: EMPTY, 1: EMPTY, 8: EMPTY, 9: EMPTY,
                                      36: MISCORRECTED, 45: MISCORRECTED},
                     want=not_converged),
        make_segment(rng, 0x63, "clean, row decoder corrects"),
    ]


def framing_case(rng):
    segments = [make_segment(rng, 0x80 + n, "clean, row decoder corrects") for n in range(7)]
    segments[1].note = "beat 300 dropped, cut short by the next first beat"
    segments[1].dropped_beat = 300
    extra = make_segment(rng, 0x8E, "one extra beat without in_first after a full codeword")
    extra.marked = False
    extra.length = 1
    segments.insert(3, extra)
    segments[5].note = "in_first missing on its first beat"
    segments[5].marked = False
    return segments


def backpressure_case(rng):
    return workload_case(rng)[:8]


REGISTER_CONFIGS = {
    "max_iter": Config(max_iter=1),
    "max_iter_zero": Config(max_iter=0),
    "strong_cost": Config(strong_cost=2),
    "absent_cost": Config(absent_cost=4),
    "kappa_offset": Config(kappa_offset=0),
}


def registers_case(rng):
    miscorrected = rows_with(MISCORRECTED, 2, 19, 44)
    pairs = [
        (make_segment(rng, 0xA0, "rows 16 and 17 have empty lists",
                      rows_with(EMPTY, 16, 17), want=iterations_at_least(2)),
         REGISTER_CONFIGS["max_iter"]),
    ]
    for n, name in enumerate(("strong_cost", "absent_cost", "kappa_offset")):
        other = REGISTER_CONFIGS[name]
        segment = make_segment(rng, 0xA2 + 2 * n, "rows 2, 19 and 44 are miscorrected",
                               miscorrected, want=differs_under(other))
        pairs.append((segment, other))

    # each codeword is sent under CTRL at reset value, then again under the changed CTRL
    segments = []
    for segment, other in pairs:
        segments.append(segment)
        segments.append(Segment(segment.tag + 1, segment.hard, segment.flags, other,
                                segment.note))
    first = pairs[0][0]
    segments.append(Segment(0xA8, first.hard, first.flags, REGISTER_CONFIGS["max_iter_zero"],
                            first.note))
    return segments


# ---------------------------------------------------------------- rich candidate lists
# A row with its first three weak bits and two strong bits in error reaches
# its true candidate with pattern 7 only, at cost 3 + 2 strong_cost. Every
# other pattern leaves three or more errors, and each one that still decodes
# gives a cheaper wrong candidate, so the true candidate ranks after all of
# them. The search draws such rows until exactly the wanted number decode.
def deep_noise(rng, wrong, tries=2000000):
    for _ in range(tries):
        chosen = [int(j) for j in rng.choice(rowcode.ROW_BITS, 5, replace=False)]
        tests = sorted(chosen[:3])
        s1, s3, _ = rowcode.flip_syndromes(chosen)
        decoded = 0
        for t in range(7):
            d1, d3, _ = rowcode.flip_syndromes(rowdecoder.pattern_flips(t, tests))
            if rowcode.decode_two(s1 ^ d1, s3 ^ d3) is not None:
                decoded += 1
                if decoded > wrong:
                    break
        if decoded == wrong:
            return channel.RowNoise(set(tests), set(chosen))
    raise RuntimeError(f"no row with {wrong} wrong candidates")


def syndromes_of(positions):
    """Syndromes of positions of the unshortened row, 0 to 1022."""
    s1 = s3 = s5 = 0
    for j in positions:
        s1 ^= field.alpha(j)
        s3 ^= field.alpha(3 * j)
        s5 ^= field.alpha(5 * j)
    return s1, s3, s5


# The first three weak bits and five strong bits are in error. The five and
# two more positions, one of them past the row (576 or more), form a weight-7
# word of the three-error code, so pattern 7 finds that pair, fails on the
# position past the row, and would otherwise have given the true symbol. The
# test positions are drawn until patterns 0 to 6 all decode, each away from
# the test positions, to seven wrong candidates.
def past_noise(rng, tries=400000):
    while True:
        past = int(rng.integers(rowcode.ROW_BITS, field.ORDER))
        start = [int(j) for j in rng.choice(rowcode.ROW_BITS, 3, replace=False)]
        rest = rowcode.decode_three(*syndromes_of([past] + start))
        if rest is None or len(rest) != 3 or set(rest) & set(start):
            continue
        inside = start + list(rest)
        strong = [j for j in inside if j != inside[int(rng.integers(0, 6))]]
        s1, s3, _ = rowcode.flip_syndromes(strong)
        for _ in range(tries):
            tests = sorted(int(j) for j in rng.choice(rowcode.ROW_BITS, 3, replace=False))
            if set(tests) & set(inside):
                continue
            decoded = True
            for t in range(1, 8):
                d1, d3, _ = rowcode.flip_syndromes(rowdecoder.pattern_flips(t, tests))
                outcome = rowcode.decode_two(s1 ^ d1, s3 ^ d3)
                if outcome is None or set(outcome) & set(tests):
                    decoded = False
                    break
            if decoded:
                return channel.RowNoise(set(tests), set(tests) | set(strong))


def ranked(rank):
    def accept(state, noise, true):
        entries = state.candidates
        return (entries[rank][1] != INVALID_COST and entries[rank][0] == true
                and all(entries[j][1] != INVALID_COST for j in range(rank)))
    return accept


def sole(state, noise, true):
    return true_first(state, noise, true) and state.candidates[1][1] == INVALID_COST


def ranked_recipe(rank):
    return Recipe(f"true candidate at rank {rank}", lambda rng: deep_noise(rng, rank),
                  ranked(rank))


RANKED = {rank: ranked_recipe(rank) for rank in range(1, 8)}
SOLE = Recipe("one candidate, the true one", quiet_noise, sole)

LIST_CONFIGS = (
    Config(),
    Config(strong_cost=2, kappa_offset=3),
    Config(strong_cost=16, absent_cost=48, kappa_offset=1),
    Config(strong_cost=24, absent_cost=32, kappa_offset=0, max_iter=4),
    Config(strong_cost=4, absent_cost=8, kappa_offset=2, max_iter=3),
    Config(strong_cost=31, absent_cost=62, kappa_offset=3, max_iter=15),
)


def ranked_segment(seed, tag):
    """Outer decoding over rows whose true candidates rank low, drawn from one seed."""
    rng = np.random.default_rng([LIST_SEED, seed])
    config = LIST_CONFIGS[int(rng.integers(0, len(LIST_CONFIGS)))]
    rows = sorted(int(r) for r in rng.choice(outercode.ROWS, int(rng.integers(2, 7)),
                                             replace=False))
    special = {}
    notes = []
    for row in rows:
        if rng.integers(0, 8) < 5:
            rank = int(rng.integers(1, 7))
            special[row] = RANKED[rank]
            notes.append(f"row {row} true at entry {rank}")
        else:
            special[row] = MISCORRECTED
            notes.append(f"row {row} miscorrected")
    return make_segment(rng, tag, ", ".join(notes), special, config=config,
                        want=lambda result, drawn: bool(result.status & STATUS_OUTER_USED))


def search_state(rng, row_bits, make, accept, strong_cost, tries=2000000):
    true = rowcode.syndromes(row_bits)[2]
    for _ in range(tries):
        noise = make(rng)
        hard, flags = channel.transmit(row_bits[None, :], {0: noise})
        state = rowdecoder.decode_row(hard[0], flags[0], strong_cost)
        if accept(state, true):
            return noise, state
    raise RuntimeError("no row found")


def list_of(state):
    return [entry for entry in state.candidates if entry[1] != INVALID_COST]


def two_candidates(rng):
    return channel.random_noise(rng, int(rng.integers(3, 8)), weak_errors=int(rng.integers(0, 2)),
                                strong_errors=int(rng.integers(0, 2)))


def past_row(state, noise, true):
    entries = list_of(state)
    return len(entries) == 7 and all(symbol != true for symbol, _ in entries)


def late_segment(seed, tag, rank):
    """A first-iteration decision that only a late list entry settles.

    Row v ranks its true candidate at the given rank (6 or 7), with every
    cheaper candidate wrong. One row of each of v's two checks has one
    alternative, costly enough to keep that check's kappa above v's cost at
    that rank, so both checks decide v's true symbol from the late entry, and
    every other row has one candidate, so the codeword converges in the first
    iteration. For rank 7, the alternative in v's row check has the same
    check-domain difference as v's seventh candidate has from its true one, at
    a relative cost of 32 to 32 + (cost 7 - cost 6), so the message to v holds
    the seventh candidate second at a relative cost of 32 or more.

    Rank 8 stands for a row whose seven candidates are all wrong and whose
    pattern 7 fails only on a position past the row. Its kappa rows are costed
    against 3 + 2 strong_cost, the cost that pattern 7 would otherwise have
    had, and the codeword needs the outer code beyond the first iteration.
    """
    rng = np.random.default_rng([LIST_SEED, rank, seed])
    config = Config(strong_cost=16)
    check = int(rng.integers(0, 8))
    edge = int(rng.integers(0, 8))
    v = 8 * check + edge
    u = 8 * check + int(rng.choice([k for k in range(8) if k != edge]))
    z = 8 * int(rng.choice([k for k in range(8) if k != check])) + edge
    codeword = channel.encode(rng)
    noise = {}
    for row in range(outercode.ROWS):
        if row not in (u, v, z):
            noise[row] = search_row(rng, codeword[row], SOLE, config.strong_cost)

    if rank == 8:
        noise[v], state_v = search_state(rng, codeword[v], past_noise,
                                         lambda state, true: past_row(state, None, true),
                                         config.strong_cost, tries=100)
        late_cost = min(62, 3 + 2 * config.strong_cost) - state_v.candidates[0][1]
    else:
        noise[v], state_v = search_state(rng, codeword[v], lambda rng: deep_noise(rng, rank),
                                         lambda state, true: ranked(rank)(state, None, true),
                                         config.strong_cost, tries=100)
        late_cost = state_v.candidates[rank][1] - state_v.candidates[0][1]
    spread = state_v.candidates[7][1] - state_v.candidates[6][1]
    difference = (outercode.to_check(check, v, state_v.candidates[6][0])
                  ^ outercode.to_check(check, v, state_v.candidates[7][0]))

    def accept_u(state, true):
        entries = list_of(state)
        if len(entries) != 2 or entries[0][0] != true:
            return False
        gap = entries[1][1] - entries[0][1]
        if rank != 7:
            return gap + config.kappa_offset > late_cost
        return (max(32, spread + 1) <= gap <= 32 + spread
                and outercode.to_check(check, u, entries[0][0])
                ^ outercode.to_check(check, u, entries[1][0]) == difference)

    def accept_z(state, true):
        entries = list_of(state)
        return (len(entries) == 2 and entries[0][0] == true
                and entries[1][1] - entries[0][1] + config.kappa_offset > late_cost)

    noise[u], _ = search_state(rng, codeword[u], two_candidates, accept_u, config.strong_cost)
    noise[z], _ = search_state(rng, codeword[z], two_candidates, accept_z, config.strong_cost)
    hard, flags = channel.transmit(codeword, noise)
    if rank == 8:
        note = f"row {v} seven wrong candidates, pattern 7 failing past the row"
    else:
        note = f"row {v} true candidate {('seventh', 'eighth')[rank - 6]}"
    note += f", alternatives in rows {u} and {z}"
    if rank == 7:
        note += f", row {u} meeting the seventh candidate"
    return Segment(tag, hard, flags, config, note)


LIST_SEED = 8
RANKED_SEEDS = (2, 61, 6, 97, 5)
LATE_SEEDS = ((6, 1), (6, 2), (7, 0), (7, 7), (8, 2), (8, 3))


def lists_case(rng):
    segments = [ranked_segment(seed, 0xC0 + n) for n, seed in enumerate(RANKED_SEEDS)]
    segments += [late_segment(seed, 0xE0 + n, rank) for n, (rank, seed) in enumerate(LATE_SEEDS)]
    return segments


# ---------------------------------------------------------------- correction records
def word_bank(slot, row, position):
    """Codeword buffer bank of the word that holds a bit of a row."""
    word = BEATS_PER_CODEWORD * slot + rowcode.BEATS_PER_ROW * row + position // 64
    return word % 5


# The true flip set F of the row is one test position and three weak
# positions. Pattern 0 also passes the re-decode, with a flip set of one
# strong and two weak positions that differs from F by a weight-7 word of the
# three-error code, and costs 6 more at strong_cost 8. Its strong position and
# one weak position of F lie in words of bank 1, and its own weak positions
# do not, so pattern 0 wins if the reliability words of bank 1 read as all
# zeros or as all ones.
def close_noise(rng, slot, row):
    while True:
        start = [int(j) for j in rng.choice(rowcode.ROW_BITS, 4, replace=False)]
        rest = rowcode.decode_three(*rowcode.flip_syndromes(start))
        if rest is None or len(rest) != 3 or set(rest) & set(start):
            continue
        weight_seven = start + list(rest)
        strong = [j for j in weight_seven if word_bank(slot, row, j) == 1]
        if not strong:
            continue
        weak = sorted(j for j in weight_seven if j != strong[0])
        test, weak = weak[0], weak[1:]
        wrong = [j for j in weak if word_bank(slot, row, j) != 1][:2]
        true = [j for j in weak if j not in wrong]
        if len(wrong) < 2 or all(word_bank(slot, row, j) != 1 for j in true):
            continue
        below = [j for j in range(weak[0]) if j not in (test, strong[0])]
        if len(below) < 2:
            continue
        others = [int(j) for j in rng.choice(below, 2, replace=False)]
        return channel.RowNoise(set(others) | {test} | set(weak), {test} | set(true))


def close_segment(rng, tag, slot):
    """Row with an empty list whose re-decode passes two patterns of close cost."""
    row = int(rng.integers(0, 62))
    last_rows = rows_with(STRONG, 62, 63)
    for _ in range(400):
        drawn = draw_codeword(rng, last_rows, LIGHT, False, DEFAULT.strong_cost)
        noise, _ = search_state(rng, drawn.codeword[row], lambda rng: close_noise(rng, slot, row),
                                lambda state, true: rowdecoder.first_candidate(state) is None,
                                DEFAULT.strong_cost)
        hard, flags = channel.transmit(drawn.codeword[row][None, :], {0: noise})
        drawn.hard[row] = hard[0]
        drawn.flags[row] = flags[0]
        result = decoder.decode_codeword(drawn.hard, drawn.flags, DEFAULT)
        if not outer_corrected(result, drawn) or row not in result.redecoded:
            continue
        if result.records[row].flips(result.row_states[row].test_positions) != sorted(noise.flips):
            continue
        note = (f"row {row} has an empty list and two re-decode flip sets 6 apart, "
                "rows 62 and 63 one strong error")
        return Segment(tag, drawn.hard, drawn.flags, DEFAULT, note)
    raise RuntimeError("no codeword found for a close re-decode")


def records_case(rng):
    segments = [
        close_segment(rng, 0x70, 0),
        make_segment(rng, 0x71, "clean, one strong error in every row", base=STRONG),
        make_segment(rng, 0x72, "in_first missing on its first beat, slot of 0x70"),
        make_segment(rng, 0x73, "beat 300 dropped, cut short, slot of 0x71"),
        make_segment(rng, 0x74, "clean, row decoder corrects"),
    ]
    segments[2].marked = False
    segments[3].dropped_beat = 300
    return segments


# ---------------------------------------------------------------- symbol 0 behind a wrong entry
# A codeword is kept only where its result changes when the forward steps
# drop a sum of symbol 0 that one of the given bubbles finds behind one or
# two kept entries. Unused ECS entries hold symbol 0, so a duplicate compare
# of that bubble that read past the kept count would do exactly that.
def forward_dropping_zero(first, second, limit, bubbles):
    _, trace = ecs_steps(first, second, limit)
    kept = []
    for step in trace:
        if step is None:
            continue
        bubble, _, symbol, total, _ = step
        if len(kept) >= limit or any(symbol == other for other, _ in kept):
            continue
        if symbol == 0 and 0 < len(kept) < 3 and bubble in bubbles:
            continue
        kept.append((symbol, min(rowdecoder.MAX_COST, total)))
    return kept + [INVALID_ENTRY] * (LIST_SIZE - len(kept))


def lists_dropping_zero(bubbles):
    def check_node_lists(lists):
        forward = {1: lists[0]}
        backward = {7: lists[7]}
        for k in range(2, 8):
            limit = MESSAGE_ENTRIES if k == 7 else INTERMEDIATE_ENTRIES
            forward[k] = forward_dropping_zero(forward[k - 1], lists[k - 1], limit, bubbles)
        for k in range(6, 0, -1):
            limit = MESSAGE_ENTRIES if k == 1 else INTERMEDIATE_ENTRIES
            backward[k] = ecs(backward[k + 1], lists[k], limit)
        outputs = {0: backward[1], 7: forward[7]}
        for k in range(1, 7):
            outputs[k] = ecs(forward[k], backward[k + 1], MESSAGE_ENTRIES)
        return forward, backward, outputs
    return check_node_lists


def needs_zero_kept(bubbles):
    def want(result, drawn):
        if not outer_corrected(result, drawn):
            return False
        with mock.patch("model.ems.check_node_lists", lists_dropping_zero(bubbles)):
            faulty = decoder.decode_codeword(drawn.hard, drawn.flags, DEFAULT)
        return outcome(faulty) != outcome(result)
    return want


def zero_pair_segment(rng, tag, check, bubble):
    edges = sorted(int(k) for k in rng.choice(outercode.DEGREE, 2, replace=False))
    rows = [outercode.check_row(check, k) for k in edges]
    note = (f"rows {rows[0]} and {rows[1]} of check {check} rank their true candidate "
            f"second, symbol 0 from bubble {bubble}")
    return make_segment(rng, tag, note, rows_with(SECOND, *rows), base=QUIET, zero=True,
                        want=needs_zero_kept({bubble}))


# Bubble 2 is chosen with two entries kept only at the third step, after
# bubbles 0 and 1 in column 0, so the forward list it reads must hold symbol
# 0 third. A row that ranks its true candidate third gives that list.
def zero_third_segment(rng, tag, check):
    third = int(rng.integers(0, outercode.DEGREE - 2))
    second = int(rng.integers(third + 2, outercode.DEGREE))
    rows = [outercode.check_row(check, third), outercode.check_row(check, second)]
    note = (f"row {rows[0]} of check {check} ranks its true candidate third and row "
            f"{rows[1]} second, symbol 0 from bubble 2")
    return make_segment(rng, tag, note, {rows[0]: RANKED[2], rows[1]: SECOND}, base=QUIET,
                        zero=True, want=needs_zero_kept({2}))


def zeros_case(rng):
    return [
        zero_pair_segment(rng, 0x90, int(rng.integers(0, 8)), 0),
        zero_pair_segment(rng, 0x91, int(rng.integers(8, 16)), 1),
        zero_third_segment(rng, 0x92, int(rng.integers(0, outercode.CHECKS))),
    ]


TOP_BUILDERS = {
    "stream": (stream_case, 1),
    "workload": (workload_case, 2),
    "outer": (outer_case, 9),
    "redecode": (redecode_case, 3),
    "uncorrectable": (uncorrectable_case, 4),
    "framing": (framing_case, 5),
    "backpressure": (backpressure_case, 2),
    "registers": (registers_case, 6),
    "lists": (lists_case, LIST_SEED),
    "records": (records_case, 12),
    "zeros": (zeros_case, 13),
}


def early_write_detected(segments):
    """Per codeword change, whether the new CTRL applied to the previous codeword shows."""
    detected = []
    for previous, current in zip(segments, segments[1:]):
        if previous.config == current.config:
            detected.append(None)
            continue
        own = decoder.decode_codeword(previous.hard, previous.flags, previous.config)
        early = decoder.decode_codeword(previous.hard, previous.flags, current.config)
        detected.append(outcome(own) != outcome(early))
    return detected


# ---------------------------------------------------------------- check-node case
def random_list(rng, length, pool=1024, first_zero=True, low=0, high=62, equal=False):
    symbols = [int(s) for s in rng.choice(pool, length, replace=False)]
    if equal:
        costs = [low] * length
    else:
        costs = sorted(int(c) for c in rng.integers(low, high + 1, length))
        if first_zero and costs:
            costs = [c - costs[0] for c in costs]
    entries = list(zip(symbols, costs))
    return entries + [INVALID_ENTRY] * (LIST_SIZE - length)


def random_lists(rng, lengths, **options):
    return [random_list(rng, length, **options) for length in lengths]


def decoder_lists(rng):
    """Lists that the variable node formed in a real outer decoding."""
    wanted = ((1, 0), (1, 10), (2, 2), (2, 12))
    for _ in range(400):
        drawn = draw_codeword(rng, rows_with(MISCORRECTED, 2, 19, 44, 45), LIGHT, False,
                              DEFAULT.strong_cost)
        trace = []
        decoder.decode_codeword(drawn.hard, drawn.flags, DEFAULT, trace)
        picked = [(check, DEFAULT.kappa_offset, lists,
                   f"variable-node lists of check {check}, iteration {iteration}")
                  for iteration, check, lists, _, _ in trace if (iteration, check) in wanted]
        if len(picked) == len(wanted):
            return picked
    raise RuntimeError("no outer decoding ran two iterations")


def cnu_checks(rng):
    checks = []

    def add(check, offset, lists, note):
        checks.append((check, offset, lists, note))

    # random lists of the variable node's shape
    for n in range(10):
        lengths = [int(length) for length in rng.integers(1, 9, 8)]
        add(int(rng.integers(0, 16)), int(rng.integers(0, 4)),
            random_lists(rng, lengths, high=int(rng.choice([8, 30, 62]))),
            "random lengths and costs")
    for item in decoder_lists(rng):
        add(*item)

    # lengths
    add(3, 2, random_lists(rng, [8] * 8), "full lists")
    add(4, 2, random_lists(rng, [1] * 8), "one entry per list")
    add(5, 1, random_lists(rng, [2] * 8), "two entries per list")
    add(6, 2, random_lists(rng, [3, 1, 2, 1, 3, 2, 1, 2]), "short lists")
    for edge in (0, 3, 7):
        lengths = [8] * 8
        lengths[edge] = 0
        add(edge + 8, 2, random_lists(rng, lengths), f"list {edge} empty")
    add(11, 2, random_lists(rng, [4, 0, 4, 4, 4, 4, 0, 4]), "lists 1 and 6 empty")
    add(12, 3, random_lists(rng, [0] * 8), "all lists empty")
    add(13, 2, random_lists(rng, [0, 8, 8, 8, 8, 8, 8, 8]), "list 0 empty, others full")

    # costs
    add(14, 2, random_lists(rng, [8] * 8, low=62, equal=True), "every cost 62")
    add(15, 3, random_lists(rng, [8] * 8, low=62, equal=True), "every cost 62, offset 3")
    add(0, 2, random_lists(rng, [8] * 8, low=0, equal=True), "every cost 0")
    add(1, 2, random_lists(rng, [8] * 8, high=1), "costs 0 and 1 only")
    add(2, 0, random_lists(rng, [8] * 8, first_zero=False, low=30), "costs 30 to 62")
    add(7, 3, random_lists(rng, [5, 8, 2, 8, 6, 8, 3, 8], first_zero=False, low=50),
        "costs 50 to 62, mixed lengths")
    lists = random_lists(rng, [6] * 8, high=20)
    for offset in range(4):
        add(9, offset, lists, f"same lists, offset {offset}")

    # repeated symbols in the sums
    add(10, 2, random_lists(rng, [4] * 8, pool=4), "symbols 0 to 3 only")
    add(10, 1, random_lists(rng, [2] * 8, pool=2), "symbols 0 and 1 only")
    add(11, 2, random_lists(rng, [8] * 8, pool=8, high=4), "symbols 0 to 7, costs to 4")
    add(12, 2, random_lists(rng, [4] * 8, pool=4, low=0, equal=True),
        "symbols 0 to 3, every cost 0")
    add(13, 2, random_lists(rng, [3, 4, 3, 4, 3, 4, 3, 4], pool=16, high=6),
        "symbols 0 to 15, costs to 6")
    return checks


def decoder_iterations(rng, count):
    """Every check of the first iterations of a real outer decoding, in issue order."""
    for _ in range(400):
        drawn = draw_codeword(rng, rows_with(MISCORRECTED, 2, 19, 44, 45), LIGHT, False,
                              DEFAULT.strong_cost)
        trace = []
        result = decoder.decode_codeword(drawn.hard, drawn.flags, DEFAULT, trace)
        if result.iterations < count:
            continue
        return [(check, DEFAULT.kappa_offset, lists, f"iteration {iteration} of a decoding")
                for iteration, check, lists, _, _ in trace if iteration <= count]
    raise RuntimeError(f"no outer decoding ran {count} iterations")


# ---------------------------------------------------------------- check-node sequence
# The bench starts the case's checks in three parts: every check once in file
# order at the least spacing, closed back to the first check; every check
# once in a random order at the spacings below; and the decoding's iterations
# as the outer controller issues them, a gap between iterations.
LEAD_CYCLES = 8
CNU_SPACINGS = (37, 40, 49, 50, 36, 43, 300, 36, 64, 45, 1000, 38)
ITERATION_GAPS = (200, 64, 50)
CNU_ITERATIONS = 3


def cnu_sequence(rng, total, first_iteration):
    """(case check, cycles after the previous start) for every check the bench starts."""
    spacing = schedule.CHECK_SPACING
    entries = [(n, LEAD_CYCLES if n == 0 else spacing) for n in range(total)]
    entries.append((0, spacing))
    for position, n in enumerate(rng.permutation(total)):
        entries.append((int(n), CNU_SPACINGS[position % len(CNU_SPACINGS)]))
    for iteration in range(CNU_ITERATIONS):
        for check in range(outercode.CHECKS):
            gap = ITERATION_GAPS[iteration] if check == 0 else spacing
            entries.append((first_iteration + outercode.CHECKS * iteration + check, gap))

    earlier = {entries[s][0] for s in range(len(entries) - 1) if entries[s + 1][1] == spacing}
    later = {entries[s][0] for s in range(1, len(entries)) if entries[s][1] == spacing}
    if earlier != set(range(total)) or later != set(range(total)):
        raise RuntimeError("a check misses a pair at the least spacing")
    if min(gap for _, gap in entries[1:]) < spacing:
        raise RuntimeError("two checks start closer than the least spacing")
    return entries


def cnu_case(rng):
    checks = cnu_checks(rng)
    first_iteration = len(checks)
    iterations = decoder_iterations(np.random.default_rng([7, CNU_ITERATIONS]), CNU_ITERATIONS)
    checks += iterations
    for n, (check, offset, lists, _) in enumerate(iterations):
        if check != n % outercode.CHECKS:
            raise RuntimeError("decoding trace out of issue order")
    sequence = cnu_sequence(rng, len(checks), first_iteration)

    check_lines = []
    list_lines = []
    write_lines = []
    for check, offset, lists, _ in checks:
        check_lines.append(vectors.check_line(check, offset))
        list_lines += [vectors.list_line(entries) for entries in lists]
        for cycle, address, word, decision in schedule.check_writes(check, lists, offset):
            write_lines.append(vectors.write_line(cycle, address, word, decision))
    files = {"counts.hex": [f"{len(checks):x}", f"{len(sequence):x}"],
             "checks.hex": check_lines,
             "lists.hex": list_lines,
             "writes.hex": write_lines,
             "sequence.hex": [vectors.sequence_line(n, gap) for n, gap in sequence]}
    return files, checks, sequence


# ---------------------------------------------------------------- case notes
CASE_TEXT = {
    "stream": "Eight clean codewords back to back. Every row has a few weak bits and at "
              "most two weak errors, so each first candidate is right and no codeword needs "
              "the outer code. The bench measures the cycles per codeword on this case.",
    "workload": "A sustained mixed workload of twelve codewords: clean ones, codewords with "
                "a strong error in every row, codewords that need the outer code and one "
                "that does not converge. Every row carries a few weak bits.",
    "outer": "Codewords for the outer iteration figure, two for each of one to four "
             "iterations. Each has exactly six rows with three strong errors and no weak "
             "bit, which leave empty candidate lists, and light rows elsewhere whose first "
             "candidates are right. Every codeword therefore re-decodes the same six rows "
             "with one test pattern each, and the re-decode time does not grow with the "
             "iteration count. The count follows from how the six rows share checks. "
             "Six rows on six different row checks and six different column checks "
             "converge in one iteration. Two of them on one check take two iterations, a "
             "chain of four rows joined alternately by a row check and a column check "
             "takes three, and a chain of six takes four. The outer run's iteration "
             "figure is the least-squares slope of latency over iterations of these "
             "eight codewords.",
    "records": "Codewords that show where correction records and re-decode flags are "
               "read from. The first needs the outer code for one row with an empty list. "
               "The row's re-decode passes two patterns: the true flip set and, at pattern 0, a "
               "wrong set that costs 6 more. Pattern 0 would win if the reliability words "
               "of bank 1 read as all zeros or as all ones. Rows 62 and 63 of the first "
               "codeword, and every row of the second, have a stored position. The third "
               "and fourth codewords have framing errors and take the slots of the first "
               "two, so none of those positions may reach their raw output.",
    "zeros": "All-zero codewords, in which every true symbol is 0 in the check domain "
             "too, and every row not named below has weak flags only. In the first two, "
             "two rows on one check rank their true candidate second. From the first of "
             "the two rows on, the forward lists of that check start with a wrong symbol, "
             "and the true path returns symbol 0 while only one or two entries are kept. "
             "The two rows share a row check in the first codeword and a column check in "
             "the second. In the third, one row ranks its true candidate third and a later "
             "row on the same check ranks it second. The forward list after the first of "
             "them holds symbol 0 third, and at the next edge the third step takes symbol 0 "
             "from bubble 2 while two entries are kept. The entries past the kept count of "
             "an elementary check step hold symbol 0 at cost 63, so a duplicate compare "
             "that also read them would drop the true path, and the codeword would need a "
             "second iteration. Each codeword is drawn so that its result changes when "
             "only one bubble of the forward steps compares that far: bubble 0 "
             "in the first codeword, bubble 1 in the second and bubble 2 in the third. "
             "Bubble 3 is never chosen while fewer than three entries are kept, because "
             "the sums of bubbles 0 to 2 in column 0 are distinct and come before it.",
    "redecode": "Codewords that need the outer code and exercise re-decoding: empty lists, "
                "true candidates ranked second, twelve weak bits, a failing re-decode, an "
                "all-zero codeword, and five and six flips. The back-pressure run with "
                "case outer sends them after the outer case. Their re-decode work differs "
                "from codeword to codeword, so they are kept out of the outer run, whose "
                "iteration figure would mix re-decode time into the slope.",
    "uncorrectable": "Codewords that do not converge within max_iter iterations, followed "
                     "by a clean codeword. Rows 9, 14, 49 and 54, like rows 0, 1, 8 and 9, "
                     "lie on two row checks and two column checks, so each of these checks "
                     "holds two rows with empty lists and never sends them a message. The "
                     "workload case holds one more codeword of the first kind.",
    "framing": "A clean codeword, one with beat 300 dropped (575 beats, cut short by the "
               "next first beat), a clean codeword followed by one extra beat without "
               "``in_first`` (a codeword of one beat), a clean codeword, 576 beats without "
               "``in_first`` on the first, then clean codewords.",
    "backpressure": "The first eight codewords of the workload case. The bench adds random "
                    "stalls on both ports.",
    "lists": "Outer decoding over rich candidate lists, run by the bench after the "
             "backpressure case under the same stalls. The first five codewords are drawn "
             "with rows whose true candidate ranks second to seventh behind wrong ones, and "
             "with miscorrected rows, each under one of six CTRL values with strong costs "
             "from 2 to 31. In the next four, a first-iteration decision is settled by a "
             "late list entry: the true candidate in entry 6 or 7, and for entry 7 a "
             "message whose second entry, at a relative cost of 32 or more, meets entry 6. "
             "In the last two, a row has seven wrong candidates and its pattern 7 fails "
             "only because a decoded position lies past the row, where the unshortened "
             "solution would have given the true symbol.",
    "registers": "Each codeword is sent twice, first under CTRL at its reset value and then "
                 "under a CTRL with one field changed, and the first codeword is sent a third "
                 "time, last, with max_iter 0, which acts as 1. Each CTRL change is meant to "
                 "be written while the codeword before it is still arriving, where it must "
                 "not act yet.",
}


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def heading(text, mark):
    return [text, mark * len(text), ""]


def readme_text(top, early, cnu_checks_used, sequence):
    lines = [".. " + "=" * 76,
             ".. README.rst : generated test cases of gcdec",
             ".. " + "=" * 76, ""]
    lines += ["=" * 24, "gcdec test cases", "=" * 24, ""]

    lines += heading("1 Generation", "=")
    lines += [
        "The case folders and this file are generated by the reference model with",
        "``python3 -m model.gen_cases``, run from the repository root. The",
        "generator uses fixed seeds, so it writes the same files on every run, and",
        "``python3 -m model.gen_cases --check`` compares the files here with a fresh",
        "run without writing. The model's own checks run with",
        "``python3 -m model.selftest``. Edit the generator, never the files.", "",
        "The loose files beside the folders are written by hand: each is a bad input",
        "on which one of the project's own layout checks must fail (``*_bad.*``,",
        "``slvt_over_limit.v``), and ``make test-checks`` runs them. The same target",
        "runs the spare cell check on ``spares_good.def``, a sound spare island on",
        "which it must pass.", ""]

    lines += heading("2 File formats", "=")
    lines += [
        "Every file holds one hexadecimal value per line, without comments or prefix,",
        "for ``$readmemh``. The counts are hexadecimal too. A top-level case has the",
        "four files below.", ""]
    lines += table(("File", "Line", "Bits", "Content"), [
        ("counts.hex", "1 to 3", "", "input beats, output beats, codewords"),
        ("beats.hex", "per input beat", "139:137", "zero"),
        ("", "", "136", "``in_first``"),
        ("", "", "135:128", "``in_id``"),
        ("", "", "127:64", "``in_hard``"),
        ("", "", "63:0", "``in_rel``"),
        ("expect.hex", "per output beat", "79:72", "``out_status``"),
        ("", "", "71:64", "``out_id``"),
        ("", "", "63:0", "``out_data``"),
        ("codewords.hex", "per codeword", "95:64", "CTRL the codeword is decoded with"),
        ("", "", "63:56", "``out_status``"),
        ("", "", "55:48", "``out_id``"),
        ("", "", "47:32", "weak bits corrected"),
        ("", "", "31:16", "strong bits corrected"),
        ("", "", "15:0", "input beats received"),
    ])
    lines += [
        "",
        "Beats are offered in file order, and every codeword leaves as 576 output beats",
        "in codeword order, so ``out_first`` and ``out_last`` follow from the beat",
        "count. ``in_id`` is sampled at the first beat of a codeword only, and the",
        "later beats of a codeword carry its complement.", ""]
    lines += [
        "The check-node case in ``cnu/`` has the five files below. The bench starts",
        "the checks in the order of ``sequence.hex``, which may start a check more than",
        "once. The eight lists of a check are presented on consecutive cycles, list k",
        "in cycle k of the check.", ""]
    lines += table(("File", "Line", "Bits", "Content"), [
        ("counts.hex", "1", "", "number of checks N"),
        ("", "2", "", "number of checks started S"),
        ("checks.hex", "per check", "15:8", "check index c"),
        ("", "", "7:0", "kappa_offset"),
        ("lists.hex", "8n + k", "16j+15:16j", "entry j of the V2C list of edge k of check n"),
        ("", "", "16j+9:16j", "symbol, check domain"),
        ("", "", "16j+15:16j+10", "cost, 63 when invalid"),
        ("writes.hex", "8n + i", "95:88", "cycle of the write, counted from list 0 of"),
        ("", "", "", "the same check"),
        ("", "", "87:80", "message SRAM address 8c + k"),
        ("", "", "79:16", "C2V message word"),
        ("", "", "15:12", "1 when the edge has a decision"),
        ("", "", "11:10", "zero"),
        ("", "", "9:0", "decision, check domain, 0 when absent"),
        ("sequence.hex", "per start", "31:16", "cycles from the previous start, or for the"),
        ("", "", "", "first from the end of reset"),
        ("", "", "15:0", "check n started"),
    ])
    lines += ["", "The writes of a check are listed in write order, and each decision",
              "appears one cycle after its write.", ""]

    lines += heading("3 Top-level cases", "=")
    lines += ["Every table below gives the codewords of a case in output order. CTRL",
              f"0x{DEFAULT.word():08x} is the reset value.", ""]
    for number, (name, summaries) in enumerate(top.items(), start=1):
        lines += heading(f"3.{number} {name}", "-")
        lines += textwrap.wrap(CASE_TEXT[name], 78) + [""]
        lines += ["The first table gives the results, the second what each codeword holds.",
                  ""]
        rows = []
        for summary in summaries:
            rows.append((f"0x{summary.tag:02x}", f"0x{summary.ctrl:08x}",
                         f"0x{summary.status:02x}", summary.iterations, summary.weak_flips,
                         summary.strong_flips, summary.beats, summary.redecoded))
        lines += table(("Tag", "CTRL", "Status", "Iter.", "Weak", "Strong", "Beats",
                        "Re-decoded rows"), rows)
        lines += [""]
        lines += table(("Tag", "Content"),
                       [(f"0x{summary.tag:02x}", summary.note) for summary in summaries])
        lines += [""]
        if name == "registers":
            shown = sum(1 for flag in early[name] if flag)
            text = (f"Applied early to the codeword before it, the CTRL of {shown} of the "
                    f"{len(early[name])} later codewords changes that codeword's status or "
                    "data, so a CTRL write that acts before the next first beat is seen.")
            lines += textwrap.wrap(text, 78) + [""]

    lines += heading("4 Check-node case", "=")
    total = len(cnu_checks_used)
    spacing = schedule.CHECK_SPACING
    iteration_checks = CNU_ITERATIONS * outercode.CHECKS
    text = (f"The table lists the {total} checks of ``cnu/`` in order. The last "
            f"{iteration_checks} are the checks of the first {CNU_ITERATIONS} iterations of "
            "an outer decoding, with the lists that the variable node formed. For a "
            "mismatch, ``python3 -m model.schedule N`` prints the lists of check N, every "
            "elementary step in its cycle and the writes with their decisions.")
    lines += textwrap.wrap(text, 78) + [""]
    rows = [(n, check, offset, note) for n, (check, offset, _, note)
            in enumerate(cnu_checks_used)]
    lines += table(("Check", "c", "kappa_offset", "Lists"), rows)
    lines += [""]
    gaps = ", ".join(str(gap) for gap in CNU_SPACINGS)
    iteration_gaps = ", ".join(str(gap) for gap in ITERATION_GAPS)
    text = (f"The sequence starts {len(sequence)} checks in three parts, which the table "
            "gives. A check may start no sooner than "
            f"{spacing} cycles after the one before, and every check is started at exactly "
            f"{spacing} cycles both after and before another check.")
    lines += textwrap.wrap(text, 78) + [""]
    lines += table(("Starts", "Checks", "Cycles between starts"), [
        (total + 1, f"0 to {total - 1} in order, then 0", f"{spacing}"),
        (total, "0 to {} in a random order".format(total - 1), f"{gaps} in turn"),
        (iteration_checks, f"{total - iteration_checks} to {total - 1} in order, "
         f"one iteration of {outercode.CHECKS} at a time",
         f"{spacing}, and {iteration_gaps} before each iteration"),
    ])
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- main
def build_all():
    files = {}
    top = {}
    early = {}
    built = {}
    for name, (builder, seed) in TOP_BUILDERS.items():
        if name == "backpressure":
            segments = built["workload"][:8]
        else:
            segments = builder(np.random.default_rng(seed))
        built[name] = segments
        case_files, summaries = assemble(segments)
        for file_name, lines in case_files.items():
            files[f"{name}/{file_name}"] = lines
        top[name] = summaries
        early[name] = early_write_detected(segments)
    cnu_files, checks, sequence = cnu_case(np.random.default_rng(7))
    for file_name, lines in cnu_files.items():
        files[f"cnu/{file_name}"] = lines
    readme = readme_text(top, early, checks, sequence)
    return files, readme, top


def print_summary(top):
    for name, summaries in top.items():
        print(f"{name}: {len(summaries)} codewords")
        for summary in summaries:
            print(f"  tag 0x{summary.tag:02x}  status 0x{summary.status:02x}"
                  f"  iterations {summary.iterations}  re-decoded {summary.redecoded}"
                  f"  ({summary.note})")


def main():
    parser = argparse.ArgumentParser(description="Write the generated test cases.")
    parser.add_argument("--out", type=Path, default=CASES_FOLDER)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing")
    arguments = parser.parse_args()

    files, readme, top = build_all()
    texts = {path: "".join(line + "\n" for line in lines) for path, lines in files.items()}
    texts["README.rst"] = readme
    print_summary(top)

    if arguments.check:
        stale = [path for path, text in texts.items()
                 if not (arguments.out / path).is_file()
                 or (arguments.out / path).read_text() != text]
        for path in stale:
            print(f"differs: {path}")
        print(f"{len(texts) - len(stale)} passed, {len(stale)} failed")
        return 1 if stale else 0

    for path, text in texts.items():
        target = arguments.out / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
    print(f"wrote {len(texts)} files under {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
