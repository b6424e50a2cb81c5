# ============================================================================
# selftest.py : checks of the reference model against brute force
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

from model import channel, decoder, ems, field, outercode, rowcode, rowdecoder, schedule
from model import vectors
from model.rowcode import POWER1, POWER3, POWER5, ROW_BITS

RESULTS = []


def report(name, failures, detail=""):
    passed = not failures
    RESULTS.append(passed)
    text = detail if passed else f"{len(failures)} failures, first {failures[0]}"
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


def expect_failure(name, failures):
    """A check run on a deliberately bad input must find something."""
    report(f"{name} rejects bad input", [] if failures else ["bad input passed"],
           f"{len(failures)} failures found")


# ---------------------------------------------------------------- field
def check_field(inject):
    rng = np.random.default_rng(1)
    inverse = (lambda a: field.inv(a) ^ 1) if inject else field.inv
    failures = []
    for a, b in rng.integers(1, 1024, (2000, 2)):
        a, b = int(a), int(b)
        if field.mul(field.div(a, b), b) != a:
            failures.append(("div", a, b))
        if field.mul(a, inverse(a)) != 1:
            failures.append(("inv", a))
    for c in range(1024):
        z = field.QUADRATIC_ROOT[c]
        if (z >= 0) != (field.trace(c) == 0) or (z >= 0 and field.mul(z, z) ^ z != c):
            failures.append(("quadratic", c))
    report("field arithmetic", failures, "division, inverse and z^2 + z = c")


# ---------------------------------------------------------------- encoder
def encoder_failures(codeword, symbols):
    failures = []
    for row in range(outercode.ROWS):
        s1, s3, s5 = rowcode.syndromes(codeword[row])
        if s1 or s3 or s5 != symbols[row]:
            failures.append((row, s1, s3, s5))
    if not outercode.satisfies_checks([rowcode.syndromes(row)[2] for row in codeword]):
        failures.append("outer checks")
    return failures


def check_encoder(inject):
    rng = np.random.default_rng(2)
    failures = []
    for _ in range(20):
        symbols = outercode.random_symbols(rng)
        codeword = channel.encode(rng, symbols)
        if inject:
            codeword[5, 100] ^= 1
        failures += encoder_failures(codeword, symbols)
    report("encoder syndromes and outer checks", failures, "20 codewords")

    bad = channel.encode(rng, symbols)
    bad[17, 311] ^= 1
    expect_failure("encoder check", encoder_failures(bad, symbols))


# ---------------------------------------------------------------- two-error decoder
def two_error_table(power3=POWER3):
    """Syndrome pair of every set of at most two positions, and repeated pairs."""
    table = {0: ()}
    repeats = []
    first, second = np.triu_indices(ROW_BITS, 1)
    keys = list(POWER1 | power3 << 10) + list((POWER1[first] ^ POWER1[second])
                                              | (power3[first] ^ power3[second]) << 10)
    sets = [(j,) for j in range(ROW_BITS)] + list(zip(first.tolist(), second.tolist()))
    for key, positions in zip(keys, sets):
        key = int(key)
        if key in table:
            repeats.append(positions)
        table[key] = tuple(int(j) for j in positions)
    return table, repeats


def two_error_failures(decode, table):
    failures = []
    for s3 in range(1024):
        for s1 in range(1024):
            if decode(s1, s3) != table.get(s1 | s3 << 10):
                failures.append((s1, s3))
    return failures


def shifted_decode_two(s1, s3):
    outcome = rowcode.decode_two(s1, s3)
    if outcome and len(outcome) == 2:
        return (outcome[0], outcome[1] + 1)
    return outcome


def check_two_error(inject, table, repeats):
    report("two-error sets have distinct syndromes", repeats, f"{len(table)} sets")
    # S1 and S1^2 in place of S1 and S3 cannot separate pairs
    squares = field.EXP_ARRAY[(2 * rowcode.POSITIONS) % field.ORDER]
    expect_failure("distinct-syndrome check", two_error_table(squares)[1])
    decode = shifted_decode_two if inject else rowcode.decode_two
    report("two-error decoder against brute force", two_error_failures(decode, table),
           "all 2^20 syndrome pairs")
    expect_failure("two-error comparison", two_error_failures(shifted_decode_two, table))


# ---------------------------------------------------------------- three-error decoder
_FIRST, _SECOND = np.triu_indices(ROW_BITS, 1)
_PAIR1 = POWER1[_FIRST] ^ POWER1[_SECOND]
_PAIR3 = POWER3[_FIRST] ^ POWER3[_SECOND]
_PAIR5 = POWER5[_FIRST] ^ POWER5[_SECOND]


def brute_three(s1, s3, s5, table):
    """Every set of at most three positions with the given syndromes."""
    found = []
    small = table.get(s1 | s3 << 10)
    if small is not None and rowcode.flip_syndromes(small)[2] == s5:
        found.append(small)
    third = s1 ^ _PAIR1
    exponent = field.LOG_ARRAY[third]
    position = np.where(third > 0, exponent, ROW_BITS)
    safe = np.minimum(position, ROW_BITS - 1)
    match = ((third > 0) & (position < ROW_BITS) & (position > _SECOND)
             & ((_PAIR3 ^ POWER3[safe]) == s3) & ((_PAIR5 ^ POWER5[safe]) == s5))
    for index in np.flatnonzero(match):
        found.append((int(_FIRST[index]), int(_SECOND[index]), int(position[index])))
    return found


def three_error_queries(rng):
    queries = []
    for weight in (0, 1, 2, 3, 3, 3, 4, 4):
        for _ in range(40):
            positions = [int(j) for j in rng.choice(ROW_BITS, weight, replace=False)]
            queries.append(rowcode.flip_syndromes(positions))
    for _ in range(80):
        queries.append(tuple(int(value) for value in rng.integers(0, 1024, 3)))
    return queries


def three_error_failures(decode, table, queries):
    failures = []
    for s1, s3, s5 in queries:
        found = brute_three(s1, s3, s5, table)
        if len(found) > 1:
            failures.append(("not unique", s1, s3, s5, found))
            continue
        expected = found[0] if found else None
        if decode(s1, s3, s5) != expected:
            failures.append((s1, s3, s5, expected))
    return failures


def wrong_decode_three(s1, s3, s5):
    return rowcode.decode_three(s1, s3, s5 ^ 1)


def check_three_error(inject, table):
    rng = np.random.default_rng(3)
    queries = three_error_queries(rng)
    decode = wrong_decode_three if inject else rowcode.decode_three
    report("three-error decoder against brute force",
           three_error_failures(decode, table, queries), f"{len(queries)} syndromes")
    expect_failure("three-error comparison",
                   three_error_failures(wrong_decode_three, table, queries[:200]))


# ---------------------------------------------------------------- row decoder
def brute_candidates(bits, flags, strong_cost, table):
    """Candidate list from the rules of the row decoder, with brute-force decoding."""
    s1, s3, s5 = rowcode.syndromes(bits)
    positions = tuple(int(j) for j in np.flatnonzero(flags)[:3])
    found = []
    for t in range(1 << len(positions)):
        flipped = {p for i, p in enumerate(positions) if t >> i & 1}
        d1, d3, _ = rowcode.flip_syndromes(flipped)
        outcome = table.get((s1 ^ d1) | (s3 ^ d3) << 10)
        if outcome is None:
            continue
        flip_set = flipped ^ set(outcome)
        cost = min(62, sum(1 if flags[j] else strong_cost for j in flip_set))
        found.append((cost, t, s5 ^ rowcode.flip_syndromes(flip_set)[2]))
    found.sort()
    candidates = []
    for cost, _, symbol in found:
        if symbol not in [kept for kept, _ in candidates]:
            candidates.append((symbol, cost))
    return candidates + [(0, 63)] * (8 - len(candidates))


def check_row_decoder(inject, table):
    rng = np.random.default_rng(4)
    failures = []
    for n in range(300):
        row = rowcode.encode_row(rng.integers(0, 2, ROW_BITS), int(rng.integers(0, 1024)))
        noise = channel.random_noise(rng, int(rng.integers(0, 8)),
                                     weak_errors=int(rng.integers(0, 3)),
                                     strong_errors=int(rng.integers(0, 4)))
        hard, flags = channel.transmit(row[None, :], {0: noise})
        strong_cost = int(rng.choice([0, 1, 8, 40, 63]))
        state = rowdecoder.decode_row(hard[0], flags[0], strong_cost + inject)
        expected = brute_candidates(hard[0], flags[0], strong_cost, table)
        if state.candidates != expected:
            failures.append((n, state.candidates, expected))
    report("row decoder against brute-force candidate lists", failures, "300 rows")


# ---------------------------------------------------------------- check node
def random_list(rng, length):
    symbols = rng.choice(16, length, replace=False)
    costs = sorted(int(c) for c in rng.integers(0, 63, length))
    return [(int(s), c) for s, c in zip(symbols, costs)] + [(0, 63)] * (8 - length)


def brute_ecs(first, second, limit):
    """ECS from its definition as a merge of four sorted rows of sums."""
    rows = []
    for i in range(4):
        if first[i][1] == 63:
            rows.append([])
            continue
        rows.append([(first[i][1] + entry[1], first[i][0] ^ entry[0])
                     for entry in second if entry[1] != 63])
    heads = [0] * 4
    output = []
    for _ in range(6):
        options = [(rows[i][heads[i]][0], i) for i in range(4) if heads[i] < len(rows[i])]
        if not options:
            continue
        total, i = min(options)
        symbol = rows[i][heads[i]][1]
        heads[i] += 1
        if len(output) < limit and symbol not in [kept for kept, _ in output]:
            output.append((symbol, min(62, total)))
    return output + [(0, 63)] * (8 - len(output))


def check_ecs(inject):
    rng = np.random.default_rng(5)
    failures = []
    for n in range(2000):
        first = random_list(rng, int(rng.integers(0, 9)))
        second = random_list(rng, int(rng.integers(0, 9)))
        limit = int(rng.choice([4, 5]))
        output = ems.ecs(first, second, limit + inject)
        if output != brute_ecs(first, second, limit):
            failures.append((n, first, second, limit))
        costs = [cost for _, cost in output if cost != 63]
        if costs != sorted(costs):
            failures.append((n, "unsorted"))
    report("elementary check step against merge of sums", failures, "2000 list pairs")


def check_check_node(inject):
    rng = np.random.default_rng(6)
    failures = []
    for n in range(300):
        lists = [random_list(rng, int(rng.integers(1, 9))) for _ in range(8)]
        messages, decisions = ems.check_node(lists, int(rng.integers(0, 4)))
        for k in range(8):
            expected = int(inject)
            for other in range(8):
                if other != k:
                    expected ^= lists[other][0][0]
            if messages[k].empty or messages[k].symbols[0] != expected:
                failures.append((n, k, "entry 0"))
            if ems.unpack_message(messages[k].word()) != messages[k]:
                failures.append((n, k, "packing"))
    report("check node entry 0 and message packing", failures, "300 checks")


def check_schedule(inject):
    failures = []
    table = [(3, 33), (4, 34), (2, 39), (5, 40), (0, 45), (1, 46), (6, 47), (7, 48)]
    written = list(schedule.WRITE_SCHEDULE)
    if inject:
        written[0] = (3, 34)
    if written != table:
        failures.append(("write table", written))
    for units in (1, 2, 3):
        cycles = [schedule.list_cycle(check, units) + cycle
                  for check in range(16) for _, cycle in written]
        if len(set(cycles)) != len(cycles):
            failures.append(("write collision", units))
    reads = schedule.list_reads()
    expected_reads = {0: 44, 1: 45, 2: 38, 3: 32, 4: 33, 5: 39, 6: 46, 7: 47}
    if inject:
        reads[2] = 39
    if reads != expected_reads:
        failures.append(("list reads", reads))
    if schedule.banked_lists() != [0, 1, 6, 7]:
        failures.append(("banked lists", schedule.banked_lists()))
    report("check-node write schedule", failures, "spec tables, one to three units")


# ---------------------------------------------------------------- whole decoder
def check_decoder(inject):
    rng = np.random.default_rng(7)
    config = decoder.Config()
    failures = []
    for n in range(6):
        codeword = channel.encode(rng)
        noise = {row: channel.random_noise(rng, 3, weak_errors=1) for row in range(64)}
        if n % 2:
            noise[8 * n + 3] = channel.random_noise(rng, 0, strong_errors=3)
        hard, flags = channel.transmit(codeword, noise)
        if inject:
            codeword[n, 0] ^= 1
        result = decoder.decode_codeword(hard, flags, config)
        if result.status & decoder.STATUS_UNCORRECTABLE or not np.array_equal(result.data,
                                                                               codeword):
            failures.append((n, hex(result.status)))

    words = decoder.bits_to_words(codeword)
    if decoder.words_to_bits(words).tolist() != codeword.tolist():
        failures.append("word packing")
    beats = [(n == 0, 7, word, 0) for n, word in enumerate(words[:100])]
    beats += [(n == 0, 8, word, 0) for n, word in enumerate(words)]
    received = decoder.frame(beats)
    output, result = decoder.decode_received(received[0], config)
    if result.status != 0x03 or output != words[:100] + [0] * 476:
        failures.append("short codeword")
    line = vectors.beat_line(True, 0xA5, 0x1234, 0x5678)
    if int(line, 16) != (1 << 136 | 0xA5 << 128 | 0x1234 << 64 | 0x5678) or len(line) != 35:
        failures.append("beat line")
    report("codeword decoding, framing and packing", failures, "6 codewords")


# ---------------------------------------------------------------- generated cases
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TOP_CASES = ("stream", "workload", "outer", "redecode", "uncorrectable", "framing", "backpressure",
             "registers", "lists")
MASK64 = (1 << 64) - 1


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def split_beats(beats):
    """Codewords of a beat stream as [tag, hard words, flag words], by the framing rule."""
    codewords = []
    for value in beats:
        first = value >> 136 & 1
        if first or not codewords or len(codewords[-1][1]) == 576:
            codewords.append([value >> 128 & 0xFF, [], []])
        codewords[-1][1].append(value >> 64 & MASK64)
        codewords[-1][2].append(value & MASK64)
    return codewords


def codeword_failures(line, received, output):
    status = line >> 56 & 0xFF
    tag, hard_words, flag_words = received
    data = [value & MASK64 for value in output]
    if line >> 48 & 0xFF != tag or line & 0xFFFF != len(hard_words):
        return ["tag or beat count"]
    if any(value >> 72 != status or value >> 64 & 0xFF != tag for value in output):
        return ["status or tag on a beat"]
    if status & decoder.STATUS_FRAMING_ERROR:
        padded = hard_words + [0] * (576 - len(hard_words))
        return [] if status == 0x03 and data == padded else ["framing output"]

    weak = strong = 0
    for out_word, hard_word, flag_word in zip(data, hard_words, flag_words):
        weak += bin((out_word ^ hard_word) & flag_word).count("1")
        strong += bin((out_word ^ hard_word) & ~flag_word & MASK64).count("1")
    failures = []
    if (weak, strong) != (line >> 32 & 0xFFFF, line >> 16 & 0xFFFF):
        failures.append("flip counts")
    if status & 0x08:
        failures.append("reserved status bit")
    if not status & decoder.STATUS_UNCORRECTABLE:
        bits = decoder.words_to_bits(data)
        syndromes = [rowcode.syndromes(bits[row]) for row in range(64)]
        if any(s1 or s3 for s1, s3, _ in syndromes):
            failures.append("row syndromes")
        if not outercode.satisfies_checks([s5 for _, _, s5 in syndromes]):
            failures.append("outer checks")
    return failures


def case_failures(name, inject):
    folder = CASES / name
    counts = read_hex(folder / "counts.hex")
    beats = read_hex(folder / "beats.hex")
    expect = read_hex(folder / "expect.hex")
    lines = read_hex(folder / "codewords.hex")
    if inject:
        expect[700] ^= 1 << 5
    if counts != [len(beats), len(expect), len(lines)] or len(expect) != 576 * len(lines):
        return [(name, "counts")]
    received = split_beats(beats)
    if len(received) != len(lines):
        return [(name, "codeword count")]
    failures = []
    for n, line in enumerate(lines):
        output = expect[576 * n:576 * (n + 1)]
        failures += [(name, n, text) for text in codeword_failures(line, received[n], output)]
    return failures


def check_cases(inject):
    failures = []
    for name in TOP_CASES:
        failures += case_failures(name, inject)
    report("generated cases: valid outputs, flip counts, framing", failures,
           f"{len(TOP_CASES)} cases")
    expect_failure("generated-case check", case_failures("outer", True))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--inject", action="store_true",
                        help="feed every check a deliberately wrong input")
    arguments = parser.parse_args()

    check_field(arguments.inject)
    check_encoder(arguments.inject)
    table, repeats = two_error_table()
    check_two_error(arguments.inject, table, repeats)
    check_three_error(arguments.inject, table)
    check_row_decoder(arguments.inject, table)
    check_ecs(arguments.inject)
    check_check_node(arguments.inject)
    check_schedule(arguments.inject)
    check_decoder(arguments.inject)
    check_cases(arguments.inject)

    passed = sum(RESULTS)
    print(f"{passed} passed, {len(RESULTS) - passed} failed")
    return 0 if passed == len(RESULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
